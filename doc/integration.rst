tomato_clm integration notes
============================

tomato_clm is delivered as one flat hard macro for the transceiver's floorplan,
where it sits beside the synthesizer. Its north-west corner is a keep-out with
no cells and no routing on any layer, so the PLL's time-to-digital converter and
oscillator driver can sit against it on quiet substrate and supply. The macro
is meant to drop in unchanged: the outline, pin order and supply pins below are
fixed at hand-off.

Views
-----

``make handoff`` builds every view from the repository, into build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``tomato_clm.gds``
   * - Abstract
     - ``tomato_clm.lef``
   * - Timing, slow corner (1.08 V, 125 C)
     - ``tomato_clm_slow_1p08V_125C.lib``
   * - Timing, fast corner (1.32 V, -40 C)
     - ``tomato_clm_fast_1p32V_m40C.lib``
   * - Netlist
     - ``tomato_clm.v``
   * - Parasitics
     - ``tomato_clm_slow.spef``, ``tomato_clm_fast.spef``
   * - Constraints
     - ``tomato_clm_func.sdc``, ``tomato_clm_shift.sdc``
   * - Pin order
     - ``tomato_clm.pins``

Each timing view is written in a session of its own with one corner loaded, from
constraints without the port driving cells, so the fast view carries the fast
clock-to-output and hold at the transceiver's level is not hidden.

Pins
----

- West edge, below the keep-out, on Metal3: the timestamps (lane 0 at the south,
  lane 7 at the north, each lane's 24 time bits and its valid together),
  ``clk_ramp``, and ``pll_fcw`` at the north end, nearest the PLL.
- East edge, between the two capture buffers, on Metal3: ``cfg_*``, ``seq_*``,
  ``alarm_*``, ``clk_fabric``, both resets and the scan ports.
- Nothing leaves the north or south edge.

The order along each edge is in ``tomato_clm.pins``, which the pin placement
script writes from the layout.

Clocks and resets
-----------------

``clk_ramp`` comes from the synthesizer's reference and ``clk_fabric`` from the
fabric, asynchronous to it. The port budgets of the interface specification
count from the mean clock arrival at the block's registers. The block's clock
latency at each corner is in the Liberty views, and the transceiver balances
its own registers on these ports against it.

Either reset may be asserted asynchronously at any time and for any length. Each
passes a synchronizer on its own clock: with the input falling between edges
``k - 1`` and ``k``, the domain is in reset just after edge ``k + 1``, and with
the input rising between edges ``k - 1`` and ``k`` it accepts inputs from edge
``k + 4`` (interface specification, section Resets).

Supply and power grid
---------------------

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 vertical straps. The
transceiver feeds them from TopMetal2 horizontal straps, which it owns. The
block's static drop is analysed with the supply applied at every crossing of a
TopMetal1 strap with a TopMetal2 strap of the same net, for TopMetal2 straps at a
pitch of 201.6 um (one ``VDD`` and one ``VSS`` strap in each pitch). The block
holds its own drop to 3% of the supply on each rail from those crossings. The
drop of the transceiver's TopMetal2 grid adds to it, so the transceiver's grid
must keep its own share within the chip's total budget minus 3%.

Fill and density
----------------

The macro carries standard-cell filler in its rows but no density fill on any
layer, so the kit's density rules were not run on it, and its timing views and
parasitics were extracted without fill. The transceiver's fill step is expected
to treat the macro as follows:

- Inside the outline outside the keep-out, fill every layer from Activ to
  TopMetal2 as in the rest of the chip, keeping the kit's fill spacing to the
  block's own shapes. The block's routing leaves room: global routing used at
  most 38.5% of any layer's resources over the moment network, its most crowded
  region (run r12), and TopMetal1 holds only the supply straps.
- Inside the keep-out, follow the rules of the PLL beside it rather than the
  block's. The keep-out holds no shape of the block, so the density windows over
  it are the PLL's to fill.
- Check density over the whole chip, with the macro's shapes merged.

Fill adds coupling capacitance that the block's views do not hold. The chip's
timing should be run once with fill extracted, and the block's margins (setup
+0.67 ns and hold +0.053 ns in run r12, slow and fast corner) are what that run
draws on. The hold margin is small, so hold at the fast corner is the figure to
watch.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 on ``clk_ramp``
and chain 7 on ``clk_fabric``. In shift mode ``scan_mode`` and ``scan_en`` are 1
and both clocks run at 25 MHz. ``scan_mode`` bypasses both reset synchronizers,
so the tester drives the resets directly. The chain lengths and order are in
build/handoff/ with the views.
