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

**Release 1.3 (commit 904f142, views; signoff/pending removed at f8b5a65)
is not yet signed off.** It closes the stream ports ahead of the core
reset: `sec_tready` and `wgt_tready` fall at the third `clk` edge after
`rst_n` falls and are low at every edge at which the reset holds the logic
behind them, and in `test_mode` with `scan_en` low they are low while
`rst_n` is low (the interface specification). It also names the 28 unused
weight bits of the unread-input waiver one by one and holds the tree
stage's leaf buffers to 55 ps of clock-pin slew at SS on the estimate.
Release 1.1 (commit 4b909ea) is still the last signed-off release; release
1.2 (2353888) failed on the clock-pin slew and is superseded.

* Release run of 1.3: `make signoff SIGNOFF_RECORD=--record` on a new
  clone of 904f142 with the locked limits beside it, an empty build folder
  and 8 threads ended in `SIGNOFF FAIL fhgw (not signed off): 28 passed;
  failed: clocks; not applicable: frozen, antenna, levels, faults, record`,
  with `lock` 3 of 3, `rebuilt` 6 of 6, `rtl` 7 of 7, and `make
  signoff-own` passing every own check. The one failure is not a design
  miss: the clone still carried 1.2's pending row for the clock-pin slew,
  and the command fails a row under which nothing fails (the slew is
  49.4 ps at TT against 60). The row is removed at f8b5a65. A second
  `signoff run` of that commit on the same build was started and had not
  ended when this README was written, so no SIGNOFF PASS stands yet.
