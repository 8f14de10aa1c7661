Fifth full pass: mixed-net pclk leaves, bounded router, whole sign-off run
==========================================================================

This run took the frozen RTL (commit 82cbd83) through every stage, from
synthesis to GDS, the hand-off views, a whole ``signoff run`` in both modes
and the own checks, in an empty build folder on a new checkout. It carries
the fixes of the fourth pass (Fourth full pass: frozen outline, shared
clock chains, repair on routed estimates) and of its trials at global
route:

* chains of clock gates are padded at their ends before the leaves, and the
  first hold margin at global route is 5 ps (commit 1327d10);
* registers on a clock net that also drives tree buffers get a leaf buffer
  of their own before the padding (commit a669d4c);
* the ECO stage swaps threshold voltages first and runs its rerouting
  repair in a session of its own (commit f4b3ba2);
* the detailed route stops after seven iterations and saves the block with
  whatever the router leaves, and the ECO stage then runs its swaps alone
  (commits e98bb14 and 43e870c).

The commands were ``make global-route`` and then
``make signoff SIGNOFF_RECORD=--record``, from the checkout at commit
43e870c with no uncommitted change to any input; ``make signoff`` rebuilt
nothing that the first command had built, since the stages' inputs were
unchanged. Its ECO stage's rerouting repair did not converge and was
stopped, and ``make signoff SIGNOFF_RECORD=--record ECO_ROUTE=0`` then
carried the same routed block on to the end, as described below. Setup is at the slow corner and hold at the fast corner. Every
path through an SRAM rests on the typical-only fakeram views, so those
figures are estimates.

Placement, clock tree and global route
--------------------------------------

The stages up to global route have the same inputs as the trial of commit
a669d4c and gave the same figures but for two cells (83,241 against
83,239). From the stage reports in build/flow/ and the tree stage's log::

    placement         setup_wns_ps -28.1   hold_wns_ps 8.9    cells 72059  utilization_pct 53.59
    clock tree        setup_wns_ps 2.0     hold_wns_ps 0.2    cells 82261  utilization_pct 55.53
    global route      setup_wns_ps 5.1     hold_wns_ps 3.0    cells 83241  utilization_pct 55.65
                      congested_gcells 0

    clock_datapath tree: 9193 sinks, 8 halvings, 361 buffers
    clock chains: 32, for 181 gates and 7 SRAMs
    registers on mixed nets under pclk given leaf buffers: 4
    chain pass 1: 20 chains padded, 0 pads taken out past 340 ps
    pass 1: 886 leaves padded, 1 pads taken out past 340 ps
    after padding clk: 16691 sinks in leaves from 271.4 to 325.5 ps, 5% at 299.3, 95% at 316.7
    after padding pclk: 175 sinks in leaves from 313.3 to 330.4 ps, 5% at 314.3, 95% at 328.5

Hold buffers: 6,706 at the tree stage, then 312 and 640 in the global-route
stage's two repairs.

Detailed route
--------------

The router ran at 8 threads, bounded at seven iterations, and converged
inside the bound in 132 minutes (peak 41.8 GB). From
build/flow/detail_route/detail_route.log, violations after each iteration,
against the third and fourth passes':

.. list-table::
   :header-rows: 1

   * - Iteration
     - This pass
     - Minutes
     - Third pass
     - Fourth pass
   * - 0
     - 23,907
     - 41
     - 24,248
     - 27,941
   * - 1
     - 3,245
     - 49
     - 3,356
     - 4,763
   * - 2
     - 2,128
     - 22
     - 2,258
     - 3,590
   * - 3
     - 106
     - 14
     - 123
     - 388
   * - 4
     - 6
     - 6
     - 7
     - 119
   * - 5 to 7 (guide-tile passes)
     - 4, 4, 0
     - under 1
     - 0 (end)
     - 31, 24, 24

The last six were on M2 (metal spacing, a short and end-of-line keep-out).
The bound did not act. From build/flow/detail_route/detail_route.rpt::

    setup_wns_ps 2.4
    setup_tns_ps 0.0
    hold_wns_ps -21.1
    hold_tns_ps -1543.5
    cells 83241
    router_violations 0

