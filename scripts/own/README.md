# Own sign-off checks

These scripts measure the targets that the `signoff` command does not: the
reset state seen at the ports, the scan chains, the clock trees and the Vt
mix. `make signoff-own` runs all four on the current build after the full
flow, and fails if any one fails. Each prints its figures as
`FIGURE name value` and ends with a PASS or FAIL line. A missing input, a
line that the script does not understand, a crash or a time-out is a
failure.

| Target | Check | Reads | Figures | Limit |
|---|---|---|---|---|
| `own-reset-x` | Four-state reset check in Icarus, on the RTL and the synthesized netlist | `rtl/`, `$(OWN_SYNTH)` | `reset_unknown_outputs_rtl`, `reset_unknown_outputs_netlist` | 0 |
| `own-scan-flush` | Random pattern through every chain in Verilator | `$(OWN_ODB)` | `scan_flush_mismatches`, `scan_chain_longest`, `scan_flops_on_chains` | 0 mismatches, every scan flop on a chain |
| `own-clock-tree` | Insertion delay, skew and clock-path slew at SS, TT and FF in both modes | `$(OWN_CLOCK_ODB)`, both SDCs | `clock_insertion_ps`, `clock_skew_ps`, `clock_slew_ps` | 350 ps, 80 ps, the SDC's `-clock_path` transition limit |
| `own-vt-mix` | SLVT share of the standard cells | `$(OWN_ODB)` | `slvt_cells_pct` | 32% |

`OWN_ODB` is `build/flow/final/fhgw.odb` unless set on the command line, for
example `make own-scan-flush OWN_ODB=build/flow/place/fhgw.odb` while the
flow stops at placement. Utilization is held to its floorplan target by
`scripts/check_floorplan.py`, and the bench's cycle counts by `signoff`
itself, so neither has a script here.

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
`ICGx2_ASAP7_75t_L`. The netlist run takes every other cell from a model that
Yosys writes from the kit's Liberty functions into `build/own/`.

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

- OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
  so in shift mode the case analysis on `scan_en` is lifted for the
  measurement. The gates are open in shift either way.
- A routed database is extracted with the kit's rules. An unrouted one gets
  placement-estimated parasitics, and its figures are estimates.
- The SRAMs have typical views only, so their clock-pin loads at SS and FF
  are estimates.

## Faults

`make own-faults` plants each `tests/faults/own_*` entry in a copy and
expects its check to fail with the fault's own message. `OWN_CLOCK_ODB` must
hold a clock tree for the two clock faults.

| Entry | Damage | Expected failure |
|---|---|---|
| `own_reset_x.patch` | `iq_valid` loses its reset | `iq_valid` unknown after the release |
| `own_scan_flush.py` | one scan flop's SE tied low | wrong bits at that chain's `scan_out` |
| `own_clock_tree.py` | 40 buffers ahead of one flop's clock pin | skew to that pin over 80 ps |
| `own_clock_slew.patch` | `set_max_transition -clock_path 5` in the functional SDC | clock-tree pins over the limit |
| `own_vt_mix.py` | every other LVT or RVT cell swapped to SLVT | SLVT over 32% |
