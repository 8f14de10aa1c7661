=====================================
Forcola-FHGW downlink converter
=====================================

Forcola-FHGW turns O-RAN split 7.2 downlink traffic into time-domain samples
for installed TD-LTE 8T8R radios fed over CPRI. One instance serves one radio:
three 20 MHz carriers, eight antennas and two layers. Six identical instances
stand in a column on the chip, so the block is an ASAP7 hard macro whose north
and south edges abut. It runs at 1.0625 GHz (941 ps) at the SS corner
(0.63 V, 100 C) and holds about 73,000 cells and seven SRAM macros (see Size
and floorplan for why the planned 50,000 was corrected).

Every LTE symbol (75,900 core cycles) the block expands the sections that
arrived during the previous symbol period into 24 frequency-domain vectors
(3 carriers by 8 antennas), transforms each with a 2,048-point inverse FFT and
sends the time samples to the CPRI mapper on the east edge. Sections and
weights enter on the west edge. The APB chain and the frame-timing bus pass
from north to south through every instance.

This document is the specification. What is seen at the ports and registers is
specified in the interface specification, which the
testbench is written from. The reference model in ``model/`` follows both
documents bit for bit.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``fhgw_ingress``
     - Parses the section stream, owns the two halves with their tags and
       slot counts, and writes indices into the symbol buffer
   * - ``fhgw_symbol_buffer``
     - Two 2048x39 macros (``u_sb0`` for layer 0, ``u_sb1`` for layer 1), the
       write queue, read priority, the scale table and the PRB written-map
   * - ``fhgw_weight_loader``
     - Parses the weight stream, owns the two weight sets with their tags,
       and counts each carrier's words in order for the completeness flags
   * - ``fhgw_weight_buffer``
     - Three 2048x39 macros (``u_wb0`` to ``u_wb2``) and the write queue
   * - ``fhgw_scheduler``
     - Walks carrier, antenna and bin in bit-reversed order at each symbol
       strobe, hands halves and sets back, and raises ``WGT_MISSING``,
       ``HALF_STALE`` and ``OVERRUN``
   * - ``fhgw_expander``
     - Index to point, scale, weight, layer sum and rounding to 16 bits
   * - ``fhgw_ifft``
     - 2,048-point radix-2\ :sup:`2` single-path delay-feedback inverse FFT,
       with delay lines in ``u_dl_small`` (64x256) and ``u_dl_large``
       (256x256)
   * - ``fhgw_egress``
     - Rounds 16 to 15 bits, tags each sample, output FIFO and stall request
   * - ``fhgw_apb_hop``, ``fhgw_timing_hop``
     - One register stage per instance on the APB chain and the timing bus
   * - ``fhgw_apb_bridge``
     - Carries this instance's register accesses from ``pclk`` to ``clk``
   * - ``fhgw_regs``
     - Register file and event counters
   * - ``fhgw``
     - Wiring, reset synchronizers, the block's own timing register, the
       datapath enable and its clock gate

SRAMs, clock gates and synchronizers sit behind wrappers
(``fhgw_sram_2048x39``, ``fhgw_sram_256x256``, ``fhgw_sram_64x256``,
``fhgw_clock_gate``, ``fhgw_sync``, ``fhgw_reset_sync``). The parameter
``CARRIERS`` (2 or 3) sets the carriers served, the depth used in both buffers
and the number of transforms per symbol (8 per carrier). Its value is fixed at
the first synthesis and recorded under runs/.

Arithmetic
==========

Every rounding in the block is half-up, written here as
``rnd(v, k) = (v + 2**(k-1)) >> k`` with an arithmetic shift, and
``rnd(v, 0) = v``. ``sat(v, n)`` clamps ``v`` to the n-bit two's complement
range. All values are integers.

Index to point
--------------

A resource element arrives as an 8-bit index with its section's modulation
``mod`` (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM) and shift flag ``csf``. With
``m = mod + 1`` bits per component, the I code is index bits
``[2m-1:m]`` and the Q code bits ``[m-1:0]``, each an m-bit two's complement
number ``c``. Index bits above ``2m-1`` are ignored. Each component becomes

``p = (2*c + csf) * 2**(4-m)``

so points of every modulation share one scale, ``-16 <= p <= 15``. With
``csf = 1`` the points are the usual odd grid (QPSK gives +8 and -8, 256-QAM
gives -15 to +15 in steps of 2).

Section scale
-------------