Against global route (+5.1 and +3.0 ps on routed estimates), the block's
own extraction took 2.7 ps of setup and 24.1 ps of hold at FF.

ECO, finishing and GDS
----------------------

The ECO stage first ran as committed, with its rerouting repair. On the
routed block's extraction it swapped 1 cell for setup and 412 for hold,
which took setup to +5.2 ps and hold at FF to -8.7 ps (204 endpoints). The
rerouting repair then inserted 28 hold buffers to a 3 ps margin, legalized
196 new and changed cells (largest move 12.7 um) and sent 395 nets to the
router, 8 of them left without wires by the incremental global route. The
router's first attempt stopped after its first iteration on a pin without
an access point (DRT-1231, the scan enable of
``u_symbol_buffer/...row[56]_reg``); the stage took that net's wires off
and started again. The second attempt ended its first iteration with 2,580
violations, most of them metal spacing on M1 (705) and M2 (1,495), and
shorts on M2 and M3 (107 and 49), and its second iteration still stood at
2,480 at 70% after 20 minutes, 75 minutes into the repair. A route that
adds 28 buffers should not start from 2,580 violations; the router was not
converging inside the session, so the stage was stopped and run again with
``ECO_ROUTE=0`` (its swaps alone), and ``make signoff`` was started again
with that setting. The logs of the stopped attempt were kept outside the
build folder for the diagnosis below.

From build/flow/eco/eco.rpt of the run that finished::

    setup_wns_ps 5.2
    hold_wns_ps -8.7
    hold_tns_ps -267.3
    vt_setup_swaps 1
    vt_hold_swaps 412
    cells_added 0
    router_violations 0
    eco_failure misses remain after the threshold-voltage swaps (setup 5.2 ps, hold -8.7 ps, 0 slew), and no rerouting repair ran (ECO_ROUTE=0)

The sign-off run below reads the finished block with its own extraction.

Sign-off
--------

