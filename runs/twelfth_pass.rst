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
