Fourth full pass: frozen outline, shared clock chains, repair on routed estimates
=================================================================================

This run took the frozen RTL (commit 82cbd83) through every stage again,
from the floorplan on, in a new build folder, with the fixes that the third
pass (Third full pass: own clock trees, synthesis names, completed views)
called for and the ones that this run's own stages showed:

* the die is held at the frozen outline, 201.036 x 320.362 um (commit
  5fc5a8c);
* chained clock gates share chains by place, a leaf pad that overshoots is
  taken out, and a gate that the tree builder leaves without a tree gets
  leaf buffers (commit d08b28c);
* the global-route stage repairs to margins, then once more on routed
  estimates, and repairs the setup that its incremental reroute takes back
  with threshold-voltage swaps (commits d08b28c and 657556e);
* the ECO stage repairs by threshold-voltage swaps first, which leave every
  wire as routed (commits 292acdd and a9ec439).

The stages ran one after another from the working checkout with ``make``
targets, not as one ``make signoff`` from a clean clone. Synthesis was
reused from the third pass, whose inputs are unchanged. The tree stage ran
twice and the global-route stage three times, as described below; each
later stage started from the stage before it. A first detailed route, on
the second global-route result, was stopped after ten minutes when the
global-route stage changed. Setup is at the slow corner
and hold at the fast corner. Every path through an SRAM rests on the
typical-only fakeram views, so those figures are estimates.

Floorplan and placement
-----------------------

``DIE_WIDTH`` and ``DIE_HEIGHT`` now give the die, with the core 1.08 um
inside it and the rows on the site grid: the core is 198.828 x 318.060 um
as before, and the die 201.036 x 320.362 um, the frozen outline. From
build/flow/floorplan/floorplan.rpt and build/flow/place/place.rpt::

    utilization_pct 53.02            (floorplan)
    setup_wns_ps -28.1               (placement)
    cells 72059
    utilization_pct 53.59

Clock tree
----------

The third pass's clock-slew miss came from the 16 egress entry gates, each
driving its 41 registers straight from an ICGx2 over 70 um. The tree
builder had cloned the gate feed and built no tree behind the gates on the
clone. In this run's placement it made no clone and built trees behind all
238 gates, so the new guard, leaf buffers under any gate whose own output
drives more than 36 registers or spans more than 40 um, found nothing to do
(``gates given leaf buffers: 0``). It stays for placements where the clone
comes back.

The first tree of this run showed two faults:

* One leaf pad sent a datapath leaf, whose registers spread over 40 um,
  from below the target to 353.7 ps, past the 350 ps insertion limit, while
  the latest unpadded leaves ended at 334 ps. A pad that carries its leaf's
  latest register past 340 ps is now taken out again and the leaf left as
  it was. One pad was taken out in this run.
