First placement of the complete RTL
===================================

The flow ran from synthesis to detailed placement on the RTL of commit
db969c6 with ``CARRIERS = 3``::

    make place

Timing is at the slow corner (SS, 0.63 V, 100 C) with the functional SDC,
so it includes the 28 ps setup uncertainty and the 5% derates, 10% on the
SRAMs. Clocks are ideal and parasitics are the placement estimate. No
``repair_timing`` ran, only ``repair_design``. Every figure that passes
through an SRAM rests on its typical-only view and is an estimate.

Outline
-------

The floorplan sized the core from the scan-swapped netlist at 53%
utilization and 1.6 times as tall as wide.

=====================================  ===================
Figure                                 Value
=====================================  ===================
Cells after synthesis                  73,030
Scan flops (every flop)                16,843
Cell area after the scan swap (um2)    12,243.8
Macro area (um2)                       21,284.0
Core (um)                              198.828 x 318.060
Die (um)                               201.00 x 320.30
Utilization at floorplan               53.02%
=====================================  ===================

Runs
----

The first placements were made while the RTL and the flow still changed, so
the rows below differ in more than one way. Each row names what changed.

===  ========  ==========================================  ========  ==========  =======  ==========
Run  RTL       Flow                                        WNS (ps)  TNS (ps)    Hold     Place time
===  ========  ==========================================  ========  ==========  =======  ==========
1    01dd099+  ABC free in Vt, global placement plain      -380.6    -171,138.5  +9.0     13 min
2    01dd099+  ABC free in Vt, timing-driven placement     -217.7    -93,046.5   +9.0     24 min
3    e0e0266   ABC in LVT, timing-driven placement         -118.2    -9,923.1    +8.9     19 min
4    db969c6   as 3, hop registers moved after placement   -41.9     -300.1      +9.0     13 min
5    db969c6   as 3, hop registers held at mid-height      -43.6     -1,163.1    +8.9     14 min
===  ========  ==========================================  ========  ==========  =======  ==========

``01dd099+`` is a working copy between commits 01dd099 and e0e0266. Hold is
with ideal clocks and says little before the clock tree.

Runs 1 and 2 left scan_en driving all 16,000 scan flops unbuffered (a slew
of 117 ns at the last SE pin), because case analysis hid the net from the
resizer. From run 3 on, the flow frees scan_en and test_mode for the repair
and holds them again for timing. Timing-driven placement (run 2) gained
160 ps over run 1. Run 3 gained another 100 ps with LVT mapping and newer RTL
together, so the two causes are not separated. ABC had put 68% of the cells
of runs 1 and 2 on RVT.

Port paths
----------

Run 3 met every interface but the timing bus southward, whose hop registers
the placer put near the north pins:

===================================  =========  =========  =========
Worst setup slack (ps)               Run 3      Run 4      Run 5
===================================  =========  =========  =========
West inputs (``sec_*``, ``wgt_*``)   132.3      150.2      147.3
West outputs (``*_tready``)          40.6       67.9       42.3
East input (``iq_ready``)            179.0      185.6      182.5
East outputs (``iq_*``)              329.7      295.0      301.9
Timing bus in (``n_tim_*``)          174.2      97.0       150.0
Timing bus out (``s_tim_*``)         -70.0      -41.7      -17.4
APB inputs                           3,267.8    3,226.5    3,226.3
APB outputs                          3,100.8    3,099.2    3,151.6
===================================  =========  =========  =========

Run 4 moved the hop registers to mid-height after global placement, which
left the buffers that timing-driven placement had already put on their nets
where they were::

    u_timing_hop/tim_subframe[0]_reg/QN   71.6    71.6
    u_timing_hop/_12_/Y (INVx4)           26.3    97.9
    place4204/Y (BUFx6f)                  57.3   155.2
    place4203/Y (BUFx6f)                  63.0   218.2
    wire200/Y (BUFx16f)                   89.4   307.7
    output5447/Y (BUFx2)                  34.5   342.1
    s_tim_subframe[0] (out)               -41.7  slack

Run 5 holds the hop registers at mid-height through global placement and
lets detailed placement legalize them. A placement region for them made the
placer diverge (GPL-0304, a target density of zero in a region of 18 cells).
The southward path still misses by 17 ps while the northward one has 150 ps,
so the registers could sit lower than mid-height. That is left for the clock
tree stage, where the clock arrival at the hop registers moves both figures.

The worst core paths of runs 4 and 5 end in the expander's layer sums and
output rounding (``u_expander/real_total[25]_reg``, -43.6 ps in run 5). In run 3 they ended in
the twiddle multiplier of transform stage 10, which the RTL has since split
over two stages.

Checks
------

On runs 4 and 5, ``make audit`` (check_setup, macro legality,
check_placement, grid and supply connections) and ``make check-floorplan``
passed. Run 5 has eight chains of 2,381 or 2,382 core flops and 175 APB
flops. ``make
flow-faults`` planted all six flow faults in copies of run 3 and each was
caught. ``signoff run --early`` on runs 1 and 5 passed lock, placement,
exceptions, constrained and sdc (SIGNOFF PARTIAL) only with two port entries
that signoff/fhgw.toml does not have yet. Without them the
sdc check fails on the scan ports in functional mode and on every port in
shift mode, because no limit gives them a budget.

Not run: clock tree, routing, hold repair, the shift mode in the flow's own
timing, congestion analysis and IR drop.
