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

**Release 1.0 is commit d184ea2**, and it stands. The RTL is frozen.
**Release 1.1**, which recovers the clock tree's power at the same outline,
pins, LEF and function, **is under way and not yet declared**: its tree
meets the power targets in a whole-flow run, which fails sign-off on hold
at SS and TT; what is done and what is open is in the section Release 1.1
below.


* Release run: `make signoff SIGNOFF_RECORD=--record` on a new clone of
  d184ea2 with an empty build folder, at 8 threads (3 h 50 min), ended in
  **`SIGNOFF PASS fhgw: 27 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults, record`**, and `make signoff-own` passed every
  own check (runs/, Ninth pass: clean sign-off run, release 1.0). Its
  views in build/flow/views/ are the release. The lock check had no locked
  limits beside the clone; in this checkout `signoff lock` compares them
  and passes.
* Repeatability: every checkpoint of the release run, from the floorplan
  to the detailed route, the ECO stage and the finished database, equals
  that of the eighth pass's builds of the same flow files on this machine
  (DEF digests and database MD5s, runs/, Ninth pass, Repeatability). The
  views equal the eighth pass's ECO-onward run's but for dates in the GDS
  and SPEF and the order of two derate commands in the functional SDC.
  Whether the flow repeats on another machine was not tried.
