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

The RTL is frozen, and the first full pass (run first-pass in runs/) took
it through every stage to GDS and a whole `signoff run` in both modes. The
block is **not signed off**: that run ended in SIGNOFF FAIL with 20 checks
passed and 8 failed. Two of the failures were gaps in the configuration
(an unused part of the weight beat, the APB bridge's crossings), closed
since and passed in a run of their own. The rest are open and listed with
their figures in signoff/pending. Figures name the run and the commit that
made them, and runs/first_pass.rst has the diagnosis and the next fixes.
The test command, `make ci`, passed on a clean clone of commit c2396b0.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | first pass, b4bec8f | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | first pass, b4bec8f | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | first pass, b4bec8f | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants and coverage checks pass | first pass, b4bec8f | met |
| Setup, every corner and mode | no negative slack | -29.6 ps at SS in func (36 endpoints); -4.87 ns on rst_n in shift | first pass, b4bec8f | open |
| Hold, every corner and mode | no negative slack | -31.2 ps at FF (202 endpoints) | first pass, b4bec8f | open |
| Data and clock slew | 320 ps data, 60 ps clock pins | 344 ps data (23 pins), 175.7 ps clock (53 pins) | first pass, b4bec8f | open |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 73,174 after synthesis, 102,606 routed (24,542 hold buffers) | first pass, b4bec8f | over the statement of work |
| Outline | 1:1.6 at 53% utilization | die 201.036 x 320.362 um, 53.04% at the floorplan, frozen | first pass, b4bec8f | met |
| SLVT share | at most 32% of cells | 5.37% | first pass, own check, b4bec8f | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 377.1 ps and 114.2 ps at SS, skew 94.8 ps at TT and 85.8 ps at FF; pclk skew 95.4 ps at SS | first pass, own check, b4bec8f | not met |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384); no unknown output, on the final netlist | first pass, own checks, b4bec8f | met |
| Routing and DRC | M1 to M7, no violations | router 0; signoff routing passes; 265 DRC markers in the supply grid (M6 width, V7 enclosure) | first pass, b4bec8f | open |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | first pass, b4bec8f | met |
| Static IR drop | 3% per rail | 10.03% VDD, 10.00% VSS at 111.5 mW (estimate) | first pass, b4bec8f | not met |
| RTL against the final netlist | equal | 5,938 of 15,258 registers differ, 1,881 without a partner | first pass, b4bec8f | open |
| Liberty views against the block | 10 ps | up to 288.8 ps (rst_n, presetn) and 24 ps (earliest clock-to-out) | first pass, own check, b4bec8f | not met |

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

![First pass, routed block: GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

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
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt |
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
