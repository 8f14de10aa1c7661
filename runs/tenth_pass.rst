Tenth pass: clock tree balanced by structure, release 1.1
=========================================================

Release 1.0 (d184ea2) balanced its clock tree with 1,492 delay pads, every
one a BUFx12_SL. This pass measures that tree, rebuilds it so that it
balances by structure, and takes the block to sign-off again with the same
outline, pins, LEF and function. Setup is at the slow corner and hold at the
fast corner unless a corner is named. Every figure that rests on the SRAM
macros' typical-only views (their timing, power and drop) is an estimate.

The tree of release 1.0
-----------------------

Power by group
~~~~~~~~~~~~~~

``make clock-power`` (scripts/clock/power_groups.py) on the release run's
instance power (build/signoff/fhgw/power/instances.tsv of the run of
d184ea2; SS, the workload window of 55,050 to 103,275 ns), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAMs
     - 7
     - 20.045
     - 0.302
     - 0.902
     - 21.249
   * - Flops
     - 16,859
     - 15.863
     - 1.982
     - 0.428
     - 18.272
   * - Other logic
     - 55,004
     - 7.666
     - 7.156
     - 0.507
     - 15.329
   * - Clock buffers
     - 3,608
     - 11.625
     - 4.604
     - 1.161
     - 17.389
   * - of which delay pads
     - 1,492
     - 6.573
     - 0.604
     - 0.512
     - 7.688
   * - Hold buffers
     - 8,092
     - 0.313
     - 0.184
     - 0.013
     - 0.509
   * - Clock gates
     - 239
     - 0.107
     - 0.002
     - 0.008
     - 0.117
   * - All instances (Liberty)
     -
     -
     -
     -
     - 72.866

The clock network, clock buffers and clock gates, takes 17.507 mW, which is
the sign-off run's own ``clock_power_mw`` (17.507 mW). The group counts
every cell of the tree by name: the hand-built buffers (``clock_*``, 2,094
of them), the tree builder's buffers under the gates (``clkbuf_*``, 1,078,
which include the 50 ``hold_clock`` leaves) and its 436 dummy loads
(``clkload*``). Hold buffers are the cells whose name, after any
hierarchy, is ``hold`` and a number: the first version of the script took
only names that begin so, and counted the 1,300 hold buffers that repair
had named inside a module (``u_symbol_buffer/hold123``) as other logic
(6,792 hold buffers, 0.295 mW; other logic 15.543 mW); the table above is
the corrected script's. Grouped this
way the clock network is 1.4 mW above a count of the named tree buffers
alone (16.06 mW); the release 1.1 target of 9.0 mW is judged on this
group. ``power.macro_mw`` adds 24 mW to the 72.87 mW from Liberty.

A BUFx12_SL pad drives one buffer's input, so its power is nearly all its
own: 4.4 uW internal and 0.34 uW leakage each, 7.69 mW together.

Where the pads stand and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-tree-report`` (scripts/clock/tree_dump.py and tree_report.py)
on the release run's finished database, with the arrivals of the own
clock-tree check's logs of that run (extracted parasitics, no derates).
Every sink is put in a branch by what its clock passes. Stages are the
cells on the path without the pads; the pad, cell and wire columns split
the insertion.

.. code-block:: text

   SS: insertion by branch (ps), stages and pads per path (mean, min to max), delay per path (ps, mean)
   branch                      sinks   mean    min    max        stages        pads    pad  cells   wire  port
   SRAM clock pins                 7  266.8  255.6  278.5   5.1   5-6    3.3  1-4    68.9  150.2   44.1   4.0
   datapath gate registers      9193  298.7  279.9  325.7   7.5   7-8    1.5  0-3    31.7  205.9   57.2   4.0
   other gated registers        6218  297.1  276.5  317.4   7.5   6-10   3.0  0-7    65.8  195.8   33.7   4.0
   ungated clk registers        1273  292.6  271.7  317.1   5.7   5-6    2.5  1-4    54.1  175.3   59.5   4.0
   pclk registers                175  297.4  285.8  325.4   7.9   7-10   2.9  0-5    60.1  193.9   40.0   3.8
   clk: insertion 325.7 ps, skew 70.1 ps
   pclk: insertion 325.4 ps, skew 39.7 ps

   TT
   SRAM clock pins                 7  210.7  199.3  219.8   5.1   5-6    3.3  1-4    53.9  110.8   43.5   3.0
   datapath gate registers      9193  236.9  220.1  261.6   7.5   7-8    1.5  0-3    24.6  152.7   56.7   3.0
   other gated registers        6218  230.6  213.0  247.6   7.5   6-10   3.0  0-7    51.3  144.8   33.8   3.0
   ungated clk registers        1273  233.7  215.4  256.7   5.7   5-6    2.5  1-4    41.9  130.5   58.7   3.0
   pclk registers                175  236.5  226.5  260.9   7.9   7-10   2.9  0-5    46.9  147.7   39.5   2.8
   clk: insertion 261.6 ps, skew 62.2 ps
   pclk: insertion 260.9 ps, skew 34.4 ps

   FF
   SRAM clock pins                 7  180.4  168.8  188.2   5.1   5-6    3.3  1-4    45.4   89.5   43.7   2.3
   datapath gate registers      9193  203.1  187.7  227.5   7.5   7-8    1.5  0-3    20.6  122.9   57.5   2.3
   other gated registers        6218  194.5  179.0  214.4   7.5   6-10   3.0  0-7    43.2  116.9   34.5   2.3
   ungated clk registers        1273  201.8  184.9  224.2   5.7   5-6    2.5  1-4    35.1  105.6   59.0   2.3
   pclk registers                175  202.7  193.4  224.9   7.9   7-10   2.9  0-5    39.5  121.5   39.9   2.2
   clk: insertion 227.5 ps, skew 58.7 ps
   pclk: insertion 224.9 ps, skew 31.5 ps

