..
   ===========================================================================
   release_2_1.rst : runs C9 and C10, the clean sign-off of release 2.1
   ===========================================================================

Release 2.1: Clean Runs C9 and C10
##################################

Release 2.1 adds spare groups to both levels of release 2.0 (Specification,
section 11). Run C9 took commit f4adfe5 from RTL to GDS in a fresh clone,
with an empty ``build/`` linked to a new folder and the locked files'
reference present, signed off the pods and the tops under all four
configurations and ran every check of the project, in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ran for 5,489 s (91 minutes, with run G2, the CI run of section 8 and
the idle power runs of section 4 beside it for most of that time) and ended
with exit status 2, every step passing but ``check-gds-cells``. The recorded figures
and the pending row of that check were committed as c1a038a, and run C10
repeated the clean build and sign-off from another fresh clone of that
commit without ``--record`` (section 6). The layouts of C9 are those of run
F2 (``release_2_1_layout.rst``): the DEFs of both levels have the same
SHA-256. Every figure below is read from C9's reports, databases and logs,
unless another run is named.

1 Verdicts
==========

The verdict lines of C9's four sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ribble_pod_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both tops are open on the same two 'tool:' rows as in releases 1.1 to 2.0,
with the same reports on the new layout, which ``signoff/pending`` now
quotes. The count of loaded nets grew with the spare cells:

.. code-block:: text

   fail SS: 144 of 34491 loaded nets have no or partial parasitics (unrouted or open?): fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_rst_n0 and 139 more
   fail port_buffers: 140 ports meet logic with no buffer or pad between: fwd_rst_n0, fwd_rst_n1, fwd_rst_n2, fwd_rst_n3, pod0_lane[0] and 135 more

``make check-abutted-ports`` stands in for both and passed. Each top's
``levels`` check read the pod run of its own grade and passed. The steps of
``make signoff`` ended as follows:

.. code-block:: text

   build-levels           pass
   signoff-run-pods       pass
   signoff-run-top        pass
   signoff-run-top-1250   pass
   flat-timing            pass
   flat-lane-skew         pass
   flat-clocks            pass
   clocks-pod             pass
   clocks-top             pass
   check-top-floorplan    pass
   check-spares-pod       pass
   check-spares-top       pass
   path-groups            pass
   check-abutted-ports    pass
   check-pin-order        pass
   check-gds-cells        FAIL
   prove-top              pass
   scan-shift-pod         pass
   scan-shift-top         pass
   xcheck                 pass
   latency                pass
   unit                   pass

``check-gds-cells`` failed on the top's own cell:

.. code-block:: text

   other cells            41  1 with repeated shapes
   First 1 of 1 faults:
     ribble_sce: 2 shapes repeated exactly

The two shapes are M3 patch rectangles that the router wrote twice into the
routed DEF, for example on net ``_15322_``:

.. code-block:: text

   NEW M3 ( 115461 116280 ) RECT ( -9 9 9 19 )
   NEW M3 ( 115461 116280 ) RECT ( -9 9 9 19 )

The other is on ``net23534``. Every standard cell of both GDS matches the
kit's, the merged pods match the pod's own GDS, and the sign-off's ``drc``
and ``lvs`` passed on this GDS, so the repeats are harmless to the masks.
They were found after C9 had ended, and the layout was not rebuilt without
them. The miss stands in ``signoff/pending`` under ``check-gds-cells``.

2 Timing at Both Grades
=======================

The worst slacks of the sign-off runs and of the flat timing are given in the
table below, in ps.

=============================== ============= =============
Item                            1,062.5 MHz   1,250 MHz
=============================== ============= =============
Pod setup, func SS              +87.0         +40.8
Pod setup, shift SS             +356.8        +356.8
Pod hold, SS / FF               +17.0 / +4.5  +17.0 / +4.5
Top setup, func SS              +54.9         +20.0
Top setup, shift WC             +521.3        +521.3
Top hold, SS / FF               +14.7 / +1.8  +14.7 / +1.8
Flat setup, func SS             +40.0         +20.1
Flat hold, FF                   +0.9          +0.9
=============================== ============= =============

