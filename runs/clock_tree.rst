Clock tree for clk and pclk
===========================

The tree is built by ``flow/cts.tcl`` from the placed block of run place-c.
The builder is OpenROAD's ``clock_tree_synthesis`` with M5 wire RC for the
clock nets (``set_wire_rc -clock -layer M5``) and ``BUFx12_ASAP7_75t_SL`` as
the only clock buffer. The SRAM clock pins are taken off the net before the
tree is built. The targets are an insertion delay of at most 350 ps and a
skew of at most 80 ps at every corner.

Trials
------

Each trial built the tree alone, without timing repair, and read the
arrival at every register and SRAM clock pin in a session of its own at the
slow corner, without the SDC's derates and with placement-estimated
parasitics on M5 RC. The clock pin's driving cell from the SDC (BUFx4) is
included. Trials A to D ran on the placement of run place-b, E on place-c.
All of them are estimates.

=====  ============================================================  ===========  ===========
Trial  Tree                                                          clk (ps)     pclk (ps)
=====  ============================================================  ===========  ===========
A      builder defaults, LVT buffers, gates on the builder's gate     480 to 591   261 to 363
       tree
B      A with u_datapath_gate taken out and placed at the pin         305 to 495   261 to 363
C      B with SLVT buffers and ``-no_insertion_delay``                258 to 437   232 to 325
D      C with the other 238 gates on a feed of their own from the     266 to 400   232 to 325
       pin
E      D with chains from the pin for late gates and the SRAMs, and   257 to 407   246 to 303
       pclk leaves moved
=====  ============================================================  ===========  ===========

In A, the builder put every clock gate on a tree of its own and balanced all
branches to the deepest one, which was u_datapath_gate with its 8,700
registers. The path to ``u_scheduler/s4_weight_address[4]_reg`` ran through
five buffers to the gate, the gate itself, and eight more buffers below it,
with a leaf net of 17 buffers and 204 ps of slew at its far end::

    241.2 ^ u_datapath_gate/u_icg/CLK (ICGx2_ASAP7_75t_L)
    470.4 ^ clkbuf_6_42_0_gclk/Y (BUFx12_ASAP7_75t_L)
    534.4 ^ clkbuf_leaf_194_gclk/A (BUFx12_ASAP7_75t_L)
    590.9 ^ clkbuf_leaf_194_gclk/Y (BUFx12_ASAP7_75t_L)

The fix was to give the datapath gate its own tree from the pin. The gate is
placed at the clk pin, taken off the clk net while the builder runs, and
named as a source by a generated clock that exists only in that session.
Its registers then arrive at 280 to 320 ps. Options that only changed the
builder's clustering (``-macro_clustering_size``, ``-sink_clustering_size``,
``-obstruction_aware``, ``-delay_buffer_derate``) gave the same figures as A,
and ``repair_clock_nets`` made the tree slower.

With the other gates as sinks of the register tree (C), a gate's own tree
starts at the registers' arrival and its registers end 60 to 130 ps later.
A separate feed from the pin (D) brought the gates' clock pins to about
250 ps. What remains late are the gates with deep trees of their own: the
twelve PRB map rows (100 registers over 140 um), the slot tables and the
two delay-line staging gates (256 registers each). E gives each such gate,
and each SRAM clock pin, a buffer chain from a trunk buffer at the pin, with
one buffer every 60 um and extra buffers at the pin where the chain ends
early. This brought the SRAM clock pins from 380 to 444 ps, with up to
327 ps of slew, to 275 to 334 ps with 25 ps of slew, and most registers to
300 to 340 ps. The two staging gates still end at 360 to 407 ps, since their
route alone is slower than the target.

Moving gates and leaf buffers to earlier nets of the same tree was tried as
well. It put too many loads on some trunk nets, and the tree became slower
(up to 515 ps), so only the pclk leaves are moved that way.

Stage results
-------------

Both runs repaired setup at the slow corner and hold at the fast corner
(15 ps margin, scan enable free) after the tree, with placement-estimated
parasitics. ``make own-clock-tree`` measured each database with the
platform's default clock wire RC (51 ohm/um) and is therefore more
pessimistic than the trials.

===============================  ===========  ===========  ===========
Figure                           cts-1 (D)    cts-2 (E)    cts-3 (E)
===============================  ===========  ===========  ===========
Setup WNS before repair (ps)     -122.1       -133.1       -139.9
Hold WNS before repair (ps)      -107.0       -90.4        -90.7
Setup WNS after repair (ps)      -0.5         -0.7         0.0
Hold WNS after repair (ps)       -92.8        -74.8        -74.9
Hold TNS after repair (ps)       -32,992      -30,454      -16,677
Hold buffers                     14,834       14,043       15,205
Cells                            90,317       89,903       91,135
own-clock-tree insertion (ps)    530.1        refused      507.1
own-clock-tree skew (ps)         221.4        refused      191.8
===============================  ===========  ===========  ===========

The project's clock-tree check refused cts-2 because its single trunk
buffer at the pin drove 74 chains, more than the 64 clock pins it allows on
one net of a built tree. cts-3 gives each 24 chains a trunk buffer of its
own. The check's worst figures for cts-3 are at the slow corner for clk
(321.7 to 507.1 ps) and pclk (288.9 to 355.1 ps, skew 66.2 ps). At TT the
skew of clk is 185.3 ps and at FF 191.8 ps.

In cts-1 the worst hold path ended at an SRAM address pin, whose clock came
through a 109 ps wire from a hook on the gate feed. In cts-2 and cts-3 the SRAM paths
are gone from the worst list, and the worst hold paths are scan shifts into
the staging registers of ``u_large_lines``, whose clock is 100 ps later
than the datapath registers that feed their scan inputs. The hold repair
stops after one buffer on each of these paths (RSZ-0064).

Open
----

The insertion and skew targets are not met by either run. The clock-tree
figures after routing are in the routing record.
