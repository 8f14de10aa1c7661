Trial synthesis for CARRIERS 2 and 3
====================================

The synthesis of the complete RTL (commit db969c6) was run for both
values of the sizing parameter, so that ``CARRIERS`` can be chosen against the
planned size. Both runs used the flow's own script at the slow corner, with
hierarchy kept so that cells can be counted by unit::

    make synth CARRIERS=3 FLOW_DIR=build/flow/carriers3
    make synth CARRIERS=2 FLOW_DIR=build/flow/carriers2

Counts are Yosys cells before scan insertion, buffering and hold repair.
Macros are not counted as cells. Each run took under two minutes.

=========================  =======  =======  ======  ======
Unit                       Cells    Cells    Flops   Flops
                           C=3      C=2      C=3     C=2
=========================  =======  =======  ======  ======
``fhgw_ifft``              45,856   45,858   8,951   8,951
``fhgw_symbol_buffer``     11,014   8,101    4,690   3,330
``fhgw_expander``          6,707    6,707    443     443
``fhgw_ingress``           1,992    1,892    604     584
``fhgw_egress``            1,901    1,901    712     712
``fhgw_weight_loader``     1,397    1,312    383     361
``fhgw_regs``              1,266    1,266    221     221
``fhgw_weight_buffer``     1,058    802      327     276
``fhgw_scheduler``         926      908      241     238
``fhgw_apb_bridge``        652      652      168     168
``fhgw_apb_hop``           204      204      85      85
``fhgw_reset_sync`` (two)  24       24       8       8
``fhgw_timing_hop``        18       18       9       9
``fhgw_clock_gate``        1        1        0       0
top level                  14       14       1       1
**Total**                  73,030   69,660   16,843  15,387
=========================  =======  =======  ======  ======

===================================  ========  ========
Figure                               C=3       C=2
===================================  ========  ========
Macros                               7         6
Cell area before scan (um2)          10,770.5  10,143.9
Macro area (um2)                     21,284.0  17,897.0
Clock gates (``ICGx2_ASAP7_75t_L``)  239       170
===================================  ========  ========

Both values stay well above the 50,000 cells of the statement of work
(Scope). The transform alone takes 45,900 cells and the symbol buffer
11,000. Going from 3 to 2 saves 3,400 cells, nearly all in the symbol
buffer's scale table and PRB map, so neither value comes near 50,000. Scan
insertion adds area but no cells, and the hold buffers at the macro inputs
are still to come.

The specification (Size and floorplan) quotes 72,826 and 69,508 cells from
an earlier pair of these runs on the RTL of commit e0e0266. Since then the
transform has grown by 327 cells and 525 flops, because its twiddle
multiplier's final add now spans two stages, and the egress has shrunk by
138 cells. The totals grew by 204 cells with 3 and 152 with 2.

With ``CARRIERS = 2`` the weight buffer holds two 2048x39 macros in place of
three, so the macro row changes as well. The macro script places the
five-macro row of ``CARRIERS = 3`` only and was not run for 2.

An earlier run, on a working copy of the RTL between commits 01dd099 and
e0e0266, let ABC choose among LVT, RVT and SLVT. It gave 72,392 cells with
68.5% RVT, 24.2% LVT and 7.3% SLVT, because the flavours have equal area and
ABC's area recovery does not prefer LVT. ABC now maps to LVT alone, which
gives the counts above. RVT and SLVT stay available to the repair steps of
the back end.

Not checked in these runs: timing (ABC only had a delay target of 941 ps),
equivalence of the netlist with the RTL, and the structure of the netlist.
