# Testbench

`fhgw_tb` drives one `fhgw` in a column of six instances. The other five are
behavioural neighbours (`fhgw_tb_neighbour`), each with an APB hop, a timing
hop and a small APB target, all starting from a random state. The block sits
in the slot that the run names, and the APB master and the timing bus enter
at the top of the column. Sections and weights come from two AXI4-Stream
sources (`fhgw_tb_stream`), and samples are taken at the east edge under an
`iq_ready` schedule.

Each run reads its stimulus and expected results from `tests/cases/NAME/`,
which `python3 model/gen_cases.py` writes from the reference model
(`model/fhgw_model.py`). A transform is checked sample by sample where the
case holds its samples, and by the CRC-32 of its 2,048 samples otherwise.
Register reads are compared with the model's counters, status and timing at
quiet points between symbols. The reset and register checks of the APB
target are written in the testbench itself, from the interface
specification. `python3 model/check_model.py` checks the model against
itself and against floating point.

A run is selected with `+test=NAME`, and `+period_ns` sets the `clk` period
(941 ps by default). `pclk` runs at 8 ns with no phase relation to `clk`. The
last line of a run is `BENCH PASS`, or `BENCH FAIL` with the number of failed
checks and the first of them. Every failed check is printed as a
`BENCH ERROR` line with its cycle. Every run has a watchdog.

## Checks made in every run

- Each sample is taken exactly once, with its carrier, antenna, symbol,
  `iq_first` and `iq_last` tags, and a sample offered with `iq_valid` stays
  unchanged until it is taken.
- `s_tim_*` equals `n_tim_*` of the cycle before, in every cycle, in reset
  or not. Outside sync cycles the symbol and subframe lines carry random
  values, and every sync must reach the block's north port in its cycle.
- The south APB request equals the north request of the pclk cycle before.
  The north answer holds every bit of the south answer of the cycle before,
  and equals it while the block is not addressed.
- At the master, every access is answered exactly once, the answer signals
  are zero in every other cycle, and `prdata` is zero on the answer to a
  write and on every `pslverr`. These start once the power-on reset of 16
  pclk periods is over.
- `sec_tready`, `wgt_tready` and `iq_valid` stay low while `rst_n` is
  asserted (from 8 cycles after it falls, to allow for the reset chain) and
  for 3 cycles after it rises.
- A section or weight packet whose timing the case relies on is taken in the
  cycle window or by the deadline that the case gives. One still waiting at
  its deadline is reported in the next cycle. Chunks with an exact cycle print
  the cycle in which their last beat was taken.

## Runs

Cycles are `clk` cycles. The times are those of one sign-off bench check
(`signoff run signoff/fhgw.toml --only bench -j 4`) on a machine with a load
average of about 5, which took 36.2 s in all. Two more checks of the same
files took 26.6 s and 27.7 s.

| Run | Cycles | Time | What it checks |
|---|---|---|---|
| `workload` | 217,000 | 5.4 s | Four symbols of all 24 transforms with full sections (mixed modulations, shift flags and scales, sections split in random order, ignored header and tail bits set) and full weights, bit-exact. Syncs (0,13), (1,0), (2,1) and (3,0) reuse each half and each weight set, and `IFFT_SCALE` changes between symbols (0x7FF, 0x555, 0x2A3, 0x01F). Prints `FIGURE symbol_cycles` and `FIGURE latency_cycles` with `iq_ready` high. |
| `ready` | 128,000 | 3.3 s | Two symbols 58,500 cycles apart, the first with `iq_ready` high in 91% of cycles at random, the second in random bursts (high for 1 to 40 cycles, low for 1 to 6), and `IFFT_SCALE` 0x0C3 and 0x000 (saturation in every stage). Every sample is counted once and checked bit-exact. |
| `errors` | 218,000 | 6.1 s | Section framing faults: fields out of range, early `tlast`, missing `tlast`, a header with bad fields cutting a section, data beats with no header, and four faults each followed at once by a section that must be taken (a section cut by a valid header, a header beat with `tlast` alone and followed by its data beats, a section without `tlast`). Three dropped sections of one (symbol, carrier, layer) keep their slots, so 18 more give five `SEC_OVERFLOW`. Weight framing faults, a header beat with `tlast`, a packet cut by a header after 60 words and resumed from PRB 60 (the carrier must be complete), and ten words after a carrier's 800th, which must not wrap to antenna 0 PRB 0. Also PRB 40 of antenna 3 twice and PRB 41 never (carrier 1), 17 sections in one (symbol, carrier, layer), PRBs missing in one layer, a late section, a jump from subframe 3 to 7 at the next sync with no sections (stale set and stale half), early sections that wait for their half, an early weight packet for subframe 9 while subframe 8 is complete, and a late weight packet. Counters and status are read after every symbol, and the symbol of subframe 8 must start no later than an earlier one. |
| `handover` | 169,000 | 3.9 s | The last beat of a 256-QAM section and the last weight word of carrier 2 taken in the cycle of the sync at the north port, one cycle before it reaches the block, checked bit-exact. Sections for symbol n+2 wait for half n while the egress crawls through the end of symbol n, so bin 2047 of carrier 2 antenna 7 must keep the scale of symbol n. A section straddling its sync is dropped, none of its PRBs visible, and its last beat is taken within 16 cycles without delaying the symbol. |
| `stall` | 216,000 | 5.5 s | Syncs 52,000 cycles apart with `iq_ready` low from transform 4 of the first symbol until 6,713 cycles after the third sync. The first symbol sends transforms 0 to 4, and the second never starts and is dropped at the third sync, which must hand its half back at once so that the sections of the fourth symbol (same half) are taken by their deadline. The third symbol waits for its half, is stale, and is cut by the fourth after 22 transforms. Three `OVERRUN` and one `HALF_STALE` are counted, and the fourth symbol, which starts after an overrun, is bit-exact. |
| `reset_core` | 113,000 | 3.1 s | `presetn` alone for 16 pclk periods in mid-symbol (the samples stay bit-exact), `rst_n` alone for 16 periods in mid-symbol, then `rst_n` across a sync. During each reset the block answers its own accesses with `pslverr` and passes accesses for the instance below it, and after it its registers work again. After the first `rst_n`, fresh weights and sections give a bit-exact symbol, and a sync missed in reset leaves `TIMING` at 0. |
| `apb` | 105,000 | 2.4 s | Reset value and access of every register, walking ones, `paddr[1:0]` ignored, writes to `ID` and `TIMING` ignored, unmapped offsets answered with `pslverr` and changing nothing, counter clear, `STATUS` write-one-to-clear, every status bit set by its event, `COUNT2` and `COUNT4` saturating at 0xFFFF, the neighbours above and below the block with the chain's latency (two pclk cycles per hop), and instance numbers 6, 7, 9 and 15 answered once by instance 0 while the block (`inst_id` 2) only passes them on. |
| `reset_apb` | 100,000 | 1.9 s | The column from a random start (`+verilator+rand+reset+2`) with all resets held 16 pclk periods: no stray answer reaches the master. The block at the bottom with `inst_id` 0 answers instance numbers 6 to 15 with `pslverr`. `presetn` one pclk cycle after `penable` reaches the block, with the master holding `penable`: one answer. An access that the master drops ends unanswered, and a dropped write to `SCRATCH` followed at once by an access at the `IFFT_SCALE` offset of another instance leaves `IFFT_SCALE` unchanged. `rst_n`, `presetn` and both, asserted in each of pclk cycles 0 to 10 of a write and of a read: one answer, no stale read data, no replayed write, `SCRATCH` as the reset rules allow. An access reaching the block in the first cycle after each reset is performed or refused with `pslverr`, and a later one is performed. `rst_n` in `test_mode` acts at the next clk edge. |

