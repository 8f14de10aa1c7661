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

The RTL is frozen. The block is **not signed off** at this commit. The
release run, `make signoff SIGNOFF_RECORD=--record` on a new clone of
commit 4163b5c with an empty build folder, ended in `SIGNOFF FAIL fhgw (not
signed off): 26 passed; failed: slack`: hold at FF misses by 6.3 ps on four
paths from input ports (runs/, Seventh pass, Release run). Every other
check of the command passed, among them setup (+13.3 ps at SS), hold at TT
and SS, clocks, electrical, routing, drc, lvs, power and ir, and
`make signoff-own` passed every own check.
Release 1.0 is therefore not declared.

* Closed in the seventh pass (runs/, Seventh pass): the flow repeats
  through the tree stage (three builds from empty build folders, on two
  machines, gave the same DEF of every checkpoint through the tree stage;
  `optimize_mirroring` had parted two builds, and now runs in a session of
  its own); the tree stage estimates clock wires with the capacitance that
  the routed block's extraction gave (0.865 of M5's), which halved the
  routed block's hold miss at FF (-11.0 ps against -20.9) and cut the ECO
  stage's clock-buffer swaps from 46 to 5; those swaps are held to the
  tree's insertion and skew limits; the unproven rerouting repair is off in
  the sign-off build; CI stops at legalized global placement and takes
  about 23 minutes; the LEF has obstructions on M1 to M7 only, with the
  supply mesh on M8 and M9 as VDD and VSS pin shapes.
* Open, in signoff/pending: hold at FF, -6.3 ps on n_tim_sync,
  scan_in[5], wgt_tdata[6] and n_tim_symbol[0] into their first registers.
  The ECO stage read the constraints before the extraction, so the port
  budgets' reference register was taken on the placement estimate and the
  stage saw +1.2 ps there; threshold-voltage swaps cannot repair these
  paths, and routing made input-port paths up to 30.8 ps faster than
  global route had estimated them. Commits 41fa17f and fa264f1 fix the
  cause: the routed stages read their extraction first, the flow takes the
  reference register as sign-off's fast-corner session does, and the tree
  stage and global route repair port paths to 30 ps more hold slack than
  inner ones. A trial of fa264f1 through global route gave setup +5.4 ps,
  no congestion and every input-port path at +34.2 ps or more on global
  route's estimate; with the release run's routing shifts the least would
  be +18.0 ps once routed. It has not been routed. A clean `make signoff`
  of fa264f1 or later is the next run.
* Weak points: the detailed route's repeatability was not tried (one
  route takes two hours and up to 42 GB at 8 threads); the global route's
  database differs between the two machines with the same report, and its
  DEF was read on one only; clk skew at SS is 71.5 ps in the ECO stage's
  reading, short of the 70 ps aimed at; what inside the tree stage's long
  session made `optimize_mirroring` differ was not found; hold margins at
  TT and SS are under 2 ps; the column's hop timing leaves out the OCV
  derates and assumes no skew between neighbours' clock ports; after
  `rst_n` falls, `sec_tready` and `wgt_tready` stay high until the fifth
  `clk` edge, so beats taken in that window are lost with the reset (the
  interface specification states the timing).

Figures name the run and the commit that made them. The figures below are
the release run's at 4163b5c. Later commits change the CI targets, the
bump-phase runs, records and documents, comments of two flow scripts, and
the fix of the open item in the constraints and the back-end stages
(41fa17f, fa264f1), which the release run does not include.