What each pad drives, by the branch below it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch below
     - Drives a leaf buffer
     - Drives another pad
     - Drives a gate
   * - clk
     - other gated registers
     - 564
     - 167
     - 21
   * - clk
     - datapath gate registers
     - 250
     - 164
     -
   * - clk
     - ungated clk registers
     - 95
     - 153
     -
   * - clk
     - SRAM clock pins
     - 7
     - 16
     -
   * - pclk
     - pclk registers
     - 20
     - 35
     -

By distance from the clk pin, 274 pads stand within 30 um of it, 432
between 30 and 100 um, 565 between 100 and 200 um and 221 farther.

Why the delay was needed, from the table and the tree stage's log of the
release run:

- The datapath gate's registers set the target. They sit below the gate
  and eight halvings (7.5 cells on the path) and took 205.9 ps in cells at
  SS. The tree stage padded every leaf whose registers came more than
  10 ps before the 95th percentile of all leaves (294.8 ps).
- The ungated registers had 5.7 cells on the path: no gate, and six
  halvings for their 1,273 registers against eight for the datapath's
  9,193. The level count made them early, and 2.5 pads (54 ps) a path made
  it up.
- The other gates' registers sat below chains from the pin or the gate
  feed and the tree builder's trees of one to four levels (6 to 10 cells).
  The gates near the pin, the scale entries of u_symbol_buffer by the west
  edge, came earliest; they took 3.0 pads (66 ps) a path, and 21 pads stood
  at the ends of their chains.
- The SRAM clock pins had their own chains from the pin (5.1 cells) and are
  aimed 30 ps ahead of the registers, for the macros' 50 ps input hold;
  their 3.3 pads (69 ps) made up the level count.
- Inside the datapath tree, the leaves near the gate have short wires
  (the median split puts buffers at the middle of their groups, and the
  groups near the gate are compact), so even there 1.5 pads a path were
  added. That part is wire.

