Second full pass: make signoff from a clean checkout
====================================================

This run took the frozen RTL (commit 82cbd83) through every stage to GDS
with one command, ``make signoff SIGNOFF_RECORD=--record``, in a fresh clone
whose build folder started empty. It carries the fixes that the first pass
(runs/first_pass.rst) called for:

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
