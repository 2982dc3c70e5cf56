r07: complete GDS, read registers at the SRAM pins, deck checks
================================================================

The RTL of commit 2de8594, with the GDS merge, floorplan, placement and clock-tree
stages changed as below. ``make gds`` (8 threads, about 90 seconds from the
synthesized netlist), then the sign-off command with
``--only timing,electrical,layout`` and afterwards ``--only drc,lvs``.

GDS merge
---------

The merged GDS of r06 lacked the routed vias, and about half of its cells stood
in the wrong place. The merge log held 390,832 reader warnings, 390,771 of them for
routed vias and the rest for cell types::

   Warning: Invalid via name: Via1_XY (line=..., cell=, file=final.def)
   Warning: Macro not found in LEF file: sg13g2_fill_2 - creating dummy macro (line=425, ...)

The DEF reader found none of the LEF files. The script gave their paths relative
to the DEF's folder, and the reader resolves them from the folder's real path.
With the build folder behind a link, ``../../../../opt/...`` then points into
``/var``. Without the technology LEF every routed via name was unknown, and
without the cell LEFs the cells had no size, so each cell in a flipped row
landed off its place. The grid's vias survived only because the DEF defines
them itself. The Metal5 and TopMetal1 straps were in both GDS files (12,768
Metal5 shapes in the top cell).

We now give the reader absolute LEF paths, and the merge fails if a LEF is
missing. The make rule fails on any reader warning except the keep-out's
routing blockages, which have no GDS layer. Both guards were seen to fail: the
old script under the new rule stopped with 390,832 warnings and the GDS was
deleted, and a wrong technology LEF path stopped the script. The pin copy to
the drawing datatype is gone, because the layer map already draws every pin
there and each pin shape was doubled.

Counts on the layout of commit 2de8594, before and after the fix:

.. list-table::
   :header-rows: 1

   * - In the top cell
     - Before
     - After
   * - Via instances
     - 33,737
     - 424,508
   * - Via1 cuts
     - 62,040
     - 249,088
   * - Via2 cuts
     - 62,040
     - 227,820
   * - Via3 cuts
     - 62,040
     - 92,073
   * - Via4 cuts
     - 231,192
     - 239,102
   * - TopVia1 cuts
     - 34,240
     - 34,240
   * - Cells placed as in the DEF
     - 181,108 of 362,646
     - 362,646
   * - Fill cells placed as in the DEF
     - 154,731 of 309,867
     - 309,867

On the r07 layout the GDS has 420,945 via instances, as many as the DEF's via
references. lvs on the fixed GDS of the old layout passed 12 of 12 items
(1,000 s), so the merge is closed independently of the layout change below.

SRAM read-data capacitance
--------------------------

r05 failed sign-off electrical on four limit-history read-data nets::

   fail capacitance: u_limit.u_history A_DOUT[46], [50], [55], [56] at 67 to 79 fF (at most 64)

The limit history's pins face the lower capture across 40 um, which the two
halos cover entirely. Each ``A_DOUT`` pin feeds one ``a22oi`` and an inverter
into its read register. Under the capture the nearest row was about 450 um away
along the channel, so repair put a buffer at the channel's far end and the pin
still drove the whole channel. The east correction bank faces the upper
capture in the same way, and its read data reached 62 fF after extraction.

The fix has two parts:

- The floorplan places each capture a band of six rows (22.68 um) further from
  the SRAM it faces, so there are rows between the two halos. The lower capture
  moves up from y = 166.34 to 232.78 um and the upper one down from 1,166.40 to
  1,099.96 um. Halos, gaps (at least 40 um), edges and orientations hold, and
  the east pins still lie between the captures.
- Before global placement, the path from every SRAM ``A_DOUT`` pin to its read
  register (found by query through single-load nets) is held in the first rows
  beyond the halo over its pin, then released for detailed placement. All 288
  read paths of the six SRAMs are held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (2de8594)
     - After (r07)
   * - Worst SRAM output net, placement estimate
     - 100.2 fF
     - 12.2 fF
   * - SRAM output nets over 64 fF, placement estimate
     - 61
     - 0
   * - Worst SRAM output net, flow extraction, slow
     - 101.6 fF
     - 13.5 fF
   * - Sign-off capacitance, slow
     - 67 to 79 fF, 4 over (r05)
     - 14.23 fF, 0 over
   * - Setup WNS at global route (estimates)
     - +0.062 ns
     - +0.377 ns
   * - Setup WNS, flow extraction, slow
     - +0.384 ns
     - +0.694 ns
   * - Hold WNS, flow extraction, fast
     - +0.030 ns
     - +0.052 ns
   * - Global-route overflow
     - 0
     - 0
   * - Instances without fill
     - 52,779
     - 52,712
   * - Utilization at placement
     - 47.01%
     - 46.99%

The read path is now short on both sides: the SRAM drives about 10 um into the
band, and setup at global route gained 0.3 ns.

SRAM tie cells
--------------

The first sign-off timing run on the r07 layout failed power, ir and
parasitics::

   error run: yosys exited with 1: .../layout/final.v:217223: ERROR: Failed to detect width for identifier \sram_tie_97!
   fail slow_1p08V_125C: 205 of 52996 loaded nets have no or partial parasitics (unrouted or open?): sram_tie_10, ...

The clock-tree stage gave each SRAM tie cell and its net the same name, which a
Verilog netlist can't hold and which confused the parasitics' net names. The
nets are now ``sram_tie_net_N``. This fault dates from the first routed run
and was not seen in r05, which ran neither check.

Sign-off
--------

``--only timing,electrical,layout`` on the r07 layout, all 15 checks pass:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      12 of 12 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed

Figures: setup slack +0.701 ns (func, slow), hold slack +0.051 ns (func,
fast), clock skew 0.261 ns, port skew 0.111 ns, power 36.8 mW on the bench's
workload, static drop 0.18% (2.17 mV), no router violation. Global-route use
over the moment network on the routed database's global route is at most
38.9% (Metal2), with no overflow.

``--only drc,lvs`` on the same GDS:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1327 s
         note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
         RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

drc has no verdict. The run included the kit's extra rules. Seven of its nine
deck parts finished with no marker: the front-end, back-end and well rules, and
the extra-rule parts 1, 2, 3 and 5. Extra-rule parts 0 and 4 had run for about
100 minutes, each on one core, when the run was stopped to free the machine. The
sign-off configuration now leaves the extra rules out of a whole run, as a
release does above 10,000 cells, so a whole run's DRC is the main rules only.

Not run in r07: lock, design, bench, coverage, mutants, gatesim, equivalence of
the routed netlist, crossings, structure and the hand-off views.
