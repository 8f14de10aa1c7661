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

The RTL is frozen. The last whole sign-off run is the third full pass's
(run third-pass in runs/), which built every stage in an empty build folder,
stage by stage from the working checkout rather than as one `make signoff`
from a clean clone, to GDS, the hand-off views, a whole `signoff run` in
both modes and the own checks. The block is **not signed off**: that run
ended in SIGNOFF FAIL with 26 checks passed and two failed, slack and
clocks. Setup missed by 0.1 ps on one path in func, hold by 15.4 ps at FF,
a shift-mode reset path by 82.9 ps (a constraint fault; with the fixed
shift constraints the same block meets it by 244.2 ps), and 656 clock pins
exceeded the 60 ps clock slew at TT. Each miss is listed with its figure in
signoff/pending. Figures name the run and the commit that made them.

The fourth full pass (runs/fourth_pass.rst) holds the die at the frozen
outline and carries the fixes for those misses: chained clock gates share
chains by place, leaf pads are capped, gates without a tree get leaf
buffers, and the global-route stage repairs once more on routed estimates
and mends the setup that its reroute takes back by threshold-voltage swaps.
It reached global route at +5.2 ps of setup and +1.1 ps of hold on routed
estimates (third pass: -3.9 ps and -7.0 ps), with no congested cell, but
its detailed route did not converge: 24 violations were left after seven
iterations and 20 during the eighth, when it was stopped after about four
hours, so that pass has no routed block and no sign-off run. Its cells
crowded a strip by the west edge (81% covered, with 1,313 clock pads and
1,552 hold buffers). Commit 1327d10 pads the chains at their ends instead
of each leaf and lowers the first hold margin at global route; judged at
global route on the same placement, it met +5.1 ps of setup and +3.8 ps of
hold with 83,251 cells (88,458 before) and the strip 68% covered. The own
clock check on that checkpoint (placement estimates) then found 108.9 ps of
pclk skew from four registers that the padding passed by; commit a669d4c
pads them too, and the check passed with clk at 336.5 ps of insertion and
64.9 ps of skew and pclk at 19.9 ps of skew at SS (estimates), with the
global route at +5.1 ps of setup and +3.0 ps of hold. The detailed route and
sign-off run of that block are the next step. The ECO stage now
repairs by threshold-voltage swaps first, which change no wire. Run whole
on the third pass's routed block with `ECO_ROUTE=0` (commit a9ec439), it
made 2 setup and 443 hold swaps, left every net's wires in place, and on
the new extraction took setup from -0.1 to +9.0 ps and hold at FF from
-15.4 to -11.9 ps (-565.1 to -48.2 ps in all); this was a trial of the
stage, not a sign-off run.

The test command, `make ci` through `.ci/run` with an empty HOME, passed on
a clean clone of f1d9d09 in about 20 minutes (the commits after it change
only the clock-tree stage, which the test command does not run, and the
records).

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | third pass, ccb61a2 | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | third pass, ccb61a2 | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | third pass, ccb61a2 | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants and coverage checks pass | third pass, ccb61a2 | met |
| Setup, every corner and mode | no negative slack | -0.1 ps at SS in func (1 endpoint); in shift -82.9 ps at SS on rst_n (72 endpoints), a constraint fault, and +244.2 ps with the shift constraints' fix on the same block (slack, sdc, constrained and exceptions only) | third pass, ccb61a2; fix 2f9fef3 | open (func) |
| Hold, every corner and mode | no negative slack | -15.4 ps at FF (194 endpoints), -11.4 ps at TT (16), -4.8 ps at SS (2), in both modes | third pass, ccb61a2 | open |
| Data slew and capacitance | 320 ps | electrical passes, worst 285.3 ps at SS | third pass, ccb61a2 | met |
| Clock slew | 60 ps at a clock pin (TT) | 190.2 ps, 656 of 16,859 pins over | third pass, ccb61a2 | open |
| Port skew | 47 ps (5% of the period) | 22.6 ps at SS, 0 of 190 clk port registers over | third pass, ccb61a2 | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,863 after synthesis, 85,143 routed | third pass, ccb61a2 | over the statement of work |
| Outline | 1:1.6 at 53% utilization | 53.02% at the floorplan; die 201.036 x 320.362 um, the frozen outline, held by `DIE_WIDTH` and `DIE_HEIGHT` | fourth pass, 5fc5a8c (floorplan) | met |
| Routing and DRC | M1 to M7, no violations | router 0; signoff routing and drc pass | third pass, ccb61a2 | met |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | third pass, ccb61a2 | met |
| Static IR drop | 3% per rail | 2.19% VDD, 1.87% VSS at 98.6 mW (estimate) | third pass, ccb61a2 | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass | third pass, ccb61a2 | met |
| RTL against the final netlist | equal | rtl passes, 7 of 7 items | third pass, ccb61a2 | met |
| SLVT share | at most 32% of cells | 4.77% | third pass, own check, ccb61a2 | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 349.2 ps and 74.8 ps at SS, skew 59.8 ps at TT and 57.2 ps at FF; pclk 283.1 ps and 26.3 ps at SS | third pass, own check, ccb61a2 | met |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | third pass, own checks, ccb61a2 | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.02%, 1:1.594 | third pass, own check, ccb61a2 | met |
| Liberty views against the block | 10 ps | 0.5 ps at worst over SS, TT and FF | third pass, own check, ccb61a2 | met |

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
netlist's registers with the RTL's by name (runs/third_pass.rst). The
netlist then has 72,863 cells, and the outline stands.

## Layout

![Third pass, routed block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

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
| `make synth floorplan place` | The flow stages, each with a checkpoint under build/flow/; the floorplan holds the frozen die, `DIE_WIDTH` x `DIE_HEIGHT` (201.036 x 320.362 um) |
| `make cts global-route detail-route eco finish gds picture` | The back-end stages, each from the checkpoint before it; `eco` repairs the routed block's last setup and hold misses on its extraction, first by threshold-voltage swaps, which change no wire, then, unless `ECO_ROUTE=0`, by buffers and sizing with a reroute of the nets that they touch |
| `make views` | Hand-off views of the finished block: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt; `ECO_SKIP=1` passes the routed block through the ECO stage unchanged, as the second and third passes did, and `ECO_ROUTE=0` keeps the ECO stage to its swaps |
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