``make signoff`` ran ``make views`` and then
``signoff run signoff/fhgw.toml -j 8 --record`` on the finished block
(the signoff/pending of commit 43e870c), then ``make signoff-own``. The
verdict line and the failed items, from build/signoff/fhgw::

    SIGNOFF FAIL fhgw (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        34 of 37 items passed
      fail pending/setup/func/*: nothing fails under the pending row fhgw:slack:setup/func/*: remove the row
      fail hold/func/FF: -0.008677 ns (at least 0), u_symbol_buffer/memory_write_data[0][36]_reg/QN to u_symbol_buffer/u_sb0/u_mem/wd_in[36]; 75 of 34718 endpoints miss, by 0.2673 ns in all
      fail hold/shift/FF: (the same)
    FAIL  clocks       16 of 17 items passed
      fail pending/slew/*: nothing fails under the pending row fhgw:clocks:slew/*: remove the row

Setup and clock slew, two of the third pass's three misses, now pass, and
the two pending rows that held them failed as stale; they are taken out of
signoff/pending in the commit that records this run (ee37869). On the
same finished block with those rows,
``signoff run signoff/fhgw.toml --only slack,clocks --out build/signoff/pending_check``
gave::

    PASS  clocks       16 of 16 items passed
    OPEN  slack        34 of 36 items passed   (hold/func/FF and hold/shift/FF, -0.008677 ns, under the pending row)
    SIGNOFF PARTIAL fhgw (not signed off): 1 passed; open: slack; not run: (every other check)

The other checks were not run again. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - This pass
     - Third pass
   * - Setup slack, func SS / TT / FF (ps)
     - +5.2 / +110.8 / +145.4
     - -0.1 at SS
   * - Setup slack, shift SS (ps)
     - +232.2
     - -82.9
   * - Hold slack, SS / TT / FF, both modes (ps)
     - +2.6 / +2.4 / -8.7 (75 endpoints, -267 ps in all)
     - -4.8 / -11.4 / -15.4
   * - Clock slew at a clock pin, TT (limit 60 ps)
     - 52.7 ps, 0 of 16,859 pins over (u_apb_hop/n_apb_prdata[0]_reg/CLK)
     - 190.2 ps, 656 over
   * - Port skew, clk, SS (limit 47.05 ps)
     - 26.0 ps, 0 of 186 port registers over
     - 22.6 ps
   * - Data slew, SS (limit 320 ps)
     - 279 ps, 0 pins over
     - 285.3 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 2.10% / 2.04% (estimate)
     - 2.19% / 1.87%
   * - Power (estimate)
     - 96.2 mW
     - 98.6 mW
   * - Cells routed, cell area
     - 83,241, 13,644 um2
     - 85,143, 13,917 um2
   * - Wire length
     - 502,659 um
     - 515,665 um

Passed: lock, size, structure, design, bench, placement, equiv, crossings,
coverage, lvs (metal traced to the cells' pins; the kit has no LVS deck),
grid, gatesim (16 of 16), power, parasitics, electrical (13 of 13),
corners, mutants, rtl (7 of 7), macros, ir, drc, exceptions, constrained,
sdc, routing and goals. runs/signoff.csv holds the run's 15 recorded
figures. Hold through the SRAM inputs, the worst path among them, rests on
the typical-only views and is an estimate.

The own checks all passed (``signoff-own: PASS``, build/own/summary.txt);
``make signoff`` exited 2 on the sign-off verdict alone:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Clock insertion / skew, clk, SS / TT / FF
     - 323.2 / 68.1, 252.9 / 52.0, 219.3 / 49.0 ps
     - 350 / 80 ps
   * - Clock insertion / skew, pclk, SS / TT / FF
     - 311.5 / 18.3, 247.8 / 15.1, 214.5 / 16.0 ps
     - 350 / 80 ps
   * - Liberty views against the block
     - 0.9 ps
     - 10 ps
   * - SLVT share
     - 3.99%
     - 32%
   * - Scan flush
     - 8 chains, longest 2,384, 16,859 flops, no mismatch
     -
   * - Reset in four states
     - no control output unknown (RTL, synthesis, final)
     -
   * - Floorplan
     - 53.02%, aspect 1:1.594
     - 53% and 1.6

The clk insertion at SS has 26.8 ps of room under 350 ps, where the third
pass had 0.8 ps. The same figures hold in shift. The SDC sets no
clock-path transition limit, so the check reports the tree's slew (109.6 ps
at SS, at a tree buffer's input) without judging it; the sign-off's 60 ps
limit at register clock pins passed.

Diagnosis
---------

The clock-slew fix of the fourth pass closed: no clock pin is over 60 ps
at TT, where 656 were, and the pclk leaves of u_apb_hop, which stood at
62.7 ps on global-route estimates, read 52.7 ps on the routed block. Setup
closed with 5.2 ps at SS, after one swap.

Hold is the one miss. The routed block lost 24.1 ps of hold at FF against
global route (+3.0 to -21.1 ps), about three times the third pass's loss
of 8.4 ps, and 412 swaps brought it to -8.7 ps. The rerouting repair that
should take the rest failed in its router, not in its repair: 28 hold
buffers and the legalization of 196 cells, moved by up to 12.7 um, gave
the router 2,580 violations to start from, 705 of them metal spacing on
M1, which only the cells' own pins use. So the legalization that makes
room for the new buffers moves standing cells away from the wires that the
stage keeps on their nets, and the router then has to rebuild around them;
this is inferred from the violation layers and the displacement, not
checked net by net. The first attempt also lost 30 minutes to a pin
without an access point before its retry.

The bounded router converged inside its bound, so the bound cost nothing
on this block; the ECO stage's own router has the same kind of bound at
fifteen iterations, but its first iteration alone took about 30 minutes.

Next fixes
----------

1. Hold buffers of the ECO stage placed on free sites beside their loads
   with no standing cell moved (legalization held to the new cells), so
   that every kept wire still meets its pins; judged on the detailed-route
   checkpoint of this pass by the router's first-iteration count.
2. A larger hold margin at the global-route repair, since the routed block
   loses about 24 ps of hold at FF against it on this pass; the setup
   margin at SS (+5.2 ps after the swaps) limits how far this can go.
3. The sign-off run repeated with the updated signoff/pending, on the
   block that the first two fixes give.
