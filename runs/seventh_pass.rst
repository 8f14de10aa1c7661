Seventh pass: repeatable tree stage, clock wires as routed, clean sign-off run
=============================================================================

The sixth pass (Sixth pass: clock-buffer swaps in the ECO stage, whole
sign-off run) signed off, but from an old build folder, with a tree stage
that did not repeat between two builds, thin hold and skew margins, and an
ECO stage whose clock swaps were not bounded by the tree's limits. This pass
finds where the builds part and fixes it, sets the tree stage's clock-wire
estimate from the routed block's extraction, bounds the clock swaps, takes
the unproven rerouting repair off the sign-off build, cuts the CI flow back
to global placement, and runs ``make signoff`` once from a new clone with an
empty build folder. That run, at commit 4163b5c, ended in ``SIGNOFF FAIL``
on hold at the fast corner (-6.3 ps on four input-port paths), with every
other check and every own check passing; the cause and its fix are under
Release run.

Setup is at the slow corner and hold at the fast corner unless a corner is
named. Every path through an SRAM rests on the typical-only fakeram views,
so those figures are estimates.

Repeatability
-------------

The two builds of the sixth pass (the first run's build folder and the
clean rebuild) were compared stage by stage. Every checkpoint up to placement was
byte-identical. The tree stage was not, although its stamp (the hash of its
inputs) and its ``tree.odb`` checkpoint, written before the last repair,
were identical, and so were the two logs line for line up to the last
detailed placement:

::

   build 1: [INFO DPL-0020] Mirrored 28506 instances   HPWL after 436154.7 u
   build 2: [INFO DPL-0020] Mirrored 28519 instances   HPWL after 436159.1 u

The DEF of the two tree-stage checkpoints differed only in the orientation
of 23 cells (clock pads, a few hold buffers), none in place, and every net
was equal. So ``optimize_mirroring`` alone parted the builds. Run on the
same ``tree.odb`` in three fresh sessions (detailed placement, then
``optimize_mirroring``), it gave the same DEF three times, so the step
repeats from a read checkpoint and not at the end of the tree stage's long
session. What inside the session it depends on was not found. The
project's own Tcl in the stage iterates over ordered lists only.

Fix: the tree stage now writes ``cts/repaired.odb`` after its last detailed
placement, and ``flow/cts_mirror.tcl`` mirrors in a session of its own and
writes the stage's checkpoint. ``scripts/def_digest.sh`` gives the SHA-256
of the DEF of each stage's checkpoint.

Two builds from empty build folders on new clones, at 8 threads, on one
machine: build A at commit 5efa99a (a first release run, which the
machine's stop ended in detailed routing) and build B at commit 9e943ea,
whose flow files up to global route equal 5efa99a's, run side by side. On
another machine, the release run (commit 4163b5c) and its CI run (commit
a30b6e9) built the same stages again. Commit a30b6e9 added supply
connections to the global-placement checkpoint, so that stage's DEF
differs from A's and B's, while the CI run and the release run agree on
it. Every tree stage mirrored 28,429 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Builds A and B
     - Release run
     - CI run
   * - floorplan
     - 73588069eb582f47
     - 73588069eb582f47
     - not read
   * - pdn
     - 1976930f092fe800
     - 1976930f092fe800
     - not read
   * - global_place
     - 047cd12af61b26a1
     - 822f841c4b4913e7
     - 822f841c4b4913e7
   * - place
     - 6deb99f22d8e2566
     - 6deb99f22d8e2566
     - not built
   * - cts
     - 6d0aa0520686feb4
     - 6d0aa0520686feb4
     - not built
   * - global_route
     - DEF not read; database MD5 5bc4cebfeb78fc139ec9d627a1ec6c59 in both
     - DEF 0d32d7600b0f3a36; database MD5 0cc5678e24950871e4bb4904ce3b6bf2
     - not built

The figures are the first 16 hex digits of the DEF's SHA-256 unless a
database is named. The global route's database differs between the
machines, and its DEF was not read on the first, so whether the routes
differ is not known; the stage's report is the same in all three builds
(setup +5.2 ps, hold +3.8 ps, 83,399 cells, no congested gcell).

The sixth pass's two builds, read with the same script, give
6bf9a945fd54ce97 for both placements and 916223ca5c947f91 against
e45c4c768deaac0e for the tree stage. Whether the detailed route repeats was
not tried: it takes over two hours and up to 42 GB at 8 threads, so only
one build at a time can route. The sign-off does not rest on it, since
``make signoff`` judges the block that it routed.

Clock wires as routed
---------------------

The sixth pass traced its hold misses to clock branches that came out
earlier once routed than the tree stage had estimated. ``scripts/clock_rc``
measures that error on a routed block: ``estimate.tcl`` writes the tree
stage's placement estimate of every clock net as SPEF, ``compare.py`` sets
it against the extraction, and ``arrivals.tcl`` with ``fit.py`` compares the
clock arrival at every register and SRAM clock pin under a given clock-wire
setting with the routed one. On the fifth pass's routed block (3,258 clock
nets, 3,230 in both files):

