Twelfth pass: stream ports closed ahead of the core reset, release 1.3
======================================================================

Release 1.2 (2353888) took a stream beat at the ``clk`` edge at which the
core reset cleared the logic behind the port. This pass closes both stream
ports ahead of the reset, narrows the unread-input waiver of the weight
stream to the bits that carry no field, and gives the tree stage's leaf
sizing the margin that 1.2's release run showed it lacked. The design then
went through one new layout from synthesis, since the fix changes
registers' reset logic in two units and the 1.2 build was not at hand to
patch. Setup is at the slow corner and hold at every corner unless one is
named. Every figure that rests on the SRAM macros' typical-only views is an
estimate.

Stream ports in reset
---------------------

Cause
~~~~~

Both stream parsers cleared their ready flop with the same ``reset`` that
clears the skid buffer and parser, so ``sec_tready`` and ``wgt_tready``
fell one edge after the logic was already in reset. With ``rst_n`` falling
between edges 0 and 1, the chain raises ``reset`` after edge 4, edge 5
clears the logic, and a beat offered at edge 5 was taken with the ready
still high from edge 4. In ``test_mode``, where ``rst_n`` clears the logic
at the next edge, the same happened one edge after the fall.

The new case ``reset_ready`` (model/gen_cases.py) offers headerless beats
with ``tlast`` on both streams from 100 cycles before each of three core
resets, 401 cycles apart, so that each reset meets the ready in another
phase. On the RTL of 84653c7 with the testbench of this commit:

.. code-block:: text

   FAIL  bench        12 of 13 items passed, 32 s
           fail run/test=reset_ready: BENCH FAIL: 6 failed checks in run reset_ready,
           first: section beat taken at a clk edge at which the core reset holds the logic

Fix
~~~

The ready flops are cleared by the core chain's early tap, which is now
high from the chain's second flop until the reset ends, so the port falls
after the third edge and stays low at every edge at which the reset holds
the logic, also after a pulse of one cycle on ``rst_n`` (with the tap on the
second flop alone, by the chain's timing, such a pulse would leave the ready
high at the edge at which the logic is cleared; no run has such a pulse). In ``test_mode`` with ``scan_en`` low, ``rst_n``
gates the ports within the cycle (``stream_close``). ``scan_en`` is in the
gate because in shift the flops take their scan inputs and a reset clears
nothing, and it keeps a path from ``rst_n`` to the ports out of the shift
mode's timing. The APB target's refusal uses the early tap of its own chain
as before. With the fix the bench passes 13 of 13.

The mutant check then left two survivors in the new logic: ``test_mode``
stuck at 0 in ``stream_close`` and the core chain's bypass inverted. The
main testbench (tb/fhgw_tb.sv) runs ``test_mode`` only with idle streams
and reads registers after leaving it. A second testbench, tests/benches/fhgw_mode_tb.sv,
holds ``test_mode`` high with ``scan_en`` low through four ``rst_n`` pulses
at different phases of ``clk``, with both streams offering beats in two of
them, and reads ``ID``, ``SCRATCH``, the counters and ``STATUS`` after each.
It catches both (``signoff run --only lock,design,bench,coverage,mutants``:
29 of 30 caught, 20 of 20 in control logic). The survivor left, the APB
bridge's held address loaded at every ``pclk`` edge, shows only when ``clk``
is slower than about 4 ns, which the specification does not allow, so it
stands.

Unread-input waiver
-------------------

The waiver of ``unread_input`` named ``wgt_tdata[*]``, which the sign-off
command reads as all 64 bits, so a weight or exponent bit left unread by a
later netlist would not have been reported. It now names bits 36 to 63 one
by one.

Leaf slew
---------

1.2's release run failed ``clocks`` on one leaf: 67.0 ps at TT against
60 ps, where the tree stage's leaf sizing had read 68.4 ps at SS on the
placement estimate, inside its 70 ps limit. The limit is now 55 ps at SS,
which keeps 5 ps under the typical corner's bound at the ratio that leaf
showed between the two.

