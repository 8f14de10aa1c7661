Trial synthesis for CARRIERS 2 and 3
====================================

The first synthesis of the complete RTL was run for both values of the
sizing parameter, so that ``CARRIERS`` can be chosen against the planned
size. Each run used the flow's own script at the slow corner, with hierarchy
kept so that cells can be counted by unit::

    make synth CARRIERS=3 FLOW_DIR=build/flow/carriers3
    make synth CARRIERS=2 FLOW_DIR=build/flow/carriers2

Counts are Yosys cells before scan insertion, buffering and hold repair.
Macros are not counted as cells. Each run took under two minutes.

======================  =======  =======  ======  =======
Unit                    C=3      C=2      Flops   Flops
                        cells    cells    C=3     C=2
======================  =======  =======  ======  =======
``fhgw_ifft``           45,230   45,254   8,426   8,426
``fhgw_symbol_buffer``  11,009   8,098    4,690   3,330
``fhgw_expander``       6,700    6,795    443     443
``fhgw_egress``         2,035    2,035    712     712
``fhgw_ingress``        1,828    1,729    566     546
``fhgw_weight_loader``  1,430    1,247    355     333
``fhgw_regs``           1,262    1,262    221     221
``fhgw_weight_buffer``  1,061    801      327     276
``fhgw_scheduler``      925      901      241     238
``fhgw_apb_bridge``     651      651      168     168
``fhgw_apb_hop``        204      204      85      85
``fhgw_timing_hop``     18       18       9       9
two ``fhgw_reset_sync``  24       24       8       8
``fhgw_clock_gate``     1        1        0       0
top level               14       14       1       1
**Total**               72,392   69,034   16,252  14,796
======================  =======  =======  ======  =======

Other figures of the two runs:

========================================  ==========  ==========
Figure                                    C=3         C=2
========================================  ==========  ==========
Macros                                    7           6
Cell area before scan (um2)               10,589.5    9,967.1
Macro area (um2)                          21,284.0    17,897.0
SLVT / LVT / RVT cells                    7.3 / 24.2  7.4 / 23.0
                                          / 68.5 %    / 69.6 %
Clock gates (``ICGx2_ASAP7_75t_L``)       239         170
========================================  ==========  ==========

With ``CARRIERS = 2`` the weight buffer holds two 2048x39 macros in place of
three, so the macro row of the floorplan changes as well. The floorplan and
macro scripts place the five-macro row of ``CARRIERS = 3`` only, and were not
run for 2.

Both values stay well above the 50,000 cells of the statement of work and the
56,500 of the plan. The transform alone is 45,000 cells against a plan of
30,000, and the symbol buffer 11,000 against 8,000. ``CARRIERS`` saves 3,400
cells, nearly all in the symbol buffer's scale table and PRB map, so it does
not bring the design near 50,000. Scan insertion then adds area but no cells,
and the hold buffers at the macro inputs are still to come.

Not checked in these runs: timing (only the mapping delay target of 941 ps
was given to ABC), equivalence of the netlist with the RTL, and any
structure check of the netlist.