Each section carries an 11-bit unsigned mantissa ``M`` and a 4-bit exponent
``E``. The scaled component is ``s = rnd(p*M, E)``. Since ``|p*M| <= 32752``
the result always fits 16 bits and no saturation is needed.

Weights and layer sum
---------------------

The weight of antenna ``a`` for a PRB is ``w0 = wi0 + j*wq0`` on layer 0 and
``w1 = wi1 + j*wq1`` on layer 1, 8-bit two's complement each (Q7), with one
4-bit exponent ``F`` for the PRB and antenna. With ``x0`` and ``x1`` the scaled
points of the two layers,

``re = wi0*sI0 - wq0*sQ0 + wi1*sI1 - wq1*sQ1``

``im = wi0*sQ0 + wq0*sI0 + wi1*sQ1 + wq1*sI1``

and the frequency-domain sample is ``X = sat(rnd(re, 7+F), 16) + j*sat(rnd(im,
7+F), 16)``. A layer whose PRB was not written in this symbol contributes
``x = 0``. The sample is 0 in a null bin, in a symbol whose half is stale, and
for a carrier whose weight set is incomplete (see Hand-over below).

Bin map
-------

The 1,200 resource elements of a carrier are numbered ``k = 0..1199`` from the
lowest subcarrier. PRB ``k // 12`` holds element ``k``, and the DC bin is
unused, so

- ``k < 600`` lies in bin ``1448 + k`` (negative frequencies),
- ``k >= 600`` lies in bin ``k - 599`` (bins 1 to 600),
- bins 0 and 601 to 1447 are null.

Inverse FFT
-----------

The transform takes the 2,048 bins in bit-reversed order and gives the time
samples in natural order. Its input stream position ``t`` carries bin
``bitrev11(t)``. It is defined on an array ``x[0..2047]`` in stream order, with
``W(N, e) = exp(+2*pi*j*e/N)`` and 16-bit twiddles

``C(N, e) = sat(floor(32768*cos(2*pi*e/N) + 0.5), 16)``, ``S`` likewise with
sin, and the twiddle product ``tw(x, N, e) = sat(rnd(Re(x)*C - Im(x)*S, 15),
16) + j*sat(rnd(Re(x)*S + Im(x)*C, 15), 16)``.

The eleven radix-2 stages ``s = 0..10`` are grouped in pairs ``(0,1)``,
``(2,3)``, ``(4,5)``, ``(6,7)``, ``(8,9)`` and a single stage 10. Stage ``s``
pairs positions ``g+i`` and ``g+i+h`` with ``h = 2**s`` inside each block of
``2h``.

1. **Twiddle before a pair.** Before the pair that starts at stage ``s``
   (``h = 2**s``, ``s`` in 2, 4, 6, 8), position ``t`` with ``q = (t >> s) & 3``
   and ``i = t & (h-1)`` is multiplied by ``W(4h, i*r(q))`` with ``r(0) = 0``,
   ``r(1) = 2``, ``r(2) = 1``, ``r(3) = 3``, using ``tw``. Before stage 10,
   position ``t`` with bit 10 set is multiplied by ``W(2048, t & 1023)``. The
   pair (0,1) needs no twiddle. Products with the exponent 0 pass unchanged.
2. **Trivial rotation.** Before the second stage of a pair (``s`` odd), each
   position with ``(t >> (s-1)) & 3 == 3`` is multiplied by ``+j``:
   ``(a, b)`` becomes ``(sat(-b, 16), a)``.
3. **Butterfly.** ``u = x[g+i]`` and ``v = x[g+i+h]`` become ``u+v`` and
   ``u-v``. If bit ``s`` of the scale register ``IFFT_SCALE`` is set, each
   result is ``sat(rnd(., 1), 16)``, else ``sat(., 16)``. The saturation
   matters in the scaled case only for a difference of 65,535
   (``32767 - (-32768)``), which rounds to 32,768.

After stage 10, ``x[n]`` is time sample ``n``. A transform is exactly 2,048
consecutive inputs starting with its first bin. Transforms may follow each
other with no gap or with any gap. With every scale bit set the
transform is the inverse DFT divided by 2,048. The twiddle tables are
generated from the formula above by ``model/gen_twiddles.py`` and stored as
logic ROMs with octant symmetry. A three-product complex multiplier gives the
same integers as four products, since nothing is rounded before the final
``rnd``.

Egress rounding
---------------

Each 16-bit component becomes ``sat(rnd(v, 1), 15)``.

