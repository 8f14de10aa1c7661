Eleventh pass: spare cells, revision field and scan order, release 1.2
======================================================================

Release 1.1 (4b909ea) had no spare cells, so no fix could be made in metal
alone, and its ID could not tell a metal-revised die from the first one.
This pass adds islands of spare cells and a revision field that a metal
change can set, at 1.1's outline, pins and function, and moves the repair
of the scan links' hold from the ECO stage to where the misses start. Setup
is at the slow corner and hold at every corner unless one is named. Every
figure that rests on the SRAM macros' typical-only views (their timing,
power and drop) is an estimate.

Revision field
--------------

``ID[7:0]`` now comes from eight tie cells, ``u_regs/u_revision_0``
(``TIEHIx1``) and ``u_regs/u_revision_1`` to ``_7`` (``TIELOx1``), which
synthesis keeps: flow/synth.tcl maps the RTL's ``fhgw_tie_high`` and
``fhgw_tie_low`` to the kit's cells before any optimization and marks them
keep, and the global-placement stage marks them dont_touch. In the
synthesized netlist each ``revision[N]`` net has its tie cell and one
read-back gate (a NAND2 of the read mux) on it, and nothing else. The
synthesized netlist has 72,797 cells (1.1: 72,863).

``ID`` still reads 0x46480001. The bench, gate-level simulation, coverage
and mutants were run on the new RTL before the flow (``signoff run --only
lock,design,bench,coverage,mutants``, and ``--only
equiv,structure,crossings,gatesim`` on the placed database of the run
below), and every one passed.

Spare cells
-----------

flow/spares.tcl places the islands after global placement, before the
stage's legalization. The grid has a pitch of 30 um over the rows; 13 of
its 77 points lie on a macro or its halo with no free place within 10 um
and are dropped, which leaves 64. The register file's flops span x = 167.5
to 186.3 um and y = 155.8 to 186.6 um, and 10 more islands stand there at a
12 um pitch. No island had to be added for reach: the farthest row site
lies 22.6 um from an island's centre, against 25 um. Each island holds 19
cells, so the block has 1,406 spare cells of 154.3 um\ :sup:`2` (1.1's
routed block had 80,000 cells).

