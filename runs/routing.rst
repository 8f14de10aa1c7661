Routing of the first full block
===============================

The stages after placement ran on the placed block of run place-c, each in
its own folder, with the tree of trial E from the clock tree record::

    make detail-route FLOW_DIR=build/backend3 -o place

Setup is at the slow corner and hold at the fast corner, both with the
functional SDC read after the tree (port budgets against the registers'
mean arrival). SRAM paths rest on the typical-only fakeram views at both
corners, so every figure through a macro is an estimate. Parasitics are the
placement estimate after the tree and the global-route estimate at global
route.

Global route
------------

M2 to M7 with a quarter of each layer held back routed without overflow.
The router's own table after the repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          7311683       1049110           14.35%             0 /  0 /  0

Timing on the routed estimate lost about 30 ps of setup against the tree's
placement estimate. Setup repair on the routed estimate then ran in seconds.
The first try at hold repair on the routed estimate ran for a quarter of an
hour without finishing its first pass, and the incremental router stopped
on GRT-0228 (an edge usage of 65535) during repair. The stage now repairs
hold a second time on placement estimates and routes the block again from
scratch. That pass added 7,316 hold buffers and took hold from -75.7 ps to
-26.0 ps.

============================  ===========  ===========  ===========
Figure                        After tree   Routed est.  After repair
============================  ===========  ===========  ===========
Setup WNS, SS (ps)            0.0          -29.1        -29.7
Setup TNS, SS (ps)            0.0          -1,063.7     -431.6
Hold WNS, FF (ps)             -74.9        -75.7        -26.0
Hold TNS, FF (ps)             -16,676.9    -17,013.2    -243.4
Congested global cells                                  0
Cells                         91,135       91,135       98,464
Utilization                   56.43%                    57.28%
============================  ===========  ===========  ===========

The remaining setup misses end at ``u_symbol_buffer/layer_mantissa`` and
the hold misses are all in the pclk domain, at ``u_apb_hop`` registers
(scan inputs and the hop's data inputs).

An earlier run on the tree of trial D (run cts-2 in the clock tree record,
in build/backend2) reached the same global-route state with hold at
-31.9 ps but -24.0 ns of total hold slack. Its detailed route was stopped at
half of the first pass in favour of this one, because its trunk buffer
drove 74 clock pins and the project's clock-tree check refuses such a net
as an unbuilt tree.

Detailed route
--------------

The detailed router took about 8 minutes for pin access and 34 minutes for
its first pass, which left 28,797 violations, most of them end-of-line
keep-out and spacing markers on M2 and M3. It needs about 36 GB at 8
threads. The second pass was at half way with 21,669 violations when the
session ended, so there is no routed database, no final DRC count, no GDS
and no sign-off run of this layout.

Not run or not met
------------------

- Setup misses by about 30 ps and hold by 26 ps at global route.
- Insertion delay and skew miss their targets (clock tree record).
- The sign-off command had not run on this layout when this record was
  written.
