Eighth pass: clean sign-off run of the hold fix, slew repair in the ECO stage
=============================================================================

The seventh pass (Seventh pass: repeatable tree stage, clock wires as
routed, clean sign-off run) ended with hold at the fast corner 6.3 ps short
on four input-port paths, and fixed the cause in commits 41fa17f and
fa264f1. This pass runs ``make signoff`` from a new clone of the commit
after them, with an empty build folder. Hold closed at every corner, and
the run failed on one slew miss that the detailed route made; the ECO
stage now repairs such a miss, and the same routed block, taken through
the changed ECO stage and everything after it, signs off.

Setup is at the slow corner and hold at the fast corner unless a corner is
named. Every path through an SRAM rests on the typical-only fakeram views,
so those figures are estimates.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit ef148a2
(whose flow files are those of fa264f1), with an empty build folder, at 8
threads, from 13:15 to 17:00 (3 h 45 min, own checks included):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to power grid
     - 3.9 min
     - 72,863 cells after synthesis; DEF of floorplan 73588069eb582f47,
       power grid 1976930f092fe800
   * - global placement
     - 14.9 min
     - DEF 822f841c4b4913e7, as the seventh pass's release run
   * - placement
     - 3.3 min
     - DEF 6deb99f22d8e2566, as the seventh pass's release run
   * - tree stage and mirroring
     - 12.4 + 0.9 min
     - 6,771 hold buffers for 4,502 endpoints; setup -19.4 ps, hold
       +3.3 ps; DEF c98298efc4428630
   * - global route
     - 16.4 min
     - setup +5.4 ps, hold +3.7 ps with the 30 ps port margin, 83,802
       cells, no congested gcell; DEF 391bb5c3aaf3872c
   * - detailed route
     - 110.1 min
     - 23,867 violations after the first iteration, 3,136, 1,966, 73, 9,
       8, 8, then 0
   * - ECO
     - 3.8 min
     - 1 setup and 247 hold swaps of data cells, 11 clock-buffer swaps,
       none undone; 13 slew misses left (``eco_failure`` in its report)
   * - finishing, GDS, views
     - about 12 min
     - every view written; the LEF check passed
   * - ``signoff run``
     - 28 min
     - ``SIGNOFF FAIL fhgw (not signed off): 25 passed; failed: slack,
       electrical``

The tree stage and global route gave the same DEF as the seventh pass's
trial of fa264f1 through global route, run in another build folder on this
machine the day before (``scripts/def_digest.sh``), and the global route's
database had the same MD5 (da43ebb61c4fd8a5edfe3a28d91f1d49) in both. The
flow therefore repeats through global route at 8 threads on one machine.
Whether the detailed route repeats was not tried.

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
     - -12.8 ps, 141 endpoints
     - +2.0 ps
     - +2.0 ps (func and shift)
   * - Hold at TT
     - +0.2 ps
     - +2.7 ps
     - +2.7 ps
   * - Hold at SS
     - +1.3 ps
     - +4.3 ps
     - +4.3 ps
   * - Setup at SS
     - -5.8 ps
     - +7.7 ps
     - +7.7 ps (func), +224.4 ps (shift)

Every hold figure of the ECO stage equals sign-off's. The input-port paths,
which missed in the seventh pass, kept at least +17.3 ps at FF once routed
(scan_in[5] to u_expander/tag_pipe[1][8]_reg/SI; n_tim_symbol[3] +17.5 ps,
wgt_tdata[6] +20.5 ps), against the +18.0 ps that the seventh pass
predicted from the routing shifts it had measured. The hold miss at FF
before the ECO stage (-12.8 ps, 141 endpoints) lies on register-to-register
paths inside the block, which the ECO stage's swaps repair; it is worse
than the seventh pass's -11.0 ps. The 30 ps port margin took the tree
stage's hold buffers from 6,339 to 6,771 and the routed cells from 83,399
to 83,802; why the inner paths came out worse was not traced.

Clock trees in the ECO stage, without derates, before and after its swaps
(the 11 swaps moved no extreme arrival):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion
     - Skew
   * - clk, SS
     - 325.7 ps
     - 70.1 ps
   * - clk, FF
     - 219.8 ps
     - 54.2 ps
   * - pclk, SS
     - 325.4 ps
     - 39.7 ps
   * - pclk, FF
     - 220.7 ps
     - 31.3 ps