## Figures

| Figure | Value | Run |
|---|---|---|
| `symbol_cycles` | 51,253 | `workload`, worst of four symbols |
| `latency_cycles` | 2,102 | `workload`, worst of four symbols |

Both are counted from the sync at the block's north port, so they include the
timing hop and the start of the walk. They come from the check whose times
are given above.

## Mutants

The sign-off mutant check (`signoff run signoff/fhgw.toml --only mutants -j 4`)
gave these results with the runs above.

| Draw | Caught | Survivor |
|---|---|---|
| All modules | 29 of 30 | `held_address` of the APB bridge reloaded in every pclk cycle (see Limits) |
| Control logic | 20 of 20 | none |

The scheduler mutant that keeps the half of a symbol dropped before its walk
is caught by `stall`, where the sections of the fourth symbol miss their
deadline and the run hits its watchdog.

## Limits

The case files fix the cycle of every sync and stream chunk, and the model
orders events by those cycles. Sections and weight packets sent early wait
with `tready` low, and the model takes them once their half or set is handed
back. The cases keep every such event well away from a hand-back or a sync,
except where a case aims at the boundary on purpose.

Neither specification says whether the word on a weight beat that carries an
early `tlast`, or on the last beat of a packet whose `tlast` is missing, is
counted, so the weight cases cut a packet only with a header. Nor do they say
whether a section header beat with `tlast` takes a slot, so the (symbol,
carrier, layer) that gets those headers stays below 16 sections and both
readings give the same counts.

A reset that meets an access allows a normal answer that leaves the block up
to one pclk edge after the reset has taken effect (two edges after `presetn`
falls, four clk and two pclk edges after `rst_n` falls), since the
specification does not say whether the target's answer passes a register of
its own ahead of the hop. A later answer must carry `pslverr`.

`HALF_STALE` of a symbol that follows an overrun is read once the transform
in flight has finished, because the specification counts it at the sync but
the symbol only starts then.

The held address of the APB bridge cannot be checked at the specified clocks.
The master holds `paddr` until the answer, so the held copy matters only for
an access that the master drops, and only until the `clk` half has copied it
for the register access. That happens at the third `clk` edge after the
request rises, about 2.8 ns later at 941 ps, while a new address reaches
the bridge one `pclk` edge (8 ns) after the dropped access at the earliest.
A held address that reloads in every `pclk` cycle therefore gives the same
accesses, and that mutant survives. The `reset_apb` check of a dropped write
followed by an access with another offset would catch it with a slower
`clk`. The testbench's master sends the next address four `pclk` edges after
the dropped one, and in probe runs of `reset_apb` with the mutant switched on
(outside the bench) the check failed with `clk` at 16, 20 and 30 ns and
passed at 0.941, 2.5, 3, 10 and 12 ns. A master that starts the next access at
the next edge would expose it with `clk` slower than about 2.7 ns.

Not covered: `inst_id` straps 6 and 7, scan shift (`scan_en` stays 0), and
`CARRIERS` = 2.