Data flow and timing
====================

Symbol walk
-----------

The timing bus gives a one-cycle ``sync`` at each symbol start, with the
symbol number (0 to 13) and subframe (0 to 9). The hop register drives the
south pins alone, and a second register of the same inputs
(``u_timing_local``) feeds the block, so the block uses the sync one cycle
after the north pins. Sections for symbol ``n`` arrive during symbol ``n-1``,
and processing of symbol ``n`` starts at its sync. The scheduler walks carrier
0 to ``CARRIERS-1``, within each carrier antenna 0 to 7, and within each
antenna all 2,048 bins in bit-reversed order, one bin per enabled cycle and
with no gap between transforms. A null bin reads no memory. An active bin
reads one word of each symbol-buffer macro (both layers) and one weight word.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
     - Address
   * - ``u_sb0``, ``u_sb1``
     - 2048x39
     - indices of elements ``4w`` to ``4w+3`` in bits ``[7:0]`` to
       ``[31:24]``, modulation ``[33:32]``, shift flag ``[34]``, section slot
       ``[38:35]``
     - ``half*1024 + carrier*300 + w``, with ``w = 3*PRB + (k % 12) // 4``
   * - ``u_wb0`` to ``u_wb2``
     - 2048x39
     - ``wi0 [7:0]``, ``wq0 [15:8]``, ``wi1 [23:16]``, ``wq1 [31:24]``,
       ``F [35:32]``, bits ``[38:36]`` zero
     - macro ``carrier``, word ``set*1024 + antenna*100 + PRB``
   * - ``u_dl_large``
     - 256x256
     - 8 samples of 32 bits
     - delay lines of stages 8, 9 and 10 (32, 64 and 128 words)
   * - ``u_dl_small``
     - 64x256
     - 8 samples of 32 bits
     - delay lines of stages 6 and 7 (8 and 16 words)

Every macro is single-port. A read has priority over a write in the same
macro. Read data is valid only in the cycle after the read, so each read is
captured into flops in that cycle whatever else happens, stalls included, and
the datapath takes it from there. The project's own model of each macro type
(``tb/models/``) replaces the whole word on a write and gives X in every cycle
that does not follow a read. It is named as the macro's model for sign-off.

Each (half, carrier, layer) has a table of 16 scales (15 bits each, mantissa
and exponent) in flops, indexed by the word's section slot, and a map of 100
written PRBs. With ``CARRIERS = 3`` that is 2,880 scale flops and 1,200 map
flops. The slot is the section's number within its (symbol, carrier, layer)
in order of arrival. A 17th section is dropped and counted.

The half is the symbol number's parity and the weight set is the subframe
number's parity. Each half carries a tag (subframe, symbol) and each set a
tag (subframe) naming what it was filled for. Each set also counts, per
carrier, the words taken in order.

Hand-over between halves and sets
---------------------------------

A half or a set is either free (owned by its writer) or in use (owned by the
scheduler).

Section headers are judged against their half:

- If the half is in use with the same tag, the section is late. It is dropped
  and counted as ``SEC_LATE``.
- If the half is in use with another tag, the section is early. Its header
  waits in ingress with ``sec_tready`` low until the half is free, and every
  beat behind it on the stream waits with it. An early section never enters
  the write queue, so it cannot block words already in the queue.
- If the half is free and its tag differs, the half is taken for the new tag:
  its written-map and slot counts are cleared.
- Otherwise the section is added to the half.

A section is on time when its last beat is accepted before the strobe of its
symbol. Its PRBs are marked written only then, all at once, so a section that
straddles the strobe is dropped as late with nothing of it visible, and its
remaining beats are discarded. The scheduler's first read of a symbol waits
until the write queue holds no word for that half. The queue is never blocked
by an early section, so this wait is bounded by the queue depth.

Weight headers follow the same rules against their set, with ``WGT_LATE`` for
a late packet. A data word is written and counted only if its (antenna, PRB)
is the carrier's next expected one, in the order antenna 0 PRB 0 up to antenna
7 PRB 99. Any other word is dropped and counted as ``WGT_ORDER``, so a
duplicate cannot stand in for a missing word. A sync starts a new subframe
when its subframe number differs from the previous sync's, or when it is the
first sync after reset. The set of that subframe is then taken into use. Once the loader's queue
holds no word for it, each carrier is judged complete if the set's tag is the
subframe and its count is 800. An incomplete carrier is sent as zeros for the
whole subframe, and each of its transforms counts ``WGT_MISSING``.

