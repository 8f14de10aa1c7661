Third full pass: own clock trees, synthesis names, completed views
==================================================================

This run took the frozen RTL (commit 82cbd83) through every stage again, in
an empty build folder, with the fixes that the second pass (Second full
pass: make signoff from a clean checkout) called for or that its sign-off
run pointed at:

* synthesis maps the RTL's register arrays to flop words before Yosys's
  memory passes and keeps the state machines' coding (commit eadcaa1);
* the clock tree of the datapath gate and of the ungated registers is built
  by the flow, not by the tree builder, and the SRAM clocks lead the
  registers by 30 ps (commits 3fe4f95 to ccb61a2);
* the timing models are completed with the earliest clock-to-out and the
  reset ports' setup (commit 6b33459).

The stages ran one after another from the working checkout with
``make detail-route`` and then the finishing, view and sign-off targets,
not as one ``make signoff`` from a clean clone. The tree stage was started
four times: twice its scan relink stopped or its trees came out late, as
described below, and the flow was restarted from the tree stage each time.
Every stage's inputs are those of commit ccb61a2, but the ECO stage ran the
skip path (``ECO_SKIP=1``) of flow/eco.tcl as commit 9c228aa left it. Setup is at the slow
corner and hold at the fast corner. Every path through an SRAM rests on the
typical-only fakeram views, so those figures are estimates.

Synthesis
---------

The sign-off's rtl check pairs registers by name and then proves that each
pair has the same next state. On the second pass it found 5,936 of 15,256
registers and 47 SRAM inputs different, with 1,885 RTL registers and 1,808
netlist registers unpaired. Synthesis, not the design, was the cause, in
two ways:

* Yosys's memory passes merged the words of register arrays into one wide
  word and folded address registers into read ports, so that after
  ``memory_map`` a flop could carry another word's name. In the stage-5
  delay line the chain ran ``taps[0][0] > taps[0][32] > ... > taps[0][480] >
  taps[1][0]``, so netlist ``taps[1][0]`` was RTL ``taps[16][0]``. The same
  happened to the delay-line ``collected`` and ``samples`` words and to the
  buffers' ``memory_address`` and ``memory_write_data`` (the u_wb1 and u_wb2
  SRAM inputs among them).
* FSM extraction recoded the two-bit states of u_ingress and u_weight_loader
  one-hot, so that ``state[0]`` held ``state == 0`` and two flops had no
  partner; the registers that depend on those states could then not be
  paired either.

Now ``memory_collect`` and ``memory_map`` run ahead of ``synth``, and
``synth`` runs with ``-nofsm``. The logic is unchanged. On a synthesis-only
database the rtl check then proved 17,099 of 17,101 register next states
(the other two showed no difference in 64 random runs of 20,000 cycles) and
797 of 797 SRAM inputs. The netlist has 72,863 cells (73,174 before) and
16,859 flops.

Clock tree
----------

The builder's tree for the datapath gate's 9,184 registers had all its taps
near the middle of the block and hung the registers of the north channels
up to 200 um from them (451 ps, against a bulk of 324 to 341 ps). Its tree
for the ungated registers did the same to the port registers along the west
edge. Both sets now get a tree built in flow/cts.tcl: recursive median
splits along the wider spread, in halves and then quarters, down to groups
of at most 36 registers, so that every register has the same number of
buffers above it. Each group's buffer stands at the point nearest its
farthest register (the Manhattan minimax centre), a leaf group that spans
more than 40 um is cut at its widest gap into leaves that share one driver,
and a branch longer than 90 um gets a repeater every 90 um. The datapath
gate itself moved to the minimax centre of its registers, which brought
the farthest register from 260 to 208 um.

Trials of the tree stage on the second pass's placement (placement
estimates at SS without derates, latest register before leaf padding):

.. list-table::
   :header-rows: 1

   * - Tree
     - Datapath, median to latest (ps)
     - 95th percentile of all (ps)
   * - Builder (second pass)
     - to 450.9
     - 331.3
   * - Own tree, buffers at centroids
     - 311.6 to 417.8 (gap-aware cuts, uneven depth)
     - 350.2 (datapath alone)
   * - Own tree, centroids, compact leaves
     - 293.5 to 377.3
     - 329.8
   * - Own tree, minimax centres
     - 301.7 to 336.4
     - 323.6
   * - The same, 69 of 245 gates chained instead of all
     - 292.6 to 327.4
     - 316.5

