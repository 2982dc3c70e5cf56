tomato_clm integration notes
============================

tomato_clm is delivered as one flat hard macro for the transceiver's floorplan,
where it sits beside the synthesizer. Its north-west corner is a keep-out with
no cells and no routing, so the PLL's time-to-digital converter and oscillator
driver can sit against it on quiet substrate and supply. The macro is meant to
drop in unchanged: the outline, pin order and supply pins below are fixed at
hand-off.

Views
-----

``make ECO=item_record handoff`` builds every view of release 1.5 from the
item_record layout's routed database into build/eco/item_record/handoff/
(``make ECO=ramp_reset handoff`` and ``make ECO=held_start handoff`` do the
same for releases 1.4 and 1.3, and ``make handoff`` for the layout released in
1.1, into build/handoff/). The views that the transceiver reads at integration are also
committed under handoff/, and every whole sign-off run proves them equal to the
ones it has just built. Each starts with a line saying that make handoff
generated it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Committed
     - How it is made
   * - Abstract
     - ``tomato_clm.lef``
     - yes
     - from the routed database, every routing layer up to TopMetal1 closed
       over the whole outline, pins with their antenna figures
   * - Timing, slow corner (1.08 V, 125 C)
     - ``tomato_clm_slow_1p08V_125C.lib``
     - yes
     - func constraints, slow libraries and the slow extraction only, port
       driving cells left out
   * - Timing, fast corner (1.32 V, -40 C)
     - ``tomato_clm_fast_1p32V_m40C.lib``
     - yes
     - the same with the fast libraries and extraction, in a session of its own
   * - Constraints
     - ``tomato_clm_func.sdc``, ``tomato_clm_shift.sdc``
     - yes
     - each mode's constraints as the timer holds them on the routed layout,
       port budgets referred to the built clock trees
   * - Pin order
     - ``tomato_clm.pins``
     - yes
     - from the layout, see Pins
   * - Layout
     - ``tomato_clm.gds``
     - no
     - the routed DEF merged with the kit's cell and SRAM layouts
   * - Netlist
     - ``tomato_clm.v``
     - no
     - the routed netlist, scan chains stitched
   * - Parasitics
     - ``tomato_clm_slow.spef``, ``tomato_clm_fast.spef``
     - no
     - the flow's extraction at each corner
   * - Scan chains
     - ``tomato_clm.scan``
     - no
     - each chain's clock, ports, length and flops in shift order
   * - Spare cells
     - ``tomato_clm.spares``
     - yes
     - every spare cell with its place, and the net it drives if a change has
       taken it (from release 1.3)

Each timing view is written with one corner loaded, so the fast view carries
the fast clock to output and hold at the transceiver's level is not hidden. The
port driving cells belong to the level above, so they are left out of the
constraints that the views are written from. The Liberty views model the
boundary only: setup and hold at each input, clock to output at each output,
and the clock tree's insertion delay. The block's internal paths are signed off
in the block and are not in the views.

Pins
----

Every signal pin is a 0.72 um by 0.20 um rectangle on Metal3 at the macro's
edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - From the south, um
     - Pitch, um
     - Contents
   * - west, below the keep-out
     - 229
     - 27.72 to 924.84
     - 3.78 and 4.20
     - the timestamps (lane 0 at the south, each lane's 24 time bits and its
       valid together), ``clk_ramp``, and ``pll_fcw`` at the north end,
       nearest the PLL
   * - east, between the two capture buffers
     - 97
     - 371.70 to 1087.38
     - 7.14 and 7.56
     - ``cfg_*``, ``seq_*``, ``alarm_*``, ``clk_fabric``, both resets and the
       scan ports

Nothing leaves the north or south edge. ``tomato_clm.pins`` gives the exact
places, one pin a line after a comment header: the edge, the pin's rank along
that edge (south to north), its name, its layer and the x and y of its centre in
um in the macro's frame (origin at the south-west corner).

Keep-out
--------