Legalization moved no spare by more than 1.5 um in a trial on 1.1's placed
database. After it the spares are FIRM and dont_touch. One trap was met on
the way: ``global_connect`` skips dont_touch instances (ODB-0383), so the
supplies are connected before the spares are held. Another was found by the
sign-off's own netlist reader on the placed database of a first try: the
input-tie nets had the tie cells' names, which Yosys refuses in one module
(``Cannot add cell `\spare_i000_tie_flops' because a signal with the same
name was already created``), so the nets are now ``spare_iNNN_gates_low``
and ``spare_iNNN_flops_low``. The spare flops' clocks are tied low, so
``check_setup`` reports them as unclocked. The flow's stages take them out
of that report by name and print any other unclocked register as
``check_setup`` would, so that the stage still stops on it
(``make flow-faults`` now cuts one register's clock and expects the audit
to stop). The sign-off's early run on the placed database passed
``constrained`` with them.

.. figure:: spares.png

   The 74 spare islands (red frames of 2 um around their cells) over the
   finished block of the second whole run (commit dc425b8, the release
   run's database), with the register file in blue, the other standard
   cells in grey and the macros in dark grey; drawn by
   scripts/spare_picture.py (``make spare-picture``).

Scan links
----------

Cause
~~~~~

Release 1.1's chains ran, inside each band of registers, from the
latest-clocked registers to the earliest in bins of 15 ps of estimated
arrival, and in nearest-neighbour order within a bin. So most links joined
registers whose clock paths part near the root, often on different top
branches. A hold check sees the two clock paths only below the last buffer
that they share, and there both the tree stage's wire estimate and the
5% derates act in full. After routing, 213 endpoints were under 2 ps, the
scan links between scale entries of u_symbol_buffer among the worst
(-12.6 ps at SS), and the ECO stage closed them by 213 swaps
(``vt eco round 1: 213 endpoints under 2 ps, 211 swaps``).

scripts/scan_order/dump.tcl reads, for every scan register, its clock
arrival at SS, the register before it on its chain and the buffers above
it, and scripts/scan_order/compare.py judges each link on the tree stage's
estimate and on the routed extraction: the hold skew (the capture's late
arrival less the launch's early one, less the pessimism of their common
path) and the estimate's error on it (routed less estimated). On release
1.1's blocks (the release run's tree-stage database on its estimate, and
its detailed-route database on its extraction, before the ECO stage):

.. list-table::
   :header-rows: 1

   * - Order
     - Links
     - Wire
     - Hold skew routed, worst
     - Links over 30 / 40 ps
     - Estimate error, worst
     - Links over 10 / 15 ps
   * - by arrival bins (1.1)
     - 16,851
     - 26.4 mm
     - 57.5 ps
     - 368 / 38
     - 26.4 ps
     - 266 / 60
   * - clock-tree walk
     - 16,851
     - 43.9 mm
     - 36.9 ps
     - 6 / 0
     - 14.2 ps
     - 4 / 0

The second row is flow/scan.tcl's new restitch run on a copy of the same
tree-stage database (``DUMP_RESTITCH=1``), with the routed arrivals of that
tree.

Fix
~~~

The tree stage now stitches the chains in one walk of each clock's tree: a
buffer's own registers in nearest-neighbour order, then its child
branches, nearest first from where the walk stands, and the ``clk`` walk
is cut into the seven core chains of equal length. Consecutive registers
then share all but the last levels of their clock path. The walk costs
17.5 mm more scan wire, most of it in links of 5 to 20 um, which hang on
the launching registers' QN nets. The ECO stage's hold target rose from 2
to 4 ps (every corner), and its report now counts the hold swaps by the
kind of endpoint that they mend.

Hold buffers by kind of endpoint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` (scripts/clock/hold_buffers.py) follows each hold
buffer to what it serves: an output port, or a path from an input port;
an SRAM input; a scan input (SI); another register input. On the finished
blocks of the release run of 4b909ea (1.1) and of the second whole run
below (1.2, whose finished block the release run of 1.2 rebuilt):

.. list-table::
   :header-rows: 1

   * - Kind
     - 1.1
     - 1.2
   * - port paths
     - 944
     - 1,020
   * - SRAM inputs
     - 117
     - 23
   * - scan links
     - 4,321
     - 43
   * - other register inputs
     - 1,246
     - 1,830
   * - all
     - 6,628
     - 2,916

The ECO stage's hold swaps, by the kind of endpoint that they mend, are in
its report (``vt_hold_swaps_*``): 6 on scan links, 181 at SRAM inputs, 30
at other register inputs and none on port paths in 1.2. 1.1's stage did
not count them by kind; its worst misses before the swaps were scan links.

First whole run (commit 2c161da)
--------------------------------

``make views`` on a copy of the working tree of 2c161da's flow, with an
empty build folder, at 8 threads, from 17:13.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to global placement
     - 1.5 + 3 + 13.1 min
     - 72,797 cells; 74 islands, 1,406 spares
   * - placement
     - 3 min
     - setup -43.0 ps, hold +8.5 ps on the placement estimate; 73,462
       cells
   * - tree stage
     - 17 min
     - registers 280.5 to 319.9 ps (skew 39.4 ps) on the estimate (1.1:
       45.9 ps); 1,512 endpoints under the hold margin and 2,181 hold
       buffers (1.1: 3,755 and 5,250); setup +2.4 ps, hold +19.2 ps at SS
       and +3.4 ps at FF
   * - global route
     - 7.5 min
     - setup +5.0 ps, hold +0.1 ps at FF; 77,696 cells (1.1: 80,000); no
       congested gcell
   * - detailed route
     - 27.4 min
     - 0 violations after 8 iterations; hold +15.4 ps at SS (1.1: -12.6),
       -3.8 ps at FF
   * - ECO
     - 12 min
     - before, on its extraction: setup +4.6 ps, hold +15.4 / +6.2 /
       -3.8 ps at SS / TT / FF, 37 slew misses; 1 setup swap, 2 slew
       swaps and 171 hold swaps, 7 of them on scan links (1.1: 213 hold
       swaps); after: setup +6.7 ps, hold +15.4 / +10.0 / +4.0 ps, and 32
       slew misses left

The scan links no longer miss hold at SS after routing, and the ECO stage
met its new target of 4 ps at every corner. The run was stopped at the
finishing stage for two findings.

- Slew. The 32 misses are the loads of one net, ``u_egress/net4820``: a
  BUFx3 from the placement's repair drives 40 loads over 142 um of routed
  wire, and ``u_egress/_2303_/A2`` sees 357.6 ps against 320 ps at SS. The
  ECO stage swapped the driver to SLVT, which is as far as a swap goes.
  The global-route stage's ``repair_design``, the last repair before the
  router, now works 20% inside the slew and capacitance limits (commit
  dc425b8).
- The routed tree. On the detailed-route extraction the registers are
  clocked from 283.3 to 360.7 ps at SS with the late derate (1.1's routed
  block: 273.4 to 320.5 ps). The branch below ``clock_free_l4_2`` came out
  15.0 ps later than the tree stage's estimate on average (36.6 ps at
  worst), and the ``pclk`` tree 31.2 ps later. The net from
  ``clock_root_pclk`` to ``clock_pclk_l5_0`` is as long as in 1.1 (181.8
  against 185.7 um), but the router put 130 um of it on M4 where 1.1's ran
  on M6 (about 20 against 12 ohm/um), and its stage took 107.0 ps against
  an estimate of 80.3 ps. The tree stage estimates every clock wire at
  16.0 ohm/um whatever layer it lands on, so a long net that lands on M4
  comes out late. This run's flow does not steer the layers, and the
  second run keeps the tree as it was built here.