* Figures of the 1.3 release run (the table below still gives 1.2's):
  power 87.10 mW; setup +7.9 ps at SS (func), +243.1 ps (shift); hold
  +13.6, +10.3 and +4.0 ps at SS, TT and FF; clock-pin slew 49.4 ps at TT;
  port skew 15.4 ps; static drop 2.07% at the workload's power (estimate);
  clk insertion and skew at SS 339.3 and 61.3 ps, pclk 319.0 and 15.0 ps;
  SLVT 1.87%; Liberty views 0.5 ps; 72,733 cells after synthesis, 77,844
  placed, 16,850 registers; bench 13 of 13 and gatesim 18 of 18, latency
  2,102 and symbol 51,253 cycles; ECO stage 4 setup and 296 hold swaps.
* The finished block of the release run has the MD5 of the whole-flow run
  of 7a61022, whose views were committed at 904f142.
* Open and weak points: the sign-off run on 7a61022's finished block
  (`-j 4`, beside the release run) failed `rtl` (4,833 of 16,943 register
  next states and 72 SRAM inputs reported different), while the release
  run passed `rtl` 7 of 7 on a byte-identical netlist, and `rtl` passed on
  that run's detailed-route database; the cause of the difference between
  the two runs of the check was not found. The mutant of the APB bridge's
  held address loaded at every `pclk` edge survives, since it shows only
  with `clk` slower than about 4 ns. The spares are 1.8% of the routed
  cells; the chains carry more scan wire since 1.2; what made
  `optimize_mirroring` differ in earlier passes was not found; the flat
  hop comparison of the column without derates was not repeated on 1.2's
  or 1.3's views; `make column`, `make bump-phases` and `make own-faults`
  were not run on 1.3.

Figures name the run and the commit that made them. The table's figures
for 1.2 are the release run's at 2353888, for 1.1 the release run's at
4b909ea and for 1.0 the release run's at d184ea2, unless another run is
named.

The test command, `make ci` through `.ci/run` with an empty HOME, passed
on a new clone of 2c161da (release 1.2's flow before the global route's
slew margin) in 1,270 s (21.2 minutes), over the 20 minutes aimed at;
most of it is global placement (about 13 minutes at 8 threads). Earlier it
passed on c6effe6, release 1.1's flow, in 1,318 s. The clones had no
locked limits beside them, so the command's lock check compared nothing.

| Target | Limit | Release 1.2 (2353888) | Release 1.1 (4b909ea) | Release 1.0 (d184ea2) | State of 1.2 |
|---|---|---|---|---|---|
| Power (`power_mw`, SS, the workload's second symbol) | at most 90.0 mW in 1.1 | 87.19 mW | 87.43 mW | 96.87 mW | met |
| Clock network (clock buffers and gates, `make clock-power`) | at most 9.0 mW in 1.1 | 7.889 mW (clock buffers 7.766, of which 224 BUFx2_SL delay cells 0.348; gates 0.123) | 8.042 mW (clock buffers 7.919, of which 193 BUFx2_SL delay cells 0.307; gates 0.123) | 17.507 mW (of which 1,492 BUFx12_SL pads 7.688) | met |
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | 51,253 | 51,253 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | 2,102 | 2,102 | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist (`ID` reads 0x46480001) | bench 12 of 12, gatesim 16 of 16 on the final netlist | the same | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants 2 of 2, coverage 3 of 3 (99.4% of lines, 99.5% of branches) | mutants 2 of 2, coverage 3 of 3 (99.4% of lines, 99.5% of branches) | the same | met |
| Setup, every corner and mode | at least +5 ps at SS | +6.3 ps at SS in func, +225.1 ps at SS in shift | +8.2 ps at SS in func, +228.2 ps at SS in shift | +7.7 and +224.4 ps | met |
| Hold, every corner and mode | at least +2 ps | +15.9 ps at SS, +10.0 ps at TT, +4.0 ps at FF, in func and shift | +2.0 ps at SS, +3.8 ps at TT, +2.0 ps at FF, in func and shift | +4.3, +2.7 and +2.0 ps | met |
| Data slew and capacitance | 320 ps | 302.1 ps at worst (FF); electrical passes | 295.7 ps at worst (SS); electrical passes | 318.2 ps | met |
| Clock slew | 60 ps at a clock pin (TT) | 67.0 ps, 16 of 16,859 pins over | 57.1 ps, 0 of 16,859 pins over | 53.9 ps | missed (signoff/pending) |
| Port skew | 47 ps (5% of the period) | 26.3 ps at SS, 0 of 191 clk port registers over | 23.7 ps at SS, 0 of 187 clk port registers over | 24.1 ps | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,797 after synthesis, 77,702 routed (1,406 of them spares) | 72,863 after synthesis, 80,000 routed | 72,863 and 83,802 | over the statement of work |
| Hold buffers (cells named hold and a number, `make clock-power`) | reported, no limit | 2,916 (0.275 mW): 1,020 on port paths, 23 at SRAM inputs, 43 on scan links, 1,830 at other register inputs (`make hold-buffers`; 1.1: 944, 117, 4,321 and 1,246) | 6,628 (0.483 mW) | 8,092 (0.509 mW) | reported |
| Outline and LEF | the frozen outline; 1.1's LEF equal to 1.0's | the same outline; the LEF equals 1.1's byte for byte; 54.5% of the core after routing | die 201.036 x 320.362 um (64,404 um2); the LEF equals 1.0's byte for byte; 54.7% of the core after routing | the same outline; 55.7% | met |
| Routing and DRC | M1 to M7, no violations | router 0 after 7 iterations; routing and drc pass | router 0 after 7 iterations; routing and drc pass | router 0 after 8 | met |
| LVS | clean | passes | passes (metal traced to cell pins, no LVS deck for the kit) | passes | met |
| Static IR drop | 3% per rail | 1.60% VDD, 1.77% VSS at 87.2 mW (estimate) | 1.68% VDD, 1.74% VSS at 87.4 mW, with the block's own bump map (estimate) | 2.03% and 2.13% | met |
| Static IR drop under a chip-wide 50 um array | 3% per rail | at most 1.93% VDD and 1.92% VSS (estimate; `make bump-phases` on the finished block of dc425b8's run, the release block's database) | at most 1.99% VDD and 1.89% VSS over the six instances' row phases and the two bounding ones (estimate; `make bump-phases` on the finished block of be88310, the release block's database) | at most 2.29% VDD and 2.25% VSS | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass; `lock` compared and passed | sdc, constrained and exceptions pass | pass | met |
| RTL against the final netlist | equal | rtl 7 of 7 and equiv 6 of 6 items pass | rtl 7 of 7 and equiv 6 of 6 items pass | pass | met |
| SLVT share | at most 32% of cells | 1.80% | 1.74% | 4.12% | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner; 70 ps of skew aimed at | clk 340.7 and 78.4 ps at SS, 264.6 and 54.5 ps at TT, 227.4 and 45.9 ps at FF; pclk 348.3 and 19.0 ps at SS, 292.7 and 23.4 ps at TT, 262.6 and 26.7 ps at FF | clk 305.3 and 66.6 ps at SS, 244.5 and 50.5 ps at TT, 214.9 and 46.0 ps at FF; pclk 296.2 and 6.4 ps at SS, 243.5 and 9.4 ps at TT, 214.9 and 12.9 ps at FF | clk 325.7 / 70.1, 261.6 / 62.2, 227.5 / 58.7 ps; pclk 325.4 / 39.7, 260.9 / 34.4, 224.9 / 31.5 ps | met; 70 ps aimed at missed at SS |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,859 flops; the 148 spare flops are on none); no unknown control output in the RTL, synthesis and final netlists | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | the same | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.01%, 1:1.594 | 53.02%, 1:1.594 | the same | met |
| Liberty views against the block | 10 ps | 0.5 ps at worst over SS, TT and FF | 0.7 ps at worst over SS, TT and FF | 1.2 ps | met |
| Column of six | twin pins meet, no overlap, edges kept | 94 pairs at each of 5 seams; flat with the OCV derates: setup +431.3 ps (timing bus, SS), hold +102.7 ps (APB chain, FF); from the models +490.2 and +134.9 ps (`make column` on the views of dc425b8's run, equal to the release's) | 94 pairs at each of 5 seams; hops timed flat with the OCV derates: setup +439.1 ps (timing bus, SS), hold +107.0 ps (APB chain, FF) at worst, so neighbours' clock ports may differ by up to 107 ps at FF; from the models without derates +491.4 and +135.0 ps (`make column` on the views of be88310, equal to the release's) | +472.4 and +114.0 ps flat | met |
| Spare cells | islands on a grid of at most 30 um, every row site within 25 um of one; about 1% of the routed cells expected | 1,406 cells (154.3 um2) in 74 islands of 19, every row site within 22.6 um; 1.8% of the routed cells | none | none | met; the count over the 1% expected |
| Reach of release 1.2.1's patch gates (`make own-spare-reach`) | every gate within 40 um of a distinct spare of its kind | 18 of 18, worst 28.8 um (the AO21 at counter 7's bit 0) | none | none | met |
| ECO stage's swaps | reported; no hold swap on a scan link aimed at | 1 setup and 217 hold swaps: 6 on scan links, 181 at SRAM inputs, 30 at other register inputs, none on port paths | 213 hold swaps, not counted by kind | | reported |