When a symbol starts, a half whose tag is not this symbol is read as zeros
and ``HALF_STALE`` is counted once. The symbol starts at its sync, or later
when an overrun or the drain of the write queue delays its first read.

Further rules settle the edges of these cases:

- A beat is before the strobe when it is taken at or before the edge that
  loads the sync into this instance's hop register, that is in a cycle in
  which ``n_tim_sync`` is high at the latest.
- At a sync, the half (or set) is taken into use once every beat of its
  symbol (subframe) taken before the sync, and any held header of it, has
  been parsed. Beats for other symbols or subframes do not delay it. A
  section or packet of it still in progress is then dropped as late.
- A half or set takes the sync's tag when it goes into use, even when it is
  stale, so that later sections of that symbol are late rather than early
  and one missed symbol cannot block the stream.
- A section takes its slot when its header is accepted, and keeps it when it
  is dropped later. Its PRBs stay unmarked.
- A header always starts a new section. A section cut by a header counts one
  ``SEC_FRAMING``. A header beat with ``tlast`` is a framing fault that ends
  on that beat and takes no slot.
- Weight words count as they are taken. A later framing fault in the same
  packet does not undo them. A data beat whose ``tlast`` does not match its
  place in the packet (early, or missing on the last beat) is itself dropped
  and not counted. Words after a carrier's 800th count as ``WGT_ORDER``.
- A section that arrives after its half was handed back with the same tag is
  added to it without an event, because the half is free and its tag
  matches. Its words are not read again.
- Stale and incomplete bins still read their words, and only null bins read
  nothing.
- A section or packet that has already been dropped counts nothing more when
  a header cuts it.
- A symbol whose set has gone back (a sync after symbol 13 that repeats the
  subframe number) reads it as incomplete: zeros, and ``WGT_MISSING`` for
  each transform.

A half goes back to ingress when its last word has passed the scale lookup and
the written-map check, counted in enabled datapath cycles after the
scheduler's last read of it. A set goes back to the loader after the last read
of symbol 13 of its subframe, or when a sync names another subframe; a
transform that still reads the set finishes first. Writes
for a half or set that is in use wait in the queue or in the parser until
then, with ``tready`` low once they are full.

A sync that finds the previous symbol unfinished, after a long stall at the
egress, lets the transform whose bins are being read finish, skips the rest of
that symbol, counts ``OVERRUN`` and starts its own symbol. The half of the
skipped symbol is handed back when that transform's reads are done. A symbol
is unfinished when its walk has not issued its last bin or has not started,
and a symbol dropped before its walk starts returns its half at once.
``WGT_MISSING`` counts at the first bin of each transform that is issued.

Datapath enable and egress
--------------------------

The datapath from the scheduler's walk to the egress FIFO advances on one
enable, ``advance``. Its registers are clocked through one clock gate
(``fhgw_clock_gate``), so they need no load-enable multiplexers. Macro
accesses and read captures use the free clock, qualified by ``advance``. The
gate is open while the core reset is asserted, so that synchronous reset
reaches every gated register, and it is closed while no symbol is being walked
and the pipeline holds no valid sample.

The egress output register and the FIFO pop use ``iq_ready`` straight from the
pin, so a sample is taken exactly once. The FIFO holds 16 samples. Its level
is registered, a level of 4 or more sets ``stall`` one cycle later, and
``advance`` follows ``stall`` one cycle after that. At most three samples can
enter after the level reaches 4, so the FIFO keeps more than eight entries in
hand.

Throughput and latency
======================

Sample 0 of an inverse transform is the sum of all 2,048 inputs, so latency is
at least 2,048 cycles. Latency is counted from the rising edge of ``clk`` at
which ``n_tim_sync`` is high to the edge that takes sample 0 of the symbol's
first transform, with ``iq_ready`` high and the write queues empty. In the
plain case the RTL gives 2,102 cycles against the limit of 2,300:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Sync seen by ingress and scheduler, half granted, walk started, and
       ``advance`` raised one cycle after ``walk_busy``
     - 4
   * - Read pipeline of the scheduler (6 stages), expander (5) and the
       transform's input register (1)
     - 12
   * - Transform, from its first input to sample 0 (2,047 further inputs,
       then 36 cycles of pipeline)
     - 2,083
   * - Egress FIFO, output register and the edge that takes the sample
     - 3
   * - Total
     - 2,102

