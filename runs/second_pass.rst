Second full pass: make signoff from a clean checkout
====================================================

This run took the frozen RTL (commit 82cbd83) through every stage to GDS
with one command, ``make signoff SIGNOFF_RECORD=--record``, in a fresh clone
whose build folder started empty. It carries the fixes that the first pass
(First full pass to GDS) called for:

* the supply grid joins each layer to the next (M5, M6, M7 straps, then a
  mesh of 1.8 um straps every 6 um per net on M8 and M9), in place of the
  M5-to-M8 via stacks whose landings broke M6.W.2 and V7.M7.EN.1, and with
  the bump feed points regenerated for the new M9 straps;
* scan chains relinked after the tree, from the latest-clocked registers to
  the earliest in 15 ps bins, each bin in nearest-neighbour order;
* clock nets with a load over 80 um from the driver split into 40 um
  squares, each fed by a chain of clock buffers at most 60 um apart;
* a hold margin of 5 ps in place of 15 ps at the tree and global-route
  repairs;
* an ECO stage on the routed block (flow/eco.tcl) between detailed routing
  and finishing;
* the shift constraints' bound for rst_n into the pclk domain.

The run was started at commit 12870ad and stopped once in its tree stage,
where a rebalancing of the datapath gate's leaves within 150 um made the
tree worse (latest sink 474.3 ps before padding, against 450.9 ps without
it). That step was taken out (commit ca07274) and ``make signoff`` was
started again in the same clone. Synthesis through placement were then up
to date, since their inputs had not changed, and every later stage ran from
the commit named in each section below. Setup is at the slow corner and hold
at the fast corner, with the functional SDC read after the tree. Every path
through an SRAM rests on the typical-only fakeram views, so those figures
are estimates.

Placement
---------

The new grid changed the placement only through its M5 to M7 straps; the
placement stage ran unchanged otherwise. From build/flow/place/place.rpt::

    setup_wns_ps -44.1
    setup_tns_ps -367.7
    hold_wns_ps 9.0
    cells 72033
    utilization_pct 53.57

Clock tree
----------

From the stage's log (slow corner, placement estimates, no derates)::

    long clock nets split under clk: 13
    long clock nets split under pclk: 10
    leaf padding of clk: 16690 sinks from 186.5 to 450.9 ps, target 331.3 ps
    after padding clk: 16690 sinks in leaves from 318.2 to 450.9 ps, 5% at 323.9, 95% at 341.2
    after padding pclk: 175 sinks in leaves from 309.5 to 340.6 ps, 5% at 311.1, 95% at 329.6
    core flops 16683 apb flops 175 arrival bin 15
    dead buffers removed 18
    [INFO RSZ-0046] Found 6131 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10228 hold buffers.

The split repaired the slew of the long nets, but not their lateness. The
latest sinks are still those of the datapath gate's leaves that the builder
hung far from its taps; they now sit at the end of chains of four split
buffers::

    late leaf 445.4 ps: clock_root(7,159) > u_datapath_gate/u_icg(113,151) > clkbuf_0_gclk(113,150)
      > clkbuf_1_0_0_gclk(78,150) > clkbuf_2_1_0_gclk(79,114) > clkbuf_3_3_0_gclk(92,142)
      > clkbuf_4_7_0_gclk(121,150) > clkbuf_6_30_0_gclk(153,150) > clock_split_33_1(127,178)
      > clock_split_33_2(100,205) > clock_split_33_3(74,233) > clock_split_33_4(47,260)
      > clkbuf_leaf_190_gclk(47,260)

The builder's taps of that tree all lie near y = 114 to 150 um, in the
middle of the block, and its fifth level is missing, so a leaf in the north
strip hangs on a sixth-level tap 100 to 200 um away. No nearer tap exists to
move them to: in a trial on the first pass's placement, a step that moved
each leaf more than 100 um from its driver to a tap of the same tree less
than half as far moved none, and rebalancing the leaves by arrival within
80 um (same trial) left the latest sink at 429.0 ps, as without it.

With the 5 ps margin the tree stage inserted 10,228 hold buffers, against
16,316 in the first pass. A trial of the same stage on the first pass's
placement with the 15 ps margin inserted 15,858 on the first repair, so the
relinked chains alone saved little; the margin saved most.

=====================  ===========  ===========  ===========
Figure                 Tree         After tree   Global
                       (unrepaired) repair       route
=====================  ===========  ===========  ===========
Setup WNS, SS (ps)     -123.6       -2.0         -12.0
Setup TNS, SS (ps)     -5,077       -2.7         -99.6
Hold WNS, FF (ps)      -94.2        -1.1         -15.0
Hold TNS, FF (ps)      -56,939      -2.0         -2,555
Cells                  78,110       88,378       88,728
=====================  ===========  ===========  ===========

Global route
------------