Whole-flow run and release run
------------------------------

The whole-flow run of 7a61022 (8 threads) reached GDS with the router at 0
violations after detailed routing; the ECO stage made 4 setup and 296 hold
swaps and nothing else (scripts/own/eco_swaps.py: 301 swapped cells, no
other change between the detailed-route and finished databases). Its views
were committed at 904f142; the LEF equals 1.2's byte for byte.

A sign-off run of that block at ``-j 4``, beside the release run, failed
``rtl``:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
           fail registers: 4833 of 16943 registers' next states differ from the RTL
           fail macros: 72 of 797 macro inputs differ from the RTL

``rtl`` passed 7 of 7 on that run's floorplan, placement and
detailed-route databases, and ``equiv`` proved the finished netlist equal
to the synthesized one. The release run (a new clone of 904f142 with the
locked limits beside it, an empty build folder, 8 threads) built a
finished block with the same MD5 and passed ``rtl`` 7 of 7 on it. Why the
same check on the same netlist gave two verdicts was not found.

Release run verdict:

.. code-block:: text

   SIGNOFF FAIL fhgw (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*/TT: nothing fails under the pending row fhgw:clocks:slew/*/TT: remove the row

The clock-pin slew itself passed (49.4 ps at TT, 60 allowed); the row left
from 1.2 had to go. It was removed (f8b5a65) and ``signoff run`` was
started again on the same build; that run was stopped with its machine
and left no result. ``make signoff-own`` passed every own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run of 904f142)
     - 1.2 (release run of 2353888)
   * - ``power_mw``
     - 87.10
     - 87.19
   * - setup at SS, func and shift
     - +7.9 and +243.1 ps
     - +6.3 and +225.1 ps
   * - hold at SS, TT, FF
     - +13.6, +10.3, +4.0 ps
     - +15.9, +10.0, +4.0 ps
   * - clock-pin slew at TT
     - 49.4 ps
     - 67.0 ps
   * - clk insertion and skew at SS
     - 339.3 and 61.3 ps
     - 340.7 and 78.4 ps
   * - pclk insertion and skew at SS
     - 319.0 and 15.0 ps
     - 348.3 and 19.0 ps
   * - static drop
     - 2.07% (estimate)
     - 1.60% VDD, 1.77% VSS (estimate)
   * - registers, placed cells
     - 16,850 and 77,844
     - 16,859 and 77,702

Synthesis left out nine constant low bits of the expander's sums
(``real_sum``, ``real_total``, ``imaginary_sum``, ``imaginary_total``) that
the synthesis of 1.2's RTL kept; ``rtl`` and ``equiv`` pass with them gone.
``make column``, ``make bump-phases``, ``make own-faults``, ``make
hold-buffers`` and ``make clock-power`` were run on 1.3 after the second
release run (below).

Second release run
------------------

Two commits followed 904f142's release run, and neither changes an input
of the layout: the interface specification's rate of the streams (at most
n/2 + 2 data beats of a section or packet in any n consecutive ``clk``
cycles, as the port's buffer gives it), and a new own check,
``own-eco-swaps`` (scripts/own/eco_swaps.py), which passes only if the ECO
stage changed nothing but threshold-voltage flavours between the
detailed-route and finished databases. ``make own-faults`` plants a
NAND2x1 made a NOR2x1 of the same flavour in a copy of the finished
database, and the check catches it.

The release run of 7c11756 was ``make signoff SIGNOFF_RECORD=--record`` on
a new clone with the locked limits copied beside it (the copy changed no
committed file), an empty build folder, 8 threads and nothing else running
on the machine (15 cores), with ``signoff`` 1.6d. It reached the finished
block in 2 hours and 47 minutes (the tree stage 35 minutes, detailed
routing 58 minutes with the router at 0 violations after 7 iterations, the
ECO stage 19 minutes), the views 15 minutes later, and the verdict of
``signoff run`` after another 55 minutes; the own checks then took 31
minutes, beside the runs below. The finished database's MD5 is
07ca4e6c18afd95d3730f70dcdebab23, that of the whole-flow run of 7a61022
and of 904f142's release run, so its views equal the committed ones, as
``rebuilt`` found.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  bench        13 of 13 items passed, 138 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  crossings    8 of 8 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 294 s
   PASS  lvs          7 of 7 items passed, 808 s
   PASS  gatesim      18 of 18 items passed, 1391 s
   PASS  power        4 of 4 items passed, 1713 s
   PASS  grid         7 of 7 items passed, 1853 s
   PASS  electrical   13 of 13 items passed, 2030 s
   PASS  parasitics   3 of 3 items passed, 2039 s
   PASS  corners      11 of 11 items passed, 2040 s
   PASS  slack        36 of 36 items passed, 2043 s
   PASS  exceptions   3 of 3 items passed, 2752 s
   PASS  constrained  19 of 19 items passed, 2753 s
   PASS  clocks       16 of 16 items passed, 2754 s
   PASS  sdc          23 of 23 items passed, 2754 s
   PASS  rtl          7 of 7 items passed, 2843 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  ir           2 of 2 items passed, 2997 s
   PASS  macros       15 of 15 items passed, 3004 s
   PASS  mutants      2 of 2 items passed, 3060 s
   PASS  routing      6 of 6 items passed, 3308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fhgw: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff-own`` (build/own/summary.txt, excerpt):

.. code-block:: text

   check             figure                       value  limit       result
   own-reset-x       verdict                      -      -           PASS
   own-scan-flush    scan_chain_longest           2383   -           -
   own-scan-flush    verdict                      -      -           PASS
   own-clock-tree    clock_insertion_ps           339.3  max 350     PASS
   own-clock-tree    clock_skew_ps                61.3   max 80      PASS
   own-clock-tree    verdict                      -      -           PASS
   own-vt-mix        slvt_cells_pct               1.87   max 32      PASS
   own-vt-mix        verdict                      -      -           PASS
   own-floorplan     utilization_floorplan_pct    53.00  53 +- 1     -
   own-floorplan     outline_aspect               1.594  1.6 +- 0.03 -
   own-floorplan     verdict                      -      -           PASS
   own-liberty-views liberty_port_error_ps        0.5    max 10      PASS
   own-liberty-views verdict                      -      -           PASS
   own-spare-reach   spare_cells                  1368   -           -
   own-spare-reach   spare_reach_worst_um         25.68  max 40      PASS
   own-spare-reach   verdict                      -      -           PASS
   own-eco-swaps     eco_other_changes            0      max 0       PASS
   own-eco-swaps     verdict                      -      -           PASS
   signoff-own: PASS

The ECO stage read setup at -1.9 ps and hold at -9.7 ps on the routed
block, made 4 setup swaps, 1 data swap in its clock round and 296 hold
swaps (8 on scan links, 264 at SRAM inputs, 24 at other register inputs,
none on port paths), and changed nothing else. The run's other figures:
power 87.10 mW, of which the clock network 7.876 mW (``make clock-power``:
clock buffers 7.753 mW, of which the 295 delay cells 0.405 mW; gates
0.123 mW) and 3,215 hold buffers 0.340 mW (``make hold-buffers``: 1,007 on
port paths, 40 at SRAM inputs, 34 on scan links, 2,134 at other register
inputs); static drop 1.88% on VDD and 2.07% on VSS at one point near the
middle of the block (estimate; 1.2's release run read 1.60% and 1.77% with
the same grid and bump map, and the cause of the rise was not traced);
data slew 290 ps at worst (SS); port skew of ``clk`` 12.5 ps (FF), of
``pclk`` 15.4 ps (FF); clock-pin slew 49.4 ps at TT.

After the release run, on its build (these ran side by side, 4 threads or
fewer each apart from the phases):

* ``make column``: PASS; 94 twin pairs matched at each of the 5 seams.
  From the models, setup +455.0 ps (timing bus, SS) and hold +127.2 ps
  (APB chain, FF); flat with the OCV derates, setup +392.7 ps and hold
  +99.5 ps, so neighbouring instances' clock ports may differ by 183.8,
  134.4 and 99.5 ps at SS, TT and FF. These equal the figures of the same
  command on the whole-flow run of 7a61022's views.
* ``make bump-phases`` (eight configurations at 2 threads each): every
  phase passed power and drop, at 87.10 mW; the worst is 1.93% on VDD at
  the bounding phase 7.999 um and 2.08% on VSS at instance 1's phase
  14.819 um (estimates). The make target itself ended in an error: two of
  its eight runs found their output folders held by runs of an earlier
  start of the same target, which had not been stopped and which completed
  those two phases. ``scripts/bump_phases.py --table`` then read all eight
  completed runs and passed:

  .. code-block:: text

      phase_um rows south_um north_um VDD_pct VDD_mV VSS_pct VSS_mV power_mW  verdict  about
         3.733    6   53.733   16.629    1.85   11.7    2.04   12.8    87.10  pass     instance 4
         7.999    6   57.999   12.363    1.93   12.2    2.04   12.8    87.10  pass     largest distance from the south edge to a row
        12.363    6   12.363   57.999    1.88   11.9    2.07   13.1    87.10  pass     largest distance from the north edge to a row
        14.819    6   14.819   55.543    1.88   11.8    2.08   13.1    87.10  pass     instance 1
        24.095    6   24.095   46.267    1.91   12.0    2.07   13.0    87.10  pass     instance 3
        33.371    6   33.371   36.991    1.88   11.8    2.07   13.1    87.10  pass     instance 5
        35.181    6   35.181   35.181    1.88   11.9    2.07   13.1    87.10  pass     instance 0
        44.457    6   44.457   25.905    1.86   11.7    2.04   12.9    87.10  pass     instance 2

* ``make own-faults``: 12 faults caught, 0 missed, the NAND2x1 made a
  NOR2x1 among them.
* ``make clock-power`` and ``make hold-buffers``: the figures above.
* ``make spare-table``, scripts/spare_picture.py and
  scripts/clock/tree_picture.py: doc/spare_islands.rst, runs/spares_1_3.png
  and runs/tree_1_3.png (1,556 clock nets, 295 delay cells).

The test command (``.ci/run`` with an empty HOME) then passed on a new
clone of a1f42c3, the commit that records this run, in 1,826 s, over the
20 minutes aimed at; its global placement took 19.8 minutes, the release
run's 18.1 minutes on the same machine.

.. figure:: tree_1_3.png

   Clock tree of release 1.3, drawn from the release run's finished block
   by scripts/clock/tree_picture.py.

``rtl`` under load
~~~~~~~~~~~~~~~~~~

In the release run ``rtl`` passed 7 of 7 in its turn of the run, on the
netlist on which a sign-off run at ``-j 4`` beside 904f142's release run
had failed it. The failing run's log differs from passing ones: the RTL
was read twice (a second, optimised reading), 38 minutes passed between
reading the RTL and the ABC step (2 minutes in passing runs), ABC ran at
a conflict limit of 100 where passing runs use 3,000, and 243 RTL
registers (``u_weight_buffer.memory_write_data[2][*]``) and 32 netlist
registers (``u_expander.last_pipe``) were left unpaired. The same check on
the same clone and inputs, run alone, passed 7 of 7 at ``-j 4`` (405 s)
and on one core (378 s). On the second release run's build, ``signoff run
--only rtl -j 4`` was run beside eight ``make bump-phases`` runs, the own
checks and ``make own-faults`` (about 15 busy threads on 15 cores): it
passed 7 of 7 in 937 s, with one RTL reading and ABC at a conflict limit
of 3,000. Load alone therefore did not reproduce the failure, and its
cause is not found. A release is called signed off only on a run in which
``rtl`` passes, as both release runs of this block did.