So most of the padding made up level counts between the branches, and
less than a quarter of it (the datapath's 31.7 of about 300 ps) made up
wire.

The new tree
------------

The tree stage (flow/cts.tcl) no longer calls the tree builder. Every net
of both clocks is built by hand, in three steps:

1. From the leaves up. Registers are grouped, up to 36 that lie within
   40 um, under a leaf buffer at their centre; each SRAM clock pin gets a
   leaf of its own. Each other gate gets leaf buffers of its own, and, where
   it has more than four or they span more than 80 um, a level of buffers
   between. Then the nodes of each level are cut at the median of their
   wider spread into groups of up to eight that lie together, each under a
   buffer at the point nearest its farthest member (a BUFx24 where that
   member is more than 50 um away). A gate enters at the level of its own
   tree's depth, so every register of a side sees the same number of
   cells. The datapath gate stands at the top of its side's tree; the free
   side's top level (up to eight buffers) hangs on the root's net beside
   it. pclk is built the same way from its own root.
2. Delay where a whole branch is early. Walking down from the root, a
   branch whose latest register (an SRAM pin counts 30 ps later, for its
   lead) ends more than 20 ps before the 95th percentile of the registers'
   means gets a BUFx2_SL in front of it, one a pass, as high in the tree as
   it can; a cell that carries its branch past the target comes out again.
3. Leaf sizing. Every leaf buffer takes the SLVT size, BUFx2 to BUFx16f,
   that brings its registers' mean nearest the median within a 70 ps
   clock-pin slew at SS; a leaf still early by more than 12 ps gets a BUFx2
   in front.

Every cell of the tree is SLVT, as in release 1.0, so its delay tracks
across the corners; the gates stay ICGx2_L as synthesis gave them. The
delay cells are BUFx2_SL: a BUFx2 leaks 71 nW at SS and 100 C as SLVT
against about 340 nW for a BUFx12_SL pad, and takes about a fifth of a
pad's internal power.

Trials
~~~~~~

Each trial built the tree alone on the placed block of release 1.0's flow
(``CTS_TREE_ONLY=1``, placement-estimated parasitics with the flow's clock
wire RC, no derates, SS). Figures are the registers' leaf means unless
named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Result
     - Cause found, and the next step
   * - 1, 2
     - halvings from the top (8 on each side, levels 8, 6, 4, 2), gates in
       place of the level-2 buffers; leaf sizing by ``replace_cell``
     - leaves 196 to 403 ps; sizing chose BUFx2 to BUFx4 everywhere and
       added a delay cell at each of the 844 leaves
     - ``replace_cell`` drops the placement estimate of the nets it
       touches, so every try was timed without wire. Sizes are swapped in
       the database instead, and all leaves are tried at once. An ICGx2
       driving the eight leaves of a staging gate over 60 um took 90 ps and
       its leaves 100 more: gates with many or far leaves get a level of
       buffers between
   * - 3, 4
     - as 2, with the free side's head sized to match the gate, and trunk
       buffers in front of the earlier side
     - datapath 194 to 258 ps, free side up to 423 ps; one level-4 net
       drove 20 gates over 80 um and took 95 ps
     - gates cut into clusters under their own buffers; swaps are followed
       by a new estimate, since the arrivals below a swapped cell stayed
       as they were (the head's resize read 30 ps too early)
   * - 5
     - as 4, estimates after every swap
     - the heads' outputs at 83 ps, not 43; gated registers 301 to 424 ps;
       the egress entry gates by the east edge were reached through five
       buffers placed 40 to 80 um off their way
     - the top-down halving zig-zags on the free side, whose loads spread
       over the block: the tree is built from the leaves up instead
   * - 6 to 9
     - from the leaves up, groups of 4, then 6 and 8; gates entering at
       their depth and one above it
     - 1,588 leaves when the whole set was first cut at its gaps (869 when
       grouped first); with groups of 4 the free side had 6 levels and its
       ungated registers ended last (to 428 ps); a BUFx12 at the top of the
       free side drove eight 100 um branches and took 117 ps
     - groups of 8, a BUFx24 where a group's farthest member is more than
       50 um off, gates at their own depth; delay cells one a pass, taken
       out where they carry a branch past the target
   * - 10
     - as 9, without the free side's head
     - clk 333.1 to 369.1 ps (skew 36.0 ps), pclk 233.4 to 245.3 ps;
       clock network 7.27 mW (below); the latest registers all hung below
       one top buffer 62 um from the pin, whose 144 um hop to the
       north-west gates took 114 ps
     - the free side's top level hangs on the root's net
   * - 11
     - as 10, late branches moved a level up
     - a branch moved onto the root's net made every register 50 ps later
     - taken out again
   * - 12
     - as 10, free side's top level on the root's net
     - as built the latest leaf at 312.5 ps (355.2 in trial 10); after the
       passes clk 270.8 to 347.0 ps (skew 76.2 ps); delay cells that
       earlier passes had kept carried branches up to 40 ps past the
       target (the weight buffers' capture gates had a cell in front of
       the gate and two in front of its parent)
     - every delay cell whose branch ends past the target is taken out,
       sweep by sweep, until none is left
   * - 13
     - as 12, up to 12 sweeps
     - clk 271.0 to 316.1 ps (skew 45.1 ps), 441 delay cells at SS; own
       clock-tree check on the trial database (estimate): clk 265.2 to
       316.1 ps (50.9) at SS, 205.4 to 256.2 ps (50.8) at TT, 166.5 to
       225.5 ps (58.9) at FF; pclk skew 12.0, 12.0 and 18.0 ps; clock
       network 7.18 mW. The whole tree stage of this tree (commit 31c1769)
       then needed 9,004 hold buffers (6,771 in release 1.0): before its
       repair, 693 SRAM inputs missed hold by up to 59.6 ps (total
       -28,283 ps) against 384 by up to 22.6 ps (total -2,648 ps) in 1.0,
       since the SRAM clocks came within 20 ps of the registers' median
       instead of 30 ps ahead
     - the SRAM leaves enter a level higher, so that they start early and
       the branch delays bring them to the lead
   * - 14
     - as 13, SRAM leaves a level higher
     - clk 263.3 to 304.0 ps (skew 40.7 ps), SRAM clocks 241.5 to
       250.1 ps against a register target of 276.8 ps, pclk 233.4 to
       245.3 ps, 339 delay cells
     - taken to the whole flow

First whole tree stage (commit 656a343)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` in a build folder whose stages up
to placement are a clean build's of the same flow files (DEF digests
floorplan 73588069eb582f47, power grid 1976930f092fe800, global placement
822f841c4b4913e7, placement 6deb99f22d8e2566: the release run's; the SDC
comments changed in this pass, and nothing else moved).

- Tree stage: 6,812 hold buffers (release 1.0: 6,771); after its repair
  setup -50.1 ps (an input-port path from ``n_tim_sync`` through three hold
  buffers, whose capture clock came early), hold -4.7 ps.
- The own clock-tree check on the stage's database (estimate): clk 245.1
  to 328.1 ps (skew 83.0 ps) at SS, 197.9 to 276.4 ps (78.5) at TT, 165.5
  to 248.6 ps (83.0) at FF, over the 80 ps limit; pclk 13.3, 12.1 and
  18.1 ps. The same check on the stage's tree.odb, written before the
  stage's legalization and repair, gave 241.5 to 304.0 ps (62.4) at SS and
  194.0 to 247.9 ps (53.9) at TT. The earliest sinks are the SRAM clock
  pins, by their 30 ps lead; the latest, ungated registers of the
  scheduler and the weight buffer behind a leaf 63 um from its parent,
  came 24 ps later once the tree's cells, built on top of each other, were
  legalized with the repair's buffers.
- ``make tree-power`` on the stage's database with release 1.0's
  workload activity: clock network 7.131 mW (clock buffers 7.004 mW, of
  which 223 delay cells 0.326 mW; gates 0.127 mW), all instances
  62.468 mW from Liberty; on release 1.0's tree stage the same script gave
  17.680 and 72.764 mW, and 1.0's sign-off run 17.507 and 72.866 mW.
- Global route: setup +5.1 ps, hold -32.6 ps (TNS -1,045 ps), no
  congested gcell; release 1.0 had +5.4 and +3.7 ps there.
- Detailed route: 21.7 minutes (release 1.0: 106.9), 21,660 violations
  after the first iteration, then 2,923, 1,876, ..., 89, 6, 5, 5 and 2
  left after the seventh, both ``Recheck`` on one data net (net5514, M2
  and M3 at 44.5, 184.7 um). Peak memory 19.1 GB (release 1.0: about 41).
- ECO stage, on the extraction: the tree at 321.3 ps and 85.1 ps of skew at
  SS, 226.3 and 65.6 ps at FF; 101 setup and 194 hold swaps of data cells,
  no clock swap (7 undone, each past the tree's limits); setup +5.0 ps and
  hold -1.5 ps left.
- The run was stopped in finishing: the tree stage had changed, and a
  later ``make`` inside the run would have started it again.

The tree stage now legalizes the tree's cells before it balances them,
sizes the leaves once more on their legal places, and holds the tree's
cells FIRM while the repair places its buffers.

Trials of the whole tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ran flow/cts.tcl and flow/cts_mirror.tcl in full on the same placed
block, from a copy of the script. Two earlier trials (not in the table) ran
the working file itself and were edited during the run; both failed in the
scan check's loop, past the lines that had moved, and say nothing of the
tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Tree after the stage (estimate, SS, no derates)
     - Stage
   * - A
     - legalized before balancing; level groups cut where they span more
       than 40 um, doubled at each level; tree cells FIRM through the
       repair
     - registers 280.7 to 327.9 ps (47.2 ps), the same before and after the
       repair; SRAM clocks 262.6 to 271.9 ps; pclk 322.2 to 327.9 ps
     - 6,318 hold buffers; setup +1.0 ps, hold +2.5 ps; 17.4 min
   * - A, own checks
     - the own clock-tree check and ``make tree-power`` on A's database
     - clk 262.6 to 327.8 ps (65.2 ps) at SS, 211.0 to 263.0 ps (52.0) at
       TT, 171.6 to 228.1 ps (56.5) at FF; pclk skew 5.9, 12.4 and
       17.1 ps; 229 delay cells (BUFx2_SL), no other pad; clock network
       8.204 mW (clock buffers 8.081, of which delay cells 0.274; gates
       0.123), all instances 63.402 mW from Liberty
     -
   * - B
     - as A, and a gate whose leaves span more than 40 um (was 80) drives
       them through a level of buffers
     - registers 327.8 to 366.7 ps before the repair: the north-west map
       gates, through a level-3 buffer by the west edge, ended at 376 ps
     - stopped; A is kept

Whole flow with tree A (commit 560fa8b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` in the build folder of the first
whole tree stage (stages up to placement unchanged), from 08:03, at 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree stage and mirroring
     - 16.3 + 0.8 min
     - as trial A, to the figure: 6,318 hold buffers, setup +1.0 ps, hold
       +2.5 ps, tree 280.7 to 327.9 ps at SS
   * - global route
     - 9.3 min (release 1.0: 16.6)
     - setup +5.2 ps, hold +3.6 ps, 80,459 cells, no congested gcell
       (1.0: +5.4, +3.7 ps, 83,802 cells)
   * - detailed route
     - 27.7 min (release 1.0: 106.9)
     - 21,260 violations after the first iteration, 2,826, 1,669, 78, 7,
       3, 3, then 0; peak memory 19.3 GB; setup -4.9 ps, hold -7.1 ps
       (TNS -113.4 ps) on the stage's extraction (1.0: -5.8 and -12.8 ps)
   * - ECO
     - 7.4 min
     - before: setup -12.4 ps, hold -7.1 ps, no slew miss; 75 setup and 202
       hold swaps of data cells, one data swap in the clock rounds, no
       clock swap, none undone, no cell added; after: setup +5.0 ps, hold
       +2.0 ps; the tree on the extraction (the stage's own measure, no
       derates): clk 316.7 ps and 71.5 ps of skew at SS, 205.7 and 39.9 ps
       at FF; pclk 315.6 / 19.1 ps and 224.6 / 27.3 ps
   * - finishing, GDS, views
     - 7.0 min finishing, then about 6 min GDS and views
     - the LEF equals release 1.0's byte for byte
   * - sign-off run
     - from 09:22
     - power passes: by ``make clock-power``, clock network 8.027 mW
       (clock buffers 7.903 mW, of which 229 delay cells 0.273 mW; gates
       0.124 mW), all instances 63.496 mW from Liberty; rebuilt fails for
       the models and constraints against the committed 1.0 views (the LEF
       passes); slack fails on hold at SS (-12.5 ps, 64 of 34,718
       endpoints, -341 ps in all) and TT (-3.3 ps, 12 endpoints) in both
       modes, all scan shift paths (QN to SI) between scale entries of
       u_symbol_buffer

The run ended in ``SIGNOFF FAIL fhgw (not signed off): 27 passed; failed:
slack, rebuilt; not applicable: frozen, antenna, levels, faults, record``.
Its figures (report.json): ``power_mw`` 87.50 (release 1.0: 96.87),
``clock_power_mw`` 8.03 (17.51), static drop 1.77% (2.03%), clock skew
58.5 ps by the sign-off's own measure, port skew 28.8 ps (24.1; limit
47), clock-pin slew 56.2 ps at TT (53.9; limit 60), setup +6.7 ps, hold
-12.5 ps (at SS). The run wrote its figures to runs/signoff.csv. This
record first said that the file was not committed and kept release 1.0's;
in fact commit 0f91563 committed this run's figures there. The release run
of 1.1 (below) replaced them.

``make signoff-own`` passed every own check. The own clock-tree check on
the finished block (extracted, no derates): clk 245.2 to 316.7 ps (skew
71.5 ps) at SS, 196.8 to 244.9 ps (48.1) at TT, 169.9 to 215.1 ps (45.2)
at FF; pclk 296.5 to 315.6 ps (19.1) at SS, 235.3 to 260.0 ps (24.6) at
TT, 201.2 to 229.0 ps (27.8) at FF. Release 1.0: clk 325.7 / 70.1, 261.6 /
62.2 and 227.5 / 58.7 ps; pclk 325.4 / 39.7, 260.9 / 34.4 and 224.9 /
31.5 ps. The skew at SS is over the 70 ps aimed at (the limit is 80 ps),
and falls at TT and FF: the same SS-only balance as the hold miss below.
SLVT share 1.80% (1.0: 4.12%); Liberty views within 0.7 ps of the block.

Power by group, release 1.0 and this run (``make clock-power``, mW):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 cells
     - 1.0
     - this run's cells
     - this run
   * - SRAMs
     - 7
     - 21.249
     - 7
     - 21.247
   * - Flops
     - 16,859
     - 18.272
     - 16,859
     - 18.325
   * - Other logic
     - 55,004
     - 15.329
     - 55,034
     - 15.262
   * - Clock buffers
     - 3,608
     - 17.389
     - 1,283
     - 7.903
   * - of which delay pads
     - 1,492
     - 7.688
     - 229
     - 0.273
   * - Hold buffers (named hold and a number)
     - 8,092
     - 0.509
     - 7,044
     - 0.635
   * - Clock gates
     - 239
     - 0.117
     - 239
     - 0.124
   * - All instances (Liberty)
     -
     - 72.866
     -
     - 63.496

The hold misses at SS and TT are new: release 1.0's tree left +4.3 and
+2.7 ps there, and the flow repairs hold at FF only. The worst, from
``g_scale_carrier[1] ... g_entry[6].value[1]_reg`` to
``g_scale_carrier[2] ... g_entry[5].value[1]_reg/SI``, read on the ECO
stage's extraction with OpenSTA (``report_checks -path_delay min``):

- The launch branch leaves the root through a BUFx24 whose 62.5 ps is
  mostly wire (the free side's top buffer ``clock_free_l4_2``); the clock
  reaches the launching register at 250.7 ps at SS and 172.8 ps at FF
  (ratio 1.45).
- The capture branch leaves the root through five BUFx2 delay cells in a
  chain (``clock_delay_54`` to ``clock_delay_1``) in front of the top
  buffer ``clock_free_l4_0``, and one more below it; it reaches the
  capturing register at 309.3 ps at SS and 187.8 ps at FF (ratio 1.65).
- So the capture is 58.6 ps later at SS but 15.0 ps at FF: the delay
  cells, balanced against wire at SS, grow faster than the wire from FF to
  SS. The scan link itself is 63 ps at SS, and hold fails there by
  12.5 ps, while FF, where the flow repairs hold, keeps +2.3 ps.

The branch delays were set at SS only. Ways forward, for the next pass:
balance the branch delays at SS and FF together (a delay cell stands only
where it helps at both); take the top-level offsets from the root's wire
rather than from chains of BUFx2; and repair hold at SS and TT as well as
FF in the tree stage and the ECO stage.

.. figure:: tree_a.png

   The clock tree of the whole-flow run of commit 560fa8b, finished block,
   drawn by scripts/clock/tree_picture.py: each clock net as lines from its
   driver to its loads, the root and the levels above the leaves in blue
   (darker nearer the root), the gates' nets in green, leaf nets in grey,
   delay cells as red dots, macros in grey.

Clock wires of the new tree, and hold at every corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold miss at SS was read again on the run of commit 560fa8b, on the
global-route stage's database (its own estimate, ``estimate_parasitics
-global_routing``) and on the ECO stage's database with its extraction,
with OpenSTA (``report_checks -path_delay min -corner slow``):

- Worst hold at global route: +4.2 ps at SS, +3.6 ps at FF. Global route
  and the tree stage load both corners, and their repairs take the worst
  of the two; SS was met there.
- On the extraction after the ECO stage: -12.5 ps at SS (TNS -341 ps),
  +2.0 ps at FF. The ECO stage read and repaired hold at FF only.
- The worst path (launch from ``g_scale_carrier[1] ... g_entry[6]``, capture
  at ``g_scale_carrier[2] ... g_entry[5]``): at global route the launching
  register's clock came at 279.2 ps and the capturing one's at 321.5 ps,
  slack +5.7 ps; once routed, 250.7 and 309.3 ps. The launch branch runs
  from the root through ``clock_free_l4_2``, a BUFx24 driving eight
  buffers over long wires: the two nets took 24.5 + 70.8 ps at global
  route and 23.8 + 62.5 ps routed, and the delay cell below 57.2 and
  45.7 ps. The capture branch, through five BUFx2 delay cells, lost only
  12 ps. So the routed tree is faster than the estimate on wire-heavy
  branches, and the tree stage, which balances on the estimate, left
  their registers early.

Wire by level: ``scripts/clock_rc/estimate.tcl`` wrote the tree stage's
placement estimate (M5's 19.3 ohm/um, 0.1485 fF/um) of the 1,524 clock
nets of 560fa8b's ECO-stage database, and ``scripts/clock_rc/by_level.py``
set it against the extraction, grouped by the driving cell (routed over
estimated, summed over the group):

.. list-table::
   :header-rows: 1

   * - Nets driven by
     - Nets
     - Wire capacitance
     - Wire delay (Elmore, to the farthest sink)
   * - ``clock_root`` (clk and pclk)
     - 2
     - 0.879
     - 0.598 (60.0 against 100.3 ps)
   * - ``clock_free_l4``
     - 3
     - 0.903
     - 0.636 (35.1 against 55.2 ps)
   * - ``clock_free_l3``
     - 17
     - 0.886
     - 0.655
   * - ``clock_free_l2``
     - 60
     - 0.933
     - 0.953
   * - ``clock_free_l1``
     - 38
     - 0.894
     - 1.108
   * - ``clock_datapath_l3``, ``_l4``
     - 6
     - 0.821, 0.916
     - 0.668, 0.805
   * - register leaves (``clock_free``, ``clock_datapath``)
     - 375
     - 0.825, 0.858
     - 0.991, 1.613
   * - gates' leaves (``clock_gate``)
     - 434
     - 0.974
     - 1.167
   * - clock gate outputs
     - 239
     - 1.236
     - 1.196

The long nets near the root route on M6 and M7, whose resistance is 11.9
and 12.5 ohm/um against M5's 19.3. ``scripts/clock_rc/arrivals.tcl`` then
estimated the clock arrivals at the 16,859 registers and 7 SRAMs under
six settings, and ``fit.py`` set them against the extraction (estimate
less routed; slow corner late, fast corner early):

.. list-table::
   :header-rows: 1

   * - Resistance, capacitance
     - Registers at SS: mean, sd, min to max (ps)
     - Registers at FF: mean, sd (ps)
     - SRAMs at SS: mean (ps)
   * - 19.3 ohm/um, 0.1485 fF/um (the tree stage of 560fa8b)
     - +7.0, 9.2, -30.2 to +27.3
     - +4.9, 5.7
     - +13.9
   * - 16.0, 0.1485
     - -4.5, 7.0, -40.7 to +14.6
     - -4.9, 3.8
     - +1.0
   * - 13.0, 0.1485
     - -14.8, 6.7, -50.0 to +3.3
     - -13.8, 4.1
     - -10.5
   * - 11.0, 0.1485
     - -21.5, 7.4
     - -19.7, 5.2
     - -18.2
   * - 13.0, 0.13
     - -24.9, 7.8
     - -20.2, 5.1
     - -20.3
   * - 11.0, 0.13
     - -31.1, 8.9
     - -25.6, 6.4
     - -27.6

The tree is balanced on the estimate, so the spread of its error is skew
that only the routed tree shows. 16.0 ohm/um gives the least spread at FF,
nearly the least at SS, and the mean nearest zero; flow/setup.tcl takes it
(commit be88310). The capacitance stays.

ECO at every corner, tried on 560fa8b's routed block: flow/eco.tcl of
be88310 (TT loaded beside SS and FF, hold swaps driven by the worst of the
three) ran on that run's detailed-route database from a copy. Before: setup
-12.4 ps, hold -14.2 ps at SS, -6.4 at TT, -7.1 at FF. It made 75 setup and
269 hold swaps (one undone for setup), one data swap in the clock rounds
and no clock swap; after, on the new extraction: setup +3.5 ps, hold -2.7
ps at SS, +3.2 at TT, +1.5 at FF. The SS miss left is the scan link from
``u_reset_sync_core/stages[3]_reg`` to a scale entry, whose launching
register could not be swapped within the setup margin, and the FF one
``u_expander/real_carry[14]_reg/SI``. Swaps alone do not close that block,
so the next run changes the tree's estimate as well, to remove most of the
misses where they start.

Whole flow with the refitted clock wires (commit be88310)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` on a new clone of be88310 with an
empty build folder, at 8 threads, from 10:47. Synthesis through placement
came out equal to the run of 560fa8b (the placed database has the same
MD5), since only the tree stage and later read the clock-wire estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - tree stage and mirroring
     - 16.6 + 0.8 min
     - 434 delay cells placed while balancing; registers 266.6 to 312.6 ps
       (skew 45.9 ps) at SS on the stage's estimate (tree A: 280.7 to
       327.9 ps); 5,250 hold buffers (tree A: 6,318); setup +1.3 ps, hold
       +3.3 ps at SS and +3.2 ps at FF
   * - own checks of the tree stage
     - the own clock-tree check and ``make tree-power`` (activity of the
       run of 560fa8b) on the stage's database, estimate
     - clk 249.9 to 312.5 ps (62.6 ps) at SS, 199.2 to 248.1 ps (48.9) at
       TT, 161.9 to 213.2 ps (51.3) at FF; pclk skew 11.7, 15.0 and
       17.6 ps; clock network 8.244 mW, all instances 63.354 mW from
       Liberty
   * - global route
     - 15.4 min (beside the own checks of the tree stage)
     - 22 buffers and 1,378 hold buffers from its repair; setup +5.1 ps,
       hold +6.1 ps at SS and +3.5 ps at FF; 80,000 cells; no congested
       gcell
   * - detailed route
     - 26.7 min
     - 21,628 violations after the first iteration, 2,648, 1,697, 79, 1, 1,
       then 0; peak memory 18.9 GB; setup +8.2 ps, hold -12.6 ps at SS
       (TNS -384.9 ps), -4.5 ps at TT, -6.1 ps at FF on the stage's
       extraction
   * - ECO
     - 11.4 min
     - 213 hold swaps of data cells (one undone for setup), 3 data swaps in
       the clock rounds, no setup and no clock swap; after, on the new
       extraction: setup +8.2 ps, hold +2.0 ps at SS, +3.8 at TT, +2.0 at
       FF; tree (the stage's measure, no derates): clk 305.3 ps and 66.6 ps
       of skew at SS, 207.3 and 42.7 ps at FF; pclk 296.2 / 6.4 ps and
       209.3 / 10.6 ps
   * - finishing, GDS, views
     - 5.4 min, then 5 min
     - the LEF equals release 1.0's byte for byte; the models and
       constraints were committed as views/ (commit 4b909ea)

The misses after detailed routing are still scan links between scale
entries of u_symbol_buffer (launch 250.8 ps, capture 309.7 ps at SS on the
worst), so the refitted estimate moved the tree stage's picture but not
those links: the tree stage's own figures read 45.9 ps of skew where the
routed tree has 66.6. The ECO stage, now timing hold at all three
corners, closed them by swaps.

The sign-off run ended in ``SIGNOFF FAIL fhgw (not signed off): 27 passed;
failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults,
record``: ``rebuilt`` compared this run's models and constraints with the
1.0 views committed then (the LEF passed). Every other check passed:
``power_mw`` 87.43, ``clock_power_mw`` 8.04, static drop 1.74% (VSS;
1.68% VDD), port skew 23.7 ps, clock-pin slew 57.1 ps at TT, setup
+8.2 ps at SS, hold +2.0 ps at SS, +3.8 ps at TT and +2.0 ps at FF in
both modes, data slew 295.7 ps at worst (SS). ``make signoff-own`` passed:
clk 238.6 to 305.3 ps (66.6 ps) at SS, 194.0 to 244.5 ps (50.5) at TT,
168.9 to 214.9 ps (46.0) at FF; pclk 289.8 to 296.2 ps (6.4), 234.1 to
243.5 ps (9.4), 202.0 to 214.9 ps (12.9); SLVT 1.74%; Liberty views within
0.7 ps of the block. Its views were committed, and the release run
(below) was started from that commit.

Release run (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit 4b909ea
(be88310's flow with its views committed) with an empty build folder, at 8
threads, from 12:33, beside the end of the run of be88310, the bump phases
and a CI run. Stage times: synthesis 1.2 min, power grid 1.9, global
placement 14.6, placement 2.9, tree stage 16.6 + 0.9, global route 15.4,
detailed route 27.8, ECO 12.4, finishing 6.8, GDS and views about 6 min;
2 h 21 min to the verdict.

Every checkpoint equals the run of be88310: the synthesized netlist and
the databases of the floorplan, placement, tree stage, global route,
detailed route, ECO stage and finished block have the same MD5 (for
example the finished block 1dc8f0eb...), and so has the netlist view; the
GDS and SPEF views differ only in the date that they carry. Every figure
of sign-off's report.json equals that run's but the RTL simulation's
time.

The run ended in ``SIGNOFF PASS fhgw: 28 passed; not applicable: lock,
frozen, antenna, levels, faults, record``, with ``rebuilt`` 6 of 6 (the
LEF, models and constraints equal views/), and ``make signoff-own``
passed every own check. It wrote its figures to runs/signoff.csv, which
is committed with this record. Release 1.1 against release 1.0 (the
release runs at 4b909ea and d184ea2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.0
   * - ``power_mw`` (target at most 90.0)
     - 87.43
     - 96.87
   * - clock network, ``make clock-power`` (target at most 9.0 mW)
     - 8.042 mW
     - 17.507 mW
   * - all instances from Liberty
     - 63.428 mW
     - 72.866 mW
   * - delay pads
     - 193 BUFx2_SL delay cells, 0.307 mW
     - 1,492 BUFx12_SL pads, 7.688 mW
   * - clock buffers (all tree cells)
     - 1,247, 7.919 mW
     - 3,608, 17.389 mW
   * - hold buffers (named hold and a number)
     - 6,628, 0.483 mW
     - 8,092, 0.509 mW
   * - cells routed
     - 80,000
     - 83,802
   * - setup at SS (func, shift)
     - +8.2 ps, +228.2 ps
     - +7.7 ps, +224.4 ps
   * - hold at SS, TT, FF (both modes)
     - +2.0, +3.8, +2.0 ps
     - +4.3, +2.7, +2.0 ps
   * - clk insertion and skew at SS, TT, FF (own check)
     - 305.3 / 66.6, 244.5 / 50.5, 214.9 / 46.0 ps
     - 325.7 / 70.1, 261.6 / 62.2, 227.5 / 58.7 ps
   * - pclk insertion and skew at SS, TT, FF (own check)
     - 296.2 / 6.4, 243.5 / 9.4, 214.9 / 12.9 ps
     - 325.4 / 39.7, 260.9 / 34.4, 224.9 / 31.5 ps
   * - clock-pin slew (TT), port skew (SS)
     - 57.1 ps, 23.7 ps
     - 53.9 ps, 24.1 ps
   * - data slew at worst (SS)
     - 295.7 ps
     - 318.2 ps
   * - static drop, own bump map (VDD, VSS)
     - 1.68%, 1.74%
     - 2.03%, 2.13%
   * - static drop, chip-wide array, worst phase (VDD, VSS)
     - 1.99%, 1.89%
     - 2.29%, 2.19%
   * - SLVT share
     - 1.74%
     - 4.12%
   * - Liberty views against the block
     - 0.7 ps
     - 1.2 ps
   * - detailed route
     - 27.8 min, 0 violations after 7 iterations
     - 106.9 min, 0 after 8
   * - LEF
     - equal to 1.0's byte for byte
     -

Power by group, 1.1's release run (``make clock-power``, mW; 1.0's is in
Power by group above, by the same script): SRAMs 21.249 (7 cells), flops
18.325 (16,859), other logic 15.329 (55,027), clock buffers 7.919 (1,247;
of which 193 delay cells 0.307), hold buffers 0.483 (6,628), clock gates
0.123 (239); all instances 63.428 mW, to which ``power.macro_mw`` adds
24 mW. The SRAM figures rest on the typical-only views and are estimates.

Branches of the finished tree (``make clock-tree-report`` on the run of
be88310, whose finished database is the release's), mean insertion at SS,
TT and FF: SRAM clock pins 245.8, 199.3, 174.2 ps; datapath gate
registers 286.6, 231.9, 202.9 ps; other gated registers 285.4, 222.3,
187.8 ps; ungated registers 271.2, 218.1, 189.2 ps; pclk registers 292.5,
240.9, 212.8 ps. Of the 193 delay cells, 55 drive a gate, 54 a leaf
buffer, 56 a tree buffer and 28 another delay cell (chains of two or
more). The tree's picture is runs/tree_b.png.

``make column`` (views of be88310, equal to the release's): 94 twin pairs
at each of 5 seams; model hops without derates +491.4 ps setup (timing
bus, SS) and +135.0 ps hold (APB chain, FF) at worst; flat with the OCV
derates +439.1 ps and +107.0 ps, so neighbours' clock ports may differ by
up to 107 ps at FF (1.0: 114 ps), 144 ps at TT and 195 ps at SS.
``make bump-phases`` on the same finished block: every phase passes, at
worst 1.99% on VDD and 1.89% on VSS at the bounding phase 7.999 um. The
phases ran in two runners side by side to save time; the first runner's
own run of phase 35.181 was refused by ``signoff`` (another run held the
folder) and ended its make in an error, and the table was then read by
``scripts/bump_phases.py --table`` from the eight complete folders.

CI: ``.ci/run`` with an empty HOME on a new clone of c6effe6 passed in
1,318 s.

Sign-off at the declaring commit: ``make signoff`` on a new clone of
46a68d8, which declares release 1.1 in the README, in a copy of the
release run's build folder, found every stage and view up to date (no
stage ran), and ended in ``SIGNOFF PASS fhgw: 29 passed; not applicable:
lock, frozen, antenna, levels, faults``, the record check comparing the
figures with the committed runs/signoff.csv (17 of 17), and
``signoff-own: PASS``.

.. figure:: layout.png

   Release run of 1.1 (4b909ea), finished block: M3 to M7 of the GDS,
   drawn by flow/picture.py.

.. figure:: tree_b.png

   The clock tree of release 1.1, finished block, drawn by
   scripts/clock/tree_picture.py as for tree_a.png: 1,486 clock nets, 193
   delay cells (red).