The same layer adjustments as in the first pass. The router's table after
the repair, which added 11 setup buffers, resized 172 cells and inserted
339 hold buffers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              720902        178960           24.82%             0 /  0 /  0
    M3             1141206        372146           32.61%             0 /  0 /  0
    M4             1137986        117047           10.29%             0 /  0 /  0
    M5             1347540        190797           14.16%             0 /  0 /  0
    M6             1215212         38281            3.15%             0 /  0 /  0
    M7             1221211         14280            1.17%             0 /  0 /  0
    Total          6784057        911511           13.44%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 680595 um

Detailed route
--------------

The router ran on M2 to M7 at 8 threads and finished in 124 minutes (2 h
03 min 37 s) with no violations, against 143 minutes in the first pass.
Its peak was 42.4 GB, above the first pass's 38 GB. The violations after
each iteration went 24,633, 3,348, 2,166, 103, 4 and 0 (first pass: 26,528,
4,236, 2,986, 87, 3, 0). The routed block has 523,824 um of wire, most of
it on M3 (221,263 um), M5 (102,433 um) and M2 (95,249 um).

From build/flow/detail_route/detail_route.rpt (own extraction, both
corners)::

    setup_wns_ps -4.5
    setup_tns_ps -4.5
    hold_wns_ps -27.0
    hold_tns_ps -4705.3
    cells 88728
    utilization_pct 56.74
    router_violations 0

ECO stage
---------

The ECO stage (flow/eco.tcl, commit ca07274) read the routed block's own
extraction at both corners, repaired setup with three threshold voltage
swaps and two pin swaps, and hold on the resizer's estimates for the 1,686
endpoints below its 5 ps margin. The log's RSZ-0032 line reports 54 hold
buffers, but a later repeat of the same repair on the same routed block (a
copy of the stage at 4 threads) grew the block by 1,485 instances::

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 1686 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 54 hold buffers.

Its router did not stay incremental. Track assignment took every net of the
block (405,774 vertical and 293,880 horizontal wires), since every net still
had its global-route guides, and the first iteration stood at 10,483
violations at 90% after 38 minutes, with the wires of the new cells' nets
and of every net on their neighbours destroyed. A full reroute of that kind
takes about two hours here, so the stage was stopped, and ``make signoff``
was run again with ``ECO_SKIP=1`` (commit 8a96f87), which passes the routed
block to finishing unchanged and says so in build/flow/eco/eco.rpt::

    eco_applied 0
    eco_failure skipped by ECO_SKIP=1

The routed block therefore goes to sign-off with the misses of its own
extraction: setup -4.5 ps at SS and hold -27.0 ps at FF.

Finishing, GDS and views
------------------------

Finishing placed the fillers; the final report, on the block's own
extraction, is that of the routed block (setup -4.5 ps, hold -27.0 ps at
FF). The GDS, the layout picture (runs/layout.png, M3 to M7 only) and the
views at SS, TT and FF followed in the same ``make signoff``.

Sign-off run
------------

``signoff run signoff/fhgw.toml -j 8 --record``, as ``make signoff`` calls
it, on the finished block. It ended::

    SIGNOFF FAIL fhgw (not signed off): 21 passed; failed: ir, drc, slack, clocks, sdc;
    open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three of the failures are the first pass's pending rows, which now have
nothing under them: drc (the M6.W.2 and V7.M7.EN.1 markers are gone; the
deck ran on 139 of the die's 693 windows, and 117,474 markers lie in the 18
rules that stock blocks break too), ir and the clock slew item of clocks.
Those rows are removed. The static drop is now::

    VDD  Worstcase IR drop: 1.43e-02 V   Percentage drop: 2.28 %
    VSS  Worstcase IR drop: 1.33e-02 V   Percentage drop: 2.11 %
    Total power: 1.09e-01 W (estimate, typical-only SRAM views)

The misses that remain, from the run's own lines::

    FAIL  slack        29 of 37 items passed
      fail setup/func/SS: -0.004547 ns, u_scheduler/s5_prb[3]_reg/QN to u_symbol_buffer/layer_present[1]_reg/D; 1 of 34725 endpoints
      fail hold/func/SS: -0.015375 ns, 94 of 34716 endpoints miss, by 0.4221 ns in all
      fail hold/func/TT: -0.012867 ns, 142 of 34716 endpoints
      fail hold/func/FF: -0.026987 ns, u_symbol_buffer/memory_address[0][15]_reg/QN to u_symbol_buffer/u_sb1/u_mem/addr_in[4]; 820 of 34716 endpoints, 4.702 ns in all
      fail hold/shift/SS: -0.041347 ns, presetn to u_reset_sync_apb/stages[0]_reg/D; 96 of 34718 endpoints
      fail hold/shift/TT: -0.035448 ns, 144 of 34718 endpoints
      fail hold/shift/FF: -0.036551 ns, 822 of 34718 endpoints, 4.762 ns in all
    OPEN  electrical   9 of 13 items passed
      fail slew/func/SS: 3 pins over; worst u_weight_loader/_1322_/A 0.3727 ns (at most 0.32)
    FAIL  clocks       13 of 17 items passed
      fail port_skew/func/SS/clk: 0.11337 ns (at most 0.04705), u_scheduler/s4_symbol[0]_reg/CLK at 0.4215, mean 0.3081; 2 of 186 port registers over
    FAIL  sdc          22 of 23 items passed
      fail limits/shift: set_max_delay: 10 (at most 0.941)
    OPEN  rtl          4 of 6 items passed
      fail registers: 5936 of 15256 registers' next states differ from the RTL
      fail macros: 47 of 797 macro inputs differ from the RTL

