..
   ===========================================================================
   mask_check.rst : mask comparison of release 2.2 against release 2.1
   ===========================================================================

Mask Check of the Metal-Only ECO
################################

Release 2.2 is a metal-only ECO of release 2.1's routed top ``ribble_sce``.
Only M1 to M4 and the vias V1 to V3 may change. Every other layer, the pod
cell ``ribble_pod`` and the placement of every cell instance must stay as in
release 2.1. ``make check-masks`` compares the two merged top GDS files with
``scripts/check_masks.py`` in KLayout's Python module and passes only when
these rules hold. Release 2.2's GDS did not exist yet, so the check was run on
release 2.1's GDS against itself and against scratch copies with one fault
each.

1 Check
=======

The layer names are read at run time from the kit's KLayout layer properties
and technology files (``$FLOW_HOME/platforms/asap7/KLayout``). A layer is
allowed by its name, so every datatype of M1 (drawing, pin, label) counts as
M1. Every layer and datatype of either file is compared flattened under the
top. Polygons are compared by a hierarchical XOR in KLayout's deep mode, one
layer at a time in 4 processes, and texts by string and position. The shape
and text counts are taken from each cell's own shapes times its number of
placements. A layer differs when its XOR area is not zero, when a text was
added, removed or renamed, or when a count changed.

The placements in the top (cell, transformation and array) are compared as
multisets. An added and a removed placement of the same cell are paired into
a move, nearest first. Cells drawn on allowed layers alone, such as the
router's via cells (``VIA_VIA12``), are wiring and may be added or removed
with the routes, because the layer XOR already covers their shapes. Every
cell below the top is compared by name with its own shapes per layer and its
own placements.

The check fails on each of the conditions in the table below, and otherwise
passes with exit code 0 and the line ``Mask check: PASS``.

=========================================== ====================================
Condition                                   Verdict line
=========================================== ====================================
layer outside the allowed set differs       ``FAIL (layers outside ...)``
layer without a name in the map differs     ``FAIL (unnamed layers differ ...)``
placement added, removed or moved           ``FAIL (instances changed ...)``
cell definition differs, except wiring      ``FAIL (cell definitions differ ...)``
missing or unreadable file, no top cell,    ``FAIL (cannot run: ...)``
unknown allowed name, missing kit file,
no shapes in either file, a crash
=========================================== ====================================

A layer without a name that is equal in both files is listed as a note. The
report lists every layer with its counts and XOR area, every changed layer
with its texts, and up to 100 placements of each kind.

2 Runs
======

Each run compared release 2.1's merged top GDS (``base/6_final.gds`` of the
top's results) with a copy named by its case in section 3. The copies
were written by KLayout from release 2.1's GDS with one fault each and were
deleted after their run. Each ran with the command below.

.. code-block:: text

   make check-masks MASKS_AFTER=<copy> MASKS_REPORT=<scratch>/<case>.txt

on a machine shared with other runs. KLayout's rewrite of the GDS alone
changes nothing that the check sees, as case (a) shows on every layer but M2.

3 Results
=========

Release 2.1's GDS against itself passed with all 48 layers equal, 610,916
placements in the top and 203 cells below it unchanged, in 112 s (5 s
reading, 76 s for the layers) and 1.3 GB.

.. code-block:: text

   Changed layers

     none
   ...
   Mask check: PASS

The faults and what the check reported are given in the table below.

==== ============================================ ====== ==========================================
Case Fault in the copy                            Time   Report
==== ============================================ ====== ==========================================
a    M2 box of 0.1 x 0.018 um added at 10, 10 um  100 s  PASS, M2 drawing differs by 0.0018 um2,
     in the top                                          1,443,761 to 1,443,762 shapes
b    ``DFFASRHQNx1_ASAP7_75t_L`` at 161.892,      107 s  FAIL, 1 moved (to 161.946, 69.93) and 14
     69.93 um moved one site (0.054 um) right            layers outside the set, from well to
                                                         BOUNDARY, V0 and the text layers included
c    M5 wire of net ``_00284_`` moved 0.024 um    88 s   FAIL, M5 drawing differs by 0.000312 um2
     along its length
d    M3 wire in ``ribble_pod`` widened from       88 s   FAIL, ``ribble_pod`` differs on 30/0 by
     0.018 to 0.020 um                                   0.002058 um2, M3 by 0.008232 um2 flat
e    M5 pin label ``fwd_clk0`` renamed            107 s  FAIL, M5 label differs, text removed and
     ``fwd_clk0_x``                                      added at 45.036, 0.042
==== ============================================ ====== ==========================================

Case (b) also changed M1, M2 and V1 (the cell's pins and pin labels), which
are allowed and listed. The M5 XOR of case (c) is smaller than the shift
times the width at both ends (0.001152 um2), so parts of both ends lie on
other M5 shapes.
Case (d) passes the layer rule, since M3 is allowed, and fails on the pod's
definition alone. In case (b) the verdict line was

.. code-block:: text

   Mask check: FAIL (layers outside the allowed set differ: well drawing (1/0),
   well pin (1/251), fin drawing (2/0), P_SUB pin (3/251), Gate drawing (7/0),
   Active drawing (11/0), Nselect drawing (12/0), Pselect drawing (13/0),
   LIG drawing (16/0), LISD drawing (17/0), V0 drawing (18/0), SDT drawing (88/0),
   LVT drawing (98/0), BOUNDARY drawing (100/0); instances changed: 0 added,
   0 removed, 1 moved)

The cases in the table below ran on small GDS files with a top of two
inverter placements and one via, in under a second each.

========================================== ==========================================
Case                                       Verdict
========================================== ==========================================
via cell placement moved 0.054 um          PASS, V1 listed
layer 300/0 equal in both                  PASS, with a note
layer 300/0 with one shape added           FAIL (unnamed layers differ: 300/0)
M5 label renamed                           FAIL, M5 label (50/2)
no shapes in either file                   FAIL (cannot run: no shapes ...)
second file without ``ribble_sce``         FAIL (cannot run: ... no cell ribble_sce)
second file cut off after 60 bytes         FAIL (cannot run: ... Unexpected end-of-file)
second file missing                        FAIL (cannot run: ... no such file)
``--allowed M1 M10``                       FAIL (cannot run: ... not in the kit's map: M10)
kit folder missing                         FAIL (cannot run: technology ...)
========================================== ==========================================

The default run, with release 2.2's ``eco/6_final.gds`` not yet written,
failed in 4 s with ``cannot run: ... no such file``. The script exits 1 on
every failure, so make stops with an error.

4 Not Checked
=============

Release 2.2's own GDS was not compared, because it does not exist yet. A
file that exists but cannot be read was not tried, since the runs had root
rights. Shape properties (the net names that the GDS writer attaches to
wires) are not compared, as they do not reach the masks. The check allows
any change on M1 to M4 and V1 to V3, the supply rails and pins on them
included, which the Ribble-SCE Integration Notes, section 10, list as fixed.
Those are left to the ECO's sign-off.