The worst flat path at 1,062.5 MHz is the ring-to-core crossing from
``u_ring_node.frame[56]`` to ``u_registers.arm_refused``, bounded to 800 ps
in both grades, and at 1,250 MHz the ``up_tready`` input into
``u_upload.reserved[3]``, whose port path holds four hold cells. The least
hold slack at FF, at the top and flat, is ``seq_mark[6]`` or ``seq_mark[3]``
into an acquisition mark register. The flat timing's report
(``build/flat/timing.txt``) reads:

.. code-block:: text

   grade  period  mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   1062   941.2   func   slow         40.0          0.0        0       13.1          0.0        0
   1062   941.2   func   fast        141.8          0.0        0        0.9          0.0        0
   1062   941.2   shift  slow        320.3          0.0        0       13.1          0.0        0
   1062   941.2   shift  fast        542.6          0.0        0        5.2          0.0        0
   1250   800.0   func   slow         20.1          0.0        0       13.1          0.0        0
   1250   800.0   func   fast        141.8          0.0        0        0.9          0.0        0
   1250   800.0   shift  slow        320.3          0.0        0       13.1          0.0        0
   1250   800.0   shift  fast        542.6          0.0        0        5.2          0.0        0

The lane skew is +19.4 ps at SS and -12.7 ps at FF, every lane with positive
setup and hold. ``fwd_clk`` reaches its sinks in 253.9 to 264.7 ps at SS, and
``core_clk`` every sink in 363.7 to 455.6 ps, with 91.9 ps of skew over the
block and 16.1 ps in a pod. Every spare flop is counted as a sink (240 of 240
on ``core_clk`` and the forwarded clocks, 6 of 6 on ``ring_clk``). The least
SRAM clock lead at FF is 27.3 ps (46.8 ps at SS for the same SRAM). The path
groups of ``make path-groups`` at both grades give the table of one-gate fixes
in the Specification, section 11.3.

3 Spare Cells and Other Figures
===============================

Both levels' spare checks passed on the final layouts, as the table below
gives with the figures of the levels' cells.

=========================== ====================== ======================
Figure                      Pod                    Top
=========================== ====================== ======================
Spare groups                19 core_clk, 2 fwd_clk 36 core_clk, 3 ring_clk
Spare cells, area           441, 49.6 um2          819, 92.1 um2
Farthest register           16.2 um (limit 20)     28.9 um (limit 30)
Cells, cell area            15,478, 2,867.4 um2    32,109, 4,714.0 um2
SLVT cells                  57 (0.4%)              721 (2.2%)
Hold cells (HB*xp67)        178                    1,096
Scan chains                 1,136 to 1,137 flops   1,332 flops
=========================== ====================== ======================

The farthest fwd_clk register that the check holds is 8.0 um from a group,
and 693 of the 1,188 exempt fwd_clk registers (FIFO entries and capture row)
lie beyond 20 um, the farthest at 38.6 um. The equivalence of the routed top
(``make prove-top``) and the sign-off's ``equiv``, ``rtl``, ``structure``,
``crossings`` and ``lvs`` passed at both levels with the spares.

4 Power
=======

The power at TT of both levels is given in the table below, in mW, at
capture from C9's sign-off runs and at idle from ``make power-idle``, run in
the development build on the layouts of F2, whose DEFs are C9's. The top's
own cells are its standard cells, and the block counts 96 mW for the SRAMs'
budget, their Liberty power, four pods and the top's own cells.

================================== ============ ============ ============ ============
Part                               Capture,     Idle,        Capture,     Idle,
                                   1,062.5 MHz  1,062.5 MHz  1,250 MHz    1,250 MHz
================================== ============ ============ ============ ============
Pod                                4.603        0.519        4.960        0.606
Top's own cells                    9.714        2.050        11.495       2.391
32 SRAMs, Liberty                  21.458       4.125        21.539       4.125
Block, with 96 mW for the SRAMs    145.58       104.25       148.87       104.94
================================== ============ ============ ============ ============

Each part lies inside the specification's targets (Specification, section 8)
at both grades. The spare flops hang on the ungated trees, so they are
clocked at idle. The pod's idle power rose by 18% and the top's own cells'
by 27% against release 2.0, and at idle the top's 78 spare flops draw
0.097 mW.

5 Hand-off
==========

