Sixth pass: clock-buffer swaps in the ECO stage, whole sign-off run
===================================================================

The fifth pass (Fifth full pass: mixed-net pclk leaves, bounded router,
whole sign-off run) ended with hold at FF short by 8.7 ps on 75 endpoints
after the ECO stage's threshold-voltage swaps, and
with the stage's rerouting repair stopped unconverged. This pass finds the
cause in the clock tree, repairs it in the ECO stage without touching a
wire, and runs the whole sign-off again.

Setup is at the slow corner and hold at the fast corner unless a corner is
named. Every path through an SRAM rests on the typical-only fakeram views,
so those figures are estimates.

What ran
--------

* ``make eco`` and then
  ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6`` in the build
  folder of the fifth pass, at commit 31187ab (ECO stage) and 5cdcdad
  (signoff/pending without the hold row). The stages up to the detailed
  route have the same inputs at these commits as at 43e870c, so their
  content-hash stamps held and ``make`` reused the fifth pass's routed
  block; the ECO stage and everything after it ran again.
* A clean rebuild: ``make global-route`` at 31187ab and then
  ``make signoff`` at 5cdcdad, in an empty build folder on a new clone
  (see Clean rebuild below). It signed off as well.

Diagnosis
---------

A timing read at FF of two checkpoints of the fifth pass, outside the
flow: the global-route block on its global-route estimates, and the ECO
block (after the data swaps) on its extraction. Of the 75 endpoints that
missed hold on the ECO block, 73 are SRAM inputs (write data, address,
write enable and chip enable of u_sb0, u_sb1, u_wb0 and u_wb1) and two are
scan inputs. Over the 24,850 endpoints under 30 ps of hold slack in both
reads, the 737 SRAM inputs lost 7.4 ps on average from global route to the
ECO block and the other 24,113 endpoints 0.6 ps.

The worst path, ``u_symbol_buffer/memory_write_data[0][36]_reg`` through
one inverter to ``u_symbol_buffer/u_sb0/u_mem/wd_in[36]``, shows where:

.. list-table::
   :header-rows: 1

   * - FF, ps
     - Global route
     - ECO block
   * - Clock at the launching register
     - 202.6
     - 178.6
   * - Clock at the SRAM
     - 204.2
     - 200.1
   * - Hold slack
     - +10.1
     - -8.7

The register hangs on a branch of the tree whose delay is mostly wire
(``clock_root`` to ``clock_free`` alone: 27.9 ps estimated, 22.7 ps routed),
and the SRAM on a chain of pad buffers whose delay is mostly cells. The
routed clock wires are faster than the global-route estimate, so the
register branches came out about 20 ps earlier and the SRAM chains about
4 ps. The SRAM views ask 50 ps of hold at every input, and the inputs come
straight from registers, so the shift lands on them. The data-path swaps
had already taken the launching register and the inverter to RVT.

ECO: clock-buffer swaps
-----------------------

The ECO stage (commit 31187ab) now slows the launching side where it came
out early. For each endpoint that still misses after the data swaps, the
clock buffers above its launching register, leaf first and up to five
levels, are tried one flavour slower (SLVT to LVT, LVT to RVT). A swap
stands when setup at SS stays at least 3 ps (or where it was, if lower),
the total hold miss shrinks and the worst hold slack falls by no more than
3 ps; each round of clock swaps is followed by a round of data swaps, and
the rounds after the best one are undone. Hold is counted against the
swaps' 2 ps target by raising the hold uncertainty by 2 ps during the
rounds. A swap keeps the footprint, so no wire changes.

Trials on the fifth pass's ECO block, outside the flow, before the stage
was written:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold at FF
     - Endpoints missing
   * - clock swaps alone, three levels, worst slack never lower
     - -2.8 ps
     - 9
   * - interleaved with data swaps, five levels, 3 ps give
     - -0.4 ps
     - 1
   * - the same, with timing updated in full each round
     - -0.0007 ps
     - 1

In the second trial the worst setup slack read -1,079.2 ps after a round of
data swaps while a full update read +5.2 ps: the stale cache that the
stage's comments describe. The stage therefore updates timing in full at
each round, and aims 2 ps past zero.

