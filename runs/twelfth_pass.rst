Twelfth pass: stream ports closed ahead of the core reset, release 1.3
=====================================================================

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
started again on the same build; that run had not ended when this record
was written. ``make signoff-own`` passed every own check.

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
Not run on 1.3: ``make column``, ``make bump-phases``, ``make own-faults``,
``make hold-buffers`` and ``make clock-power``.