* With no clone, more gates ended late on the feed, and 188 gates were
  chained from the pin, each on a chain of its own. The 188 chain nets left
  the trunk buffers at the west edge and crowded the routing there: nets of
  u_symbol_buffer by the edge took global routes of 240 to 330 um for 50 um
  of span, with cells of 200 ps and slews of 928 ps, and setup on routed
  estimates fell to -158.7 ps (-365.1 ps after the stage's repair). Gates
  within one square of 30 um now share a chain, up to 12 to a chain, whose
  last buffer drives them from the square's centre: 32 chains for 181 gates,
  and 7 for the SRAMs.

From the second tree's log::

    clock_datapath tree: 9193 sinks, 8 halvings, 361 buffers
    clock_free tree: 1273 sinks, 6 halvings, 123 buffers
    gates given leaf buffers: 0
    clock chains: 32, for 181 gates and 7 SRAMs
    leaf padding of clk: 16691 sinks from 168.7 to 325.5 ps, target 307.9 ps
      pass 1: 886 leaves padded, 1 pads taken out past 340 ps
    after padding clk: 16691 sinks in leaves from 271.4 to 325.5 ps, 5% at 299.4, 95% at 316.7
    after padding pclk: 171 sinks in leaves from 314.3 to 334.1 ps, 5% at 316.3, 95% at 332.8
    [INFO RSZ-0046] Found 5366 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7469 hold buffers.

These are placement estimates at SS without derates. The latest clk leaf
is 21.6 ps earlier than the third pass's (347.1 ps). After the stage's
repair, setup is +2.0 ps and hold +1.7 ps, at 84,491 cells and 56.16%
utilization.

Global route
------------

The stage repairs in three steps, each on the block as the step before
left it:

1. On the first global route's estimates, ``repair_design`` and setup to a
   5 ps margin; then hold to a 10 ps margin on placement estimates, with
   the scan enable and test mode freed; then legalization and a second
   global route from scratch. Hold on routed estimates then read -16.6 ps
   (-355.7 ps in all), almost all of it on scan inputs between
   u_symbol_buffer's scale entries, whose gates sit on different chains.
2. Setup to 5 ps and hold to 4 ps on the second route's estimates. Few
   endpoints miss there (129 for hold, 119 buffers), and the repair took
   about two minutes; in a trial on the first tree, the same repair over
   4,799 endpoints had not finished its first pass after 24 minutes. The
   changed nets are then rerouted incrementally around the legalization,
   since a third route from scratch moves the routes again (a trial read
   -39.1 ps of setup where the stage had read -7.5 ps).
3. The incremental reroute took setup from +5.2 to -50.1 ps, on the same
   u_symbol_buffer nets by the west edge, whose routes still run two to
   three times their span. Threshold-voltage swaps alone, which move no
   cell, took it back to +5.2 ps with five cells.

The resizer's worst-slack cache read -1,077.5 ps after a series of swaps in
a trial of the ECO stage, where every reported path and a full update gave
+9.0 ps; both stages now update timing in full before they read it.

From build/flow/global_route/global_route.rpt::

    setup_wns_ps 5.2
    setup_tns_ps 0.0
    hold_wns_ps 1.1
    hold_tns_ps 0.0
    cells 88458
    utilization_pct 56.62
    congested_gcells 0

The third pass stood at -3.9 ps of setup and -7.0 ps of hold here.

Detailed route
--------------

The router ran at 8 threads from the global-route checkpoint of commit
657556e. Violations after each iteration, with its time, against the third
pass's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - This pass
     - Minutes
     - Third pass
   * - 0
     - 27,941
     - 37
     - 24,248
   * - 1
     - 4,763
     - 50
     - 3,356
   * - 2
     - 3,590
     - 38
     - 2,258
   * - 3
     - 388
     - 24
     - 123
   * - 4
     - 119
     - 16
     - 7
   * - 5
     - 31
     - 13
     - 0 (end)
   * - 6
     - 24
     - 19
     -
   * - 7
     - 24
     - 19
     -
   * - 8
     - 20 at 70% of the iteration
     - 27 so far
     -

After iteration 6 the violations were metal spacing on M3 (7) and M4 (3),
end-of-line keep-out on M4 (3), rechecks on M2 and M3 (6), cut spacing on
V3 and V4 (3), one end-of-line on M4 and one short on M5. From iteration 5
on, each iteration ran on one thread for most of its time (19 minutes of CPU
in 19 minutes for iterations 6 and 7). The route was not converging inside
the session, so it was stopped in its eighth iteration, after about four
hours. No routed database was written, so this pass has no ECO, finishing,
GDS, views or sign-off run, and the last whole sign-off run stays the third
pass's.

ECO stage on the third pass's block
-----------------------------------

Since this pass has no routed block, the ECO stage's new swap path was run
whole (``ECO_ROUTE=0``: swaps, save, new extraction) on the third pass's
routed block, in a scratch build folder. The first runs showed two faults,
fixed in commit a9ec439: ending the incremental global route after the
swaps rerouted every net that a swap had marked and destroyed its wires
(1,464 signal nets without wires; hold then read -30.8 ps on the new
extraction), and the resizer's own swap repair for setup left the four
nets of the one cell it swapped without wires. The stage now leaves the
incremental route open and swaps for setup by its own procedure. From that
run's build/flow/eco/eco.rpt::

    setup_wns_ps 9.0
    hold_wns_ps -11.9
    hold_tns_ps -48.2
    setup_wns_before_ps -0.1
    hold_wns_before_ps -15.4
    vt_setup_swaps 2
    vt_hold_swaps 443
    vt_swaps_undone 1
    eco_failure misses remain after the threshold-voltage swaps (setup 9.0 ps, hold -11.9 ps, 0 slew), and ECO_ROUTE=0 ran no rerouting repair

A count on the saved database found no signal net without wires. The swaps
alone do not close hold at FF on that block: the third and last round
still found 29 endpoints under 2 ps and made one swap.

Diagnosis
---------

The pass closed what it set out to close up to global route: the frozen
outline holds, the clock tree's latest leaf is 21.6 ps earlier than before
on placement estimates, and setup and hold are met on routed estimates
(+5.2 ps and +1.1 ps) with no congested cell. Whether the clock-slew and
hold misses of the third pass are closed on a routed block is not known.

The routing got harder. This block has 88,458 cells against 85,143, and
56.62% utilization against 56.08%, and one strip is far fuller than the
rest. Counted on the global-route checkpoint, the cells that lie wholly in
the strip x = 1 to 21 um, y = 110 to 180 um by the west edge, beside the
clock pin, cover 81.2% of it (the block: 56.6%): 1,313 clock buffers,
1,552 hold buffers, 2,690 cells of u_symbol_buffer (1,411 flops among
them) and 23 port buffers. The clock buffers are leaf pads. The scale-entry
gates of u_symbol_buffer sit near the pin and are chained from it, so they
come out early, and each of their leaves then took up to six BUFx12 pads
of its own. Of the nets that span more than 10 um, the most detoured (global
routes over twice the span plus 20 um) gather in that strip. Where the
router's last violations stood is not known, since it writes its report
only at the end; the strip is the first suspect, not checked.

Two more causes add cells everywhere. The 10 ps hold margin on placement
estimates at global route added 3,792 buffers, where the third pass's 5 ps
margin added 149, and the repair on routed estimates that now follows it
needed only 119 more.

Trial at global route
---------------------

Both causes were changed in commit 1327d10 and judged at global route, on
this pass's placement (build folder of the trial, not a full pass):

* A chain whose registers' mean arrival is more than 35 ps ahead of the
  target is padded at its end, where one pad serves up to 12 gates and all
  their leaves, before the leaves are padded: 82 chain pads, and 1,198 leaf
  pads against 2,762.
* The placement-estimate hold margin at global route is 5 ps again.

.. list-table::
   :header-rows: 1

   * - Global-route checkpoint
     - This pass (657556e)
     - Trial (1327d10)
   * - Setup, routed estimates (ps)
     - +5.2
     - +5.1
   * - Hold at FF, routed estimates (ps)
     - +1.1
     - +3.8
   * - Hold buffers at the tree stage
     - 7,469
     - 6,709
   * - Hold buffers at global route (placement, routed estimates)
     - 3,792 and 119
     - 308 and 663
   * - Cells
     - 88,458
     - 83,251
   * - Utilization
     - 56.62%
     - 55.65%
   * - West strip: covered, clock buffers, hold buffers
     - 81.2%, 1,313, 1,552
     - 68.2%, 596, 1,287
   * - Nets over 10 um detoured
     - 1,184 of 10,248
     - 1,118 of 9,184
   * - Congested cells
     - 0
     - 0

The clock tree's leaves span the same 271.4 to 325.5 ps on placement
estimates. The strip is still the fullest part of the block.

The own clock check (``make own-clock-tree`` with ``OWN_CLOCK_ODB`` at the
trial's global-route checkpoint, so on placement-estimated parasitics and
an estimate) then found pclk skew of 108.9 ps at SS against the 80 ps
limit: four pclk registers (u_apb_bridge/u_core_reset_sync/data_out_reg,
first_stage_reg, u_apb_bridge/answer_error_reg and
u_apb_hop/s_apb_penable_reg) stood at 226 ps on a net that also drove tree
buffers, which the leaf padding passes by, while the padded pclk leaves
began at 317 ps. The same tree code built this pass's own tree, so its
pclk had the same fault. Commit a669d4c gives such registers a leaf buffer
of their own before the padding. With it, on the same placement:

.. list-table::
   :header-rows: 1

   * - Own clock check, placement estimates
     - SS
     - TT
     - FF
   * - clk insertion / skew (ps)
     - 336.5 / 64.9
     - 271.2 / 59.3
     - 235.7 / 56.4
   * - pclk insertion / skew (ps)
     - 333.5 / 19.9
     - 265.1 / 15.5
     - 227.9 / 14.1

The check passed in both modes. At TT the slowest register clock pin sees
62.7 ps of slew on these estimates, nine pclk pins of u_apb_hop over the
sign-off's 60 ps; the tree's own buffers see up to 129.7 ps at their
inputs. The global-route stage after it met +5.1 ps of setup and +3.0 ps of
hold on routed estimates with 83,239 cells and no congested cell.

Next fixes
----------

1. The detailed route, ECO, finishing, views and a whole sign-off run of
   the trial's block (commit a669d4c), started early in a session, since
   the route alone takes two to four hours.
2. The pclk leaf of u_apb_hop whose register pins see 62.7 ps of clock
   slew at TT on estimates: a leaf cut to 40 um or fewer registers, judged
   on the routed block's extraction.
3. Room in the west strip if the router's last violations stand there:
   the port buffers, the trunk and root buffers of both clocks and the
   chains leave from there beside u_symbol_buffer's scale entries; a soft
   placement blockage or cell padding there, judged at global route.
4. A bound on the router's iterations, with the routed database saved and
   the remaining violations reported by location, so that a slow tail does
   not cost the whole run.