.. list-table::
   :header-rows: 1

   * - Over the clock nets
     - Estimate (M5)
     - Routed
     - Ratio
   * - Wire capacitance
     - 8,815.5 fF
     - 7,626.9 fF
     - 0.865
   * - Wire resistance, vias included
     - 1,956 kohm
     - 2,557 kohm
     - 1.307

.. list-table::
   :header-rows: 1

   * - Clock wire setting (ohm/um, fF/um)
     - Registers, SS: estimate less routed, mean (sd, max)
     - SRAMs, SS
     - Registers, FF
     - SRAMs, FF
   * - M5: 19.3, 0.1716 (sixth pass)
     - +14.4 ps (5.9, 37.8)
     - +13.3 ps
     - +7.9 ps (3.9, 24.6)
     - +7.9 ps
   * - 19.3, 0.1485 (taken)
     - +3.2 ps (4.6, 20.6)
     - +2.8 ps
     - +1.0 ps (3.1, 13.2)
     - +1.3 ps
   * - 25.2, 0.1485 (routed R and C ratios)
     - +15.3 ps (7.6, 40.5)
     - +14.1 ps
     - not run
     - not run
   * - 14.5, 0.1485
     - -6.4 ps (5.6, 26.0)
     - -6.0 ps
     - -7.6 ps (4.5, 24.3)
     - -7.1 ps
   * - 19.3, 0.135
     - -3.5 ps (4.4, 18.9)
     - -3.6 ps
     - -3.0 ps (3.2, 16.6)
     - -2.6 ps

