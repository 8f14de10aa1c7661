====================================
Forcola-FHGW interface specification
====================================

This document gives what is seen at the block's ports and registers: signal
timing, beat formats, the register map, and the outcome wherever two requests
can meet on one address or resource. The arithmetic that turns sections and
weights into samples is in the specification (Arithmetic).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Meaning
   * - west
     - ``sec_tdata[63:0]``, ``sec_tvalid``, ``sec_tlast``, ``sec_tuser``
     - in
     - clk
     - section stream (AXI4-Stream)
   * - west
     - ``sec_tready``
     - out
     - clk
     - section stream ready
   * - west
     - ``wgt_tdata[63:0]``, ``wgt_tvalid``, ``wgt_tlast``, ``wgt_tuser``
     - in
     - clk
     - weight stream
   * - west
     - ``wgt_tready``
     - out
     - clk
     - weight stream ready
   * - west
     - ``inst_id[2:0]``
     - in
     - pclk
     - instance number strap, static
   * - west centre
     - ``clk``, ``pclk``
     - in
     -
     - core clock (941 ps) and APB clock (8 ns)
   * - west centre
     - ``rst_n``
     - in
     - clk, asynchronous
     - reset of the clk domain, active low
   * - west centre
     - ``presetn``
     - in
     - pclk, asynchronous
     - reset of the pclk domain, active low
   * - west centre
     - ``scan_en``, ``test_mode``
     - in
     - none
     - scan shift enable and test mode, both held low in functional mode
   * - west centre
     - ``scan_in[6:0]``, ``scan_in[7]``
     - in
     - clk, pclk
     - chain inputs (chains 0 to 6 on clk, chain 7 on pclk)
   * - west centre
     - ``scan_out[6:0]``, ``scan_out[7]``
     - out
     - clk, pclk
     - chain outputs
   * - east
     - ``iq_valid``, ``iq_i[14:0]``, ``iq_q[14:0]``, ``iq_carrier[1:0]``,
       ``iq_antenna[2:0]``, ``iq_symbol[3:0]``, ``iq_first``, ``iq_last``
     - out
     - clk
     - time samples to the CPRI mapper
   * - east
     - ``iq_ready``
     - in
     - clk
     - mapper ready
   * - north
     - ``n_apb_psel``, ``n_apb_penable``, ``n_apb_pwrite``,
       ``n_apb_paddr[15:0]``, ``n_apb_pwdata[31:0]``
     - in
     - pclk
     - APB request from the north neighbour or the master
   * - north
     - ``n_apb_prdata[31:0]``, ``n_apb_pready``, ``n_apb_pslverr``
     - out
     - pclk
     - APB answer towards the master
   * - north
     - ``n_tim_sync``, ``n_tim_symbol[3:0]``, ``n_tim_subframe[3:0]``
     - in
     - clk
     - timing bus from the north
   * - south
     - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``,
       ``s_apb_paddr[15:0]``, ``s_apb_pwdata[31:0]``
     - out
     - pclk
     - APB request to the south neighbour
   * - south
     - ``s_apb_prdata[31:0]``, ``s_apb_pready``, ``s_apb_pslverr``
     - in
     - pclk
     - APB answer from the south neighbour (tie low at the column's end)
   * - south
     - ``s_tim_sync``, ``s_tim_symbol[3:0]``, ``s_tim_subframe[3:0]``
     - out
     - clk
     - timing bus to the south

Every port is sampled and launched at the rising edge of its clock. Ports
are timed against the mean clock arrival at the block's registers, and the
constraints leave these budgets outside the block in functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
   * - ``sec_*``, ``wgt_*``, ``n_tim_*``, ``s_tim_*``
     - 612 ps of the 941 ps ``clk`` period
   * - ``iq_*``
     - 376 ps of the ``clk`` period
   * - ``n_apb_*``, ``s_apb_*``, ``inst_id``
     - 4,400 ps of the 8,000 ps ``pclk`` period
   * - ``rst_n``, ``presetn``
     - no budget; at most 941 ps from the pin to the first flop of each
       reset chain, and no hold check

In shift mode both clocks run at 10 ns, and the tester drives the inputs
and samples the outputs at mid-period, the resets as in functional mode.

Both streams are AXI4-Stream: a beat is taken in a cycle with ``tvalid`` and
``tready`` high at the rising edge of ``clk``. ``tready`` comes from a flop
that the second flop of the reset chain clears: it falls at the third rising
edge of ``clk`` after ``rst_n`` falls and rises again at the fifth edge after
``rst_n`` rises, so it is low at every edge at which the reset holds the
logic behind the port. In ``test_mode`` the reset chain is bypassed, and
with ``scan_en`` low ``tready`` is low while ``rst_n`` is low and rises at
the first edge after ``rst_n`` rises.

Each stream takes at most n/2 + 2 data beats of a section or packet in any
n consecutive ``clk`` cycles: after a pause up to four back to back, then one
every second cycle. Beats that it discards (framing faults) it takes at up to
one a cycle. While a symbol is walked, a weight word for the carrier being
read, and each of the two words of a section beat, waits for a cycle without
a read of its macro, which the null bins give (848 of every 2,048 cycles).

Section stream
==============

A section is one header beat followed by its data beats. ``sec_tuser`` is 1
on the header beat and 0 on data beats, and ``sec_tlast`` is 1 on the last
data beat only.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - ``[3:0]``
     - symbol
     - 0 to 13
   * - ``[7:4]``
     - subframe
     - 0 to 9
   * - ``[9:8]``
     - carrier
     - 0 to ``CARRIERS-1``
   * - ``[10]``
     - layer
     - 0, 1
   * - ``[11]``
     - shift flag ``csf``
     - 0, 1
   * - ``[13:12]``
     - modulation (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM)
     -
   * - ``[22:16]``
     - first PRB
     - 0 to 99
   * - ``[30:24]``
     - number of PRBs
     - 1 to 100, first + number at most 100
   * - ``[42:32]``
     - scale mantissa ``M``
     - 0 to 2047
   * - ``[47:44]``
     - scale exponent ``E``
     - 0 to 15

Other bits are ignored. A data beat carries eight indices, element ``j`` of the
beat in bits ``[8j+7:8j]``, in order of increasing subcarrier from the first
subcarrier of the first PRB. A section of ``N`` PRBs has ``ceil(12N/8)`` data
beats, and the upper four bytes of the last beat are ignored when ``N`` is
odd.

A section is dropped and counted as ``SEC_FRAMING`` when a field is out of
range, when ``tlast`` comes on another beat than the last, when a header comes
before the last data beat, or when a data beat comes with no header before it.
Its beats are discarded up to and including the first beat with ``tlast``,
unless a header comes first, since a header always starts a new section. A
dropped section leaves nothing visible, because its PRBs are marked written
only when its last beat is taken. A header with a field out of range takes no
half, set or slot.

Sections of one (symbol, carrier, layer) must not overlap. Where they do, the
words of the later one stand and the PRBs of both count as written.

Weight stream
=============

A weight packet is one header beat (``wgt_tuser`` 1) followed by one data
beat per PRB, ``wgt_tlast`` on the last.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - ``[7:4]``
     - subframe
     - 0 to 9
   * - ``[9:8]``
     - carrier
     - 0 to ``CARRIERS-1``
   * - ``[12:10]``
     - antenna
     - 0 to 7
   * - ``[22:16]``
     - first PRB
     - 0 to 99
   * - ``[30:24]``
     - number of PRBs
     - 1 to 100, first + number at most 100

.. list-table:: Data beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[7:0]``
     - ``wi0``, layer 0 I weight, two's complement Q7
   * - ``[15:8]``
     - ``wq0``
   * - ``[23:16]``
     - ``wi1``
   * - ``[31:24]``
     - ``wq1``
   * - ``[35:32]``
     - exponent ``F``

Framing faults are dropped as for sections and counted as ``WGT_ORDER``. A
header with a field out of range takes no half, set or slot. A
carrier needs all 800 words of a subframe, antenna 0 PRB 0 to antenna 7 PRB 99
in that order, usually as eight packets of 100 PRBs. A word that is not the
carrier's next expected one is dropped and counted as ``WGT_ORDER``.

Timing of sections and weights
==============================

Sections for symbol ``n`` must be sent during symbol ``n-1`` and their last
beat must be taken before the sync of symbol ``n`` reaches this instance
(one cycle after it appears on ``n_tim_sync``). Weights for subframe ``k``
must be complete before the sync of symbol 0 of subframe ``k``. What happens
to sections and weights that come too late or too early is given in the
specification (Hand-over between halves and sets). In short:

- a late section or weight packet is dropped and counted,
- an early one waits with ``tready`` low until its half or set is free, and
  every beat behind it on that stream waits with it, so sections are sent in
  symbol order and weights in subframe order, at most one subframe ahead,
- a missing PRB of one layer contributes zero, a stale half gives a symbol of
  zeros, and an incomplete weight set gives zeros for that carrier.

Timing bus
==========

``n_tim_sync`` is a one-cycle pulse at each symbol start, with
``n_tim_symbol`` and ``n_tim_subframe`` valid in that cycle. All three are
registered once and leave on ``s_tim_*`` in the next cycle, with no reset, in
every state of the instance. The block starts a symbol at the registered
sync. A sync is seen when ``n_tim_sync`` is high at the fourth ``clk`` edge
after ``rst_n`` rises or later; an earlier one is lost in the reset. Syncs
must be at least 52,000 cycles apart. A subframe number that does
not follow the previous one is allowed (a jump), and each half and set tag
decides what is read.

Samples
=======

The block sends one antenna's symbol at a time, 2,048 samples in natural time
order, carrier 0 antenna 0 first and carrier ``CARRIERS-1`` antenna 7 last.
``iq_first`` marks sample 0 and ``iq_last`` sample 2047, and ``iq_carrier``,
``iq_antenna`` and ``iq_symbol`` tag every sample. A sample is taken at a
rising edge of ``clk`` with ``iq_valid`` and ``iq_ready`` high. Once
``iq_valid`` is high it stays high, with the data unchanged, until the sample
is taken. ``iq_ready`` may change in any cycle. Skipped transforms of an
overrun symbol send nothing. ``iq_valid`` falls at the fifth rising edge of
``clk`` after ``rst_n`` falls and stays low until the reset chain has
released and a sample is ready.

APB chain
=========

Each instance registers the request coming from the north once and drives it
south, and registers the answer coming from the south once, ORed with its own
answer, and drives it north. The master therefore sees an instance ``i``
hops down answer ``2*(i+1)`` cycles later than a direct target would, plus
the time that the target itself takes.

``paddr[15:12]`` selects the instance, compared with ``inst_id``.
``paddr[11:2]`` selects the register, and ``paddr[1:0]`` is ignored. The
instance strapped to 0 also answers instance numbers 6 to 15 with
``pslverr``, so a stray address cannot hang the master. Straps 0 to 5 are
valid. An instance strapped to 6 or 7 answers nothing of its own, since
instance 0 already refuses those numbers. ``prdata`` is 0 on the answer to a
write and on every ``pslverr`` answer.

A target answers once for each rising edge of ``penable`` (with ``psel``)
that carries its instance number, by a ``pready`` pulse of one ``pclk`` cycle
with ``prdata`` and ``pslverr`` valid in that cycle. All three answer signals
are 0 in every other cycle, which makes the OR of the chain work. The master
must hold ``psel``, ``penable``, ``paddr``, ``pwrite`` and ``pwdata`` until
the pulse arrives, and take ``penable`` low for at least one cycle between
accesses. An access ends exactly once.

- While the target's ``pclk`` or ``clk`` domain is in reset, it answers with
  ``pslverr`` and does nothing else. Its answer leaves the target at the
  second ``pclk`` edge after the ``penable`` edge reaches it (the master at
  the top sees instance ``i``'s at edge ``2*(i+1)+2`` after the first that
  samples ``penable`` high), and for an access already waiting when a reset
  takes effect, at the next edge.
- A reset takes effect through its reset chain. ``presetn`` reaches the
  target two ``pclk`` edges after the pin falls, and ``rst_n`` reaches it
  four ``clk`` edges and then two ``pclk`` edges after the pin falls. An
  access that is answered before its reset has taken effect can end
  normally. An access that is still unanswered when either reset takes effect
  is answered once, with ``pslverr``, even if the master keeps ``penable``
  high throughout. A write so answered may or may not have taken effect.
- An access is answered only while ``penable`` is high at the target. An
  answer already under way can reach the master up to ``2*(i+1)+1`` ``pclk``
  cycles after it drops ``penable``, so after dropping an access the master
  keeps ``penable`` low for at least that long (13 cycles for a column of
  six) and ignores ``pready`` meanwhile. A dropped write may or may not take
  effect.
- An access whose ``penable`` reaches the target within 8 ``pclk`` periods
  after ``presetn`` rises, or within 8 ``pclk`` periods after the core reset
  chain of ``rst_n`` has released, may be answered either way (performed, or
  refused with ``pslverr``). Each ends exactly once. An access after that
  window is performed.
- Accesses to unmapped registers end with ``pslverr`` and change nothing.

Register map
============

Registers are in the ``clk`` domain and reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - ``[31:0]``
     - RO
     - 0x46480001
     - block identifier (``[31:16]``, 0x4648) and version (``[15:0]``).
       The revision field ``[7:0]`` reads 1 on the first die and is raised
       by each metal-only revision.
   * - 0x004
     - ``SCRATCH``
     - ``[31:0]``
     - RW
     - 0
     - 32 bits with no effect
   * - 0x008
     - ``IFFT_SCALE``
     - ``[10:0]``
     - RW
     - 0x7FF
     - bit ``s`` halves the outputs of transform stage ``s``. Taken at the
       first input of each transform.
   * - 0x00C
     - ``STATUS``
     - ``[7:0]``
     - RW1C
     - 0
     - bit ``e`` is set by each event ``e`` below and cleared by writing 1
   * - 0x010
     - ``TIMING``
     - ``[8:0]``
     - RO
     - 0
     - ``[3:0]`` symbol and ``[7:4]`` subframe of the last sync, ``[8]`` a
       sync has been seen since reset
   * - 0x020 + 4e
     - ``COUNT0`` to ``COUNT7``
     - ``[15:0]``
     - RO, write clears
     - 0
     - number of events ``e``, saturating at 0xFFFF. A write of any value
       clears it.

Reads return 0 in the bits above those listed. Writes to ``ID`` and
``TIMING`` are ignored without error. Offsets 0x014 to 0x01C and 0x040 to
0xFFC are unmapped.

.. list-table:: Events
   :header-rows: 1

   * - e
     - Name
     - Counted once per
   * - 0
     - ``SEC_LATE``
     - section judged late, or straddling the sync
   * - 1
     - ``SEC_OVERFLOW``
     - 17th or later section of one (symbol, carrier, layer)
   * - 2
     - ``SEC_FRAMING``
     - section dropped for its framing or fields
   * - 3
     - ``WGT_LATE``
     - weight packet judged late
   * - 4
     - ``WGT_ORDER``
     - weight word dropped out of order, or packet dropped for framing
   * - 5
     - ``WGT_MISSING``
     - transform sent as zeros for an incomplete weight set
   * - 6
     - ``HALF_STALE``
     - symbol read as zeros because its half names another symbol
   * - 7
     - ``OVERRUN``
     - sync that found the previous symbol unfinished

When an event and a write to its counter meet in one cycle, the write wins
and the event is lost. When an event and a write of 1 to its status bit meet,
the write wins. A write of 0 leaves the event's bit set. A register write and a read of the same
register are never in flight together, since the bridge carries one access at
a time.