The keep-out covers x from 0 to 613.92 um and y from 945.00 to 1459.08 um in
the macro's frame, 30% of the width by 35% of the height. It holds no cell, no
row, no power grid and no wire of the block. The layout carries placement and
routing blockages over it on Metal1 to TopMetal1. The LEF closes Metal1 to
TopMetal1 over the whole outline, the keep-out included, so the transceiver can
place nothing inside the outline and can route over it on TopMetal2 only. The
PLL's cells belong against the outline's north-west edges.

Clocks and resets
-----------------

``clk_ramp`` comes from the synthesizer's reference and ``clk_fabric`` from the
fabric, asynchronous to it. The port budgets of the interface specification
count from the mean clock arrival at the block's registers. The Liberty views
carry each clock's insertion delay from the pin to the registers, as minimum and
maximum clock tree paths. At the smallest input slew of their tables:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner, min and max (ns)
     - Fast corner, min and max (ns)
   * - ``clk_ramp``
     - 1.262, 1.480
     - 0.550, 0.655
   * - ``clk_fabric``
     - 0.977, 1.031
     - 0.422, 0.462

The transceiver's tree must deliver each clock to the pin earlier than to its
own registers on the same interface by about these delays, so that the port
budgets hold as specified. Hold at the transceiver's level is judged with the
fast view.

Either reset may be asserted asynchronously at any time and for any length.
Each passes a synchronizer on its own clock: with the input falling between
edges ``k - 1`` and ``k``, the domain is in reset just after edge ``k + 1``, and
with the input rising between edges ``k - 1`` and ``k`` it accepts inputs from
edge ``k + 4`` (interface specification, section Resets).

The chirp sequencer must raise ``seq_chirp_start`` on at most 8 of any 19
consecutive edges (interface specification, section Sequencer and ramp). From
release 1.3 the rule bounds only the update deadline, and a longer or stuck
start drops at most the update in progress (section Held chirp start below). In
releases 1.0 to 1.2 a start held longer while an update runs can make the update
lose increments, in both tomato_clm and tomato_clm_c3 (design review DR-26 and
DR-35).

In func, ``scan_mode``, ``scan_en`` and every ``scan_in`` must be held at 0. The
SRAMs' built-in self-test pins are tied inside the block (BIST enable, clock,
enables, address, data and mask at 0, ``A_DLY`` at 1), so the macro offers no
memory test port.

Supply and power grid
---------------------

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 vertical straps, 5.0 um
wide, 20 of each net. Straps of the two nets alternate every 50.4 um, so each
net has a strap every 100.8 um: the first ``VSS`` strap's left edge is at
x = 55.58 um and the first ``VDD`` strap's at 105.98 um. The six straps of each
net west of x = 614 um end at y = 943.36 um, below the keep-out, and the others
run the full height. The LEF gives every strap.

The transceiver feeds the straps from TopMetal2 horizontal straps, which it
owns. The block's static drop is analysed with the supply applied at every
crossing of a TopMetal1 strap with a TopMetal2 strap of the same net, for
TopMetal2 straps at a pitch of 201.6 um (``VDD`` at 50.4 um and ``VSS`` at 151.2
um in each pitch). The block holds its own drop to 1.5% of the supply on each
rail from those crossings, its share of the 3% budget, and measured 0.12%
(1.48 mV) on the workload in run r14, with the SRAMs' access power in, and
0.123% on the layouts of release 1.3 (run r26) and release 1.4 (run r32). The
block takes 36.6 mW on that workload at the typical corner (36.64 mW in release
1.3, 36.73 mW in release 1.4), 8.1 to 8.2 mW of it in the clock network and
0.60 mW in the SRAMs' accesses, which is an estimate from their datasheets (specification, section
Power). The drop of the transceiver's TopMetal2 grid
adds to it, so the transceiver's grid must keep its own drop to the other 1.5%
per rail at the block's straps.

Antennas
--------

Every signal input except the two clocks (251 pins) has an antenna diode beside
its pin inside the block, for the wire that reaches it from outside. The LEF gives each
pin its antenna figures: gate area, diffusion area where a diode or driver
stands, and the partial metal areas inside the block. The transceiver's router
must use these figures when it routes to the pins, and must add its own diodes
where its wires to the clock pins, or to gates that the block's outputs drive,
break the rule. The sign-off antenna check passes on the block itself.

