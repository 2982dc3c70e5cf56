r06: layout and deck checks on commit 941a02f
=============================================

``make gds`` from commit 941a02f, then the sign-off command with
``--only drc,lvs,placement,macros,grid,routing,antenna``.

.. code-block:: text

   PASS  placement    3 of 3 items passed, 62 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  antenna      1 of 1 items passed, 129 s
   PASS  macros       15 of 15 items passed, 147 s
   FAIL  lvs          0 of 3 items passed, 232 s
         fail gds/wires: 823145 shapes of the database are missing from the GDS
         fail gds/cells: 363076 cells differ between the GDS and the database
   PASS  routing      6 of 6 items passed, 760 s

The GDS does not hold the database: the merge's log shows the DEF reader
rejecting the routed vias (``Invalid via name: Via1_XY``, ``Via2_YX``), and the
fill cells and special wires are missing too. So lvs did not get to compare
connections. The cause is in the GDS merge script and is open. drc was still
running when the session's work stopped, and has no result.
