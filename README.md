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

The RTL is frozen. The second full pass (run second-pass in runs/) rebuilt
every result from a clean checkout with one command, `make signoff`, to GDS,
the hand-off views, a whole `signoff run` in both modes and the own checks.
The block is **not signed off**: the run ended in SIGNOFF FAIL. Its routed
block went to sign-off without the ECO stage, whose reroute did not stay
incremental and was stopped for time (runs/second_pass.rst). The supply
grid's DRC markers and the static drop of the first pass are closed; setup
misses by 4.5 ps on one endpoint, hold by 27.0 ps at FF, and the other open
items are listed with their figures in signoff/pending. Figures name the run
and the commit that made them.

The test command, `make ci` through `.ci/run` with an empty HOME, passed
on a clean clone of 0e7eb28 in 24 minutes. On a clean clone of 8a96f87 its
early sign-off run had failed on the shift constraints' 10 ns reset bound,
which commit 04a9d59 replaced.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | second pass, 8a96f87 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | second pass, 8a96f87 | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | second pass, 8a96f87 | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants and coverage checks pass | second pass, 8a96f87 | met |
| Setup, every corner and mode | no negative slack | -4.5 ps at SS in func (1 endpoint); shift passes | second pass, 8a96f87 | open |
| Hold, every corner and mode | no negative slack | -27.0 ps at FF in func (820 endpoints); in shift -41.3 ps at SS on presetn (a check that 04a9d59 removes) and -36.6 ps at FF (822 endpoints) | second pass, 8a96f87 | open |
| Data and clock slew | 320 ps data, 60 ps clock pins | 372.7 ps data (3 pins at SS); clock slew passes | second pass, 8a96f87 | open |
| Port skew | 47 ps (5% of the period) | 113.4 ps at SS on 2 of 186 clk port registers | second pass, 8a96f87 | open |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 73,174 after synthesis, 88,728 routed | second pass, 8a96f87 | over the statement of work |
| Outline | 1:1.6 at 53% utilization | die 201.036 x 320.362 um, 53.04% at the floorplan, frozen | second pass, 8a96f87 | met |
| Routing and DRC | M1 to M7, no violations | router 0; signoff routing passes, drc finds no judged rule broken (its two failed items were the first pass's pending rows, since removed) | second pass, 8a96f87 | met |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | second pass, 8a96f87 | met |
| Static IR drop | 3% per rail | 2.28% VDD, 2.11% VSS at 109 mW (estimate) | second pass, 8a96f87 | met |
| Constraints | within the locked limits | the run's shift constraints broke the 0.941 ns bound; the fix passes `make early` | second pass, 8a96f87; 04a9d59 | open until rerun |
| RTL against the final netlist | equal | 5,936 of 15,256 registers differ, 1,885 without a partner | second pass, 8a96f87 | open |
| SLVT share | at most 32% of cells | 6.37% | second pass, own check, 8a96f87 | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 427.4 ps and 139.7 ps at SS, skew 111.4 ps at TT and 96.5 ps at FF; pclk 332.0 ps and 35.3 ps at SS | second pass, own check, 8a96f87 | not met (clk) |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,858 flops); no unknown control output in the RTL, synthesis and final netlists | second pass, own checks, 8a96f87 | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.04%, 1:1.594 | second pass, own check, 8a96f87 | met |
| Liberty views against the block | 10 ps | up to 313.9 ps (presetn, rst_n setup), 243 arcs off by more than 10 ps | second pass, own check, 8a96f87 | not met |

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

## Layout

![Second pass, routed block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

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
| `make ci` | The test command: lock, design and bench checks, the flow through placement, the early sign-off run and the floorplan check |
| `make bench` | `signoff run signoff/fhgw.toml --only design,bench` |
| `make synth floorplan place` | The flow stages, each with a checkpoint under build/flow/ |
| `make cts global-route detail-route eco finish gds picture` | The back-end stages, each from the checkpoint before it; `eco` repairs the routed block's last setup and hold misses on its extraction and reroutes only the nets it touches |
| `make views` | Hand-off views of the finished block: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt; `ECO_SKIP=1` passes the routed block through the ECO stage unchanged, as the second pass did |
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
