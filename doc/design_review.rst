=============
Design review
=============

The plan was reviewed against the statement of work before design started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases S1 to S6. Each finding below gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Runs named
``test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reset of one side leaves the APB bridge out of step. After ``rst_n``
       clears the core half during a write, the core later performs the write
       that was answered with ``pslverr``, and a read right after release
       returns stale data. ``presetn`` alone replays the held access.
     - serious
     - Four-phase level handshake. A request starts only with the acknowledge
       low, and after its reset the core half acts only on a request that
       rises after it has seen it low (specification, Clocks, resets and
       modes).
     - ``test=reset_apb``: each reset alone and both, in each cycle of a
       write and of a read across the bridge, and an access in the first
       cycle after each reset
   * - R2
     - A reset of one instance cuts the column. Its timing hop misses a
       symbol, so the instances south of it drop sections and send an old
       half under a new symbol number, and its APB hop swallows an answer of
       an instance further south.
     - serious
     - Hop registers and the ``penable`` edge detector have no reset. An
       instance in reset answers its own accesses with ``pslverr``.
     - ``test=reset_core``: pass-through of the timing bus and the APB
       chain while each reset is held, checked in every cycle
   * - R3
     - Words taken just before the strobe are still in flight. The last
       256-QAM beat reaches the macro after the scheduler has read part of
       its PRB, and the last weight word leaves carrier 2 at 799 of 800
       words and lands in the wrong set.
     - serious
     - A word is on time if its last beat is taken before the strobe. The
       first read waits until the write queue holds no word for the half,
       completeness is judged once the loader's queue holds none for the set,
       and each weight word goes to its own subframe's set.
     - ``test=handover``: last section beat and last weight word in the
       cycle before the strobe, bit-exact
   * - R4
     - A long egress stall lets the strobe take a half from under the
       reader, so antennas 6 and 7 go out with the next symbol's data and no
       flag.
     - serious
     - A half goes back only after its last read. A strobe that finds the
       symbol unfinished lets the transform in flight finish, skips the rest
       and counts ``OVERRUN``.
     - ``test=stall``: ``iq_ready`` low for 30,000 cycles
   * - R5
     - A stray APB address (instance 7) matches no instance and hangs the
       master.
     - serious
     - The instance strapped to 0 answers instance numbers 6 to 15 with
       ``pslverr``.
     - ``test=apb``: accesses to instance 7 with ``inst_id`` 0 and with
       another strap
   * - R6
     - The kit's memory models OR a write into the old word and the 64x256
       has no model, so a delay line reads ``x0 OR x64`` on its second lap.
     - serious
     - The project's own model of each macro replaces the word and gives X in
       every cycle that does not follow a read. It is named as the macro's
       model for sign-off.
     - ``test=workload``, which reuses each half and each weight set
   * - R7
     - The cell budget left out the multipliers, the table write enables and
       the hold buffers (about 60,000 cells against 49,000).
     - serious
     - Budget of 56,500 cells, a clock gate per scale-table entry,
       three-product multipliers. ``CARRIERS`` is chosen from the measured
       count. The first synthesis measured about 73,000 cells, and the
       specification corrects the planned size to that figure (Size and
       floorplan).
     - First synthesis for ``CARRIERS`` 2 and 3 (runs/), and the cell count
       after hold repair at placement
   * - m1
     - A jump of the subframe number reuses a stale weight set with a full
       count.
     - minor
     - Tags on halves and sets, zeros and a flag on a mismatch.
     - ``test=errors``: subframe jump from 3 to 7
   * - m2
     - A duplicate weight word stands in for a missing one.
     - minor
     - A word counts only if it is its carrier's next expected one.
     - ``test=errors``: PRB 40 of antenna 3 twice, PRB 41 never
   * - m3
     - A registered ``iq_ready`` alone sends every sample twice.
     - minor
     - The output register and the FIFO pop use the pin's ``iq_ready``, and
       a registered copy of the FIFO level makes the stall.
     - ``test=ready``: random ``iq_ready`` with a scoreboard that counts
       each sample once
   * - m4
     - A 612 ps port budget leaves 301 ps of setup inside, not 329 ps.
     - minor
     - Budgets derived as ``941 - 612 - 28``, west inputs registered at the
       pin, the timing hop register placed at mid-height. The flow holds it
       at 40% of the height from the south edge, because the south leg
       carries the output inverter and buffer (runs/, Placement runs 6 to 8).
     - Placed timing of the west inputs and both timing hops at the slow
       corner (runs/)
   * - S1
     - An early weight word for subframe ``k+2`` waits in the write queue
       for set ``k``, while completeness of ``k+1`` waits for that queue to
       empty. Each waits for the other and the symbol is lost.
     - serious
     - Early packets wait in the parser, never in the write queue, and the
       start of a subframe waits only for words of that subframe taken
       before its sync.
     - ``test=errors``: early packet for ``k+2`` while ``k+1`` is complete
   * - S2
     - ``presetn`` falls one cycle after ``penable`` rises. The edge has been
       used, the bridge state is cleared and no answer is ever sent, so the
       master and the column hang.
     - serious
     - An unreset answer-owed flag. While it is set and either domain is in
       reset, the target answers once with ``pslverr``.
     - ``test=reset_apb``: ``presetn`` one cycle after ``penable`` with the
       master holding ``penable``
   * - S3
     - A half is handed back when its last read is issued, before that word
       has used the scale table. With an egress stall at that moment, a
       section for ``n+2`` overwrites the scale and bin 2047 of carrier 2
       antenna 7 goes out wrong.
     - serious
     - The half is handed back only after its last word has passed the scale
       lookup and the written-map check, counted in enabled cycles.
     - ``test=handover``: sections for ``n+2`` waiting while the egress
       crawls through the end of symbol ``n``
   * - S4
     - Four periods of ``presetn`` do not flush six unreset APB hops. A stray
       ``pslverr`` from the sixth instance reaches the master after it has
       left reset and ends its first access.
     - serious
     - Minimum reset length of 16 ``pclk`` periods with the master's request
       low.
     - ``test=reset_apb``: six chained instances from a random state
   * - S5
     - A section straddling the strobe is late by rule but partly written.
       Its PRBs read as written, a PRB split by the strobe mixes two symbols,
       and a pending unfinished section can hold the scheduler.
     - serious
     - PRBs are marked written only when the section's last beat is taken
       before the strobe, and the scheduler waits only for complete sections.
     - ``test=handover``: section straddling the strobe
   * - S6
     - Asynchronous reset assertion reaches synchronously reset flops inside
       their setup window while the neighbours keep running, so
       ``iq_valid`` or ``sec_tready`` can switch late.
     - serious
     - Four-flop reset chains. Assertion and release both reach the logic at
       a clock edge, and the delay is part of the minimum reset length.
     - ``test=reset_core``: ``rst_n`` alone in mid-traffic, and the
       reset crossing check of sign-off