* Commits after d184ea2 add the column's flat hop timing and its planted
  faults, records and documents; `make signoff` reads none of them (its
  stage stamps hash their inputs' contents). `make signoff` on a new clone
  of e927844 (the commit that declares the release), in a copy of the
  release run's build folder, found every stage and view up to date, and
  its sign-off run and own checks ended in **`SIGNOFF PASS fhgw: 28
  passed; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults`** (the record check compared the figures with runs/signoff.csv)
  and `signoff-own: PASS` (runs/, Ninth pass, Sign-off at the release
  commit).
* Open: nothing in signoff/pending. Weak points: hold margins are thin
  (+2.0 ps at FF, +2.7 ps at TT); data slew is 318.2 ps at SS against
  320 ps, since global route repairs slew on its estimate with no margin
  against the routed wire; clk skew at SS is 70.1 ps, 0.1 ps over the
  70 ps aimed at (the limit is 80 ps); what inside the tree stage's long
  session made `optimize_mirroring` differ in earlier passes was not
  found; after `rst_n` falls, `sec_tready` and `wgt_tready` stay high
  until the fifth `clk` edge, so beats taken in that window are lost with
  the reset (the interface specification states the timing). The column's
  hops are timed flat with the OCV derates, but the chip's own clock tree
  enters only as a skew budget between neighbours.

Figures name the run and the commit that made them. The table's figures
are the release run's at d184ea2 unless another run is named.

The test command, `make ci` through `.ci/run` with an empty HOME, passed
on a new clone of cd750a0 in 1,331 s (22.2 minutes), and on a new clone
of 0410c56 (the release flow with the column's flat hop timing) in 1,403 s
(23.4 minutes), beside the release run's own checks and `make column`.
Both are over the 20 minutes aimed at, most of it in global placement
(about 15 minutes at 8 threads). On a new clone of 656a343, which adds
`make clock-report-faults` to the command, it passed in 1,153 s (19.2
minutes), beside a tree stage of the flow. The clones had no locked limits
beside them, so the command's lock check compared nothing.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | release run, d184ea2 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | release run, d184ea2 | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | release run, d184ea2 | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants 2 of 2, coverage 3 of 3 (99.4% of lines, 99.5% of branches) | release run, d184ea2 | met |
| Setup, every corner and mode | no negative slack | +7.7 ps at SS in func, +224.4 ps at SS in shift | release run, d184ea2 | met |
| Hold, every corner and mode | no negative slack | +2.0 ps at FF, +2.7 ps at TT, +4.3 ps at SS, in func and shift | release run, d184ea2 | met |
| Data slew and capacitance | 320 ps | 318.2 ps at worst (SS); electrical passes | release run, d184ea2 | met |
| Clock slew | 60 ps at a clock pin (TT) | 53.9 ps, 0 of 16,859 pins over | release run, d184ea2 | met |
| Port skew | 47 ps (5% of the period) | 24.1 ps at SS, 0 of 185 clk port registers over | release run, d184ea2 | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,863 after synthesis, 83,802 routed | release run, d184ea2 | over the statement of work |
| Outline | 1:1.6 at 53% utilization | die 201.036 x 320.362 um (64,404 um2, inside the 64,404 to 64,405 goal), the frozen outline; 55.7% of the core after routing | release run, d184ea2 | met |
| Routing and DRC | M1 to M7, no violations | router 0 after 8 iterations; routing and drc pass | release run, d184ea2 | met |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | release run, d184ea2 | met |
| Static IR drop | 3% per rail | 2.03% VDD, 2.13% VSS at 96.9 mW, with the block's own bump map (estimate) | release run, d184ea2 | met |
| Static IR drop under a chip-wide 50 um array | 3% per rail | at most 2.29% VDD and 2.25% VSS over the six instances' row phases and the two bounding ones (estimate) | ECO-onward run's block (the release block's database, same MD5), `make bump-phases` | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass | release run, d184ea2 | met |
| RTL against the final netlist | equal | rtl 7 of 7 and equiv 6 of 6 items pass | release run, d184ea2 | met |
| SLVT share | at most 32% of cells | 4.12% | release run, own check, d184ea2 | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 325.7 ps and 70.1 ps at SS, 261.6 and 62.2 ps at TT, 227.5 and 58.7 ps at FF; pclk 325.4 and 39.7 ps at SS, 260.9 and 34.4 ps at TT, 224.9 and 31.5 ps at FF | release run, own check, d184ea2 | met |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | release run, own checks, d184ea2 | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.02%, 1:1.594 | release run, own check, d184ea2 | met |
| Liberty views against the block | 10 ps | 1.2 ps at worst over SS, TT and FF | release run, own check, d184ea2 | met |
| Column of six | twin pins meet, no overlap, edges kept | 94 pairs at each of 5 seams; hops timed flat with the OCV derates: setup +472.4 ps (timing bus, SS), hold +114.0 ps (APB chain, FF) at worst, so neighbours' clock ports may differ by up to 114 ps at FF; from the models without derates +528.6 and +139.3 ps | release run's views, `make column` at 0410c56 | met |

Two figures rest on choices made at the first synthesis. The cell count
came out at 73,000 with `CARRIERS = 3` and 69,500 with 2, both far from the
statement of work's 50,000, so the specification corrects the planned size
and keeps three carriers (Size and floorplan). Timing through the SRAM
macros rests on their typical-only views and is an estimate.

The targets that the `signoff` command does not measure (clock insertion,
skew and slew at every corner, the SLVT share, the scan flush and the
four-state reset on the final netlist, the floorplan and the Liberty views)
are checked by the project's own scripts in scripts/own/, which
`make signoff` runs beside the command.

There is one level, `fhgw`, so flat timing across a hierarchy does not
apply.

## Release 1.1

Release 1.1 recovers the clock tree's power at release 1.0's outline,
pins, LEF and function. Its targets, from one clean `make signoff` at the
resolving commit: `power_mw` at most 90.0 mW (1.0: 96.87), the clock
network (clock buffers, clock gates and the tree builder's dummy loads, by
`make clock-power`) at most 9.0 mW (1.0: 17.51 mW by that grouping), every
target of 1.0 still met, and the rebuilt LEF equal to 1.0's.

Done so far (runs/, Tenth pass: clock tree balanced by structure, release
1.1):

* The tree of 1.0 is measured: by group, its 1,492 BUFx12_SL pads take
  7.69 mW of the clock network's 17.51 mW; they made up level counts
  between the branches (the ungated registers had 5.7 cells on the path
  against 7.5 behind the datapath gate) more than wire.
* The tree stage (flow/cts.tcl) builds every clock net itself, from the
  leaves up, with equal levels on each side, the gates entering at their
  own tree's depth, the SRAM leaves a level higher for their 30 ps lead,
  branch delays from BUFx2_SL cells high in the tree, and leaf buffers
  sized to their loads; its cells are legalized before they are balanced
  and stay FIRM through the stage's repair. There is no BUFx12 pad.
* On the placed block, the tree stage of commit 31c1769 gave a clock
  network of 7.13 mW and 62.47 mW for all instances from Liberty (release
  1.0's tree stage: 17.68 and 72.76 mW by the same script and activity;
  estimates on placement parasitics).
* Whole flow with the tree of commit 560fa8b (`make signoff
  SIGNOFF_RECORD=--record` in a build folder whose stages up to placement
  equal a clean build's; runs/, Tenth pass, Whole flow with tree A): tree
  stage 16.3 min, 6,318 hold buffers (1.0: 6,771); global route setup
  +5.2 ps, hold +3.6 ps; detailed route 27.7 min (1.0: 106.9 min) to 0
  violations; ECO stage setup +5.0 ps and hold +2.0 ps at FF, with 75
  setup and 202 hold swaps and no clock swap; 80,459 cells (1.0: 83,802).
  The rebuilt LEF equals release 1.0's byte for byte. Its sign-off power
  check gives, by `make clock-power`, a clock network of 8.027 mW (1.0:
  17.507; 229 BUFx2_SL delay cells take 0.273 mW of it, against 7.688 mW
  for 1.0's 1,492 pads) and 63.496 mW for all instances from Liberty
  (1.0: 72.866), to which `power.macro_mw` adds 24 mW (estimates on the
  typical-only SRAM views). The run ended in `SIGNOFF FAIL fhgw (not
  signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen,
  antenna, levels, faults, record`, with `power_mw` 87.50 (target 90.0;
  1.0: 96.87), `clock_power_mw` 8.03 (target 9.0), static drop 1.77%,
  port skew 28.8 ps, clock-pin slew 56.2 ps at TT, setup +6.7 ps at SS
  and hold +2.0 ps at FF but -12.5 ps at SS and -3.3 ps at TT. Its own
  checks (`signoff-own: PASS`): clk 245.2 to 316.7 ps (skew 71.5 ps) at
  SS, 196.8 to 244.9 ps (48.1) at TT, 169.9 to 215.1 ps (45.2) at FF;
  pclk skew 19.1, 24.6 and 27.8 ps (release 1.0: clk 325.7 / 70.1, 261.6
  / 62.2, 227.5 / 58.7 ps); SLVT share 1.80%; Liberty views within
  0.7 ps of the block.

Open:

* Hold at SS and TT: the sign-off run of the tree of 560fa8b fails the
  slack check on scan shift paths between the scale entries of
  u_symbol_buffer: -12.5 ps at SS (64 of 34,718 endpoints, -341 ps in
  all) and -3.3 ps at TT (12 endpoints), in both modes, while FF holds
  +2.0 ps. The flow repairs hold at FF only, where release 1.0's tree
  left SS and TT with more margin (+4.3 and +2.7 ps). The cause: the
  capturing register's branch takes its delay from a chain of five BUFx2
  delay cells at the root, the launching register's from a long top-level
  wire; balanced at SS only, the capture comes 58.6 ps after the launch at
  SS but 15.0 ps at FF, since the cells' delay grows faster than the
  wire's from FF to SS (runs/, Tenth pass, Whole flow with tree A). The
  branch delays are to be balanced at SS and FF together, and hold
  repaired at every corner.
* The 1.1 Liberty and SDC views: the run's `rebuilt` check passes the LEF
  and fails the models and constraints against the committed 1.0 views,
  as it must until 1.1's are committed.
* The clean `make signoff` at the resolving commit, `make column` and
  `make bump-phases` with the new views, the integration notes, and the
  release record.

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

![Release run (d184ea2), finished block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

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
| `make flow-faults` | Plants six faults (a misspelt port, an unconstrained output, overlapping macros, a cut supply, a flipped macro, a moved twin pin) in copies of the global-placement checkpoint and its constraints, after the same checks pass on the unplanted one, and expects each to be caught |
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
| `make clock-report-faults` | Shows the two report scripts failing on damaged inputs (tests/cases/clock_reports/); run by `make ci` |

`build/` is a working folder and is never committed.

The hand-off views that are small enough to commit are in views/, each
written by `make views` (flow/views.tcl) and saying so: the abstract
(fhgw.lef), the timing models at SS, TT and FF (fhgw_SS.lib, fhgw_TT.lib,
fhgw_FF.lib) and the constraints of both modes (fhgw_func.sdc,
fhgw_shift.sdc, with the derates written in a sorted order so that they
repeat). The `rebuilt` check of every sign-off run compares the views that
it built with them (`[[rebuilt]]` in signoff/fhgw.toml). They are release
1.0's until release 1.1 commits its own.

Release 1.0 is built from its commit: `git checkout d184ea2`, then
`make signoff` with an empty build folder (runs/, Ninth pass).
