Integration notes
=================

Forcola-FHGW is an ASAP7 hard macro of 201.036 x 320.362 um that stands six
times in a column on the chip, one instance per radio. The instances abut at
their north and south edges, where the APB chain and the timing bus pass from
one to the next, so the column is 1,922.172 um tall and one block wide. Every
instance is the same layout in the same orientation (R0). The section and
weight streams enter on the west edge from the packet engine at the column's
end, and the samples leave on the east edge to the CPRI mapper.

Supply
------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.
Its supply pins are the M9 straps of its grid, which run north to south
across the full height. Each net has one strap every 6 um; the straps are
1.8 um wide, and each VDD strap lies 3 um east of a VSS strap (the first VSS
strap spans x = 1.18 to 2.98 um, the first VDD strap 4.18 to 5.98 um). The
M8 straps below them run east to west at the same pitch and width. The M9
straps end 1.2 um inside the die, so the grids of neighbouring instances are
not joined and every instance is fed by its own bumps.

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
first row of the next are 70.362 um apart. A chip-wide array at a uniform
50 um pitch does not meet this map, because the block's height is no multiple
of the pitch.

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
to back. The SRAM macros are taken at their stated powers.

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

The macros alone draw 24 mW, or 38 mA per instance at 0.63 V and 229 mA for
the column. In the second full pass (runs/, Second full pass) the sign-off
run gave the block 109.2 mW at SS, about 173 mA per instance and 1.04 A for
the column, and a static drop of 2.28% on VDD (14.3 mV) and 2.11% on VSS
(13.3 mV) with the bumps above. These figures rest on the stated macro
powers and the typical-only SRAM views, so they are estimates, and the
block is not yet signed off.

The limit covers the block's own grid from the bumps down. The drop in the
package and in the chip's bump and redistribution layers comes on top of it
and is the chip's to budget.
