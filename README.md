# Forcola-FHGW

Forcola-FHGW is the downlink converter of a split-7.2-to-CPRI fronthaul
gateway. It takes O-RAN U-plane sections and per-PRB beamforming weights on
two 64-bit AXI4-Stream ports, expands them for three 20 MHz carriers, eight
antennas and two layers, runs 24 inverse FFTs of 2,048 points per LTE symbol
and sends 15-bit I/Q samples to the CPRI mapper. It is hardened as an ASAP7
macro for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with seven SRAM macros,
and six instances stand in a column on the chip.

The specification, the interface specification (what is seen at the ports
and registers) and the design review of the plan are in doc/.

## Status

**Release 1.3 (commit 7c11756) is signed off.** Its release run, `make
signoff SIGNOFF_RECORD=--record` on a new clone of 7c11756 with the locked
limits beside it, an empty build folder and 8 threads, ended in `SIGNOFF
PASS fhgw: 29 passed; not applicable: frozen, antenna, levels, faults,
record`, with `lock` 3 of 3, `rebuilt` 6 of 6, `rtl` 7 of 7, `bench` 13 of
13, `gatesim` 18 of 18 and `slack` 36 of 36, and `make signoff-own` passing
all eight own checks. The finished block has the MD5 of the whole-flow run
of 7a61022, whose views are committed in views/.

Release 1.3 closes the stream ports ahead of the core reset: `sec_tready`
and `wgt_tready` fall at the third `clk` edge after `rst_n` falls and are
low at every edge at which the reset holds the logic behind them, and in
`test_mode` with `scan_en` low they are low while `rst_n` is low (the
interface specification, Ports). It also names the 28 unused weight bits
of the unread-input waiver one by one and holds the tree stage's leaf
buffers to 55 ps of clock-pin slew at SS on the estimate. Release 1.1
(commit 4b909ea) was the signed-off release before it; release 1.2
(2353888) failed on the clock-pin slew and is superseded by 1.3, which
carries all that 1.2 added.

Open and weak points:

* The `rtl` check gave two verdicts on one netlist, and why was not found.
  A sign-off run at `-j 4` of the finished block of 7a61022's whole-flow
  run, made beside 904f142's release run at `-j 8`, failed `rtl` (4,833 of
  16,943 register next states and 72 SRAM inputs reported different) on a
  netlist byte for byte equal to the one on which both release runs passed
  it 7 of 7. Its log shows a second, optimised reading of the RTL, 38
  minutes between reading the RTL and the ABC step (2 minutes in passing
  runs), and ABC at a conflict limit of 100 where passing runs use 3,000.
  The same check passed 7 of 7 on the same inputs run alone at `-j 4`
  (405 s) and on one core (378 s), and on the release run's block with
  about 15 other busy threads on the 15 cores (937 s), so the failure was
  not reproduced.
* The static drop with the block's own bump map is 1.88% on VDD and 2.07%
  on VSS, where release 1.2's run read 1.60% and 1.77% with the same grid,
  bump map and nearly the same power; the cause of the rise was not
  traced. Both are under the 3% limit, and estimates.
* The mutant of the APB bridge's held address loaded at every `pclk` edge
  survives: it shows only with `clk` slower than about 4 ns, which the
  specification does not allow.
* No run applies a pulse of one cycle on `rst_n`; that the early tap covers
  it rests on the reset chain's timing (runs/, Twelfth pass).
* The spares are 1.8% of the routed cells, over the 1% expected; the scan
  chains carry more wire since they follow the clock tree (1.2); what made
  `optimize_mirroring` differ in earlier passes was not found; the column's
  flat hop timing without derates was last compared with the models on
  1.0's views.
* The test command takes 30 minutes on this machine, over the 20 aimed at;
  most of it is global placement of the whole block.

Figures name the run and the commit that made them. The table's figures for
1.3 are the release run's at 7c11756, unless another run is named; the
column, the bump phases, the clock network's grouping and the hold buffers
come from `make column`, `make bump-phases`, `make clock-power` and `make
hold-buffers` on its build after it. Those for 1.1 are the release run's at
4b909ea. Release 1.2's and 1.0's figures are in runs/ (Eleventh pass, Ninth
pass).

