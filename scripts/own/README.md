# Own sign-off checks

These scripts measure the targets that the `signoff` command does not: the
reset state seen at the ports, the scan chains, the clock trees, the Vt mix,
the floorplan, the timing models against the routed block, the spare
cells' reach and the ECO stage's changes.
`make signoff-own` runs all eight on the current build after the full flow and
the views, and fails if any one fails. Each prints its figures as
`FIGURE name value limit` and ends with a PASS or FAIL line. A missing input,
a line that the script does not understand, a crash or a time-out is a
failure. Each check's log goes to `build/own/logs/`, and `summary.py` writes
`build/own/summary.txt` from them, with one line for each figure and check
and, quoted from `build/signoff/fhgw/report.json`, the bench's cycle counts
and the verdict of the `signoff` run.

`make signoff` builds the flow to GDS and the layout picture, then the views,
runs `signoff run signoff/fhgw.toml` whole and then `make signoff-own`. It
stops only if the flow does not reach GDS. Otherwise every step runs, and the
target fails if the views, the `signoff` run or any own check failed.
SIGNOFF OPEN passes, since every miss then stands in `signoff/pending`.

| Target | Check | Reads | Figures | Limit |
|---|---|---|---|---|
| `own-reset-x` | Four-state reset check in Icarus, on the RTL, the synthesized and the final netlist | `rtl/`, `$(OWN_SYNTH)`, `$(OWN_NETLIST)` | `reset_unknown_outputs_rtl`, `_synth`, `_final` | 0 |
| `own-scan-flush` | Random pattern through every chain in Verilator | `$(OWN_ODB)` | `scan_flush_mismatches`, `scan_chain_longest`, `scan_flops_on_chains` | 0 mismatches, every scan flop on a chain |
| `own-clock-tree` | Insertion delay, skew and clock-path slew at SS, TT and FF in both modes | `$(OWN_CLOCK_ODB)`, both SDCs | `clock_insertion_ps`, `clock_skew_ps`, `clock_slew_ps` | 350 ps, 80 ps, the SDC's `-clock_path` transition limit |
| `own-vt-mix` | SLVT share of the standard cells | `$(OWN_ODB)` | `slvt_cells_pct` | 32% |
| `own-floorplan` | `scripts/check_floorplan.py` on the floorplan and the final layout | `$(OWN_FLOORPLAN)`, `$(OWN_ODB)` | utilization and outline at the floorplan | 53%, 1:1.6 |
| `own-liberty-views` | Port slack of the timing models against the routed block at SS, TT and FF | `$(OWN_ODB)`, `$(OWN_NETLIST)`, `$(OWN_VIEWS)` | `liberty_port_error_ps` | 10 ps |
| `own-spare-reach` | Spare islands complete, tied off and unmoved since global placement, and a spare of its kind for every gate of `spare_patches.toml`, nearest first | `$(OWN_PLACED)`, `$(OWN_ODB)`, `flow/spares.tcl` | `spare_cells`, `spare_area_um2`, `spare_islands`, `spare_reach_worst_um` and one `spare_reach_*_um` a gate | 40 um from the spare's centre to its load's, Manhattan |
| `own-eco-swaps` | Every logic cell of the finished block is in the database ahead of the ECO stage, on the same nets and of the same cell but for its threshold-voltage flavour, and no logic cell is added or removed | `$(OWN_ECO_BEFORE)` (`build/flow/detail_route/fhgw.odb`), `$(OWN_ODB)` | `eco_other_changes` | 0 |

`OWN_ODB` is `build/flow/final/fhgw.odb` unless set on the command line, for
example `make own-scan-flush OWN_ODB=build/flow/place/fhgw.odb` while the
flow stops at placement. The bench's cycle counts are goals that `signoff` judges
itself, so they have no script here.

## Reset check

`tb/reset_x_tb.sv` holds `rst_n` and `presetn` for 16 `pclk` periods from an
unknown start state, with both clocks running, and then watches the control
outputs (`sec_tready`, `wgt_tready`, `iq_valid`, `iq_first`, `iq_last`,
`n_apb_pready`, `n_apb_pslverr`, `s_apb_psel`, `s_apb_penable`,
`s_apb_pwrite`, `s_tim_sync`) at every falling clock edge for 64 `pclk`
periods. Handshake and request qualifiers are driven known. Stream data,
`tlast`, `tuser`, APB address, write and read data, the timing-bus fields
and the scan inputs stay unknown. Assertions of the RTL that fire before the
reset has arrived are counted but not judged.