A try at moving late leaves and gates to earlier nets of their own tree
(the hook search that balances pclk) made the clock later, since most gates
found hooks only on the gate feed, and was dropped.

Two faults showed only on the new placement. The builder cloned the gate
feed buffer (clone_1_clock_gate_feed) by the east edge. Like the feed, the
clone had no input while the trees were built, so 17 gates were cut off
from clk and the scan relink stopped::

    Error: cts.tcl, 793 scan: no clock port found behind u_egress/storage\[0\].stored\[0\]_reg

A stage check now stops on any flop that traces to no clock port, with its
driver chain. Joined to the spine, the clone lengthened the root net by
about 200 um and made every tree 48 ps later (datapath mean 323.6 against
275.9 ps), so it now gets a chain of its own from a trunk buffer at the
pin.

The SRAM clocks are padded to 30 ps ahead of the registers. Their views ask
50 ps of hold at every input, and 230 of the second pass's 820 hold misses
at FF were SRAM inputs whose clocks the padding had brought level with the
registers. The lead counts in the 80 ps skew limit.

From the stage's log::

    clock_datapath tree: 9193 sinks, 8 halvings, 364 buffers
    clock_free tree: 1273 sinks, 6 halvings, 113 buffers
    feed clone clone_1_clock_gate_feed at 194.136 98.349 chained from the pin
    clock chains: 87
    leaf padding of clk: 16691 sinks from 168.8 to 347.1 ps, target 318.1 ps
    after padding clk: 16691 sinks in leaves from 280.3 to 347.1 ps, 5% at 309.1, 95% at 327.3
    after padding pclk: 175 sinks in leaves from 288.4 to 311.3 ps, 5% at 289.8, 95% at 307.8
    [INFO RSZ-0046] Found 6148 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8753 hold buffers.

The latest leaves are now five egress entry gates at the east edge, whose
clock gates drive their 40 registers directly over 70 um (late leaf
340.2 ps). Setup after the stage's repair is +1.6 ps and hold +0.6 ps on
placement estimates, at 84,972 cells and 56.06% utilization.

Global route
------------

From build/flow/global_route/global_route.rpt, after repair on routed
estimates::

    setup_wns_ps -3.9
    setup_tns_ps -20.7
    hold_wns_ps -7.0
    hold_tns_ps -166.0
    cells 85143
    congested_gcells 0

The second pass stood at -12.0 ps of setup and -15.0 ps of hold here.

Detailed route
--------------

The router took 118 minutes at 8 threads (peak 41.7 GB), with 14,526,
2,398, 1,811 and 111 violations after its first four iterations and none at
the end. From build/flow/detail_route/detail_route.rpt, on the block's own
extraction::

    setup_wns_ps -0.1
    setup_tns_ps -0.1
    hold_wns_ps -15.4
    hold_tns_ps -565.1
    cells 85143
    router_violations 0

Setup misses by 0.1 ps on one path (u_expander/real_sum[3]_reg to
u_expander/real_total[25]_reg) and hold by 15.4 ps at FF, -0.57 ns in all,
against -4.5 ps and -27.0 ps (-4.70 ns) on the second pass. The worst data
slew is 285.3 ps against the 320 ps limit (372.7 ps before).

The ECO stage was passed with ``ECO_SKIP=1``. Its new router set-up
(commit 9c228aa) reroutes only the nets whose pins changed and clears the
other nets' guides, but on the second pass's routed block its first
iteration still visited every router tile, at over 22 GB and about ten
minutes for each tenth of the block at 4 threads, so it could not finish
inside this run.

Sign-off
--------