From build/flow/eco/eco.log and eco.rpt::

    vt eco round 1: 325 endpoints under 2 ps, 406 swaps
    vt eco round 2: 95 endpoints under 2 ps, 6 swaps
    clock eco round 1: 40 clock swaps, 6 data swaps; hold -2.92 ps, hold tns -9.60 ps past the target
    clock eco round 2: 3 clock swaps, 0 data swaps; hold -1.48 ps, hold tns -5.19 ps past the target
    clock eco round 3: 2 clock swaps, 0 data swaps; hold -1.50 ps, hold tns -3.14 ps past the target
    clock eco round 4: 0 clock swaps, 0 data swaps; hold -1.50 ps, hold tns -3.14 ps past the target

    setup_wns_ps 5.2
    hold_wns_ps 0.5
    hold_tns_ps 0.0
    vt_setup_swaps 1
    vt_hold_swaps 412
    clock_swaps 43
    clock_round_data_swaps 6
    clock_round_swaps_undone 2
    cells_added 0
    router_violations 0

The third round ended 0.02 ps below the second, so its two swaps were
undone. A stand-alone timing read of the ECO block at each corner (the
kit's TT and SS libraries, the stage's extraction) gave hold +3.0 ps at TT
and +2.6 ps at SS, against +2.4 and +2.6 before. The finishing stage read
setup +5.2 ps and hold +0.5 ps.

Sign-off
--------

``make signoff`` ran ``make views`` and then
``signoff run signoff/fhgw.toml -j 6 --record`` on the finished block, with
the signoff/pending of commit 5cdcdad (no rows), then
``make signoff-own``. The verdict line, from build/signoff/fhgw::

    SIGNOFF PASS fhgw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed, 1178 s
    PASS  clocks       16 of 16 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 2135 s

The hold items, from build/signoff/fhgw/report.json::

    hold/func/FF   0.000515 ns (at least 0), u_symbol_buffer/memory_write_data[0][36]_reg/QN to u_symbol_buffer/u_sb0/u_mem/wd_in[36]
    hold/func/TT   0.002969 ns (at least 0), u_ingress/queue_data[2]_reg/QN to u_ingress/slot_count[1][13]_reg/SI
    hold/func/SS   0.002636 ns (at least 0), u_symbol_buffer/g_scale_half[0]...g_entry[7].value[6]_reg/QN to ...g_entry[15].value[6]_reg/SI
    (shift mode: the same three figures)

Figures from the run's report, against the fifth pass's:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Fifth pass
   * - Setup slack, func SS / TT / FF (ps)
     - +5.2 / +110.4 / +145.1
     - +5.2 / +110.8 / +145.4
   * - Setup slack, shift SS (ps)
     - +232.2
     - +232.2
   * - Hold slack, SS / TT / FF, both modes (ps)
     - +2.6 / +3.0 / +0.5
     - +2.6 / +2.4 / -8.7
   * - Clock slew at a clock pin, TT (limit 60 ps)
     - 52.7 ps, 0 of 16,859 pins over
     - 52.7 ps, 0 over
   * - Port skew, clk, SS (limit 47.05 ps)
     - 26.3 ps, 0 of 186 port registers over
     - 26.0 ps
   * - Data slew, SS (limit 320 ps)
     - 279 ps, 0 pins over
     - 279 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 2.04% / 2.10% (estimate)
     - 2.04% / 2.10% (estimate)
   * - Power, workload, SS
     - 96.2 mW (estimate)
     - 96.2 mW (estimate)
   * - Wire length, vias
     - 502,659 um, 824,604
     - 502,659 um
   * - Routing and drc
     - 0 opens, 0 shorts, 0 violations; drc passes
     - the same

Every path through an SRAM, the hold at FF among them, and the power and
drop figures rest on the typical-only SRAM views and are estimates.

The own checks all passed (``signoff-own: PASS``, build/own/summary.txt),
and ``make signoff`` exited 0:

.. list-table::
   :header-rows: 1

   * - Check
     - This pass
     - Fifth pass
     - Limit
   * - Clock insertion / skew, clk, SS / TT / FF (ps)
     - 330.5 / 75.4, 259.6 / 58.7, 220.7 / 50.4
     - 323.2 / 68.1, 252.9 / 52.0, 219.3 / 49.0
     - 350 / 80
   * - Clock insertion / skew, pclk, SS / TT / FF (ps)
     - 311.5 / 18.3, 247.8 / 15.1, 214.5 / 16.0
     - the same
     - 350 / 80
   * - Liberty views against the block
     - 0.9 ps
     - 0.9 ps
     - 10 ps
   * - SLVT share
     - 3.96%
     - 3.99%
     - 32%
   * - Scan flush
     - 8 chains, longest 2,384, 16,859 flops, no mismatch
     - the same
     -
   * - Reset in four states
     - no control output unknown (RTL, synthesis, final)
     - the same
     -
   * - Floorplan
     - 53.02%, aspect 1:1.594
     - the same
     - 53% and 1.6

