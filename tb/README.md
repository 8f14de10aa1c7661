# Testbench

`fhgw_tb` drives one `fhgw` in a column of six instances. The other five are
behavioural neighbours (`fhgw_tb_neighbour`) with their own APB target, an
APB hop and a timing hop, each starting from a random state. The block sits
in the slot that the run names, and an APB master and the timing bus enter at
the top of the column. Sections and weights come from two AXI4-Stream sources
(`fhgw_tb_stream`), and samples are taken at the east edge under an
`iq_ready` schedule.

Each run reads its stimulus and expected results from `tests/cases/NAME/`,
which `python3 model/gen_cases.py` writes from the reference model
(`model/fhgw_model.py`). A transform is checked sample by sample where the case
holds its samples and by the CRC-32 of its 2,048 samples otherwise. Register
reads are compared with the model's counters, status and timing at quiet
points between symbols. The reset and register checks of the APB target are
written in the testbench itself, from the interface specification.

A run is selected with `+test=NAME`, and `+period_ns` sets the `clk` period
(941 ps by default). `pclk` runs at 8 ns with no phase relation to `clk`. The
last line of a run is `BENCH PASS`, or `BENCH FAIL` with the number of failed
checks and the first of them. Every failed check is printed as a
`BENCH ERROR` line with its cycle. Every run has a watchdog.

## Checks made in every run

- Each sample is taken exactly once, with its carrier, antenna, symbol,
  `iq_first` and `iq_last` tags, and a sample offered with `iq_valid` stays
  unchanged until it is taken.
- `s_tim_*` equals `n_tim_*` of the cycle before, in every cycle, reset or
  not. Outside sync cycles the symbol and subframe lines carry random values.
- The south APB request equals the north request of the pclk cycle before,
  and the north answer holds every bit of the south answer of the cycle
  before. While the block is not addressed, the north answer equals it.
- At the master, every access is answered exactly once, and the answer
  signals are zero in every other cycle once the power-on reset is over.
- `sec_tready`, `wgt_tready` and `iq_valid` stay low while `rst_n` is
  asserted (from 8 cycles after it falls, to allow for the reset chain) and
  for 3 cycles after it rises.
- A section or weight packet whose timing the case relies on is taken in the
  cycle window or by the deadline that the case gives.

## Runs

| Run | Cycles | What it checks |
|---|---|---|
| `workload` | 218,000 | Four symbols of all 24 transforms with full sections (mixed modulations, shift flags, scales, split sections in random order, ignored header and tail bits set) and full weights, bit-exact. Syncs (0,13), (1,0), (2,1), (3,0) reuse each half and each weight set, and `IFFT_SCALE` changes between symbols (0x7FF, 0x555, 0x2A3, 0x01F). Prints `FIGURE symbol_cycles` and `FIGURE latency_cycles` with `iq_ready` high. |
| `ready` | 157,000 | Two symbols with `iq_ready` random (81% high) and then in random bursts, sync period 75,900, `IFFT_SCALE` 0x0C3 and 0x000 (heavy saturation). Every sample is counted once and checked bit-exact. |
| `errors` | 324,000 | Section framing faults (fields out of range, early `tlast`, missing `tlast`, a header cutting a section, data beats with no header) and weight framing faults, 17 sections in one (symbol, carrier, layer), PRBs missing in one layer, a late section, a symbol with no sections (stale half), a jump from subframe 3 to 7 (stale set), PRB 40 of antenna 3 twice and PRB 41 never, a late weight packet, early sections that wait for their half, and an early weight packet for subframe k+2 that must not delay subframe k+1. Counters and status are read after every symbol. |
| `handover` | 169,000 | The last beat of a 256-QAM section and the last weight word of carrier 2 taken in the cycle before the sync reaches the block, checked bit-exact. Sections for symbol n+2 wait for half n while the egress crawls through the end of symbol n, so bin 2047 of carrier 2 antenna 7 must keep the scale of symbol n. A section straddling its sync is dropped, none of its PRBs visible, without delaying the symbol. |
| `stall` | 114,000 | `iq_ready` low for 30,000 cycles: the symbol sends transforms 0 to 11 only, `OVERRUN` is counted and flagged, and the next symbol is bit-exact. |
| `reset_core` | 114,000 | `presetn` alone for 16 pclk periods in mid-symbol (the samples stay bit-exact), then `rst_n` alone for 16 periods in mid-symbol, then `rst_n` across a sync. During each reset the block answers its own accesses with `pslverr` and passes accesses for the instance below it. After the reset, fresh weights and sections give a bit-exact symbol, and a sync missed in reset leaves `TIMING` at 0. |
| `apb` | 97,000 | Reset value and access of every register, walking ones, `paddr[1:0]` ignored, writes to read-only registers ignored, unmapped offsets answered with `pslverr` and changing nothing, counter clear, `STATUS` write-one-to-clear, every status bit set by its event, `COUNT4` saturating at 0xFFFF, the neighbours above and below the block with the chain's latency (two pclk cycles per hop), and instance numbers 6, 7, 9 and 15 answered once by instance 0 while the block (`inst_id` 2) only passes them on. |
| `reset_apb` | about 100,000 | The column from a random start with all resets held 16 pclk periods: no stray answer reaches the master. The block at the bottom with `inst_id` 0 answers instance numbers 6 to 15 with `pslverr`. `presetn` one pclk cycle after `penable` reaches the block, with the master holding `penable`: one answer, `pslverr`. `rst_n`, `presetn` and both, asserted in each of pclk cycles 0 to 10 of a write and of a read: one answer, no stale read data, no replayed write, `SCRATCH` as the reset rules allow. An access that reaches the block in the first cycle after each reset ends is either performed or refused with `pslverr`, and a later access is performed. |

The run `reset_apb` is given `+verilator+rand+reset+2` so that the block
also starts from a random state.

## Limits

The case files fix the cycle of every sync and stream chunk, so the model
orders events by those cycles. Sections and weight packets that the cases
send early wait with `tready` low, and the model assumes that they are taken
once their half or set is handed back, which the cases keep well away from
every sync.

The interface specification leaves open whether a weight word taken before a
framing fault in its packet is counted, so the cases use only weight faults
whose outcome does not depend on it (fields out of range and data beats with
no header). For sections, a header always starts a new section, and the only
case in which it cuts another section follows it with a header whose fields
are out of range, so both readings give the same counts.

An answer without `pslverr` for an access that a reset interrupts is accepted
when it reaches the block's port within 7 pclk cycles of the reset, because
the four-flop reset chain delays the reset that much. The case with `presetn`
one cycle after `penable` requires `pslverr` as the interface specification
states.