Two figures rest on choices made at the first synthesis. The cell count
came out at 73,000 with `CARRIERS = 3` and 69,500 with 2, both far from the
statement of work's 50,000, so the specification corrects the planned size
and keeps three carriers (Size and floorplan). Timing through the SRAM
macros rests on their typical-only views and is an estimate.

The targets that the `signoff` command does not measure (clock insertion,
skew and slew at every corner, the SLVT share, the scan flush and the
four-state reset on the final netlist, the floorplan, the Liberty views and
the spare cells' reach)
are checked by the project's own scripts in scripts/own/, which
`make signoff` runs beside the command.

There is one level, `fhgw`, so flat timing across a hierarchy does not
apply.

## Release 1.2

Release 1.2 (not signed off, see Status) prepares the block for fixes in
metal alone, at release 1.1's
outline, pins, LEF and function, and moves the scan links' hold repair to
where the misses start (runs/, Eleventh pass: spare cells, revision field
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
  14.2 ps (scripts/scan_order). In the release run hold at SS after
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
rebuilt LEF equal to 1.0's. Each is met in the release run (the table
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

The RTL is frozen at commit 82cbd83 (unchanged since). It synthesizes to
73,174 cells with `CARRIERS = 3`, and 53% utilization at an aspect of 1.6
gives a core of 198.828 x 318.060 um and a die of 201.036 x 320.362 um
(64,404 um2), the outline to be held as the goal on `die_area_um2`. A later
RTL change needs a reason from a report, a review or a failing test.

Synthesis changed after the freeze, not the RTL. Commit eadcaa1 maps the
register arrays to flop words ahead of Yosys's memory passes and keeps the
state machines' coding, so that the sign-off's rtl check can pair the
netlist's registers with the RTL's by name (runs/, Third full pass: own clock trees, synthesis names, completed views). The
netlist then has 72,863 cells, and the outline stands.

## Layout

![Release run of 1.2 (2353888), finished block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

![Spare islands of 1.2 over the finished block of the run of dc425b8 (the release run's database): islands in red, the register file in blue; drawn by scripts/spare_picture.py](runs/spares.png)

![Clock tree of release 1.1 (4b909ea), finished block: each clock net as lines from its driver to its loads, the levels above the leaves in blue, the gates' nets in green, leaf nets in grey, the 193 delay cells as red dots; drawn by scripts/clock/tree_picture.py](runs/tree_b.png)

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
1.3's (commit 904f142); release 1.2's were committed at 2353888, release
1.1's at 4b909ea and release 1.0's at d4b6ce7.

Releases 1.1 and 1.0 are built from their commits: `git checkout 4b909ea`
or `git checkout d184ea2`, then `make signoff` with an empty build folder
(runs/, Tenth pass and Ninth pass).