Second whole run (commit dc425b8)
---------------------------------

The first run's database was taken up again at the global-route stage,
with the slew and capacitance margins there, in a copy of the working tree
of dc425b8 at 8 threads, from 18:25. Its views were committed as views/
(commit 2353888).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - global route
     - 9.3 min
     - 12 slew misses inside the margin, mended by 20 buffers; setup
       +5.3 ps, hold -0.5 ps at FF; 77,702 cells; no congested gcell
   * - detailed route
     - 25.4 min
     - 0 violations after 7 iterations; hold +9.6 ps at SS, -5.6 ps at FF
   * - ECO
     - 12 min
     - before: setup +2.0 ps, hold -5.6 ps, no slew miss; 1 setup swap and
       217 hold swaps (6 on scan links, 181 at SRAM inputs, 30 at other
       register inputs, none on port paths); after: setup +6.3 ps, hold
       +15.9 / +10.0 / +4.0 ps at SS / TT / FF, no slew miss
   * - finishing, GDS, views
     - 7 + 6 min
     - the LEF equals release 1.1's byte for byte; the models and
       constraints differ from 1.1's

The own checks on its finished block, read before the release run ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - spare reach
     - 74 islands complete and unmoved; every gate of the patch list
       within reach, the worst ``count_7_bit_0`` at 28.81 um from
       ``spare_i043_ao21_0``
   * - clock tree (extraction, no derates)
     - clk 262.3 to 340.7 ps (78.4 ps) at SS, 210.1 to 264.6 ps (54.5) at
       TT, 181.5 to 227.4 ps (45.9) at FF; pclk 329.2 to 348.3 ps (19.0),
       269.3 to 292.7 ps (23.4), 235.9 to 262.6 ps (26.7)
   * - SLVT share
     - 1.80%
   * - Liberty views
     - 0.5 ps at worst
   * - column
     - passes; hops timed flat with the OCV derates: setup +431.3 ps
       (timing bus, SS), hold +102.7 ps (APB chain, FF); from the models
       +490.2 and +134.9 ps
   * - hold buffers (``make hold-buffers``)
     - 2,916: 1,020 on port paths, 23 at SRAM inputs, 43 on scan links,
       1,830 at other register inputs (1.1: 944, 117, 4,321 and 1,246)