The shift setup miss of the first pass is gone, but the bound that closed
it (10 ns for rst_n into the pclk domain) breaks the locked limit on
``set_max_delay`` (0.941 ns). Commit 04a9d59 times rst_n and presetn in
shift mode as the functional constraints do; on a clean clone's placed
block ``make early`` then passed sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3). The whole run has not been repeated with it. The same
change takes the hold checks off the reset ports in shift mode, where the
worst hold miss above starts.

Passes: lock, size, structure, design, bench, equiv, crossings, coverage,
lvs (metal traced to the cells' pins; the kit has no LVS deck), gatesim (16
of 16), parasitics, corners, grid, power, mutants, constrained, exceptions,
placement, macros, routing, goals. runs/signoff.csv holds the run's 15
recorded figures.

Diagnosis
---------

The supply grid is closed: each layer joined to the next and a dense M8
and M9 mesh took away both DRC rules and brought the drop from 10% to
2.3%. With the 5 ps hold margin the block came down from 102,606 to
88,728 cells, detailed routing from 143 to 124 minutes, and the setup miss
from -29.6 to -4.5 ps (the other changes of this pass ran at the same
time, so the shares are not separated); hold now misses by 27 ps at FF on the block's own extraction, which is what
the ECO stage was for. The ECO's repair worked (3 Vt swaps and about 1,485
hold buffers for 1,686 endpoints below 5 ps, on estimates), but its router did a full
reroute: every net kept its global-route guides, so track assignment and
the first iteration ran over the whole block, and destroying the wires of
the new cells' neighbours as well gave it 10,483 violations to repair.

The clock tree is the other open front. The datapath gate's tree, built by
the tool, has all its taps near the middle of the block, so the north
strip's registers hang on leaves 100 to 200 um from their taps, now behind
chains of split buffers. Those leaves set the latest arrival (450.9 ps
before padding, estimated), the skew, and the two port registers that miss
the port-skew limit. Relinking the chains in clock order saved few hold
buffers by itself: the margin, not the chain order, set most of the count.

Next fixes
----------

* ECO routing that stays incremental: keep global-route guides only on the
  nets whose pins changed, reroute only those, and on DRT-1231 destroy the
  named pin's net and run again; add repair_design for the three slew pins.
* A datapath tree with taps over the whole block: an own trunk with taps on
  a grid over the registers' spread, and the tool's trees below them
  (clock_tree_synthesis -clk_nets on the tap nets).
* Port registers kept off late leaves, or their leaves padded to the mean.
* A whole run with the shift constraints of 04a9d59.
* The register matching of the RTL check read, starting with the registers
  behind the RTL's ICG instances.

Own checks
----------

``make signoff-own``, as ``make signoff`` runs it after the command, from
build/own/summary.txt::

    own-reset-x       reset_unknown_outputs_final 0     max 0       PASS
    own-scan-flush    scan_flush_mismatches       0     max 0       PASS  (8 chains, longest 2,384, 16,858 flops)
    own-clock-tree    clock_insertion_ps          427.4 max 350     FAIL
    own-clock-tree    clock_skew_ps               139.7 max 80      FAIL
    own-vt-mix        slvt_cells_pct              6.37  max 32      PASS
    own-floorplan     utilization_floorplan_pct   53.04 53 +- 1     PASS  (aspect 1.594)
    own-liberty-views liberty_port_error_ps       313.9 max 10      FAIL

    mode   corner clock   sinks  earliest insertion    skew    slew  (ps)
    func   SS     clk     16690     287.7     427.4   139.7   117.3
    func   SS     pclk      175     296.7     332.0    35.3    69.6
    func   TT     clk     16690     230.3     341.7   111.4   117.3
    func   TT     pclk      175     237.7     267.1    29.4    66.0
    func   FF     clk     16690     197.9     294.4    96.5   123.5
    func   FF     pclk      175     204.4     230.8    26.3    64.7

The shift mode gives the same figures. Against the first pass (clk 377.1 ps
and 114.2 ps, pclk skew 95.4 ps at SS), the split long nets brought pclk's
skew within the limit at every corner, and made clk worse: its latest sink,
u_scheduler/s4_symbol[0]_reg, hangs behind one of the datapath gate's far
leaves and its chain of split buffers. ``make signoff`` exited with an error,
as it should with these misses.