Two cases differ by a cycle. When the datapath is still advancing at the
sync, because the previous symbol's last samples are still leaving (no
overrun; an egress stall late in that symbol, say), the step that raises
``advance`` costs nothing, and the latency is 2,101 cycles. When the sync
starts a new subframe whose set the previous subframe still holds (a jump by
an even number of subframes, 2 to 4 say), the set is handed back at the sync
first, and the latency is 2,103 cycles. The symbol time below moves with it
(51,252 and 51,254 cycles with three carriers). Both stay within the limits.

With transforms back to back and ``iq_ready`` high, the last sample of a
symbol leaves ``24 * 2048 - 1 = 49,151`` cycles after its first, so one symbol
takes 51,253 cycles from the sync to the edge that takes its last sample,
against the limit of 52,000. That leaves 747 cycles for the drain of the write
queues before the walk starts and for any bubble. The testbench measures both
figures in the same way (``latency_cycles`` and ``symbol_cycles``). The
sign-off run of commit 5cdcdad recorded 2,102 and 51,253 cycles (runs/, Sixth
pass: clock-buffer swaps in the ECO stage, whole sign-off run, Sign-off).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - everything but the APB target
   * - ``pclk``
     - 8 ns, asynchronous
     - 10 ns
     - APB hop, APB target and the pclk half of the bridge

In both modes setup is checked with 28 ps of clock uncertainty and hold with
10 ps. Cell and wire delays are derated by 5% (0.95 early, 1.05 late), and
the SRAM cells by 10%, because their views are typical only.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is passed through four flops of its domain (``fhgw_reset_sync``), so both
assertion and release reach the logic at the fourth clock edge after the pin
changes. This corrects the plan, which asserted the resets asynchronously: an
assertion that reaches synchronously reset logic without a launching edge can
land in the setup window of flops that feed live neighbours (``iq_valid``,
``sec_tready``). Flops that are reset use a synchronous reset, because no
ASAP7 scan flop has an asynchronous one. In ``test_mode`` the four-flop chains
are bypassed and each reset pin drives its domain's reset directly.

A core reset clears the tags of both halves and both sets.

Each reset must be held for at least 16 ``pclk`` periods (128 ns) with both
clocks running. This covers the four-flop chains, the two-flop crossing of
the core reset into ``pclk``, and the flush of the unreset APB hop registers
of six instances with the master's request low: a stray answer from a random
start state needs up to twelve hops to leave the column. The plan's four
periods were too short for a column of six.

The hop registers of the APB chain and the timing bus, the ``penable``
edge detector, the answer-owed flags and the answer flops have no reset and
retime every cycle, so a reset of one instance never cuts the column and an
access under way when a reset comes still gets its one answer. The stages of
the two-flop synchronizers have no reset either, and nor have the pin
registers of both streams or the flops that hold data rather than state
(pipeline, delay-line and twiddle data, tags and header fields, the scale
table, queue, skid-buffer and FIFO entries, and the bridge's held address,
write data and read data).

Each chain has an early tap, high from its second flop until the reset
ends. The APB target refuses accesses from the early tap of the ``presetn``
chain, two ``pclk`` edges after the pin falls, so that an access met by
``presetn`` early is refused rather than answered from a half that is about
to be cleared. The ready flops of both streams are cleared by the early tap
of the ``rst_n`` chain, so ``tready`` is low at every edge at which the reset
holds the logic behind it; in ``test_mode``, where ``rst_n`` acts at the next
edge, ``tready`` is also gated by ``rst_n`` while ``scan_en`` is low.
While either domain of an instance is in reset, its target answers every
access addressed to it with ``pslverr`` and does nothing else. No input port
accepts a transfer while the logic behind it is in reset.

The only crossings are the two reset chains and the APB bridge. The bridge
uses a four-phase level handshake with held address, write data and read
data. A request starts only with the acknowledge low. After its own reset the
core half acts only on a request that rises after it has seen it low, so a
reset of either side alone can neither replay nor lose an access.

Scan uses eight chains (``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``).
Chain 7 holds the ``pclk`` flops and chains 0 to 6 the ``clk`` flops, so no
chain crosses a domain. Clock gates take ``scan_en`` on their test enable.
After global placement the chains are stitched by location, the core
chains each over a band of the block's registers of equal count, south to
north. Once the clock tree is built they are stitched again in one walk of
each clock's tree: a buffer's own registers in nearest-neighbour order,
then its child branches, nearest first. The ``clk`` walk is cut into the
seven core chains of equal length. Consecutive registers then share all but
the last levels of their clock path, so a shift link's launch and capture
see the same wire-estimate error and the same derates, and only what lies
below their last shared buffer counts as skew. No chain ends on a
synchronizer's first stage.