The estimate at M5's own figures put every clock pin about 14 ps late at
SS, and single branches up to 38 ps. Taking the routed resistance ratio as
well made it worse, because the estimate's Steiner tree and the router's
wires split the resistance differently (the Elmore delays of the wires
alone came out at 1.02 times the estimate's in total). The capacitance ratio
alone, 0.1485 fF/um, brings the mean within 3.2 ps at SS and 1.0 ps at FF
and narrows the spread. The SRAMs' mean arrival less the registers' was
-29.1 ps routed and -30.2 ps estimated at SS (-13.3 and -13.3 ps at FF), so
the tree's SRAM lead itself was right on average. The hold misses of the
sixth pass came from single register branches that the old estimate put
up to 24 ps late at FF.

``set_clock_wire_rc`` in flow/setup.tcl now sets 19.3 ohm/um and
0.1485 fF/um for clock nets in every stage that estimates them (tree stage,
mirroring, global route's reads of the built tree, ECO, views), and the own
clock and Liberty checks use the same figures where they estimate.

ECO clock swaps bounded by the tree
-----------------------------------

A clock swap now stands only while every clock's insertion delay and skew
stay within 348 ps and a skew bound (the own check's limits are 350 ps and
80 ps) at the slow and the fast corner, measured as the own check does, without
derates. Each swap is judged by the new arrival of the sinks below it
against the clock's earliest sink; after each round the tree is read again
in full, and the round's swaps are undone from the last while a limit is
exceeded. The stage fails if the swaps take a tree that was within its
limits past one.

Tried on the fifth pass's routed block (the block of the sixth pass), with
the stage run by hand into a scratch build folder:

.. list-table::
   :header-rows: 1

   * - Skew bound
     - Clock swaps
     - clk at SS after, insertion / skew
     - Hold at FF
     - Setup
   * - none (sixth pass)
     - 43
     - 330.5 / 75.4 ps
     - +0.5 ps
     - +5.2 ps
   * - 78 ps (the flow's)
     - 43
     - 330.5 / 75.4 ps
     - +0.5 ps
     - +5.2 ps
   * - 72 ps (trial)
     - 43, others
     - 326.1 / 71.0 ps
     - +0.5 ps
     - +5.2 ps

Before the swaps the stage read clk at 323.2 / 68.1 ps at SS, equal to the
own check's figures for that block. At the fast corner the stage reads early
arrivals, which came out 3% under the own check's (213.3 / 46.1 ps against
220.7 / 50.4 ps), far inside the limits. With the bound at 72 ps the stage
refused the swaps that would have passed it and found others with the same
hold, so the bound works and a tighter one costs this block nothing.

The bound was first set at 78 ps (commit 9e943ea) and then at 72 ps (commit
4163b5c), so that the swaps leave the tree near the 70 ps aimed at and
run-to-run variation short of 80 ps.

Rerouting repair off by default
-------------------------------

``ECO_ROUTE`` now defaults to 0, so ``make signoff`` runs the ECO stage's
threshold-voltage swaps only. The rerouting repair (buffers, sizing and an
incremental detailed route) has not been seen to converge: on the fifth
pass's routed block the router left 2,580 violations after 28 buffers, and
the cause was not found. ``ECO_ROUTE=1`` still turns it on. A miss that the
swaps leave is reported by the ECO stage and fails sign-off.

CI to global placement
----------------------

``flow/global_place.tcl`` is a stage of its own: the timing-bus hop, global
placement, scan stitching and legalization, with ``check_placement``.
``flow/place.tcl`` goes on from its checkpoint with the electrical repair.
``make ci`` stops after the new stage, and the audit, the floorplan and scan
check, the early sign-off run and the fault runner read its checkpoint.

The first CI run from a new clone (commit 5efa99a) failed in the audit:

::

   Error: audit.tcl, 16 5960 supply pins unconnected

The buffers that timing-driven global placement inserts had no supply
connections, since ``global_connect`` ran in the placement stage only. The
new stage now runs ``global_connect`` and ``check_supplies`` before it
saves (commit a30b6e9). The placement stage connected them before, so its
checkpoint is unchanged (Release run, below).

A fault also counted as caught on a checkpoint that failed the audit on its
own, so the fault runner (``make flow-faults``) now runs every check on the
unplanted checkpoint first and stops unless each passes. On a checkpoint with
one supply pin cut (tests/faults/cut_supply.py applied to it) it stopped:

::

   faults: make audit fails on the unplanted checkpoint
   /var/cache/s11-badbase/global_place/fhgw.odb, so no fault can be judged

On the CI run's checkpoint at a30b6e9 the baseline passed and all six faults
were caught, in 660 s beside the release run's global placement:

::

   baseline: make audit passes on build/flow/global_place/fhgw.odb
   baseline: make check-floorplan passes on build/flow/global_place/fhgw.odb
   fault misspelt_port: caught by make audit
   fault unconstrained_output: caught by make audit
   fault overlap_macro: caught by make audit
   fault cut_supply: caught by make audit
   fault flip_macro: caught by make check-floorplan
   fault move_twin_pin: caught by make check-floorplan
   6 passed, 0 failed

``.ci/run`` on a new clone of a30b6e9 with an empty HOME passed in 1,994 s
(33 minutes). A four-minute build of the power grid ran beside its RTL
checks and the release run's first stages beside its last minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - RTL checks (lock, design, bench, coverage, mutants)
     - 5.1 min, mutants 229 s of it
   * - Synthesis
     - 2.2 min
   * - Floorplan, macros, pins, power grid
     - 3.7 min
   * - Global placement
     - 18.6 min
   * - Audit
     - 2.9 min
   * - Floorplan and scan check, early sign-off run
     - about 2 min

Global placement alone took 18.6 minutes, against 12.6 in the previous
session's builds on another machine; the release run's took 16.0 on this
one. Commit 8e794d3 runs the RTL checks beside the flow and the three checks
of the placed block beside each other. On a new clone of that commit,
with an empty HOME and the release run's tree stage and global route beside
it at 8 threads, ``.ci/run`` passed in
1,362 s (22.7 minutes): the RTL checks took 4.7 minutes beside synthesis and
the power grid (4.6 minutes), global placement 15.4 minutes, and the three
checks of the placed block 2.7 minutes side by side. Global placement, the
stage that the sign-off build runs too, is now two thirds of CI. On a new
clone of feec8cc, after the hold fix had changed the functional
constraints, ``.ci/run`` passed again in 1,269 s, beside a trial through
global route at 8 threads.

Abstract with obstructions on M1 to M7
--------------------------------------

``write_abstract_lef -bloat_occupied_layers`` blocked every occupied layer
over the whole block: M1 to M9 and the implant layers (LVTN, LVTP). The
views stage now adds the M8 straps of the supply mesh to the VDD and VSS
pins, writes the abstract, and takes out the obstructions on every layer
but M1 to M7 and their cuts, so the supply layers carry pin shapes only
(commit 4163b5c). ``flow/views_lef.py`` fails on an obstruction outside
M1 to M7 or a supply pin off M8 and M9; on
tests/cases/views/lef_obs_on_m8.py's copy of the abstract, with one
obstruction added on M8:

::

   views_lef: obstructions on M8, outside M1 to M7
   views_lef: FAIL

On the power-grid checkpoint of this commit the stage added 53 M8 straps to
each supply pin and took out the obstructions on LVTN, LVTP, M8 and M9, and
the column check matched all 94 twin pairs.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit 4163b5c,
with an empty build folder, at 8 threads, from 07:46 to 11:22 (3 h 36 min):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to power grid
     - 4.7 min
     - 72,863 cells after synthesis
   * - global placement
     - 16.0 min
     - DEF 822f841c4b4913e7, as the CI run's
   * - placement
     - 3.8 min
     - DEF 6deb99f22d8e2566, as builds A and B
   * - tree stage and mirroring
     - 13.5 + 0.8 min
     - 6,339 hold buffers for 4,467 endpoints; 28,429 cells mirrored; setup
       +3.6 ps, hold +3.3 ps; DEF 6d0aa0520686feb4, as builds A and B
   * - global route
     - 18.1 min
     - setup +5.2 ps, hold +3.8 ps, 83,399 cells, no congested gcell
   * - detailed route
     - 115.3 min
     - 24,118 violations after the first iteration, 3,201, 2,138, 84, 3, 3,
       then 0
   * - ECO
     - 3.8 min
     - 1 setup and 204 hold swaps of data cells, 5 clock-buffer swaps, none
       undone
   * - finishing, GDS, views
     - about 12 min
     - every view written; the LEF check passed
   * - ``signoff run``
     - 28 min
     - ``SIGNOFF FAIL fhgw (not signed off): 26 passed; failed: slack``

Hold and setup of the routed block, each corner read alone with the
functional constraints and the stage's extraction
(``scripts/corner_timing.tcl``), before and after the ECO stage, and
sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before the ECO
     - After the ECO, one corner a session
     - Sign-off
   * - Hold at FF
     - -11.0 ps, 119 endpoints
     - -6.3 ps, 4 endpoints
     - -6.3 ps, 4 endpoints (func and shift)
   * - Hold at TT
     - -6.2 ps, 4 endpoints
     - +1.5 ps
     - +1.5 ps
   * - Hold at SS
     - -5.4 ps, 2 endpoints
     - +1.7 ps
     - +1.7 ps
   * - Setup at SS
     - +4.7 ps
     - +13.3 ps
     - +13.3 ps (func), +240.7 ps (shift)

The sixth pass's clean rebuild read hold -20.9 ps at FF before its ECO
stage and needed 46 clock-buffer swaps; the clock-wire estimate of this
pass halved the routed block's hold miss at FF and left 5 swaps.

Clock trees in the ECO stage, without derates, before and after its swaps
(the 5 swaps moved no extreme arrival):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion
     - Skew
   * - clk, SS
     - 325.0 ps
     - 71.5 ps
   * - clk, FF
     - 218.7 ps
     - 52.4 ps
   * - pclk, SS
     - 325.3 ps
     - 39.3 ps
   * - pclk, FF
     - 220.5 ps
     - 31.1 ps

The own clock check on the finished block (no derates) read clk at
325.0 ps insertion and 71.5 ps skew at SS, 260.6 and 60.6 ps at TT and
226.3 and 57.0 ps at FF, and pclk at 325.3 and 39.3 ps at SS, 260.7 and
34.1 ps at TT and 224.7 and 31.3 ps at FF, all within 350 and 80 ps. The
other own checks passed too: no unknown control output after reset in the
RTL, synthesis and final netlists, all eight chains flushed (16,859 flops,
longest 2,384), SLVT 4.13% of the cells, the floorplan at 53.02% and
1:1.594, and the Liberty views within 0.8 ps of the block's own timing.
Sign-off's clocks check passed with port skew 24.8 ps at SS (limit 47 ps)
and clock-pin slew 52.5 ps at TT (limit 60 ps). clk skew at SS stayed at
71.5 ps, short of the 70 ps aimed at; the swaps did not move it.

The four hold misses all start at input ports:

::

   n_tim_sync      to u_timing_local/tim_sync_reg/D        -6.3 ps
   scan_in[5]      to u_expander/tag_pipe[1][8]_reg/SI     -3.6 ps
   wgt_tdata[6]    to u_weight_loader/pin_data[6]_reg/D    -2.6 ps
   n_tim_symbol[0] to u_timing_local/tim_symbol[0]_reg/D   -0.7 ps

The ECO stage read +1.2 ps at FF, and each corner read alone -6.3 ps on the
same block and extraction. The port budgets count from a reference
register that ``at_mean_arrival`` chooses when the SDC is read: the
register whose clock arrival is nearest the clock's mean. The ECO stage
read the SDC before the extraction, so its register was chosen on the
placement estimate, and its routed arrival at FF was about 7 ps after that
of the register that the extraction gives, which sign-off takes; every
input path's launch moved by as much. Read in a two-corner session with the
extraction first, the same block gives -6.2 ps (the register nearest the
mean at both corners together), and with the register chosen at the fast
corner alone -6.3 ps, the four endpoints and the register of sign-off's
session. No threshold-voltage swap can repair these paths: each is the
port's net, an RVT buffer and the register, and the clock buffers above the
registers are SLVT already.

Why the tree stage and global route, which repair hold with a 5 ps margin,
left these paths short: global route's own estimate, read with the
reference register of sign-off's fast session, put them at +9.4 ps
(n_tim_sync), +18.3 ps (scan_in[5]), +19.8 ps (wgt_tdata[6]) and +13.3 ps
(n_tim_symbol[0]), and the extraction before the ECO at -6.4, -8.3, -2.7 and
-0.8 ps. Routing made the input-port paths faster than estimated. Over all
306 input-port hold paths at the fast corner (``scripts/corner_timing.tcl``
on the routed block, the same read on global route's estimate), the
estimate less the extraction was 7.4 ps on the mean (standard deviation
8.6 ps), over 10 ps on 122 paths, over 20 ps on 17 and 30.8 ps at most. On
scan_in[5] the estimate gave the long net from the port's buffer to the
chain's first register 66.0 ps and a 227 ps slew, the route 22.1 ps and
88 ps. The 146 output-port paths kept 37.9 ps or more once routed.

Fixes:

* Commit 41fa17f: a routed stage reads its extraction before the SDC
  (``load_built_stage`` takes the SPEF; the ECO, its rerouting repair and
  finishing). The flow's two-corner sessions take the reference register
  at the fast corner alone (constraints/port_reference.tcl). Read so, the
  ECO stage's session gives -6.3 ps on the four endpoints, as sign-off.
* Commit 41fa17f: the tree stage and global route repair port paths to
  more hold slack than inner ones, since the routed stages cannot repair
  them without new wires: every port's ``-min`` delay is
  ``-port_hold_margin_before_route`` in those sessions and 0 elsewhere.

Trials of the margin through global route, the first from an empty build
folder and the second in the same folder, which reused only its synthesis:

.. list-table::
   :header-rows: 1

   * - Margin
     - Tree stage
     - Global route
   * - 10 ps (41fa17f)
     - 6,468 hold buffers (6,339 in the release run); setup +3.6 ps
     - setup +5.2 ps, hold +3.7 ps with the margin, 83,600 cells (201
       more), no congested gcell; every one of 315 input-port hold paths
       at +14.5 ps or more on the estimate without the margin, against
       +8.2 ps at worst in the release run
   * - 30 ps (fa264f1)
     - 6,771 hold buffers; setup -19.4 ps at SS, on u_weight_loader/pin_user_reg
       and u_ingress/pin_data registers of the west inputs, whose setup
       slack had been about 60 ps
     - setup +5.4 ps, hold +3.7 ps with the margin, 83,802 cells (403
       more than the release run), no congested gcell; every one of 315
       input-port hold paths at +34.2 ps or more on the estimate without
       the margin

The 30 ps margin cost setup at the tree stage, whose repair does not
reach the west inputs' first registers, and global route's setup repair
won it back. Taking the release run's shift of each input path against the
trials' estimates, 10 ps would leave one path short once routed (scan_in[5]
to u_expander/tag_pipe[1][8]_reg/SI at about -8 ps, the long net whose
estimate is three times its route), and 30 ps none, the least at +18.0 ps
on the same path. The flow keeps 30 ps (fa264f1). The ECO stage now sees a
port-path miss as sign-off does, but has no wire-free repair for one. A
calibrated estimate of long signal nets, as was done for the clock wires,
would let the margin shrink. The miss stands in signoff/pending until a
clean ``make signoff`` closes it.


Drop under a chip-wide bump array
---------------------------------

A chip-wide array at a 50 um pitch meets the six instances at six phases in
y, since the 320.362 um instance pitch is 20.362 um off a multiple of
50 um. ``scripts/bump_phases.py`` writes a sign-off configuration and bump
map for each phase (signoff/phases/), with the rows of the array and the
block's own columns, and for the two phases that put a row farthest from
the south and the north edge; ``make bump-phases`` runs the power and drop
checks of each on the release run's finished block, two at a time at 4
threads (57 minutes for the eight):

::

    phase_um rows south_um north_um VDD_pct VSS_pct  about
       3.733    6   53.733   16.629    2.17    2.17  instance 4
       7.999    6   57.999   12.363    2.29    2.19  largest distance from the south edge to a row
      12.363    6   12.363   57.999    1.99    2.15  largest distance from the north edge to a row
      14.819    6   14.819   55.543    1.97    2.25  instance 1
      24.095    6   24.095   46.267    2.00    2.20  instance 3
      33.371    6   33.371   36.991    2.03    2.12  instance 5
      35.181    6   35.181   35.181    2.03    2.12  instance 0
      44.457    6   44.457   25.905    2.13    2.10  instance 2

Every phase passes the 3% limit, at 96.9 mW (an estimate on the
typical-only SRAM views). The table step fails when a run's report is
missing: on an empty folder it stopped with ``bump_phases: FAIL:
/tmp/emptyphases/3.733/report.json is missing``.

Column
------

``make column`` on the release run's views: all 94 twin pairs met at each
of the five seams, no shapes overlapped, the west and east pins stayed on
their edges; the hops had setup +565.6 ps (timing bus, SS) and +7,434.3 ps
(APB, SS) and hold +112.9 ps (timing bus, FF) and +139.5 ps (APB, FF) at
worst; ``make column-faults`` caught the moved pin (n_apb_paddr[3] 0.5 um
off its twin) and passed the good LEF.