The test command, `make ci` through `.ci/run` with an empty HOME, passed
on a new clone of 8e794d3 in 1,362 s (22.7 minutes), with the release run's
tree stage and global route beside it, and again on a new clone of feec8cc
(after the hold fix) in 1,269 s, beside a trial through global route. Those
clones had no locked limits beside them, so the command's lock check
compared nothing.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | release run, 4163b5c | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | release run, 4163b5c | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | release run, 4163b5c | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants 2 of 2, coverage 3 of 3 | release run, 4163b5c | met |
| Setup, every corner and mode | no negative slack | +13.3 ps at SS in func, +240.7 ps at SS in shift | release run, 4163b5c | met |
| Hold, every corner and mode | no negative slack | -6.3 ps at FF in func and shift (4 input-port paths), +1.5 ps at TT, +1.7 ps at SS | release run, 4163b5c | **missed**, in signoff/pending |
| Data slew and capacitance | 320 ps | electrical passes | release run, 4163b5c | met |
| Clock slew | 60 ps at a clock pin (TT) | 52.5 ps, 0 of 16,859 pins over | release run, 4163b5c | met |
| Port skew | 47 ps (5% of the period) | 24.8 ps at SS, 0 of 185 clk port registers over | release run, 4163b5c | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,863 after synthesis, 83,399 routed | release run, 4163b5c | over the statement of work |
| Outline | 1:1.6 at 53% utilization | die 201.036 x 320.362 um (64,404 um2, inside the 64,404 to 64,405 goal), the frozen outline; 55.7% of the core after routing | release run, 4163b5c | met |
| Routing and DRC | M1 to M7, no violations | router 0 after 7 iterations; routing and drc pass | release run, 4163b5c | met |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | release run, 4163b5c | met |
| Static IR drop | 3% per rail | 2.03% VDD, 2.12% VSS at 96.9 mW, with the block's own bump map (estimate) | release run, 4163b5c | met |
| Static IR drop under a chip-wide 50 um array | 3% per rail | at most 2.29% VDD and 2.25% VSS over the six instances' row phases and the two bounding ones (estimate) | release run's block, `make bump-phases` | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass | release run, 4163b5c | met |
| RTL against the final netlist | equal | rtl 7 of 7 and equiv 6 of 6 items pass | release run, 4163b5c | met |
| SLVT share | at most 32% of cells | 4.13% | release run, own check, 4163b5c | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 325.0 ps and 71.5 ps at SS, 260.6 and 60.6 ps at TT, 226.3 and 57.0 ps at FF; pclk 325.3 and 39.3 ps at SS | release run, own check, 4163b5c | met |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | release run, own checks, 4163b5c | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.02%, 1:1.594 | release run, own check, 4163b5c | met |
| Liberty views against the block | 10 ps | 0.8 ps at worst over SS, TT and FF | release run, own check, 4163b5c | met |
| Column of six | twin pins meet, no overlap, edges kept | 94 pairs at each of 5 seams; hop setup +565.6 ps and hold +112.9 ps at worst (timing bus) | release run's views, `make column` | met |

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

![Release run (4163b5c), finished block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

The five 2048x39 buffers stand along the north edge with their read ends
south, the transform fills the south part around its two delay-line
macros, ingress sits in the west strip and the egress on the east edge.
runs/place_8.png shows the same floorplan with the cells coloured by unit.

## Building and testing

The project needs the installed `signoff` command (the sign-off tool; only
its SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog and Python 3, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, coverage and mutant checks beside the flow through legalized global placement, then the audit of that checkpoint, the early sign-off run and the floorplan and scan check side by side |
| `make flow-faults` | Plants six faults (a misspelt port, an unconstrained output, overlapping macros, a cut supply, a flipped macro, a moved twin pin) in copies of the global-placement checkpoint and its constraints, after the same checks pass on the unplanted one, and expects each to be caught |
| `make bench` | `signoff run signoff/fhgw.toml --only design,bench` |
| `make synth floorplan global-place place` | The flow stages, each with a checkpoint under build/flow/; the floorplan holds the frozen die, `DIE_WIDTH` x `DIE_HEIGHT` (201.036 x 320.362 um); `global-place` ends with a legal placement, `place` adds the electrical repair |
| `make cts global-route detail-route eco finish gds picture` | The back-end stages, each from the checkpoint before it; `eco` repairs the routed block's last setup and hold misses on its extraction by threshold-voltage swaps, which change no wire: data cells first, then clock buffers above the launching registers of hold misses, each swap held to the tree's insertion and skew limits. `ECO_ROUTE=1` adds buffers and sizing with a reroute of the nets that they touch; it is off by default, because it has not been seen to converge |
| `make views` | Hand-off views of the finished block: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make bump-phases` | The power and static drop checks of the finished block under a chip-wide 50 um bump array, at each row phase that the six instances of the column see and at the two phases farthest from an edge (configurations in signoff/phases/, written by `make bump-phase-configs`) |
| `make column` | Six copies of the LEF abutted at R0 (twin pins, edges, layers, overlaps), hop setup and hold across each seam from the Liberty views, and the clock insertion that the chip must balance; `make column-faults` shows the check failing on a moved pin |
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt; `ECO_SKIP=1` passes the routed block through the ECO stage unchanged, as the second and third passes did |
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
