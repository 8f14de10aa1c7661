Integration notes
=================

Forcola-FHGW is an ASAP7 hard macro of 201.036 x 320.362 um that stands six
times in a column on the chip, one instance per radio. The instances abut at
their north and south edges, where the APB chain and the timing bus pass from
one to the next, so the column is 1,922.172 um tall and one block wide. Every
instance is the same layout in the same orientation (R0). The section and
weight streams enter on the west edge from the packet engine at the column's
end, and the samples leave on the east edge to the CPRI mapper.

This is release 1.3, commit 7c11756. Its release run (``make signoff`` on a
new clone of that commit with the locked limits beside it and an empty build
folder) ended in ``SIGNOFF PASS fhgw: 29 passed; not applicable: frozen,
antenna, levels, faults, record``. The figures below come from that run
(runs/, Twelfth pass: stream ports closed ahead of the core reset, release
1.3, Second release run) unless another run is named; the column and the
bump phases were checked on its views and finished block by ``make column``
and ``make bump-phases`` after it. Figures that rest on the typical-only
SRAM views are estimates.

Release 1.3 keeps release 1.2's outline, pins and LEF (byte for byte). Its
stream ports now close ahead of the core reset, as the Ports section of the
interface specification states. For the chip, what changed is in
the timing models: at SS the models' latest rising ``clk`` tree path is
329.2 ps (1.2: 330.8 ps) and ``pclk`` 312.1 ps (341.0 ps), and the clock
ports' pin capacitance is 3.54 fF for ``clk`` and 2.17 fF for ``pclk``
(3.44 and 2.34 fF). The power is 87.1 mW (1.2: 87.2 mW). Release 1.2 is
commit 2353888, release 1.1 is commit 4b909ea and release 1.0 is commit
d184ea2.

Views
-----

``make signoff`` builds every view from the checked-out sources, in
build/flow/views/. The release run wrote these, in bytes: ``fhgw.gds``
183,254,004; ``fhgw.lef`` 68,598; ``fhgw.v`` 21,977,598; ``fhgw.spef``
141,864,121; ``fhgw_func.sdc`` 175,031; ``fhgw_shift.sdc`` 168,442;
``fhgw_SS.lib`` 442,451; ``fhgw_TT.lib`` 441,877; ``fhgw_FF.lib`` 441,662.
The LEF, the three models and both constraint files are also committed in
views/, and every sign-off run compares the ones that it builds with them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Taken from
   * - Layout
     - ``fhgw.gds``
     - the final DEF, streamed with the kit's cell layouts by flow/gds.py.
       The SRAMs stay empty cells, as the kit ships no layout for them.
   * - Abstract
     - ``fhgw.lef``
     - ``write_abstract_lef`` of the final database, trimmed by
       flow/views.tcl. Signal pins are on M4 (west and east) and M5 (north
       and south). VDD and VSS are the straps of the supply mesh on M8 and
       M9, so the supply layers carry pin shapes only. M1 to M7 and the cuts
       between them are blocked over the whole block, so the chip's router
       stays off it below M8 and reaches the supply through the bumps.
   * - Netlist
     - ``fhgw.v``
     - the final netlist without taps, fillers and decaps, which have no
       signal pins
   * - Parasitics
     - ``fhgw.spef``
     - extraction of the final database with the kit's rules, one file for
       every corner
   * - Constraints
     - ``fhgw_func.sdc``, ``fhgw_shift.sdc``
     - the constraints of each mode, read on the built tree and written out
       by ``write_sdc`` as plain commands: clocks, uncertainty, derates,
       case analysis and the port budgets of every interface, with nothing
       sourced
   * - Timing models
     - ``fhgw_SS.lib``, ``fhgw_TT.lib``, ``fhgw_FF.lib``
     - ``write_timing_model`` in a session of each corner alone, completed
       by flow/views_model.py with the earliest clock-to-output arcs, and
       with the die's area of 64,404.295 um\ :sup:`2`

The own Liberty check compares every port's setup, hold and clock-to-output
in the models with the block's own timing at each corner. In the release
run the largest difference was 0.5 ps, against a limit of 10 ps.

Column
------

``make column`` places six copies of the LEF at R0, each 320.362 um above
the last, and checks that every ``n_*`` pin meets the ``s_*`` pin of the
same name in the instance north of it at the same x and layer, that no two
instances' shapes overlap, and that the west and east pins stay on their
edges. On the release LEF all 94 pairs met at each of the five seams.

