Placement runs 6 to 8
=====================

These runs took the placed timing of the complete RTL from -143 ps to within
5% of the period. Each ran the committed flow from synthesis to detailed
placement with ``CARRIERS = 3``, in a folder of its own::

    make place FLOW_DIR=build/lead/flowN

Timing is at the slow corner with the functional SDC (28 ps uncertainty, 5%
derates, 10% on the SRAMs), ideal clocks and placement parasitics, after
``repair_design`` and no ``repair_timing``.

======  ========  =================================================  ========  ========
Run     Commit    Change                                             WNS (ps)  TNS (ps)
======  ========  =================================================  ========  ========
3       e0e0266   (before) multiplier's 33-bit final add in one      -118.2    -9,923
                  stage
6       2a9e5bd   final add split over two stages                    -143.3    -696
7       82cbd83   own register for the south timing pins, carry      -50.0     -367
                  chains as Han-Carlson trees
8       a827ca1   hop register at 40% of the height, ABC target      -44.1     -368
                  700 ps
======  ========  =================================================  ========  ========

Run 6
-----

Splitting the twiddle multiplier's final add removed every transform path
from the top of the list, and TNS fell from -9,923 to -696 ps. The worst
paths were now the southward timing bus, whose hop register drove both the
south pins and the block's own logic::

    u_timing_hop/tim_subframe[2]_reg/QN   137.7   137.7
    u_timing_hop/_11_/Y (INVx5)            64.1   201.8
    place4209/Y (BUFx6f)                   66.0   267.8
    place4208/Y (BUFx6f)                   50.6   318.4
    wire204/Y (BUFx16f)                    91.2   409.6
    output5449/Y (BUFx2)                   34.3   443.9
    s_tim_subframe[2] (out)              -143.3   slack

Run 7
-----

The hop register now drives the south pins alone and a second register of
the same inputs feeds the logic (their own instances stop synthesis merging
them). The southward miss fell to -31 ps, while the northward leg kept
152 ps, so the register sat too far north::

    u_timing_hop/tim_sync_reg/QN           79.6    79.6
    u_timing_hop/_09_/Y (INVx2)            48.9   128.4
    place4040/Y (BUFx3)                    62.6   191.1
    wire214/Y (BUFx16f)                   106.4   297.5
    output5284/Y (BUFx2)                   34.2   331.7
    s_tim_sync (out)                      -31.0   slack

Mapping the carry chains as Han-Carlson trees before ABC did not change the
expander's layer sum, which ABC still mapped as a ripple of MAJ cells
(-50 ps on ``u_expander/real_total[25]_reg``).

Run 8
-----

With the hop register held at 40% of the height from the south edge during
global placement, every timing-bus path passes. The ABC delay target of
700 ps (the period less clock-to-output, setup, uncertainty, OCV and wires)
left the cell count at 73,174 and the expander's carry chain as it was. The
worst paths are now::

    u_expander/real_total[25]_reg/D             -44.10
    u_expander/real_total[23]_reg/D             -43.97
    u_expander/real_total[24]_reg/D             -39.02
    u_symbol_buffer/layer_exponent[3]_reg/D     -34.72
    u_symbol_buffer/layer_mantissa[10]_reg/D    -25.48
    u_expander/product[1][14]_reg/D             -21.67

Utilization is 53.57% with the taps, on a core of 198.828 x 318.060 um.
The placement picture is ``place_8.png`` (standard cells coloured by unit,
macros grey with their pin edge red).

.. image:: place_8.png

Next
----

The remaining misses are short ripple carries and the scale lookup, which
``repair_timing`` after the clock tree is expected to take. If it does not,
the expander's layer sum can be split over two stages as the multiplier's
was. Not run here: the clock tree, hold repair, routing, the shift mode and
IR drop.
