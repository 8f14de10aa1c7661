# Forcola-FHGW

Forcola-FHGW is the downlink converter of a split-7.2-to-CPRI fronthaul
gateway. It takes O-RAN U-plane sections and per-PRB beamforming weights on
two 64-bit AXI4-Stream ports, expands them for three 20 MHz carriers, eight
antennas and two layers, runs 24 inverse FFTs of 2,048 points per LTE symbol
and sends 15-bit I/Q samples to the CPRI mapper. It is hardened as an ASAP7
macro for 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, with seven SRAM macros,
and six instances stand in a column on the chip.

The specification is doc/spec.rst, the port and register view
doc/interface.rst, and the review of the plan doc/design_review.rst.

## Status

STATUS_TABLE

## Layout

LAYOUT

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