Icarus has no model of the clock gate, so `tb/icg_model.v` stands in for
`ICGx2_ASAP7_75t_L`. The netlist runs take every other cell from a model that
Yosys writes from the kit's Liberty functions into `build/own/`. Each netlist
is simulated from a copy without taps and fill, in which an instance that
has the name of a net in its module gets the suffix `_cell`, because the
flow names some buffers after the nets that they drive and Verilog does not
allow that in one scope. The scan flush uses the same copy.

## Scan flush

`scan_chains.py` traces each chain from `scan_in[i]` through buffers,
inverters and scan flops to `scan_out[i]` and writes the netlist without
physical-only cells. The chain inverts once per flop, since SDFH has only
QN. `tb/scan_flush_tb.sv` then holds `scan_en` and `test_mode` high, clocks
`clk` and `pclk` together at 10 ns and shifts a random pattern of twice the
longest chain into all eight chains. Every chain must deliver each bit after
exactly its traced length. Verilator is used because in a trial on the placed
block one flush took about 20 minutes in Icarus and about five in Verilator,
most of it building.

## Clock trees

`clock_tree.py` runs one OpenROAD session per corner and mode. Each walks the
clock network from the clock ports through buffers, inverters and clock gates
and reads the arrival and slew at every pin. Sinks are the clock pins of
flops and macros. Insertion is the latest sink arrival and skew the spread of
sink arrivals, for each clock, taken without the SDC's OCV derates. A
database whose clock nets drive more than 64 pins has no tree and fails at
once.

The following caveats apply to its figures:

- An unrouted database gets placement-estimated parasitics with clock wires
  on M5, as the flow assumes, and its figures are estimates.

- OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  so in shift mode the case analysis on `scan_en` is lifted for the
  measurement. The gates are open in shift either way.
- A routed database is extracted with the kit's rules.
- The SRAMs have typical views only, so their clock-pin loads at SS and FF
  are estimates.

## Timing models

`liberty_views.py` times the routed block (extracted in `openroad`) and a
top that holds only its model (in `sta`) under the same constraints, one
corner at a time. Both read the functional SDC without `set_driving_cell`,
with plain clocks at the ports and without OCV derates, as the models are
written. The worst setup and hold slack at each input and the worst late and
early slack at each output are compared, so a difference is the model's
error in setup, hold, or the latest and earliest clock-to-out. A port timed
on one side only fails as well. OpenSTA gives an input that drives nothing
(`wgt_tdata[63:36]`) a slack from its input delay alone, so a port without a
timing edge in the block is listed as unconnected and left untimed there; a
model that times it still fails.

The models themselves are completed by `flow/views_model.py`.
`write_timing_model` gives one clock-to-out, the latest, and counts the
capture clock latency into the setup of `presetn` and `rst_n`, whose bound
(`set_max_delay -ignore_clock_latency`) leaves it out. `flow/views.tcl`
measures the earliest clock-to-out of every output and the reset ports'
setup in the model's own session, and the generator adds the earliest arcs
(under a Liberty mode, since OpenSTA drops a second group with the same
pins and type) and rewrites the reset setup. Their tables take the load
dependence of the latest arcs and are exact only at the constraints' loads.

## Faults

`make own-faults` plants each `own_*` entry of `tests/faults/` and
`tests/cases/own_faults/` in a copy and expects its check to fail with the
fault's own message. `OWN_CLOCK_ODB` must hold a clock tree for the two clock
faults, and `OWN_VIEWS` the models of `OWN_ODB`.

| Entry | Damage | Expected failure |
|---|---|---|
| `own_reset_x.patch` | `iq_valid` loses its reset | `iq_valid` unknown after the release |
| `own_scan_flush.py` | one scan flop's SE tied low | wrong bits at that chain's `scan_out` |
| `own_clock_tree.py` | 40 buffers ahead of one flop's clock pin | skew to that pin over 80 ps |
| `own_clock_slew.patch` | `set_max_transition -clock_path 5` in the functional SDC | clock-tree pins over the limit |
| `own_vt_mix.py` | every other LVT or RVT cell swapped to SLVT | SLVT over 32% |
| `own_reset_x_netlist.py` | the `iq_valid` flop's D left floating in the final netlist | `iq_valid` unknown after the release |
| `own_liberty_views.py` | 50 ps added to the SS model's setup arcs of `sec_tvalid` | that port's setup off |
| `own_liberty_unconnected.py` | the SS model gives the unconnected `wgt_tdata[40]` the arcs of `wgt_tdata[0]` | that port timed only in the model |
| `own_summary.py` | a check's log without its exit status | that check counted as failed |
| `own_spare_kind.toml` | a patch list with a gate of kind `nand3`, which no island holds | that gate held by no island |
| `own_spare_island.py` | the finished database without the cells of island `spare_i037` | that island's spares missing |
| `own_eco_swaps.py` | one `NAND2x1` of the finished database made a `NOR2x1` of the same flavour | that cell's function changed |