Size and floorplan
==================

The first synthesis gave 72,826 cells with ``CARRIERS = 3`` and 69,508 with
``CARRIERS = 2`` (runs/, Trial synthesis for CARRIERS 2 and 3). Both are well
above the planned 50,000, mostly because of the transform (its butterflies
and delay-line staging were not in the plan's estimate) and the symbol
buffer. The same record's later pair of runs, on commit db969c6, gave 73,030
and 69,660 cells, of which the transform takes 45,856 and the symbol buffer
11,014 with ``CARRIERS = 3``. Since neither value comes near the plan, the
planned size is corrected here to about 73,000 cells, and ``CARRIERS`` stays
at 3, which the statement of work's scope of three carriers per radio and its
throughput target assume. Going to 2 would save 5% of the cells and a third
of the function. The RTL of commit a827ca1 synthesizes to 73,174 cells
(runs/, Placement runs 6 to 8, Run 8).

The core area is (standard-cell area + macro area) / 0.53, as OpenROAD
computes utilization, with height 1.6 times width. With 12,256 um\ :sup:`2`
of cells after the scan flops are swapped in (commit a827ca1) and
21,284 um\ :sup:`2` of macros, that gives a core of 198.9 x 318.2 um, which
the rows fill as 198.828 x 318.060 um on the site grid (0.054 um sites,
0.27 um rows).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Macro row
     - 151.7 x 166.6 um
     - a 20 um west strip for ingress, five 20.33 um macros, and two 15 um
       channels between the facing pairs
   * - East strip
     - 47.2 um wide beside the row
     - the rest of the core width, for the APB and timing spines, the
       register file and the egress
   * - South part
     - 198.8 x 151.5 um
     - core height less the macro row, for the expander, the transform and
       both delay-line macros
   * - Delay lines
     - 33.25 x 84 um (256x256) and 33.25 x 46.8 um (64x256), both on the
       south edge
     - 30 um east spine, 20 um channel between them, pins facing west

The macro stage places the seven macros at fixed points that follow from
these strips on the frozen outline (lower-left corners in die coordinates).
The row's y is the highest multiple of the 0.048 um M4 pitch that keeps the
macros inside the core, and the delay lines' y is the core's edge rounded up
to that pitch.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower-left corner (um)
     - Orientation
   * - ``u_sb0``
     - 2048x39
     - 21.080, 152.496
     - MY
   * - ``u_sb1``
     - 2048x39
     - 56.410, 152.496
     - R0
   * - ``u_wb0``
     - 2048x39
     - 76.740, 152.496
     - MY
   * - ``u_wb1``
     - 2048x39
     - 112.070, 152.496
     - R0
   * - ``u_wb2``
     - 2048x39
     - 132.400, 152.496
     - MY
   * - ``u_dl_small``
     - 64x256
     - 83.408, 1.104
     - R0
   * - ``u_dl_large``
     - 256x256
     - 136.658, 1.104
     - R0

The five 2048x39 macros stand upright along the north edge with their read
ends to the south, nearest the expander. Their pins are M4 stubs on the west
edge in R0, with the read data at the south end and the clock at the north
end. SB0 (MY) and SB1 (R0) face each other across a channel, as do WB0 and
WB1, and WB2 faces the east strip. Backs that abut share one keep-out. Macros
are R0 or MY only, because their pins are on one long edge. Every macro has a
2 um hard placement keep-out, clipped to the core. Rows are cut there, and
taps are placed every 25 um.

Signals route on M2 to M7 and clock nets on M4 to M7. M1 carries only the
cells' own pins and the rails, and M8 and M9 are left to the supply mesh.
West and east pins are on M4, north and south pins on M5. The clock, reset,
scan and ``test_mode`` pins sit at the centre of the west edge at a 0.48 um
pitch, with the clocks in the middle. The section stream takes the west edge
above them and the weight stream and ``inst_id`` the west edge below. The
sample pins are on the east edge between 5% and 40% of the height, beside the
egress. The north and south pins are spread over the east 30 um of the block
on M5 tracks clear of the grid's M5 straps, and every ``n_`` pin has its
``s_`` twin at the same x offset so that instances abut.

The grid has rails on M1 and M2, straps on M5, M6 and M7 over cells and
macros, and a mesh on M8 and M9 with one 1.8 um strap of each net every
6 um. The rails connect to the M5 straps, and each strap layer from M5 up to
the next one. Over a macro, its own M5 straps meet its M4 supply pins. The
block's supply pins are its M9 straps.

RTL freeze
----------

The RTL was frozen at commit 82cbd83 for the first full pass through the
layout. It synthesized to 73,174 cells with ``CARRIERS = 3``. At
53% utilization and an aspect of 1.6 the floorplan sizes the core at
198.876 x 318.202 um and adds a 1.08 um margin on every side, so the die is
201.036 x 320.362 um (64,404 um\ :sup:`2`), which can be held as a goal on
``die_area_um2``. The rows fill 198.828 x 318.060 um of the core. The flow
now takes the die from these two figures rather than from the utilization.
Commit eadcaa1 later changed how synthesis maps register arrays, not the
RTL, and the netlist then has 72,863 cells (runs/, Third full pass: own clock
trees, synthesis names, completed views, Synthesis). A later RTL change needs
a reason from a report, a review or a failing test, and the run record that
calls for it names it.

The RTL changed at commit 2042d1e, for release 1.2, in structure and not in
function. A metal-only revision of the die needs a field that it can set, so
``ID[7:0]`` now comes from eight tie cells, ``u_regs/u_revision_0`` (high)
to ``u_regs/u_revision_7`` (low), instances of ``fhgw_tie_high`` and
``fhgw_tie_low`` that synthesis maps to ``TIEHIx1`` and ``TIELOx1`` and
keeps. Each bit's net feeds one read-back cell alone, so no constant is
folded into the read-back logic. ``ID`` still reads 0x46480001.

At commit 417ba01, for release 1.3, the RTL changed in function at the
stream ports: the ready flops of ``fhgw_ingress`` and ``fhgw_weight_loader``
are cleared by the core chain's early tap, which holds from the second flop
until the reset ends, and in ``test_mode`` with ``scan_en`` low the ports
close while ``rst_n`` is low (Clocks, resets and modes). That RTL
synthesizes to 72,733 cells, and the outline stands.

Spare cells and metal revisions
-------------------------------

The block carries islands of spare cells for fixes in metal alone. They
stand on a 30 um grid over the rows, off the macros and their halos, with
closer islands at a 12 um pitch over the register file's flops, whose
STATUS and counter bits are the likeliest to need a patch. Where a grid
point falls on a macro, the island moves to the nearest free place within
10 um or is dropped, and more islands are added until no row site lies
farther than 25 um from an island's centre.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per island
   * - NAND2, NOR2, INV
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
   * - AND2, OR2, AO21, OA21, AO22, XOR2
     - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``, ``XOR2x1``
     - 1 each
   * - Buffer
     - ``BUFx2``
     - 1
   * - Flop
     - ``SDFHx1``, the design's register
     - 2
   * - Tie cells
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
   * - Input ties
     - ``TIELOx1``
     - 2

Every spare is LVT. A metal-only change cannot swap a flavour later, and a
patch gate lands in a path of the 941 ps clock with up to twice the reach in
new wire, so the spares take the fastest flavour that the logic is mapped to
and stay out of the SLVT share. Every input is tied low, the gates' by the
island's ``tie_gates`` cell and the flops' D, SI, SE and clock by its
``tie_flops`` cell, so that no spare is a clock sink, and every output is
open. The islands are created after global placement, legalized with the
logic and then held (FIRM, dont_touch), so that neither the repair nor the
tree stage can move, resize or remove one. Cells are named
``spare_iNNN_KIND_N`` (``spare_i012_or2_0``), with the input ties
``spare_iNNN_tie_gates`` and ``spare_iNNN_tie_flops`` driving the nets
``spare_iNNN_gates_low`` and ``spare_iNNN_flops_low``.

A metal-only revision uses them as follows. A gate is taken from the
nearest island that holds its kind, its inputs are moved from the tie net
to the signals that it needs, and its output is wired to the load. A
revision bit is flipped by moving the read-back cell's input from its
``u_regs/u_revision_N`` net to a spare tie cell of the other kind
(``spare_iNNN_tiehi_0`` or ``spare_iNNN_tielo_0``) and leaving the old tie
cell without a load. ``make own-spare-reach`` assigns the gates of the
first such revision, listed in scripts/own/spare_patches.toml, to distinct
spares, nearest first, and fails if one lies farther than 40 um from what
it feeds or if an island lacks a kind.

Clock tree and closure
======================

Both clocks enter at the centre of the west edge, and each port drives one
BUFx12 at its pin. The tree is built from BUFx12 in SLVT, with clock wires on
M4 to M7, and it is balanced by the tree stage (flow/cts.tcl) at the slow
corner on the placement estimate of the clock wires.

The ``clk`` pin feeds three trees. The ungated registers and the 9,184
registers behind ``u_datapath_gate`` get trees built by the flow itself,
which splits the registers at the median of their wider spread, level by
level, into groups of at most 36 with one buffer at each group's centre and
a repeater every 90 um. The other clock gates are fed from a spine of
buffers every 150 um and get their trees from OpenROAD's builder. Gates
whose registers would end more than 30 ps after the datapath's mean, and
the seven SRAM clock pins, are fed instead by chains from trunk buffers at
the pin. Leaves whose registers come early are padded with clock buffers
towards the 95th percentile of the arrivals, and the SRAM pins are padded
to about 30 ps ahead of the registers, because the SRAM views ask 50 ps of
hold at every input. The ``pclk`` tree comes from the builder and is
balanced by moving early and late leaf buffers to other ``pclk`` nets.

The placement estimate of a clock wire takes 16.0 ohm/um, fitted to the
routed tree of release 1.1's first run where M5's 19.3 ohm/um had made the
long nets near the root about 1.6 times slower than routed, and
0.1485 fF/um. The capacitance is the routed one: over the 3,230
clock nets of the fifth pass's routed block the extraction gave 0.865 times
the estimate's wire capacitance at M5's 0.1716 fF/um, and the estimate with
the corrected figure puts the 16,866 clock pins within 3.2 ps of their
routed arrival on average at the slow corner, against 14.4 ps before
(runs/, Seventh pass).

Setup and hold are repaired after the tree is built, setup at the slow
corner in the functional mode and hold at the fast corner with a margin of
5 ps, with ``scan_en`` and ``test_mode`` free so that shift paths are
repaired as well. Paths from and to the ports get 30 ps more hold margin
there, because routing makes input-port paths faster than the estimate
(up to 30.8 ps on the seventh pass's release run's block) and no routed stage can repair a
port path without new wires. The port budgets count from the register that
sign-off's session of the fast corner takes, and a routed stage reads its
extraction before the constraints, so that it takes that register on the
routed clock arrivals. After detailed routing, the ECO stage (flow/eco.tcl)
repairs what the extraction shows at SS, TT and FF by threshold-voltage
swaps, which change no wire. Data cells are swapped first: to a faster
flavour for a setup miss, and for a slew miss the driver of the net, while
hold keeps 4 ps; then to a slower flavour for an endpoint under 4 ps of
hold at any corner, while setup keeps 10 ps and no slew miss is added. For hold misses that remain, the
clock buffers above the launching registers are swapped to slower flavours,
one at a time, and a swap stands only while setup keeps its margin and each
clock's insertion delay and skew stay within 348 ps and 72 ps at the slow and
the fast corner, against the limits of 350 ps and 80 ps. The ECO stage can also insert buffers and reroute the
nets that they touch, but that repair is off in the sign-off build, because
it has not been seen to converge.

Targets measured by the project's own scripts
=============================================

The sign-off command measures most targets itself. The rest are held by the
project's scripts under ``scripts/own/`` and by ``scripts/check_floorplan.py``,
with these limits from the statement of work (Targets):

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
   * - Clock insertion delay, every register and macro clock pin, every
       corner and mode
     - 350 ps
     - ``clock_tree.py``
   * - Clock skew, same pins
     - 80 ps
     - ``clock_tree.py``
   * - SLVT share of standard cells
     - 32%
     - ``vt_mix.py``
   * - Control outputs known after reset, four-state simulation
     - none unknown
     - ``reset_x.py``
   * - Scan flush through all eight chains
     - every bit delivered
     - ``scan_flush.py``
   * - Utilization at the floorplan, pin sides and offsets, macro
       orientation, keep-outs, routing layers
     - 53%, as in Size and floorplan
     - ``check_floorplan.py``
   * - Spare islands complete and unmoved since global placement, and a
       spare for every gate of the next metal revision
     - 40 um from the spare to the cell that the gate feeds
     - ``spare_reach.py``

The 350 ps and 80 ps let abutted instances match their neighbours' clocks at
the north and south ports.