Sign-off's clocks check passed (port skew 24.1 ps at SS for clk, limit
47 ps; clock-pin slew 53.9 ps at TT, limit 60 ps), and so did every other
check but two:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_expander/_11800_/B2 0.3238 ns (at most 0.32), u_expander/_11682_/A1 0.3238 ns (at most 0.32)
         fail slew/shift/SS: 13 pins over; worst u_expander/_11800_/B2 0.3238 ns (at most 0.32), u_expander/_11682_/A1 0.3238 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row fhgw:slack:hold/*: remove the row

The slack check failed only because signoff/pending still listed the hold
miss that the run had closed; commit cd750a0 takes the row out.

The slew miss: the 13 pins are the loads of one net,
u_expander/_00427_, driven by the scan flop u_expander/scaled[3][1]_reg
(SDFHx1, LVT), 15 loads and 25.0 fF at most (16.5 fF of wire). Global
route's estimate had no slew miss anywhere (its worst, 311.7 ps at SS, on
another net); the routed wire took this net to 323.8 ps against the
library's 320 ps. The ECO stage counted the 13 misses and wrote
``eco_failure``, but its swaps repaired only setup and hold, and ``make
signoff`` went on, as it does for a report line.

Slew repair in the ECO stage
----------------------------

Commit 5f9d188. Between its setup and hold swaps the ECO stage now swaps
the driver of each pin over its slew limit to the next faster flavour (RVT
to LVT to SLVT, the same footprint and pins, a faster output edge), up to
twice, while the hold slack through its output stays at least 2 ps and the
number of slew misses falls; clock-tree cells are left out. The hold swaps
after it refuse any swap that adds a slew miss. The pins come from
``report_check_types -max_slew -violators``, read by flow/slew_report.tcl,
which stops the stage on any line that is not the report's title, header,
rule, a row over its limit or the blank line after the rows.
tests/cases/eco/slew_report.tcl runs ahead of the stage and tries the
reader on a report of that form and on three bad ones:

::

   slew_report good: as expected (u_expander/_11800_/B2 u_expander/_11682_/A1)
   slew_report met_row: as expected (error)
   slew_report trailing_line: as expected (error)
   slew_report no_rule: as expected (error)

On the release run's routed block (``openroad flow/eco.tcl`` on a copy of
its detailed route):

::

   slew swap u_expander/scaled[3][1]_reg SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL: 0 slew misses
   vt eco slew round 1: 13 slew misses, 1 swaps
   vt eco: 247 hold swaps, 0 undone for setup; clock eco: 11 clock and 0 data swaps, 0 undone; setup 7.7 ps, hold 2.0 ps, 0 slew misses

The cause lies in global route's repair, which has no margin against the
routed wire; a slew margin there would keep such nets short of the limit
before routing. It was not added in this pass, because it changes global
route and everything after it, and the routed block's slew is now
repaired and judged by the ECO stage.

Sign-off of the routed block through the changed ECO stage
----------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit cd750a0
(5f9d188 with the hold row taken out of signoff/pending), from 16:32 to
17:36, in a copy of the
release run's build folder through the detailed route. Every stage up to
the detailed route has the same inputs at cd750a0 as at ef148a2, so the
stage stamps found them up to date, and the run rebuilt the ECO stage,
finishing, GDS, every view, the whole ``signoff run`` and the own checks.
It is not a clean run: it rests on the release run's detailed route, whose
repeatability was not tried.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - ECO
     - 9.0 min, beside the release run's own checks
     - 1 setup, 1 slew and 247 hold swaps of data cells, 11 clock-buffer
       swaps, none undone; setup +7.7 ps, hold +2.0 ps, no slew miss; no
       ``eco_failure``
   * - finishing, GDS, views
     - about 15 min
     - every view written; the LEF check passed
   * - ``signoff run``
     - 28 min
     - ``SIGNOFF PASS fhgw: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``

Sign-off's figures: setup +7.7 ps at SS (func), +224.4 ps (shift); hold
+2.0 ps at FF, +2.7 ps at TT, +4.3 ps at SS, in both modes; data slew at
most 318.2 ps at SS (u_expander/place4624/A, limit 320 ps); clock-pin slew
53.9 ps at TT (limit 60 ps); port skew 24.1 ps (clk) and 28.3 ps (pclk) at
SS; power 96.87 mW; static drop 2.03% on VDD and 2.13% on VSS with the
block's own bump map; 83,802 cells, 13,705.5 um2 of cells, 503,631 um of
wire; drc, lvs and routing pass. Power and drop rest on the typical-only
SRAM views and are estimates.

The own checks of the same run (``make signoff-own``) all passed: clk
insertion 325.7 ps and skew 70.1 ps at SS, 261.6 and 62.2 ps at TT, 227.5
and 58.7 ps at FF; pclk 325.4 and 39.7 ps at SS, 260.9 and 34.4 ps at TT,
224.9 and 31.5 ps at FF; no unknown control output after reset in the RTL,
synthesis and final netlists; all eight chains flushed (16,859 flops,
longest 2,384); SLVT 4.12% of the cells; the floorplan at 53.02% and
1:1.594; the Liberty views within 1.2 ps of the block's own timing. The
release run's own checks had passed with the same clock figures, SLVT
4.11% and the Liberty views within 1.2 ps.

Views written by the run (build/flow/views/), in bytes: fhgw.gds
187,372,414; fhgw.lef 68,539; fhgw.v 23,167,727; fhgw.spef 146,328,345;
fhgw_func.sdc 174,943; fhgw_shift.sdc 167,509; fhgw_SS.lib 442,345;
fhgw_TT.lib 441,747; fhgw_FF.lib 441,415.

Column
------

``make column`` on the ECO-onward run's views: all 94 twin pairs met at
each of the five seams (470 of 470), no shapes overlapped (3,426 pin and
obstruction shapes), the west and east pins stayed on their edges. Hops,
without OCV derates and with no skew between neighbours' clock ports:

::

   corner bus        clock pairs check   slack     c2q  constr  worst pair (ps)
   SS     timing bus clk       9 setup   528.6   514.2  -129.7  s_tim_subframe[1] -> n_tim_subframe[1] (rise)
   SS     timing bus clk       9 hold    245.4   453.0   197.6  s_tim_symbol[3] -> n_tim_symbol[3] (fall)
   SS     APB chain  pclk     85 setup  7347.0   680.4   -55.4  s_apb_pwdata[13] -> n_apb_pwdata[13] (fall)
   SS     APB chain  pclk     85 hold    232.3   412.4   170.0  s_apb_paddr[15] -> n_apb_paddr[15] (fall)
   TT     timing bus clk       9 setup   609.3   424.2  -120.5  s_tim_subframe[0] -> n_tim_subframe[0] (fall)
   TT     timing bus clk       9 hold    180.9   352.0   161.1  s_tim_symbol[3] -> n_tim_symbol[3] (fall)
   TT     APB chain  pclk     85 setup  7517.6   533.6   -79.2  s_apb_pwdata[13] -> n_apb_pwdata[13] (fall)
   TT     APB chain  pclk     85 hold    178.9   317.8   128.8  s_apb_paddr[15] -> n_apb_paddr[15] (fall)
   FF     timing bus clk       9 setup   655.4   359.7  -102.1  s_tim_subframe[0] -> n_tim_subframe[0] (fall)
   FF     timing bus clk       9 hold    140.9   295.0   144.1  s_tim_symbol[3] -> n_tim_symbol[3] (fall)
   FF     APB chain  pclk     85 setup  7616.0   446.1   -90.0  s_apb_pwdata[13] -> n_apb_pwdata[13] (fall)
   FF     APB chain  pclk     85 hold    139.3   296.5   147.2  n_apb_prdata[1] -> s_apb_prdata[1] (fall)

``make column-faults`` on the same LEF caught the moved pin and passed the
good LEF:

::

   column_moved_pin: n_apb_paddr[3] moved 0.5 um in x, in build/flow/column/faults/fhgw_moved_pin.lef
     check_column: n_apb_paddr[3] meets no s_apb_paddr[3] in the instance north of it: n_apb_paddr[3] has x 177.716 to 177.740 on M5 at the seam, s_apb_paddr[3] has x 177.216 to 177.240 on M5 (every seam)
     check_column: FAIL (1 faults) (exit 1)
     build/flow/views/fhgw.lef: check_column: PASS (exit 0)
   column_moved_pin: PASS, caught by name, and the good LEF passes

Drop under a chip-wide bump array
---------------------------------

``make bump-phases PHASE_PARALLEL=2 PHASE_JOBS=4`` on the ECO-onward run's
finished block, beside that run's sign-off run and own checks (about 60
minutes for the eight):

::

    phase_um rows south_um north_um VDD_pct VDD_mV VSS_pct VSS_mV power_mW  verdict  about
       3.733    6   53.733   16.629    2.17   13.7    2.17   13.7    96.87  pass     instance 4
       7.999    6   57.999   12.363    2.29   14.4    2.19   13.8    96.87  pass     largest distance from the south edge to a row
      12.363    6   12.363   57.999    1.99   12.5    2.16   13.6    96.87  pass     largest distance from the north edge to a row
      14.819    6   14.819   55.543    1.97   12.4    2.25   14.2    96.87  pass     instance 1
      24.095    6   24.095   46.267    2.00   12.6    2.20   13.9    96.87  pass     instance 3
      33.371    6   33.371   36.991    2.03   12.8    2.13   13.4    96.87  pass     instance 5
      35.181    6   35.181   35.181    2.03   12.8    2.13   13.4    96.87  pass     instance 0
      44.457    6   44.457   25.905    2.13   13.4    2.11   13.3    96.87  pass     instance 2

Every phase passes the 3% limit, at 96.87 mW (an estimate on the
typical-only SRAM views); the figures differ from the seventh pass's by
0.01 point at most.

CI
--

``env HOME= sh .ci/run`` on a new clone of cd750a0 passed in 1,331 s,
beside the last bump-phase run.

Open after this pass
--------------------

* A clean ``make signoff`` of cd750a0 or a later commit, from a new clone
  with an empty build folder. The ECO-onward run rests on the release
  run's detailed route, and whether the detailed route repeats was not
  tried.
* Hold margins are thin: +2.0 ps at FF and +2.7 ps at TT after the ECO
  stage, whose hold target is 2 ps.
* Data slew after the ECO stage is 318.2 ps at SS against 320 ps. Global
  route repairs slew on its estimate with no margin against the routed
  wire; the ECO stage now repairs what the route adds, by swaps only.