The chip must feed the six instances' ``clk`` and ``pclk`` ports at the same
time. With that, a hop across a seam is timed inside one instance (from its
clock port to the output) and inside the next (from the input to its
registers), against the period less the setup uncertainty of 28 ps. The
hops from the release's timing models (``make column`` on the release run's
views) are below. The
chip's skew between the clock ports of two neighbours comes out of the hold
slack.

.. list-table::
   :header-rows: 1

   * - Corner
     - Hop
     - Clock
     - Pins
     - Worst setup slack
     - Worst hold slack
   * - SS
     - timing bus
     - ``clk``
     - 9
     - 455.0 ps
     - 269.1 ps
   * - SS
     - APB chain
     - ``pclk``
     - 85
     - 7,372.0 ps
     - 218.7 ps
   * - TT
     - timing bus
     - ``clk``
     - 9
     - 567.4 ps
     - 194.5 ps
   * - TT
     - APB chain
     - ``pclk``
     - 85
     - 7,535.0 ps
     - 164.8 ps
   * - FF
     - timing bus
     - ``clk``
     - 9
     - 630.0 ps
     - 146.5 ps
   * - FF
     - APB chain
     - ``pclk``
     - 85
     - 7,628.9 ps
     - 127.2 ps

These come from ``make column``'s model hop script on the release timing
models. They leave out the OCV derates, which the models are written
without, and assume that the chip delivers each clock to the six instances'
ports at the same time. The hops were not timed in shift mode, whose models
were not written; the scan chains themselves stay inside each instance.

``make column`` also times the hops flat: two instances of the netlist view,
one north of the other with every seam pin pair on one net, in OpenSTA with
the functional SDC view's clocks, uncertainty, OCV derates (0.95 early,
1.05 late) and case analysis. Each instance reads the SPEF view, and the
port nets of both instances are stitched into the pair's top-level nets
(scripts/column/pair_spef.py), since OpenSTA leaves a port net without
parasitics when its driver lies outside the instance; the check fails if
the pair leaves any driver unannotated that the block alone does not. The
clock reaches both instances from one port, so the derates apply to each
instance's tree in full. Every one of the 94 seam nets carries a timed
setup and hold path at each corner. On the release views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hop
     - Clock
     - Worst setup slack
     - Worst hold slack
   * - SS
     - timing bus
     - ``clk``
     - 392.7 ps
     - 230.9 ps
   * - SS
     - APB chain
     - ``pclk``
     - 7,309.1 ps
     - 183.8 ps
   * - TT
     - timing bus
     - ``clk``
     - 520.4 ps
     - 164.6 ps
   * - TT
     - APB chain
     - ``pclk``
     - 7,486.0 ps
     - 134.4 ps
   * - FF
     - timing bus
     - ``clk``
     - 591.0 ps
     - 121.1 ps
   * - FF
     - APB chain
     - ``pclk``
     - 7,587.8 ps
     - 99.5 ps

Run without the derates on release 1.0's views (the eighth pass's
ECO-onward run, whose netlist and SPEF were 1.0's), the flat timing came
within 10 ps of the models' figures (timing bus setup at SS 518.7 against
528.6 ps, APB hold at FF 141.5 against 139.3 ps, on the same pair); that
comparison was not repeated on the views of 1.1, 1.2 or 1.3. The
timing bus and the request half of the APB chain run south and the APB
answer runs north, so skew between two neighbours' clock ports in either
direction comes out of a hold slack: with the derates counted, the chip
must keep the skew between the clock ports of neighbouring instances under
99 ps at FF, 134 ps at TT and 183 ps at SS (release 1.2: 102, 142 and
208 ps).

The clock insertion delay that the chip must balance between the instances
and their neighbours is the block's own, from its clock port to its
registers and SRAM clock pins, measured by the own clock check without
derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Earliest sink
     - Latest sink (insertion)
     - Skew
   * - SS
     - ``clk``
     - 278.0 ps
     - 339.3 ps
     - 61.3 ps
   * - SS
     - ``pclk``
     - 304.0 ps
     - 319.0 ps
     - 15.0 ps
   * - TT
     - ``clk``
     - 218.9 ps
     - 270.3 ps
     - 51.4 ps
   * - TT
     - ``pclk``
     - 249.2 ps
     - 263.8 ps
     - 14.7 ps
   * - FF
     - ``clk``
     - 186.4 ps
     - 236.7 ps
     - 50.3 ps
   * - FF
     - ``pclk``
     - 215.0 ps
     - 235.5 ps
     - 20.6 ps