Fill and density
----------------

The macro carries standard-cell filler in its rows but no density fill on any
layer, so the kit's density rules were not run on it, and its timing views and
parasitics were extracted without fill. The transceiver's fill step is expected
to treat the macro as follows:

- Inside the outline outside the keep-out, fill every layer from Activ to
  TopMetal2 as in the rest of the chip, keeping the kit's fill spacing to the
  block's own shapes. The block's routing leaves room: global routing used at
  most 38.0% of any layer's resources over the moment network, its most crowded
  region (run r14), and TopMetal1 holds only the supply straps.
- Inside the keep-out, follow the rules of the PLL beside it rather than the
  block's. The keep-out holds no shape of the block, so the density windows over
  it are the PLL's to fill.
- Check density over the whole chip, with the macro's shapes merged.

Fill adds coupling capacitance that the block's views do not hold. The chip's
timing should be run once with fill extracted, and the block's margins (setup
+0.75 ns and hold +0.087 ns in run r14, slow and fast corner, the same in
release 1.3's run r26 and release 1.4's run r32) are what that run
draws on. The hold margin is small, so hold at the fast corner is the figure to
watch.

Scan
----

In shift mode ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
25 MHz. ``scan_mode`` bypasses every reset synchronizer, so the tester drives
the resets directly. Each ``scan_out`` is gated by ``scan_mode`` and stays low in
func.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - In
     - Out
   * - 0 to 6
     - ``clk_ramp``
     - 928 each, chain 3 929 from release 1.3, chain 2 929 from release 1.4
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``clk_fabric``
     - 375, 379 from release 1.4
     - ``scan_in[7]``
     - ``scan_out[7]``

The order of the flops in each chain is in ``tomato_clm.scan`` with the other
views.

Held chirp start
----------------

From release 1.3 a start held on ``seq_chirp_start`` during an update can no
longer corrupt the correction table. Either the update adds every increment to
its own entry, or, when the held starts' table reads keep it from reading its
entry before the first increment is due, it is dropped whole and leaves the
entry and GAIN as they were (interface specification, section Sequencer and
ramp). ``alarm_update`` is set in both cases. The sequencer's rule, at most 8
starts in any 19 consecutive edges, therefore bounds only the deadline: under it
the table write lands by ``X + 63``, ``seq_update_busy`` falls by ``X + 64``, and
no update is dropped at either order. A start stuck high, for a whole chirp or
longer, drops at most the update in progress, and the block learns again once
the start falls. Releases 1.0 to 1.2 need the same rule for correctness, and
the 8 consecutive edges that their notes gave are not enough (design review
DR-35).

Spare cells and metal-only changes
----------------------------------

Releases 1.3 to 1.5 carry 1,078 spare cells in tomato_clm and 1,120 in
tomato_clm_c3, in groups of 14 with their tie cells (specification, section
Spare cells). Before the held-start fix every point of the core outside the
keep-out and the halos lay within 150 um of a whole group, except 20 raster
points of tomato_clm's read band between capture buffer 1 and correction bank 1
(up to 189 um). The held-start fix spent one group in each design, next to the
update engine, and the ramp-reset fix of release 1.4 six more, around the
configuration unit and the update engine's item acknowledge. The item-record
mend of release 1.5 took two more cells from one of those groups. Points there now
lie up to 307 um (tomato_clm) and 281 um (tomato_clm_c3) from a whole group,
and a change near the configuration unit must take its cells from partly used
groups or from farther away. ``tomato_clm.spares`` lists each spare, and the
net that it drives if a fix has taken it. Free spares have their inputs tied low and their outputs open, and
the free spare flip-flops are held in reset with their clocks tied low and are
in no scan chain, so they switch nothing.

A later logic change can be made in Metal1 to Metal5 and their vias alone, as
the held-start, ramp-reset and item-record changes were:

#. Write the change in the RTL as a patch in eco/, and check it with the
   testbench on a patched copy (``make ECO=NAME function-ci``).
