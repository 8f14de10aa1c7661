Ninth pass: clean sign-off run, release 1.0
===========================================

The eighth pass (Eighth pass: clean sign-off run of the hold fix, slew
repair in the ECO stage) signed the block off at commit cd750a0, but on a
copy of an earlier run's detailed route. This pass runs ``make signoff``
from a new clone of commit d184ea2, whose flow files are cd750a0's, with an
empty build folder, and compares every stage's checkpoint with the eighth
pass's builds. The run signed off, and its views are release 1.0.

Setup is at the slow corner and hold at the fast corner unless a corner is
named. Every path through an SRAM rests on the typical-only fakeram views,
so those figures are estimates.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` on a new clone of commit d184ea2,
with an empty build folder, at 8 threads, from 18:36 to 22:27 (3 h 51 min,
own checks included). Nothing else ran beside the detailed route; the
flat hop script was tried on the eighth pass's views beside the earlier
stages, at 4 threads and under 2 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to power grid
     - 3.8 min
     - DEF of floorplan 73588069eb582f47, power grid 1976930f092fe800
   * - global placement
     - 14.9 min
     - DEF 822f841c4b4913e7
   * - placement
     - 3.1 min
     - DEF 6deb99f22d8e2566
   * - tree stage and mirroring
     - 12.6 + 0.9 min
     - setup -19.4 ps, hold +3.3 ps; DEF c98298efc4428630
   * - global route
     - 16.6 min
     - setup +5.4 ps, hold +3.7 ps with the 30 ps port margin, 83,802
       cells, no congested gcell; DEF 391bb5c3aaf3872c, database MD5
       da43ebb61c4fd8a5edfe3a28d91f1d49
   * - detailed route
     - 106.9 min
     - 23,867 violations after the first iteration, 3,136, 1,966, 73, 9,
       8, 8, then 0; DEF 800bae02b21d6b7f, database MD5
       7648f3dd380f0444a92b7a3e6f2fe6ea
   * - ECO
     - 10.2 min
     - before: setup -5.8 ps, hold -12.8 ps, 13 slew misses; 1 setup, 1
       slew and 247 hold swaps of data cells, 11 clock-buffer swaps, none
       undone, no cell added; after: setup +7.7 ps, hold +2.0 ps; database
       MD5 a358494f8b0d030e3a9ec247bb281675
   * - finishing, GDS, views
     - 7.4 min finishing, then 6.4 min GDS and views
     - every view written; the LEF check passed; finished database MD5
       d81c3a19d602e5707bea89ddb2735f6f
   * - ``signoff run``
     - 31 min
     - ``SIGNOFF PASS fhgw: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``

Repeatability
-------------

Every checkpoint of this run equals the eighth pass's, taken in other
build folders of the same flow files on this machine the day before: the
DEFs (``scripts/def_digest.sh``) of the floorplan, power grid, global
placement, placement, tree stage, global route and detailed route equal
those of the eighth pass's release run (commit ef148a2), and the databases
of the global route and the detailed route have the same MD5. The ECO
stage's database equals that of the eighth pass's ECO-onward run (commit
cd750a0), whose ECO stage is this one's. The flow therefore repeats from
an empty build folder through the detailed route and the ECO stage at 8
threads on one machine. Whether it repeats on another machine was not
tried.

Sign-off
--------

The run's last line:

::

   SIGNOFF PASS fhgw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no locked limits beside the clone, as in every clean
clone; in the development checkout ``signoff lock`` passes. Sign-off's
figures, each equal to the eighth pass's ECO-onward run's: setup +7.7 ps at
SS (func), +224.4 ps (shift); hold +2.0 ps at FF, +2.7 ps at TT, +4.3 ps at
SS, in both modes; output hold at least +38.8 ps (FF); data slew at most
318.2 ps at SS (u_expander/place4624/A, limit 320 ps); clock-pin slew
53.9 ps at TT (limit 60 ps); port skew 24.1 ps (clk) and 28.3 ps (pclk) at
SS; power 96.87 mW, 45.2 mW of it in the SRAMs; static drop 2.03% on VDD
and 2.13% on VSS with the block's own bump map; 83,802 cells, 13,705.5 um2
of cells, 503,631 um of wire; routing, drc and lvs pass. runs/signoff.csv,
which the run wrote with ``--record``, equals the committed file. Power,
drop and every path through an SRAM rest on the typical-only SRAM views
and are estimates.

``make signoff-own`` passed every own check: clk insertion 325.7 ps and
skew 70.1 ps at SS, 261.6 and 62.2 ps at TT, 227.5 and 58.7 ps at FF; pclk
325.4 and 39.7 ps at SS, 260.9 and 34.4 ps at TT, 224.9 and 31.5 ps at FF;
no unknown control output after reset in the RTL, synthesis and final
netlists; all eight chains flushed (16,859 flops, longest 2,384); SLVT
4.12% of the cells; the floorplan at 53.02% and 1:1.594; the Liberty
views within 1.2 ps of the block's own timing.

Views written by the run (build/flow/views/), in bytes: fhgw.gds
187,372,414; fhgw.lef 68,539; fhgw.v 23,167,727; fhgw.spef 146,328,345;
fhgw_func.sdc 174,943; fhgw_shift.sdc 167,509; fhgw_SS.lib 442,345;
fhgw_TT.lib 441,747; fhgw_FF.lib 441,415. Against the ECO-onward run's
views, the LEF, netlist, shift SDC and the three Liberty models are the
same bytes; the GDS differs only in the dates of its library and structure
records, the SPEF only in its date, and the functional SDC only in the
order of two ``set_timing_derate -cell_delay`` commands on
fakeram7_256x256, which ``write_sdc`` wrote in another order.

Column
------

``make column`` on the release run's views and own clock logs (from the
development checkout at commit 0410c56, whose column scripts are newer
than d184ea2's): all 94 twin pairs met at each of the five seams (470 of 470),
no shapes overlapped (3,426 pin and obstruction shapes), the west and east
pins stayed on their edges. The hops from the timing models, without
derates, at worst: setup +528.6 ps (timing bus, SS), hold +139.3 ps (APB
chain, FF). The hops timed flat, two instances of the netlist with the
SPEF, the port nets stitched across the seam (628 nets) and the OCV
derates, every one of the 94 seam nets timed at each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Timing bus setup
     - Timing bus hold
     - APB chain setup
     - APB chain hold
   * - SS
     - +472.4 ps
     - +210.5 ps
     - +7,282.8 ps
     - +195.6 ps
   * - TT
     - +567.6 ps
     - +153.0 ps
     - +7,468.9 ps
     - +147.7 ps
   * - FF
     - +621.4 ps
     - +116.6 ps
     - +7,576.0 ps
     - +114.0 ps

The worst hold at FF is s_apb_paddr[15] of the north instance into the
south one. The pair left no driver unannotated that the block alone does
not (the block alone leaves 492, on nets with no load). On the eighth
pass's views, which carry the same netlist and parasitics, the flat
timing without derates came within 10 ps of the models: timing bus setup
at SS +518.7 against +528.6 ps, APB hold at FF +141.5 against +139.3 ps on
the same pair (n_apb_prdata[1] into s_apb_prdata[1]). A first version of
the flat script read each instance's SPEF alone; OpenSTA then left all
928 port-net drivers of the pair unannotated, because their drivers lie
outside the instance, and gave hold up to 46 ps too low (APB hold at SS
+149.0 against +195.6 ps once stitched). That version was committed as
bcf30db, whose message alone carries its figures, and 0410c56 replaced
it.

``make column-faults`` on the same views planted five faults, and each was
caught by name while the unchanged inputs passed:

::

   column_moved_pin: n_apb_paddr[3] moved 0.5 um in x
     check_column: FAIL (1 faults) (exit 1)
   column_timing: setup_rising of n_tim_subframe[1] raised by 1000 ps at SS
     hop_timing: SS timing bus setup: s_tim_subframe[1] -> n_tim_subframe[1] misses by 471.4 ps (rise)
   column_timing: hold_rising of s_apb_prdata[1] raised by 500 ps at FF
     hop_timing: FF APB chain hold: n_apb_prdata[1] -> s_apb_prdata[1] misses by 360.7 ps (fall)
   column_timing: func_FF.log cut before its CLOCK DONE line
     insertion: func FF: the session stopped before CLOCK DONE
   column_timing: clk period cut from 941.000 to 400.000 ps
     flat_hop: SS timing bus setup: ... misses by ... (nine timing-bus pairs)
   column_timing: seam_tim_sync left out of the pair's SPEF
     flat_hop: SS: 2 drivers partially unannotated in the pair but not in the block alone, first u_north/output5247/Y
   column_timing: PASS, each planted fault caught by name, and the unchanged inputs pass

Supply
------

The release run's finished database has the same MD5 as the eighth pass's
ECO-onward run's, on which ``make bump-phases`` ran (Eighth pass, Bump
phases), so its figures stand for the release block and the phases were
not run again: every phase under 3%, at worst 2.29% on VDD (bounding phase
7.999 um) and 2.25% on VSS (instance 1). They rest on the typical-only
SRAM views and are estimates.

Sign-off at the release commit
------------------------------

Commit e927844 declares release 1.0 in the README; the commits between
d184ea2 and it change the column scripts, records and documents, none of
which ``make signoff`` reads. ``make signoff`` (without ``--record``, so
that the record check compares) on a new clone of e927844, in a copy of
the release run's build folder, from 22:38 to 23:25, printed ``up to
date`` for every flow stage and view, and ran the whole ``signoff run``
and the own checks again:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fhgw: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff-own: PASS

It is not a clean run: it shows that the release commit builds nothing
that the release run did not, and that the release run's block signs off
at it.

CI
--

``env HOME= sh .ci/run`` on a new clone of commit 0410c56 passed in
1,403 s (23.4 minutes), beside the release run's own checks and ``make
column``. The clone had no locked limits beside it, so the lock check
compared nothing.

Open after this pass
--------------------

Nothing is in signoff/pending. The weak points stay as listed in the
README: hold margins of +2.0 ps at FF and +2.7 ps at TT, 1.8 ps of data
slew margin at SS, clk skew 0.1 ps over the 70 ps aimed at, the cause of
the earlier passes' mirroring differences not found, and the four
``clk`` edges after ``rst_n`` falls in which the stream inputs still take
beats. Whether the flow repeats on another machine was not tried.