The ``clk`` figures cover its 16,675 registers and the seven SRAM clock
pins, the ``pclk`` figures its 175 registers, and shift mode gives the
same. They are the own clock check's on the release run's finished block,
read by ``make column``. Release 1.2's insertion was 340.7, 264.6
and 227.4 ps for ``clk`` and 348.3, 292.7 and 262.6 ps for ``pclk`` at SS,
TT and FF, so a chip built for 1.2 must balance its tree again (``pclk``
comes 29 ps earlier at SS). The chip balances its own tree to the six
``clk`` ports and the six ``pclk`` ports, and each port adds this latency
behind it.

Port budgets
------------

The constraints of the functional mode leave these budgets outside the block,
counted from the clock edge as it reaches the block's registers (the mean
arrival of each clock, taken as the ports' clock latency). The chip must
deliver each input and take each output within them. The same budgets
are in ``fhgw_func.sdc`` as input and output delays, and in the timing
models as the block's own setup, hold and clock-to-output arcs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block
   * - Section and weight streams
     - ``sec_*``, ``wgt_*`` (west)
     - ``clk``, 941 ps
     - 612 ps
   * - Timing bus
     - ``n_tim_*`` (north), ``s_tim_*`` (south)
     - ``clk``
     - 612 ps
   * - Samples
     - ``iq_*`` (east)
     - ``clk``
     - 376 ps
   * - APB chain and strap
     - ``n_apb_*``, ``s_apb_*``, ``inst_id``
     - ``pclk``, 8,000 ps
     - 4,400 ps
   * - Resets
     - ``rst_n``, ``presetn``
     - none
     - no budget; at most 941 ps from the pin to the first flop of each
       reset chain
   * - Scan
     - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 6), ``pclk`` (chain 7)
     - 470 ps and 4,000 ps in functional mode, where the chains are idle;
       5,000 ps of the 10 ns shift period in shift mode
   * - Test controls
     - ``scan_en``, ``test_mode``
     - none
     - held by case analysis: both low in functional mode, both high in
       shift mode

Edges of the column
-------------------

The APB master sits at the north end of the column and drives the top
instance's ``n_apb_*`` inputs. Each instance registers the request once and
passes it south, and registers the answer from the south once, ORed with
its own. At the south end the chip must tie ``s_apb_prdata``,
``s_apb_pready`` and ``s_apb_pslverr`` of the last instance low, and leave
its ``s_apb_*`` request outputs open. The master sees instance ``i`` (counted
from the top, starting at 0) answer ``2*(i+1)`` ``pclk`` cycles later than a
direct target would.

The timing bus enters at the top instance's ``n_tim_*`` from the chip's
timing source. Each instance registers it once, starts its symbol at the
registered sync and passes it south, so each instance starts one ``clk``
cycle after the one north of it. The last instance's ``s_tim_*`` outputs are
left open.

``inst_id[2:0]`` is a static strap on the west edge. Each instance must get
its own value from 0 to 5. ``paddr[15:12]`` selects the instance and
``paddr[11:2]`` the register. The instance strapped to 0 also refuses
instance numbers 6 to 15 with ``pslverr``, so every address of the chain
ends. The register map is in the interface specification (Register map).

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each must be held low for at least 16 ``pclk`` periods (128 ns) with both
clocks running. Either can come alone and in either order, because the APB
bridge neither replays nor loses an access across a reset of one side. Each
passes through four flops of its domain, and the core reset is brought into
``pclk`` through two more. While either domain of an instance is in reset,
its APB target answers every access addressed to it with ``pslverr``. The
hop registers of the APB chain and the timing bus have no reset, so a reset
of one instance never cuts the column. In ``test_mode`` the reset chains are
bypassed.

Scan
----

The block has eight scan chains, each from ``scan_in[k]`` to
``scan_out[k]`` on the west edge. ``scan_en`` selects shift, and
``test_mode`` bypasses the reset chains. The clock gates take ``scan_en`` on
their test enable, so in capture they follow their functional enables. Both
must be low in functional operation. Shift is timed at 10 ns on both clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 2,382 or 2,383 each (chain 6 has 2,383), 16,675 in all
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 175

The chains are stitched by location after global placement and stitched
again in clock-tree order once the tree is built. The ``clk`` registers are
taken in one walk of their tree (a buffer's own registers, then its
branches, nearest first) and the walk is cut into chains 0 to 6 of about
equal length. Chain 7 holds every ``pclk`` register, in a walk of its own
tree. Consecutive registers of a chain therefore share all but the last
levels of their clock path. No chain ends on the first stage of a
synchronizer. The kit's scan flops have a QN output only, which the
patterns must allow for, and the own scan check flushes every chain on the
final netlist. The spare flops (below) are on no chain.