The test command, `make ci` through `.ci/run` with an empty HOME, passed on
a new clone of a1f42c3 in 1,826 s (30.4 minutes), over the 20 minutes aimed
at: its global placement alone took 19.8 minutes at 8 threads (18.1 in the
release run of 7c11756 on the same machine). On e775890, on an earlier
machine, it passed in 1,105 s. The clones had no locked limits beside them,
so the command's lock check compared nothing.

| Target | Limit | Release 1.3 (7c11756) | Release 1.1 (4b909ea) | State of 1.3 |
|---|---|---|---|---|
| Power (`power_mw`, SS, the workload's second symbol) | at most 90.0 mW in 1.1 | 87.10 mW | 87.43 mW | met |
| Clock network (clock buffers and gates, `make clock-power`) | at most 9.0 mW in 1.1 | 7.876 mW (clock buffers 7.753, of which 295 BUFx2_SL delay cells 0.405; gates 0.123) | 8.042 mW (clock buffers 7.919, of which 193 BUFx2_SL delay cells 0.307; gates 0.123) | met |
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | 51,253 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | 2,102 | met |
| Testbench, gate-level simulation | every run passes | bench 13 of 13, gatesim 18 of 18 on the final netlist (`ID` reads 0x46480001) | bench 12 of 12, gatesim 16 of 16 on the final netlist | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants 2 of 2 (the design's own bench kills 90.0% of all and 100.0% of control mutants), coverage 3 of 3 (99.4% of lines, 99.5% of branches) | mutants 2 of 2, coverage 3 of 3 (99.4% of lines, 99.5% of branches) | met |
| Setup, every corner and mode | at least +5 ps at SS | +7.9 ps at SS in func, +243.1 ps at SS in shift | +8.2 ps at SS in func, +228.2 ps at SS in shift | met |
| Hold, every corner and mode | at least +2 ps | +13.6 ps at SS, +10.3 ps at TT, +4.0 ps at FF, in func and shift | +2.0 ps at SS, +3.8 ps at TT, +2.0 ps at FF | met |
| Data slew and capacitance | 320 ps | 290 ps at worst (SS); electrical passes | 295.7 ps at worst (SS); electrical passes | met |
| Clock slew | 60 ps at a clock pin (TT) | 49.4 ps, 0 of 16,850 pins over | 57.1 ps, 0 of 16,859 pins over | met |
| Port skew | 47 ps (5% of the period) | `clk` 12.5 ps at worst (FF), 0 of 191 port registers over; `pclk` 15.4 ps (FF, against 400 ps), 0 of 134 over | 23.7 ps at SS, 0 of 187 clk port registers over | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,733 after synthesis, 77,844 routed (1,368 of them spares) | 72,863 after synthesis, 80,000 routed | over the statement of work |
| Hold buffers (cells named hold and a number, `make clock-power`) | reported, no limit | 3,215 (0.340 mW): 1,007 on port paths, 40 at SRAM inputs, 34 on scan links, 2,134 at other register inputs (`make hold-buffers`) | 6,628 (0.483 mW): 944 on port paths, 117 at SRAM inputs, 4,321 on scan links, 1,246 at other register inputs | reported |
| Outline and LEF | the frozen outline; 1.1's LEF equal to 1.0's | die 201.036 x 320.362 um (64,404 um2); the LEF equals 1.2's byte for byte; 54.5% of the core after routing | the same outline; the LEF equals 1.0's byte for byte; 54.7% of the core after routing | met |
| Routing and DRC | M1 to M7, no violations | router 0 after 7 iterations; routing and drc pass | router 0 after 7 iterations; routing and drc pass | met |
| LVS | clean | passes | passes (metal traced to cell pins, no LVS deck for the kit) | met |
| Static IR drop | 3% per rail | 1.88% VDD, 2.07% VSS at 87.1 mW, with the block's own bump map (estimate) | 1.68% VDD, 1.74% VSS at 87.4 mW, with the block's own bump map (estimate) | met |
| Static IR drop under a chip-wide 50 um array | 3% per rail | at most 1.93% VDD (the bounding phase 7.999 um) and 2.08% VSS (instance 1) over the six instances' row phases and the two bounding ones (estimate) | at most 1.99% VDD and 1.89% VSS over the six instances' row phases and the two bounding ones (estimate) | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass; `lock` compared and passed | sdc, constrained and exceptions pass | met |
| RTL against the final netlist | equal | rtl 7 of 7 and equiv 6 of 6 items pass (see the open points on `rtl`) | rtl 7 of 7 and equiv 6 of 6 items pass | met |
| SLVT share | at most 32% of cells | 1.87% | 1.74% | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner; 70 ps of skew aimed at | clk 339.3 and 61.3 ps at SS, 270.3 and 51.4 ps at TT, 236.7 and 50.3 ps at FF; pclk 319.0 and 15.0 ps at SS, 263.8 and 14.7 ps at TT, 235.5 and 20.6 ps at FF | clk 305.3 and 66.6 ps at SS, 244.5 and 50.5 ps at TT, 214.9 and 46.0 ps at FF; pclk 296.2 and 6.4 ps at SS, 243.5 and 9.4 ps at TT, 214.9 and 12.9 ps at FF | met, with the 70 ps aimed at |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,383, 16,850 flops; the 144 spare flops are on none); no unknown control output in the RTL, synthesis and final netlists | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.00%, 1:1.594 | 53.02%, 1:1.594 | met |
| Liberty views against the block | 10 ps | 0.5 ps at worst over SS, TT and FF | 0.7 ps at worst over SS, TT and FF | met |
| Column of six | twin pins meet, no overlap, edges kept | 94 pairs at each of 5 seams; flat with the OCV derates: setup +392.7 ps (timing bus, SS), hold +99.5 ps (APB chain, FF), so neighbours' clock ports may differ by up to 99 ps at FF; from the models +455.0 and +127.2 ps | 94 pairs at each of 5 seams; flat with the OCV derates: setup +439.1 ps (timing bus, SS), hold +107.0 ps (APB chain, FF); from the models +491.4 and +135.0 ps | met |
| Spare cells | islands on a grid of at most 30 um, every row site within 25 um of one; about 1% of the routed cells expected | 1,368 cells (150.1 um2) in 72 islands of 19, every row site within 22.6 um; 1.8% of the routed cells | none | met; the count over the 1% expected |
| Reach of the first metal revision's patch gates (`make own-spare-reach`) | every gate within 40 um of a distinct spare of its kind | 18 of 18, worst 25.7 um (the OR2 at STATUS bit 7) | none | met |
| ECO stage's swaps | reported; no hold swap on a scan link aimed at | 4 setup swaps, 1 data swap in the clock round, 296 hold swaps: 8 on scan links, 264 at SRAM inputs, 24 at other register inputs, none on port paths; no other change (`own-eco-swaps`) | 213 hold swaps, not counted by kind | reported |

Two figures rest on choices made at the first synthesis. The cell count
came out at 73,000 with `CARRIERS = 3` and 69,500 with 2, both far from the
statement of work's 50,000, so the specification corrects the planned size
and keeps three carriers (Size and floorplan). Timing through the SRAM
macros rests on their typical-only views and is an estimate.

The targets that the `signoff` command does not measure (clock insertion,
skew and slew at every corner, the SLVT share, the scan flush and the
four-state reset on the final netlist, the floorplan, the Liberty views and
the spare cells' reach, and that the ECO stage changes nothing but
threshold-voltage flavours) are checked by the project's own scripts in
scripts/own/, which `make signoff` runs beside the command.

There is one level, `fhgw`, so flat timing across a hierarchy does not
apply.

## Release 1.3

Release 1.3 keeps release 1.2's outline, pins, LEF (byte for byte),
spares, revision field and scan order, and changes the RTL at the stream
ports (runs/, Twelfth pass: stream ports closed ahead of the core reset,
release 1.3):

* Stream ports in reset: the ready flops of `fhgw_ingress` and
  `fhgw_weight_loader` are cleared by the core reset chain's early tap,
  which holds from the chain's second flop until the reset ends, so the
  ports close one edge before the logic behind them is cleared. In
  `test_mode` with `scan_en` low, `rst_n` closes them within the cycle.
  The case `reset_ready` offers beats on both streams across three core
  resets and failed on 1.2's RTL; a second testbench,
  tests/benches/fhgw_mode_tb.sv, holds `test_mode` through four resets.
* The unread-input waiver of the weight stream names bits 36 to 63 one by
  one, so a field bit left unread by a later netlist is reported.
* The tree stage sizes its leaf buffers to 55 ps of clock-pin slew at SS on
  the placement estimate (70 ps before); the clock-pin slew at TT is
  49.4 ps (1.2: 67.0 ps).
* For the chip, the timing models changed: at SS the latest rising `clk`
  tree path is 329.2 ps (1.2: 330.8 ps) and `pclk` 312.1 ps (341.0 ps), so
  a chip built for 1.2 balances its tree again (the integration notes).

## Release 1.2

Release 1.2 (2353888; it failed sign-off on the clock-pin slew, and 1.3
carries all of it) prepares the block for fixes in metal alone, at release
1.1's outline, pins, LEF and function, and moves the scan links' hold repair
to where the misses start (runs/, Eleventh pass: spare cells, revision field
and scan order, release 1.2):

* Spare cells (flow/spares.tcl): after global placement, 64 islands on a
  30 um grid over the rows and 10 more at 12 um over the register file,
  each with two NAND2, NOR2, INV and scan flops, one AND2, OR2, AO21,
  OA21, AO22, XOR2 and BUFx2, a free TIEHI and TIELO, and two tie cells
  that hold every input low (the flops' clocks too). All are LVT, with
  open outputs, legalized with the logic and then FIRM and dont_touch.
  No row site lies farther than 22.6 um from an island. The islands are
  listed in the integration notes, and runs/spares.png shows them.
* Revision field: `ID[7:0]` comes from eight tie cells
  (`u_regs/u_revision_0` to `_7`), each read by one read-back cell, so a
  metal revision flips a bit by moving that input to a spare tie cell of
  the other kind. `ID` reads 0x46480001 on the final netlist.
* Reach of the next revision: `make own-spare-reach` gives each of the 18
  gates of release 1.2.1's patch list (scripts/own/spare_patches.toml) a
  distinct spare of its kind, nearest first, and fails past 40 um; the
  worst is 28.8 um. It fails on a gate of a kind that no island holds and
  on a block with an island removed (`make own-faults`).
* Scan order: the tree stage restitches the chains in one walk of each
  clock's tree, so consecutive registers share all but the last levels of
  their clock path. On 1.1's blocks the links' worst routed hold skew fell
  from 57.5 to 36.9 ps and the estimate's worst error on them from 26.4 to
  14.2 ps (scripts/scan_order). In 1.2's release run hold at SS after
  detailed routing is +9.6 ps at worst, where 1.1's scan links missed by
  12.6 ps, 43 hold buffers serve scan links (1.1: 4,321), and the ECO
  stage's 217 hold swaps, now to a 4 ps target at every corner, include
  6 on scan links.

## Release 1.1

Release 1.1 recovers the clock tree's power at release 1.0's outline,
pins, LEF and function. Its targets were `power_mw` at most 90.0 mW (1.0:
96.87), the clock network (clock buffers, clock gates and the tree
builder's dummy loads, by `make clock-power`) at most 9.0 mW (1.0:
17.51 mW by that grouping), every target of 1.0 still met, and the
rebuilt LEF equal to 1.0's. Each was met in 1.1's release run (the table
above). How it got there (runs/, Tenth pass: clock tree balanced by
structure, release 1.1):

* The tree of 1.0 was measured: by group, its 1,492 BUFx12_SL pads took
  7.69 mW of the clock network's 17.51 mW; they made up level counts
  between the branches (the ungated registers had 5.7 cells on the path
  against 7.5 behind the datapath gate) more than wire.
* The tree stage (flow/cts.tcl) builds every clock net itself, from the
  leaves up, with equal levels on each side, the gates entering at their
  own tree's depth, the SRAM leaves a level higher for their 30 ps lead,
  branch delays from BUFx2_SL cells high in the tree, and leaf buffers
  sized to their loads; its cells are legalized before they are balanced
  and stay FIRM through the stage's repair. There is no BUFx12 pad.
* A first whole-flow run (commit 560fa8b) met the power targets (87.50 and
  8.03 mW) but failed sign-off on hold at SS (-12.5 ps) and TT (-3.3 ps)
  on scan links between the scale entries of u_symbol_buffer: the flow
  repaired hold at FF only after routing, and the tree stage had balanced
  the tree on a clock-wire estimate that made its long nets near the root
  about 1.6 times slower than routed, so the registers on wire-heavy
  branches came up to 28 ps early once routed.
* Commit be88310 fits the clock-wire resistance of the estimate to that
  routed tree (16.0 ohm/um where M5's 19.3 stood; the spread of the
  registers' estimate error fell from 9.2 to 7.0 ps at SS and from 5.7 to
  3.8 ps at FF), and has the ECO stage load TT beside SS and FF and repair
  hold at all three. Its whole-flow run failed only `rebuilt`, against
  1.0's models and constraints; its views were committed (4b909ea), and
  the release run rebuilt them byte for byte.

## RTL freeze

The RTL was frozen at commit 82cbd83 for the first full pass through the
layout. It synthesized to 73,174 cells with `CARRIERS = 3`, and 53%
utilization at an aspect of 1.6 gave a core of 198.828 x 318.060 um and a
die of 201.036 x 320.362 um (64,404 um2), the outline that every release
since holds as the goal on `die_area_um2`. Commit eadcaa1 then changed
synthesis, not the RTL: it maps the register arrays to flop words ahead of
Yosys's memory passes and keeps the state machines' coding, so that the
sign-off's rtl check can pair the netlist's registers with the RTL's by
name (runs/, Third full pass: own clock trees, synthesis names, completed
views).

The RTL has changed twice since, each time for a reason that the run
record names: at 2042d1e for release 1.2, in structure alone (the revision
field from eight tie cells), and at 417ba01 for release 1.3, in function
(the stream ports close ahead of the core reset). Release 1.3's RTL
synthesizes to 72,733 cells at the same outline. A later RTL change needs a
reason from a report, a review or a failing test.

## Layout

![Release run of 1.3 (7c11756), finished block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

![Spare islands of 1.3 over the finished block of the release run of 7c11756: islands in red, the register file in blue; drawn by scripts/spare_picture.py](runs/spares_1_3.png)

![Clock tree of release 1.3 (the release run of 7c11756), finished block: each clock net as lines from its driver to its loads, the levels above the leaves in blue, the gates' nets in green, leaf nets in grey, the 295 delay cells as red dots; drawn by scripts/clock/tree_picture.py](runs/tree_1_3.png)

The five 2048x39 buffers stand along the north edge with their read ends
south, the transform fills the south part around its two delay-line
macros, ingress sits in the west strip and the egress on the east edge.
runs/place_8.png shows the same floorplan with the cells coloured by unit.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, OpenSTA (`sta`, for the column's flat hop timing), Verilator,
Icarus Verilog and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks beside the flow through legalized global placement, then the audit of that checkpoint, the early sign-off run and the floorplan and scan check side by side |
| `make flow-faults` | Plants seven faults (a misspelt port, an unconstrained output, overlapping macros, a cut supply, a register with its clock cut, a flipped macro, a moved twin pin) in copies of the global-placement checkpoint and its constraints, after the same checks pass on the unplanted one, and expects each to be caught |
| `make bench` | `signoff run signoff/fhgw.toml --only design,bench` |
| `make synth floorplan global-place place` | The flow stages, each with a checkpoint under build/flow/; the floorplan holds the frozen die, `DIE_WIDTH` x `DIE_HEIGHT` (201.036 x 320.362 um); `global-place` ends with a legal placement, `place` adds the electrical repair |
| `make cts global-route detail-route eco finish gds picture` | The back-end stages, each from the checkpoint before it; `eco` repairs the routed block's last setup, slew and hold misses on its extraction by threshold-voltage swaps, which change no wire: data cells first (a slew miss by a faster driver), then clock buffers above the launching registers of hold misses, each swap held to the tree's insertion and skew limits. `ECO_ROUTE=1` adds buffers and sizing with a reroute of the nets that they touch; it is off by default, because it has not been seen to converge |
| `make views` | Hand-off views of the finished block: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make bump-phases` | The power and static drop checks of the finished block under a chip-wide 50 um bump array, at each row phase that the six instances of the column see and at the two phases farthest from an edge (configurations in signoff/phases/, written by `make bump-phase-configs`) |
| `make column` | Six copies of the LEF abutted at R0 (twin pins, edges, layers, overlaps), hop setup and hold across each seam from the Liberty views and again flat (two instances of the netlist with the SPEF, the port nets stitched across the seam, and the OCV derates, in OpenSTA), and the clock insertion that the chip must balance; `make column-faults` shows the column check failing on a moved pin, the model hop timing on a raised setup and a raised hold constraint, the flat hop timing on a cut clk period and on a seam net left out of the stitched parasitics, and the insertion on a cut clock log |
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt; `ECO_SKIP=1` passes the routed block through the ECO stage unchanged, as the second and third passes did |
| `make own-faults` | Plants 12 faults, one or more for each own check, in copies of the checks' inputs (scripts/own/README.md lists them), and expects each to be caught |
| `make cases` | Regenerates tests/cases/ from the reference model |
| `make clock-tree-report` | Each branch of the clock tree (SRAM clock pins, the datapath gate's registers, the other gates' registers, the ungated registers, pclk): insertion, cells on the path, delay pads and the split of the delay into pads, cells and wire at SS, TT and FF, from a database (`CLOCK_ODB`) and the own clock-tree check's logs of it; and where each pad stands |
| `make clock-power` | Instance power of a sign-off run grouped by cell and name (SRAMs, flops, other logic, clock buffers and their delay pads, hold buffers, clock gates), with the clock network's total |
| `make tree-power` | The same grouping on a placed block before routing (`TREE_POWER_ODB`), with a sign-off run's activity, to judge a clock tree at the tree stage (estimate) |
| `make hold-buffers` | Hold buffers of a database (`HOLD_BUFFERS_ODB`, the finished block by default) by the kind of endpoint that they serve: port paths, SRAM inputs, scan links and other register inputs |
| `make spare-table`, `make spare-picture` | The integration notes' table of spare islands (doc/spare_islands.rst) and runs/spares.png, from the finished block (`SPARE_TABLE_ODB`) |
| `make clock-report-faults` | Shows the two report scripts failing on damaged inputs (tests/cases/clock_reports/); run by `make ci` |

`build/` is a working folder and is never committed.

The hand-off views that are small enough to commit are in views/, each
written by `make views` (flow/views.tcl) and saying so: the abstract
(fhgw.lef), the timing models at SS, TT and FF (fhgw_SS.lib, fhgw_TT.lib,
fhgw_FF.lib) and the constraints of both modes (fhgw_func.sdc,
fhgw_shift.sdc, with the derates written in a sorted order so that they
repeat). The `rebuilt` check of every sign-off run compares the views that
it built with them (`[[rebuilt]]` in signoff/fhgw.toml). They are release
1.3's, committed at 904f142 and rebuilt byte for byte by the release run of
7c11756; release 1.2's were committed at 2353888, release 1.1's at 4b909ea
and release 1.0's at d4b6ce7.

Releases 1.3, 1.1 and 1.0 are built from their commits: `git checkout
7c11756`, `git checkout 4b909ea` or `git checkout d184ea2`, then `make
signoff` with an empty build folder (runs/, Twelfth pass, Tenth pass and
Ninth pass).
