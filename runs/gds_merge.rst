..
   ===========================================================================
   gds_merge.rst : run G1, top GDS merge with each cell drawn once
   ===========================================================================

Run G1: GDS Merge of the Top
############################

The top's final GDS is written by the finish stage of the flow, which runs
KLayout's ``def2stream.py`` on the top's ``6_final.def`` and then reads every
file of ``GDS_FILES`` into the same layout: the kit's LVT and SLVT cell GDS,
then ``ADDITIONAL_GDS``. In release 1.0 (run C1) ``ADDITIONAL_GDS`` was the
pod's own ``6_final.gds``. Run G1 merged the top again from C1's final
database with the changed merge input, and checked both GDS files against the
kit's cell GDS.

1 Cause
=======

``def2stream.py`` reads each GDS with KLayout's default options, whose cell
conflict mode (``AddToCell``) adds a cell of the file to the cell of the same
name already in the layout.
The pod's GDS defines the 95 kit cells that the pod uses, put there by the
pod's own merge, so each of these cells received the kit's shapes a second
time (``BUFx4_ASAP7_75t_L`` holds 186 shapes, 93 in the kit). The same
happened to the 8 vias that both DEFs define under the same name, such as
``VIA_VIA12``. Each cell was still written once, and the shapes of each copy
lie on each other, so the flattened layout did not change and the sign-off's
DRC and LVS passed. The 58 kit cells that only the top uses were drawn once.

2 Fix
=====