Spare cells and metal revisions
-------------------------------

The block carries 1,368 spare cells in 72 islands for fixes in metal
alone. 64 islands stand on a 30 um grid over the standard-cell rows, off the
macros and their halos, and 8 more stand at a 12 um pitch over the register
file, whose STATUS and counter flops are the likeliest to take a patch. No
row site lies farther than 22.6 um from an island's centre. Every island
holds the same 19 cells, all LVT, so that a patch gate is as fast as the
logic around it:

.. list-table::
   :header-rows: 1

   * - Cells in each island
     - Names
   * - 2 ``NAND2x1``, 2 ``NOR2x1``, 2 ``INVx1``
     - ``spare_iNNN_nand2_0``, ``_1``; ``_nor2_0``, ``_1``; ``_inv_0``, ``_1``
   * - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO22x1``,
       ``XOR2x1``, ``BUFx2``
     - ``spare_iNNN_and2_0``, ``_or2_0``, ``_ao21_0``, ``_oa21_0``,
       ``_ao22_0``, ``_xor2_0``, ``_buf_0``
   * - 2 ``SDFHx1``, the design's register
     - ``spare_iNNN_dff_0``, ``_1``
   * - ``TIEHIx1``, ``TIELOx1``, free for a revision bit
     - ``spare_iNNN_tiehi_0``, ``_tielo_0``
   * - 2 ``TIELOx1`` that tie the inputs
     - ``spare_iNNN_tie_gates`` on net ``spare_iNNN_gates_low``,
       ``spare_iNNN_tie_flops`` on net ``spare_iNNN_flops_low``

Every input of a spare gate is on its island's ``gates_low`` net, and the
flops' D, SI, SE and clock pins on its ``flops_low`` net, so no spare is a
clock sink and none toggles. Every output is open. The spares are in the
netlist view under these names, and they are timed as unclocked registers
with no path, which the chip's timing can ignore.

A metal-only revision takes a gate from the nearest island that holds its
kind, moves its inputs from the tie net to the signals that it needs and
wires its output to its load. The base layers stay as they are, and the chip
keeps the same six instances. The first such revision is planned with an OR2
at each STATUS flop's D, an AO21 at each counter's bit 0 and the revision
field raised to 2. ``make own-spare-reach`` assigns its 18 gates
(scripts/own/spare_patches.toml) to distinct spares, nearest first, on the
finished block, and fails if one lies farther than 40 um from the cell that
it feeds. On the release run's block the farthest is 25.7 um (the OR2 at
STATUS bit 7).

Revision field
~~~~~~~~~~~~~~

``ID[7:0]`` is the revision field. Each bit is driven by a tie cell of its
own, ``u_regs/u_revision_0`` (``TIEHIx1``) to ``u_regs/u_revision_7``
(``TIELOx1``), whose net feeds one read-back cell and nothing else. The
first die reads 0x01. A metal revision flips a bit by moving that
read-back cell's input to a spare tie cell of the other kind nearby
(``spare_iNNN_tiehi_0`` for a 0 that becomes 1, ``spare_iNNN_tielo_0`` for a
1 that becomes 0) and leaving the old tie cell without a load. Version 2
(0x46480002) flips bits 0 and 1.

Islands
~~~~~~~

.. include:: spare_islands.rst

Supply
------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.
Its supply pins are the straps of its mesh on M9 and M8. The M9 straps run
north to south across the full height. Each net has one strap every 6 um;
the straps are 1.8 um wide, and each VDD strap lies 3 um east of a VSS strap
(the first VSS strap spans x = 1.18 to 2.98 um, the first VDD strap 4.18 to
5.98 um). The M8 straps below them run east to west at the same pitch and
width. The M9 straps end about 1.1 um and the M8 straps at least 1.18 um
inside the die, so the grids of neighbouring instances are not joined and
every instance is fed by its own bumps.

Bump map
--------

The block assumes that the chip's bumps land on its M9 straps through pads of
16 um at a pitch of 50 um. Each instance carries the same 24 bumps, in four
columns and six rows, and the columns alternate between VDD and VSS. A 16 um
pad wholly covers every strap whose centre lies within 7.1 um of its own, so
at the 6 um strap pitch each pad covers two or three straps of its net
wherever it lands. The map centres the columns on the die.

.. list-table::
   :header-rows: 1

   * - Column
     - x of the bump centres
     - Net
   * - 1
     - 25.520 um
     - VDD
   * - 2
     - 75.520 um
     - VSS
   * - 3
     - 125.520 um
     - VDD
   * - 4
     - 175.520 um
     - VSS

