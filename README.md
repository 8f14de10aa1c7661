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

The RTL, the testbench and the flow through placement are in place, and the
back-end scripts (clock tree, routing, finishing, GDS) have run as far as
global routing. The block is **not signed off**: the clock-tree targets are
missed, detailed routing has not finished, and neither the GDS nor the full
`signoff` run exists yet, so only the checks below have been run.
Figures name the run and the commit that made them; runs/ has the records.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | bench `workload` in `make ci`, 6fad1d0 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | bench `workload` in `make ci`, 6fad1d0 | met |
| Testbench | every run passes | 8 of 8 runs, 23 s | `make ci`, 6fad1d0 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make ci`, 6fad1d0 | met |
| Coverage | 90% of lines and branches | 99.4% of lines, 99.5% of branches | `make ci`, 6fad1d0 | met |
| Setup at the slow corner, placed, ideal clocks | within 5% (-47 ps) | WNS -44.1 ps, TNS -368 ps | placement 8, a827ca1 | met for placement |
| Setup and hold, routed, every corner and mode | no negative slack | not run | | open |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 73,174 after synthesis | placement 8, a827ca1 | over the statement of work |
| Outline | 1:1.6 at 53% utilization | core 198.8 x 318.1 um, 53.04% | placement 8, a827ca1 | met, not yet frozen |
| SLVT share | at most 32% of cells | 0% | placement 8, a827ca1 | met before repair |
| Clock insertion and skew | 350 ps and 80 ps | clk 507 ps and 192 ps, pclk 355 ps and 66 ps, trial tree on placement 6, estimated parasitics | cts-3, 2a9e5bd | not met |
| Static IR drop | 3% per rail | not run | | open |
| Routing | M1 to M7, no violations | global route without overflow; detailed route not finished | cts-3, 2a9e5bd | open |
| Liberty views against the block | 10 ps | not built | | open |

Two figures rest on choices made at the first synthesis. The cell count
came out at 73,000 with `CARRIERS = 3` and 69,500 with 2, both far from the
statement of work's 50,000, so the specification corrects the planned size
and keeps three carriers (Size and floorplan). Timing through the SRAM
macros rests on their typical-only views and is an estimate.

There is one level, `fhgw`, so flat timing across a hierarchy does not
apply.

## Layout

![Placement 8: standard cells coloured by unit, SRAM macros grey with their pin edge red](runs/place_8.png)

The five 2048x39 buffers stand along the north edge with their read ends
south, the transform (orange) fills the south part around its two delay-line
macros, ingress sits in the west strip and the egress on the east edge.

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
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