``make THREADS=4 handoff`` ran in C9's clone after C9 and wrote 33 files,
the views of release 2.0 and the spare-cell maps of both levels
(``ribble_pod_spares.csv`` and ``ribble_sce_spares.csv``, 441 and 819 rows),
with one SDC for each grade, mode and corner. It read each SDC back at its
own corner on the hand-off netlist, extraction and pod views, and every one
came back 0.000 ps from the committed constraints at its grade's period:

.. code-block:: text

   grade  mode   corner        setup    written       hold    written    apart  verdict
   1062   func   slow         46.261     46.261     13.348     13.348    0.000  pass
   1062   func   fast        143.058    143.058      3.218      3.218    0.000  pass
   1062   func   typical     123.841    123.841      8.098      8.098    0.000  pass
   1062   shift  slow        566.074    566.074     13.348     13.348    0.000  pass
   1062   shift  fast        684.258    684.258      5.184      5.184    0.000  pass
   1062   shift  typical     641.354    641.354      9.903      9.903    0.000  pass
   1250   func   slow         20.274     20.274     13.348     13.348    0.000  pass
   1250   func   fast        143.058    143.058      3.218      3.218    0.000  pass
   1250   func   typical     123.841    123.841      8.098      8.098    0.000  pass
   1250   shift  slow        566.074    566.074     13.348     13.348    0.000  pass
   1250   shift  fast        684.258    684.258      5.184      5.184    0.000  pass
   1250   shift  typical     641.354    641.354      9.903      9.903    0.000  pass

These slacks are the top's own, timed with the pods by their views. The four
pods in the merged GDS matched the pod's own GDS in shapes, child instances
and bounding box, and every standard cell of the hand-off GDS matched the
kit's. The GDS cell check of the hand-off failed on the two repeated patch
rectangles of section 1, as in C9, so ``make handoff`` stopped before its
manifest, and ``make handoff-manifest`` then wrote ``MANIFEST.txt`` with the
hashes of all files. The lane-skew report ``runs/lane_skew.txt`` was written
again from C9's layouts with ``make flat-lane-skew LANE_REPORT_RUN=C9``.

6 Run C10
=========

Run C10 repeated the clean build and sign-off from another fresh clone, of
commit c1a038a, which holds C9's recorded figures, with ``make THREADS=8
signoff`` and no ``--record``. It ran for 5,732 s, with the pods' release
runs and the first top's release run of section 7 beside it, and ended with
exit status 2 on the same single step as C9, ``check-gds-cells``, every other
step passing. Both levels' DEFs have the same SHA-256 as C9's, the flat
timing, lane skew and clock tree reports are equal to C9's, and every
sign-off run compared all of its recorded figures with C9's and found them
equal:

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The testbench's eleven runs took 37.3 s and 38.8 s at the pod and 29.7 s
and 37.0 s at the top, at 1,062.5 and 1,250 MHz, within the 40 s. In C9 the
top's runs under ``ribble_sce_1250`` had taken 40.3 s in all, with run G2,
the CI run and the idle power runs sharing the machine, so that figure
depends on the load beside it. The sign-off excerpts
``runs/signoff_ribble_pod.txt``, ``signoff_ribble_pod_1250.txt``,
``signoff_ribble_sce.txt`` and ``signoff_ribble_sce_1250.txt`` are C10's.

7 Release Runs
==============

``signoff run --release``, which allows nothing open, ran on all four
configurations in C9's clone after the hand-off, each with its own ``--out``
(``build/signoff/NAME_release``), the pods with 3 jobs each and the tops with
6 and 5, beside run C10. The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ribble_sce_1250 (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The pods are released at both grades. Each top fails only the two items that
stay open in ``signoff/pending`` for the pins laid on the pods' pins, with the
reports of section 1, and passes ``levels``, ``goals`` and ``record`` in the
same run. Release 2.1 therefore hands off a signed-off pod in a block that is
not signed off, for the reason the README gives in its section 2.

8 Continuous Integration
========================

``.ci/run`` now also holds the spare groups of the placed pod in its pod
flow step. In a fresh clone of d113dfe with an empty ``HOME`` it passed 12 of
12 steps in 926 s, with run C9 beside it, and in a fresh clone of 609e07b 12
of 12 in 1,018 s, with the top's release run beside it. The pod flow step
with its spare check took 95 s in both.