The rows are at y = 35.181 um and then every 50 um up to 285.181 um, in the
block's own coordinates. In the column the bump rows therefore repeat with
the instance pitch of 320.362 um, and the last row of one instance and the
first row of the next are 70.362 um apart.

A chip-wide array at a uniform 50 um pitch does not meet this map, because
the instance pitch is 20.362 um off a multiple of 50 um. Such an array meets
each of the six instances at a different phase in y (its columns can still
be aligned in x). The drop at those phases is below.

.. list-table::
   :header-rows: 1

   * - Row phase (um)
     - Instance
     - South edge to first row (um)
     - Last row to north edge (um)
     - Drop on VDD
     - Drop on VSS
   * - 3.733
     - 4
     - 53.733
     - 16.629
     - 1.85%
     - 2.04%
   * - 7.999
     - none; the row farthest from the south edge
     - 57.999
     - 12.363
     - 1.93%
     - 2.04%
   * - 12.363
     - none; the row farthest from the north edge
     - 12.363
     - 57.999
     - 1.88%
     - 2.07%
   * - 14.819
     - 1
     - 14.819
     - 55.543
     - 1.88%
     - 2.08%
   * - 24.095
     - 3
     - 24.095
     - 46.267
     - 1.91%
     - 2.07%
   * - 33.371
     - 5
     - 33.371
     - 36.991
     - 1.88%
     - 2.07%
   * - 35.181
     - 0 (the block's own map)
     - 35.181
     - 35.181
     - 1.88%
     - 2.07%
   * - 44.457
     - 2
     - 44.457
     - 25.905
     - 1.86%
     - 2.04%

Each phase has six rows of pads, and the instances are counted from the
one whose rows fall on the block's own map (phase 35.181 um); instance
``k`` sees the phase ``(35.181 - 320.362 k) mod 50`` um. A pad cut by the
north or south edge is left out. The two phases that put a row as far as
the pitch allows from the south or the north edge bound what any other
placement of the array can give.

The run is ``make bump-phases`` on the release run's finished block: the
power and drop checks, one configuration a phase, 87.1 mW at SS in every
run. Every phase stays under the 3% limit: at worst 1.93% on VDD at the
bounding phase 7.999 um and 2.08% on VSS at instance 1, and among the six
instances at most 1.91% on VDD (instance 3) and 2.08% on VSS (release 1.2:
1.93% and 1.92% at the bounding phase, 1.78% and 1.91% among the instances).
The spread over the phases is small (1.85 to 1.93% on VDD, 2.04 to 2.08% on
VSS). The block therefore needs no bump map of its own: a chip-wide array at
a 50 um pitch with its columns on the block's column positions serves every
instance of the column, whatever its phase in y. These figures rest on the
typical-only SRAM views and are estimates.

The feed points of the drop analysis are generated from the layout by
``scripts/bump_sources.py`` into ``signoff/fhgw.bumps.toml``, which the
sign-off configuration includes. They lie on the M9 straps under each pad,
one strap width apart. The script must be rerun whenever the grid or the
outline changes, and it stops if a pad no longer lies over a strap of its
net.

Power and drop
--------------

The static drop limit of the specification is 3% of the supply on each rail
(18.9 mV at 0.63 V). It is judged at the slow corner in the functional mode,
with the activity of the testbench's workload run over its second symbol
(55.05 to 103.275 us of simulated time), in which the 24 transforms run back
to back. The statement of work gives the SRAM macros' powers for the drop
analysis:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Power each
   * - fakeram7_2048x39
     - 5
     - 3 mW
   * - fakeram7_256x256
     - 1
     - 6 mW
   * - fakeram7_64x256
     - 1
     - 3 mW

These add to 24 mW. The sign-off's power check takes the macros' power from
their Liberty views at the workload's activity instead, which came to
45.3 mW in the release run, the larger figure and so the more pessimistic
for drop. The release run gave the block 87.1 mW at SS (release 1.2:
87.2 mW), about 138 mA per instance at 0.63 V and 0.83 A for the column,
and a static drop of 1.88% on VDD and 2.07% on VSS with the block's own
bump map, both at the same point near the middle of the block (100.0,
208.7 um); release 1.2's run read 1.60% and 1.77% with the same grid and
bump map, and the cause of the rise was not traced. These figures rest on
the typical-only SRAM views, so they are estimates.

The limit covers the block's own grid from the bumps down. The drop in the
package and in the chip's bump and redistribution layers comes on top of it
and is the chip's to budget.
