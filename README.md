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

The RTL is frozen. The block is **signed off**: the sixth pass
(runs/sixth_pass.rst) ended in `SIGNOFF PASS fhgw: 28 passed` in both
modes, and the own checks passed. That run was `make eco` and then
`make signoff SIGNOFF_RECORD=--record` at commit 5cdcdad (ECO stage of
31187ab) in the fifth pass's build folder: the stages up to the detailed
route had the same inputs as at 43e870c, where the fifth pass built them
from an empty build folder on a new checkout, so `make` reused them by
their content-hash stamps, and the ECO stage, finishing, GDS, the views,
the whole `signoff run` and the own checks ran again. A rebuild of the
same commits from an empty build folder on a new clone (`make
global-route`, then `make signoff`) also ended in `SIGNOFF PASS fhgw: 29
passed` with the own checks passing: setup +18.0 ps at SS, hold +1.6 ps at
FF, +2.8 ps at TT and +2.2 ps at SS. It is not the same bytes (the tree
stage's detailed placement mirrored 13 more cells, and the router's
iterations differed from there), so the table below keeps the first run's
figures, which runs/signoff.csv and the layout picture also hold.

* Closed in the sixth pass: hold, the fifth pass's last miss (-8.7 ps at
  FF on 75 endpoints, 73 of them SRAM inputs). The routed clock wires are
  faster than the estimate at global route, so the registers' wire-heavy
  branches came out about 20 ps early against the SRAMs' chains of pad
  buffers. The ECO stage now swaps clock buffers above the launching
  registers to slower threshold-voltage flavours, without touching a wire.
  Hold is +0.5 ps at FF (an SRAM input, so an estimate), +3.0 ps at TT and
  +2.6 ps at SS; setup is +5.2 ps at SS.
* Open: nothing; signoff/pending is empty. Weak points: the margins are
  thin (0.5 ps of hold at FF, 5.2 ps of setup at SS, 4.6 ps of clk skew
  at SS under 80 ps after the clock swaps, which the ECO stage does not
  bound; the own check after it does), the flow is not bit-exact from the
  tree stage on, and the ECO stage's
  rerouting repair, not used on this block, has not been seen to converge
  (runs/fifth_pass.rst).

Figures name the run and the commit that made them.

The test command, `make ci` through `.ci/run` with an empty HOME, passed on
a clean clone of e7a0bc6 in about 25 minutes: lock, design, bench, coverage
and mutants, the flow through placement, the floorplan check and the early
sign-off run. That clone had no locked limits beside it, so the command's
lock check was not applicable there and compared nothing. Later commits
change only the records.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Symbol time (`bench_symbol_cycles`) | at most 52,000 cycles | 51,253 | sixth pass, 5cdcdad | met |
| Latency (`bench_latency_cycles`) | at most 2,300 cycles | 2,102 | sixth pass, 5cdcdad | met |
| Testbench, gate-level simulation | every run passes | bench 12 of 12, gatesim 16 of 16 on the final netlist | sixth pass, 5cdcdad | met |
| Mutants, coverage | as in the specification; 90% of lines and branches | mutants and coverage checks pass | sixth pass, 5cdcdad | met |
| Setup, every corner and mode | no negative slack | +5.2 ps at SS in func, +232.2 ps at SS in shift | sixth pass, 5cdcdad | met |
| Hold, every corner and mode | no negative slack | +0.5 ps at FF in both modes (at an SRAM input, an estimate), +3.0 ps at TT, +2.6 ps at SS | sixth pass, 5cdcdad | met |
| Data slew and capacitance | 320 ps | electrical passes, worst 279 ps at SS | sixth pass, 5cdcdad | met |
| Clock slew | 60 ps at a clock pin (TT) | 52.7 ps, 0 of 16,859 pins over | sixth pass, 5cdcdad | met |
| Port skew | 47 ps (5% of the period) | 26.3 ps at SS, 0 of 186 clk port registers over | sixth pass, 5cdcdad | met |
| Cells | about 50,000 (corrected to 73,000 in the specification) | 72,863 after synthesis, 83,241 routed | sixth pass, 5cdcdad | over the statement of work |
| Outline | 1:1.6 at 53% utilization | 53.02% at the floorplan; die 201.036 x 320.362 um, the frozen outline, held by `DIE_WIDTH` and `DIE_HEIGHT` | fourth pass, 5fc5a8c (floorplan) | met |
| Routing and DRC | M1 to M7, no violations | router 0 after 7 iterations (fifth pass); signoff routing and drc pass | sixth pass, 5cdcdad | met |
| LVS | clean | passes (metal traced to cell pins, no LVS deck for the kit) | sixth pass, 5cdcdad | met |
| Static IR drop | 3% per rail | 2.04% VDD, 2.10% VSS at 96.2 mW (estimate) | sixth pass, 5cdcdad | met |
| Constraints | within the locked limits | sdc, constrained and exceptions pass | sixth pass, 5cdcdad | met |
| RTL against the final netlist | equal | rtl passes, 7 of 7 items | sixth pass, 5cdcdad | met |
| SLVT share | at most 32% of cells | 3.96% | sixth pass, own check, 5cdcdad | met |
| Clock insertion and skew | 350 ps and 80 ps at every corner | clk 330.5 ps and 75.4 ps at SS, skew 58.7 ps at TT and 50.4 ps at FF; pclk 311.5 ps and 18.3 ps at SS | sixth pass, own check, 5cdcdad | met |
| Scan flush, reset in four states | every chain flushed, no control output unknown | 8 chains flushed (longest 2,384, 16,859 flops); no unknown control output in the RTL, synthesis and final netlists | sixth pass, own checks, 5cdcdad | met |
| Floorplan | 53% utilization, aspect 1.6 | 53.02%, 1:1.594 | sixth pass, own check, 5cdcdad | met |
| Liberty views against the block | 10 ps | 0.9 ps at worst over SS, TT and FF | sixth pass, own check, 5cdcdad | met |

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

![Sixth pass (5cdcdad), finished block: M3 to M7 of the GDS of build/flow/final, drawn by flow/picture.py](runs/layout.png)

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
| `make cts global-route detail-route eco finish gds picture` | The back-end stages, each from the checkpoint before it; `eco` repairs the routed block's last setup and hold misses on its extraction, first by threshold-voltage swaps of data cells and then of clock buffers above the launching registers of hold misses, which change no wire, then, unless `ECO_ROUTE=0` or the detailed route left violations, by buffers and sizing with a reroute of the nets that they touch |
| `make views` | Hand-off views of the finished block: GDS, LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF |
| `make signoff` | Builds to GDS from a clean checkout, then the views, the whole `signoff run signoff/fhgw.toml` and the own checks (`make signoff-own`), with a summary in build/own/summary.txt; `ECO_SKIP=1` passes the routed block through the ECO stage unchanged, as the second and third passes did, and `ECO_ROUTE=0` keeps the ECO stage to its swaps |
| `make cases` | Regenerates tests/cases/ from the reference model |

`build/` is a working folder and is never committed.