The tree keeps the first run's finding. Every insertion and skew is inside
the limits of 350 and 80 ps, but the clk skew at SS (78.4 ps) is over the
70 ps aimed at, and the pclk insertion at SS (348.3 ps) is 1.7 ps under its
limit. Both come from long clock nets that routed slower than the tree
stage's estimate: the ``pclk`` root net, which the router put on M4 for
130 um in both runs where 1.1's ran on M6, and the clock gates' output
nets in the symbol buffer below ``clock_free_l3_12``, routed up to 16%
longer than their pins' half-perimeter (82.6 um for 71.2), which added 11 to 13 ps
a stage at SS. The tree stage's single clock-wire resistance foresees
neither.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit 2353888
(dc425b8's flow with its views committed), with the locked limits beside
the clone, an empty build folder and 8 threads, from 19:21. Every
checkpoint, from the synthesized netlist to the finished block, has the
MD5 of the second whole run (synthesis f31cb488..., placement f34f5929...,
tree stage ad99b304..., detailed route 02697089..., ECO stage be7992ca...,
finished block cfedddfa...). The views equal the committed ones.

The run ended after 2 h 9 min in ``SIGNOFF FAIL fhgw (not signed off): 28
passed; failed: clocks; not applicable: frozen, antenna, levels, faults,
record``, with ``lock`` compared and passed (3 of 3) and ``rebuilt`` 6 of
6. ``make signoff-own`` then passed every own check (the spare reach
among them, worst 28.81 um; clk 78.4 ps of skew and pclk 348.3 ps of
insertion at SS; SLVT 1.80%; Liberty views 0.5 ps). The run wrote its
figures to runs/signoff.csv, which is committed with this record. The
failure:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1344 s
           fail slew/func/TT: 67.042 ps (at most 60), u_ifft/u_small_lines/hold[16]_reg/CLK; 16 of 16859 pins over
           fail slew/shift/TT: 67.042 ps (at most 60), u_ifft/u_small_lines/hold[16]_reg/CLK; 16 of 16859 pins over

The worst pin hangs on ``clock_gate_349_1_net``, a leaf of a gate's tree:
a BUFx4_SL (FIRM at 71.1, 16.2 um) drives 32 registers of
``u_ifft/u_small_lines`` over 49.4 um of routed wire, and the 19 cells of
one spare island lie inside that net's box grown by 5 um. In 1.1 the same
32 registers hung on ``clock_gate_354_0_net``, a BUFx8_SL with 51.0 um of
wire, and 1.1's worst clock pin was 57.1 ps. So the tree stage's leaf
sizing, which picks each leaf buffer's size to balance arrivals, chose a
buffer half as strong here. It holds a leaf to 70 ps of clock-pin slew at
SS on the placement estimate (``leaf_slew_limit``, meant to keep 60 ps at
TT). On the tree stage's database of the release run, with the placement
estimate and no derates, the worst pin reads 68.4 ps at SS, inside that
limit; routed, the same pin reads 67.0 ps at TT. So the 10 ps between the
limit at SS and the target at TT did not cover the routed wire of this
leaf. No repair was tried: the leaf needs a stronger driver, or the limit
more margin against the routed slew (60 ps at SS on the estimate would have
refused the BUFx4), which the ECO stage's swaps cannot give (the driver is
SLVT already). The miss stands in signoff/pending.

Figures of the release run beside release 1.1's release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.1
   * - ``power_mw``
     - 87.19
     - 87.43
   * - clock network (``make clock-power``)
     - 7.889 mW (1,245 clock buffers, of which 224 BUFx2_SL delay cells)
     - 8.042 mW (1,247, of which 193)
   * - setup at SS, func and shift
     - +6.3 and +225.1 ps
     - +8.2 and +228.2 ps
   * - hold at SS, TT, FF (both modes)
     - +15.9, +10.0, +4.0 ps
     - +2.0, +3.8, +2.0 ps
   * - clock-pin slew at TT
     - 67.0 ps (limit 60)
     - 57.1 ps
   * - port skew
     - 26.3 ps
     - 23.7 ps
   * - static drop, own bump map
     - 1.60% VDD, 1.77% VSS
     - 1.68%, 1.74%
   * - data slew, worst
     - 302.1 ps (FF)
     - 295.7 ps (SS)
   * - routed cells, of which spares
     - 77,702, 1,406 (154.3 um\ :sup:`2`)
     - 80,000, none
   * - utilization after routing
     - 54.5%
     - 54.7%
   * - hold buffers
     - 2,916
     - 6,628
   * - ECO stage's swaps
     - 1 setup, 217 hold (6 on scan links)
     - 213 hold

.. figure:: layout.png

   The finished block of the release run of 1.2 (commit 2353888): M3 to M7
   of its GDS, drawn by flow/picture.py.