``ADDITIONAL_GDS`` of the top (``flow/ribble_sce/config.mk``) now names
``ribble_pod_merge.gds`` in the top's objects folder. ``flow/ribble_sce/rules.mk``
writes it from ``POD_GDS`` (the pod's views by default) with
``flow/scripts/pod_merge_gds.py`` before ``finish-top``. In this copy every
cell that the kit's LVT and SLVT GDS define is a ghost cell, referenced by the
pod's instances but not written, so that the kit's files alone define it in
the merge, and the pod's 10 via cells are renamed ``ribble_pod_VIA_*``. The
pod's own GDS, LEF and views are unchanged. ``make gds-top`` reruns the
merge alone on the final layout as it stands.

Note that ``config.mk`` is part of every stage stamp of the top, so the next
``make finish-top`` after this change lays out the top again from the
floorplan. ``make gds-top`` does not check the stamps.

3 Check
=======

``scripts/check_gds_cells.py`` reads a GDS file and the kit's four cell GDS
files. It fails when a structure is defined more than once in the stream,
when a referenced cell is not defined, when the file has more than one top
cell, when a cell with a kit cell's name differs from the kit's cell in the
shapes of any layer and datatype (compared as sets of normalized shapes with
their counts), or when any other cell holds the same shape twice on a layer.
Only ``fakeram_256x64`` may be referenced without layout. A file that cannot
be read fails. Its report lists every fault, and the terminal shows the first
eight.

``make check-gds-cells`` runs it on the pod's GDS in its views and on the
top's merged GDS, and is a step of ``make signoff``. ``make
handoff-check-gds-cells`` runs it on the hand-off GDS as part of
``handoff-check``, and its report ``checks/gds_kit_cells.txt`` is listed in
the hand-off manifest. Both levels take about 30 s.

4 Results
=========

The merge was run on a copy of C1's build folders of both levels
(``ribble_sce`` and ``ribble_pod``, database, views and logs) in ``build/``,
with the commands below, where ``$C1`` is C1's build folder.

.. code-block:: text

   cp -a $C1/ribble_sce $C1/ribble_pod build/
   make THREADS=4 gds-top
   make check-gds-cells
   make check-gds-cells TOP_RESULTS=$C1/ribble_sce/results/asap7/ribble_sce/base \
     POD_VIEWS=$C1/ribble_pod/views
   strmxor -n 4 -p 20 $C1/ribble_sce/results/asap7/ribble_sce/base/6_final.gds \
     build/ribble_sce/results/asap7/ribble_sce/base/6_final.gds
   signoff run signoff/ribble_sce.toml --only drc,lvs -j 4 --out build/signoff/gds_merge_top
   make THREADS=4 handoff

The check's report on C1's top GDS ended as follows, with two of its other
faults added below the first lines.

.. code-block:: text

   item                count  result
   structures            185  0 defined twice or more
   references            185  0 not defined
   top cells               1  ribble_sce
   standard cells        153  95 differ from the kit
   other cells            33  8 with repeated shapes

   First 8 of 103 faults:
     AND2x2_ASAP7_75t_L: each shape drawn 2 times: 160 shapes, 80 in the kit
     AND2x2_ASAP7_75t_SL: each shape drawn 2 times: 160 shapes, 80 in the kit
     ...
     BUFx4_ASAP7_75t_L: each shape drawn 2 times: 186 shapes, 93 in the kit
     VIA_VIA12: 3 shapes repeated exactly

   FAIL

On the new merge it passed:

.. code-block:: text

   item                count  result
   structures            193  0 defined twice or more
   references            193  0 not defined
   top cells               1  ribble_sce
   standard cells        153  0 differ from the kit
   other cells            41  0 with repeated shapes

   pass

The pod's GDS, the same file in both builds, passed with 95 standard cells
and 11 other cells. The two merged files are compared in the table below.

=================================== ================== ==================
Item                                C1                 G1
=================================== ================== ==================
file size (bytes)                   87,099,080         88,374,920
cells (structures)                  186 (185)          194 (193)
standard cells differing            95 of 153          0 of 153
vias with repeated shapes           8                  0
``ribble_sce`` shapes, instances    435,436, 620,674   equal
``ribble_pod`` shapes, instances    202,863, 239,118   equal
XOR of the flattened layouts        --                 no differences
sign-off drc, stock markers         pass, 88,331       pass, 88,331
sign-off lvs, open nets             pass, 0 of 39,904  pass, 0 of 39,904
=================================== ================== ==================

The cells and instances of ``ribble_sce`` and ``ribble_pod`` were compared
shape by shape in KLayout, with the pod's vias mapped back to their old names.
The cell lists differ only in the 10 renamed pod vias, two of which the top
does not use and were named ``VIA_*`` in C1. The new file is larger because
the 239,118 references in the pod name the longer via cells. The XOR took
4.9 minutes, the sign-off's drc 20 minutes and its lvs 3 minutes. Both
sign-off checks also found 0 cells and 0 wires of the database missing or
different in the GDS. They ran on the first merge (SHA-256 ``0029caad``);
later merges of ``make gds-top`` differ from it only in the dates of their
library and structure records. The top's drc reads the pod's passing run on
the same pod GDS, so C1's pod sign-off folder was copied to
``build/signoff/ribble_pod`` for it.

``make handoff`` passed every check in 7.5 minutes, including the new one on
the hand-off GDS. Its manifest equals C1's in every SHA-256 but those of
``ribble_sce.gds`` and of ``checks/gds_cells.txt``, whose first line names the
build folder, and adds ``checks/gds_kit_cells.txt``.

5 Bad Inputs
============

The check was seen to fail on each input of the table below. The copied
structure, the moved shape and the cut file are copies of the pod's GDS,
edited in KLayout or byte by byte.

======================================= =====================================================
Input                                   Fault reported
======================================= =====================================================
C1's merged top GDS                     95 standard cells with each shape drawn 2 times,
                                        8 vias with repeated shapes
``BUFx4_ASAP7_75t_L`` structure copied  ``defined 2 times``, and KLayout refuses the file
one shape of ``BUFx4_ASAP7_75t_L``      ``19/0: 5 items (hash 11d965a2f280), 5 in the kit``
moved by one database unit
file cut in half                        ``no ENDLIB record, or a broken record``
missing file                            ``No such file or directory``
``ribble_pod_merge.gds`` itself         95 cells ``referenced, not defined``
missing kit file                        ``Unable to open file``
======================================= =====================================================

C1's GDS also failed through ``make check-gds-cells`` and through ``make
handoff-check-gds-cells`` on a copy of C1's hand-off GDS.

6 Not Run
=========

Neither ``make finish-top`` nor a whole ``make signoff`` was run with the
change. The merge ran on C1's final database through ``make gds-top``, the
new step through ``make signoff SIGNOFF_STEPS=check-gds-cells``, and only the
drc and lvs checks of the sign-off command on the new GDS.