The clock swaps cost the clk tree 7.3 ps of insertion and of skew at SS:
they slowed branches that hold the latest registers as well as the early
ones that launch into the SRAMs. The ECO stage does not bound its swaps by
the tree's limits; the own check after it does, and ``make signoff`` fails
where one is over. Here 19.5 ps of insertion and 4.6 ps of skew remain.

Clean rebuild
-------------

In a new clone with an empty build folder (build linked to an empty
folder), ``make global-route`` ran at 31187ab and ``make signoff`` at
5cdcdad; the second command rebuilt nothing that the first had built. The
global route gave the fifth pass's figures (setup +5.1 ps, hold +3.0 ps at
FF, 83,241 cells, 0 congested global cells), but the block is not
bit-identical: checkpoints up to placement have the same bytes, and the
tree stage's last detailed placement mirrored 28,519 cells against
28,506 in the fifth pass, its only difference in the log. The detailed
route then took 4,136 violations at 30% of its first iteration against
4,090, and ended after iteration 6 with none (24,154, 3,183, 2,249, 90,
10, 10, 0). The routed block read setup -0.6 ps and hold -20.9 ps.

From the ECO stage's log::

    vt eco setup round 1: 1 endpoints under 5 ps, 4 swaps
    vt eco round 1: 318 endpoints under 2 ps, 398 swaps
    vt eco round 2: 91 endpoints under 2 ps, 7 swaps
    clock eco round 1: 38 clock swaps, 6 data swaps; hold -2.97 ps, hold tns -9.53 ps past the target
    ...
    clock eco round 6: 1 clock swaps, 0 data swaps; hold -0.52 ps, hold tns -0.92 ps past the target
    clock eco round 7: 0 clock swaps, 0 data swaps; hold -0.52 ps, hold tns -0.92 ps past the target
    vt eco: 405 hold swaps, 0 undone for setup; clock eco: 46 clock and 6 data swaps, 0 undone; setup 18.0 ps, hold 1.5 ps, 0 slew misses

The sign-off run (``-j 8``, no ``--record``; its record check compared
the figures with runs/signoff.csv of 5cdcdad, the fifth pass's) ended::

    SIGNOFF PASS fhgw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean rebuild
     - First run of this pass
   * - Setup slack, func SS / TT / FF (ps)
     - +18.0 / +111.5 / +146.9
     - +5.2 / +110.4 / +145.1
   * - Setup slack, shift SS (ps)
     - +237.3
     - +232.2
   * - Hold slack, SS / TT / FF, both modes (ps)
     - +2.2 / +2.8 / +1.6
     - +2.6 / +3.0 / +0.5
   * - Clock slew, TT; port skew, clk, SS (ps)
     - 52.7; 26.4
     - 52.7; 26.3
   * - Data slew, worst, SS (ps)
     - 294
     - 279
   * - Static IR drop, VDD / VSS (estimate)
     - 2.04% / 2.10%
     - 2.04% / 2.10%
   * - Power (estimate); wire length
     - 96.1 mW; 502,633 um
     - 96.2 mW; 502,659 um
   * - clk insertion / skew at SS, own check (ps)
     - 331.3 / 75.4
     - 330.5 / 75.4

The worst hold path at FF is again an SRAM write-data input
(``memory_write_data[0][27]_reg`` to ``u_sb0/u_mem/wd_in[27]``), an
estimate. OWN_CLEAN

Next fixes
----------

* The margin at FF is 0.5 ps. The cause sits in the tree stage, which
  balances the SRAM chains against the register branches on estimated
  clock wires: balance them on the routed clock's resistance (or give the
  SRAM chains fewer pad buffers and longer wires), so that the routed block
  keeps the SRAMs' intended lead.
* Bound the clock swaps by the tree's insertion and skew at the slow
  corner in the ECO stage itself, or prefer leaf buffers, whose registers
  are the early ones.
* The rerouting repair of the ECO stage is still unproven: on the fifth
  pass's block its router began from 2,580 violations after 28 buffers. It
  is not needed on this block, and its cause was not found.