#. Write the layout change as a script on the last routed database, with the
   procedures of eco/spare_logic.tcl: find the registers it touches by name,
   take the nearest free spare of each kind from ``tomato_clm.spares``,
   preferring groups already opened, move the spare's inputs from its tie cell
   to the new nets, and route again the nets whose pins changed. A spare flip-flop takes
   its clock from the nearest leaf net of its clock with a free sink under the
   fanout limit of 8 and its reset from the registers that it joins, and is
   linked into the scan chain of a register on that leaf. Update the chain list.
#. Give the change a sign-off configuration whose ``[frozen]`` table keeps the
   base layers, pins, pin order, outline and ports of the last layout, and whose
   synthesized netlist is the patched RTL synthesized again, so that equivalence
   is proved against the new RTL, and prove the routed netlist equal to the
   patched RTL with ``make ECO=NAME equiv-final``, which names each spare
   flip-flop after the register whose net it drives.
#. Hand off the new views, the spare list among them, and the GDS of the metal
   and via layers.

tomato_clm_c3
-------------

tomato_clm_c3, the block at ``FIT_ORDER`` 3 (specification, section Derivative
tomato_clm_c3), has the same ports, pin order, edges, clocks, modes, supplies and
rules as tomato_clm, and its views are made the same way under its own name
(``make DESIGN=tomato_clm_c3 handoff``, committed as handoff/tomato_clm_c3.*).
Its outline is larger, so it needs a slot of its own in the transceiver's
floorplan, and every figure that follows from the outline moves:

.. list-table::
   :header-rows: 1

   * - Item
     - tomato_clm
     - tomato_clm_c3
   * - Outline
     - 2045.28 x 1459.08 um
     - 2100.96 x 1500.66 um
   * - Keep-out
     - x 0 to 613.92 um, y 945.00 to 1459.08 um
     - x 0 to 630.72 um, y 975.24 to 1500.66 um
   * - TopMetal1 straps
     - 20 ``VDD``, 20 ``VSS``
     - 20 ``VDD``, 21 ``VSS``, at the same x
   * - Straps ending below the keep-out
     - six of each net, at y = 943.36 um
     - six of each net, at y = 973.60 um
   * - Scan chains on ``clk_ramp``
     - 7 x 928 flops, chain 3 929 from release 1.3, chain 2 929 from release
       1.4
     - 7 x 1,010 flops, chain 4 1,011 from release 1.3, chain 3 1,011 from
       release 1.4
   * - ``clk_ramp`` insertion, slow (min, max)
     - 1.262, 1.480 ns
     - 1.217, 1.487 ns
   * - ``clk_ramp`` insertion, fast (min, max)
     - 0.550, 0.655 ns
     - 0.540, 0.687 ns
   * - ``clk_fabric`` insertion, slow (min, max)
     - 0.980, 1.038 ns
     - 0.818, 0.882 ns
   * - ``clk_fabric`` insertion, fast (min, max)
     - 0.423, 0.462 ns
     - 0.359, 0.382 ns

The insertion delays of both designs are those of release 1.5's Liberty views
under handoff/, built from the item_record layouts, read as the first entry (the
smallest input slew) of the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` tables. They equal release 1.4's to the picosecond. Against release 1.3's views, read the same way
and rounded to the picosecond, the ``clk_ramp`` figures are unchanged and the
``clk_fabric`` figures rose by up to 7 ps in tomato_clm and 19 ps in
tomato_clm_c3 (the slow maximum, from 0.863 to 0.882 ns), because the fix hangs
four registers on fabric clock leaves, up to 207 um (tomato_clm) and 269 um
(tomato_clm_c3) from the leaf's driver.
The earliest ``clk_ramp`` arrival is an SRAM clock pin: the derivative's SRAM
clocks lead their own registers by 0.07 to 0.19 ns at the slow corner. The pins
keep their order and edge, but their places scale with the outline, so
tomato_clm_c3.pins gives them. The scan chain
on ``clk_fabric`` keeps 375 flops.