``signoff run signoff/fhgw.toml -j 10 --record`` on the finished block, with
the views and ``make signoff-own`` beside it. The verdict line and the
failed items::

    SIGNOFF FAIL fhgw (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail setup/shift/SS: -0.082872 ns (at least 0), rst_n to u_ifft/u_output_counter/position[0]_reg/D; 72 of 34724 endpoints miss, by 1.512 ns in all
    fail setup/func/SS: -0.000117 ns (at least 0), u_expander/real_sum[3]_reg/QN to u_expander/real_total[25]_reg/D; 1 of 34727 endpoints miss
    fail hold/func/SS: -0.004788 ns (at least 0), u_weight_buffer/g_macro[0].capture[11]_reg/QN to u_expander/imaginary_total[6]_reg/SI; 2 of 34718 endpoints miss
    fail hold/func/TT: -0.011385 ns (at least 0), ...; 16 of 34718 endpoints miss, by 0.06334 ns in all
    fail hold/func/FF: -0.015416 ns (at least 0), ...; 194 of 34718 endpoints miss, by 0.5607 ns in all
    (hold in shift as in func)
    fail slew/func/TT: 190.19 ps (at most 60), u_egress/storage[4].stored[24]_reg/CLK; 656 of 16859 pins over
    fail slew/shift/TT: 190.19 ps (at most 60), u_egress/storage[4].stored[24]_reg/CLK; 656 of 16859 pins over

Passed: lock, size, structure, bench, design, crossings, equiv, placement,
coverage, lvs (metal traced to the cells' pins; the kit has no LVS deck),
grid, gatesim (16 of 16), power, mutants, electrical (13 of 13), parasitics,
corners, rtl (7 of 7), macros, drc, ir, exceptions, constrained, sdc,
routing and goals. Port skew passes at every corner (clk 22.6 ps at SS
against 47.05 ps, 0 of 190 port registers over). runs/signoff.csv holds the
run's 15 recorded figures (power 98.6 mW, estimate).

The own checks all passed (build/own/summary.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Clock insertion, clk, SS
     - 349.2 ps
     - 350 ps
   * - Clock skew, clk, SS / TT / FF
     - 74.8 / 59.8 / 57.2 ps
     - 80 ps
   * - pclk insertion and skew, SS
     - 283.1 and 26.3 ps
     - 350 and 80 ps
   * - Liberty views against the block
     - 0.5 ps
     - 10 ps
   * - SLVT share
     - 4.77%
     - 32%
   * - Scan flush
     - 8 chains, longest 2,384, 16,859 flops, no mismatch
     -
   * - Reset in four states
     - no control output unknown (RTL, synthesis, final)
     -

The clock tree meets its limits at every corner, but the insertion at SS
sits 0.8 ps inside 350 ps, and the clock slew that the sign-off judges at TT
(60 ps at a clock pin) fails on 656 pins.

Diagnosis
---------

The synthesis fix closed the rtl group, and the own trees closed port skew,
insertion and skew, and the Liberty views closed on the new model writer.
Setup in func misses by 0.1 ps on one path and hold by 15.4 ps at FF; both
are what the ECO stage is for, and its router is the open problem: on this
block it walks every tile in its first iteration however few nets it
reroutes.

The shift setup miss is a constraint fault. The shift constraints of
04a9d59 set the resets' input delay against a register's clock pin, as the
port budgets are, and that adds the pin's tree latency (327 ps) to the
launch; ``-ignore_clock_latency`` on the bound does not take it off. With
the scan bypass of the reset synchronizers, rst_n reaches the registers'
reset logic through a reset tree of 680 ps, so the path missed the 941 ps
bound by 83 ps. The shift constraints now set the resets' input delay
against the plain clocks. ``signoff run --only slack,sdc,constrained,exceptions``
on the same finished block with them (build/signoff/shift_resets) gave
setup in shift +244.2 ps at SS on that path, +454.2 ps at TT and +554.7 ps
at FF, and sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3)
passed; the other slack items were as in the whole run.

The clock slew miss comes from clock gates that drive their registers
directly. The egress entry gates by the east edge each drive 40 registers
spread over 70 um with an ICGx2 (190 ps at TT, 276 ps at SS). The tree
builder gives every gate on the feed a tree of its own, so the gates behind
its clone of the feed are the first suspects.

Next fixes
----------

1. A leaf buffer or a subtree under every clock gate whose registers spread
   over 40 um, and margin on the insertion (349.2 ps against 350 ps): the
   gate chains and the SRAM lead are where the last tens of ps are.
2. Hold and setup closed before routing: a larger hold margin at the
   global-route repair, on routed estimates, since the routed block loses
   about 8 ps of hold against global route.
3. An ECO router held to the changed nets (the other nets' wires made
   special in a scratch session, as on other kits), so that the last misses
   are repaired on the routed block.
4. The die outline held by ``CORE_WIDTH`` and ``CORE_HEIGHT``: computed from
   the utilization, this run's die came out at 201.001 x 320.306 um
   (64,381.8 um2) against the frozen 201.036 x 320.362 um.
