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
  cycle window or by the deadline that the case gives. Chunks with an exact
  cycle print the cycle in which their last beat was taken.

## Runs

Cycles are `clk` cycles. The times are those of one sign-off bench check
(`signoff run signoff/fhgw.toml --only design,bench`), which took 33.8 s for
all runs, and 35.3 s in a second check on a busier machine.

| Run | Cycles | Time | What it checks |
|---|---|---|---|
| `workload` | 219,000 | 6.4 s | Four symbols of all 24 transforms with full sections (mixed modulations, shift flags and scales, sections split in random order, ignored header and tail bits set) and full weights, bit-exact. Syncs (0,13), (1,0), (2,1) and (3,0) reuse each half and each weight set, and `IFFT_SCALE` changes between symbols (0x7FF, 0x555, 0x2A3, 0x01F). Prints `FIGURE symbol_cycles` and `FIGURE latency_cycles` with `iq_ready` high. |
| `ready` | 135,000 | 3.7 s | Two symbols, the first with `iq_ready` high in 91% of cycles at random, the second in random bursts (high for 1 to 40 cycles, low for 1 to 6), sync period 64,000 and `IFFT_SCALE` 0x0C3 and 0x000 (saturation in every stage). Every sample is counted once and checked bit-exact. |
| `errors` | 272,000 | 7.8 s | Section framing faults (fields out of range, early `tlast`, missing `tlast`, a header cutting a section, data beats with no header), weight framing faults, PRB 40 of antenna 3 twice and PRB 41 never (carrier 1), 17 sections in one (symbol, carrier, layer), PRBs missing in one layer, a late section, a symbol with no sections (stale half), a jump from subframe 3 to 7 (stale set), early sections that wait for their half, an early weight packet for subframe 9 while subframe 8 is complete, and a late weight packet. Counters and status are read after every symbol, and the symbol of subframe 8 must start no later than an earlier one. |
| `handover` | 170,000 | 4.6 s | The last beat of a 256-QAM section and the last weight word of carrier 2 taken in the cycle of the sync at the north port, one cycle before it reaches the block, checked bit-exact. Sections for symbol n+2 wait for half n while the egress crawls through the end of symbol n, so bin 2047 of carrier 2 antenna 7 must keep the scale of symbol n. A section straddling its sync is dropped, none of its PRBs visible, and its last beat is taken within 16 cycles without delaying the symbol. |
| `stall` | 115,000 | 3.4 s | `iq_ready` low for 30,000 cycles: the symbol sends transforms 0 to 11 only, `OVERRUN` is counted and flagged, and the next symbol is bit-exact. |
| `reset_core` | 114,000 | 3.3 s | `presetn` alone for 16 pclk periods in mid-symbol (the samples stay bit-exact), `rst_n` alone for 16 periods in mid-symbol, then `rst_n` across a sync. During each reset the block answers its own accesses with `pslverr` and passes accesses for the instance below it, and after it its registers work again. After the first `rst_n`, fresh weights and sections give a bit-exact symbol, and a sync missed in reset leaves `TIMING` at 0. |
| `apb` | 105,000 | 2.6 s | Reset value and access of every register, walking ones, `paddr[1:0]` ignored, writes to `ID` and `TIMING` ignored, unmapped offsets answered with `pslverr` and changing nothing, counter clear, `STATUS` write-one-to-clear, every status bit set by its event, `COUNT2` and `COUNT4` saturating at 0xFFFF, the neighbours above and below the block with the chain's latency (two pclk cycles per hop), and instance numbers 6, 7, 9 and 15 answered once by instance 0 while the block (`inst_id` 2) only passes them on. |
| `reset_apb` | 99,000 | 1.8 s | The column from a random start (`+verilator+rand+reset+2`) with all resets held 16 pclk periods: no stray answer reaches the master. The block at the bottom with `inst_id` 0 answers instance numbers 6 to 15 with `pslverr`. `presetn` one pclk cycle after `penable` reaches the block, with the master holding `penable`: one answer. An access that the master drops ends unanswered. `rst_n`, `presetn` and both, asserted in each of pclk cycles 0 to 10 of a write and of a read: one answer, no stale read data, no replayed write, `SCRATCH` as the reset rules allow. An access reaching the block in the first cycle after each reset is performed or refused with `pslverr`, and a later one is performed. `rst_n` in `test_mode` acts at the next clk edge. |

## Figures

| Figure | Value | Run |
|---|---|---|
| `symbol_cycles` | 51,248 | `workload`, worst of four symbols |
| `latency_cycles` | 2,097 | `workload`, worst of four symbols |

Both are counted from the sync at the block's north port, so they include the
timing hop and the start of the walk.

## Limits

The case files fix the cycle of every sync and stream chunk, and the model
orders events by those cycles. Sections and weight packets sent early wait
with `tready` low, and the model takes them once their half or set is handed
back. The cases keep every such event well away from a hand-back or a sync,
except where a case aims at the boundary on purpose.

The interface specification leaves open whether a weight word taken before a
framing fault in its packet is counted, so the cases use only weight faults
that do not depend on it (fields out of range, and data beats with no
header). For sections, a header always starts a new section, and the only
case in which a header cuts a section follows with a header whose fields are
out of range, so both readings give the same counts.

A reset that meets an access allows a normal answer that leaves the block up
to one pclk edge after the reset has taken effect (two edges after `presetn`
falls, four clk and two pclk edges after `rst_n` falls), since the
specification does not say whether the target's answer passes a register of
its own ahead of the hop. A later answer must carry `pslverr`.

`HALF_STALE` of a symbol that follows an overrun is read once the transform
in flight has finished, because the specification counts it at the sync but
the symbol only starts then.

Not covered: `inst_id` straps 6 and 7, scan shift (`scan_en` stays 0), and
`CARRIERS` = 2.
