..
   ===========================================================================
   release_2_0.rst : runs C7 and C8, the clean sign-off of release 2.0
   ===========================================================================

Release 2.0: Clean Runs C7 and C8
#################################

Release 2.0 builds both levels from the RTL with the constraints at 800 ps,
the period of the 1,250 MHz grade, and signs the same layouts off at both
grades (Specification, section 10). Run C7 took commit 280d178 from RTL to GDS
in a fresh clone, with an empty ``build/`` linked to a new folder and the
locked files' reference present, signed off the pods and the tops under all
four configurations and ran every check of the project, in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ran for 5,122 s (85 minutes, with the CI run of section 8 beside it for
its first 17 minutes) and ended with exit status 0, every step passing. The
recorded figures were committed as 77c4f0b, and run C8 repeated the clean
build and sign-off from another fresh clone of that commit without
``--record`` (section 6). The layouts of C7 are those of run D8
(``release_2_0_layout.rst``): the DEFs of both levels have the same SHA-256.
Every figure below is read from C7's reports, databases and logs, unless
another run is named.

1 Verdicts
==========

The verdict lines of C7's four sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ribble_pod_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Both tops are open on the same two 'tool:' rows as in releases 1.1 and 1.2,
with the same reports on the new layout, which ``signoff/pending`` quotes:

.. code-block:: text

   fail SS: 144 of 33232 loaded nets have no or partial parasitics (unrouted or open?): fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_rst_n0 and 139 more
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
   check-abutted-ports    pass
   check-pin-order        pass
   check-gds-cells        pass
   prove-top              pass
   scan-shift-pod         pass
   scan-shift-top         pass
   xcheck                 pass
   latency                pass
   unit                   pass

2 Timing at Both Grades
=======================

The worst slacks of the sign-off runs and of the flat timing are given in the
table below, in ps. The top's own worst setup in mode func, and the flat
block's, is a crossing bounded to 800 ps in both grades, so both grades read
the same figure there.

=============================== ============= =============
Item                            1,062.5 MHz   1,250 MHz
=============================== ============= =============
Pod setup, func SS              +77.4         +39.3
Pod setup, shift SS             +344.8        +344.8
Pod hold, SS / FF               +15.9 / +4.4  +15.9 / +4.4
Top setup, func SS              +44.9         +44.9
Top setup, shift WC             +578.3        +578.3
Top hold, SS / FF               +15.2 / +4.0  +15.2 / +4.0
Flat setup, func SS             +26.3         +26.3
Flat hold, FF                   +4.8          +4.8
=============================== ============= =============

The worst flat path at both grades is the ring-to-core crossing from
``u_ring_node.frame[56]`` to ``u_registers.arm_refused``, bounded to 800 ps,
and the worst ``core_clk`` path at 800 ps is the P4 write bus of pod 0 into a
P5 register of pair 13 (+38.2 ps). The flat timing's report
(``build/flat/timing.txt``) reads:

.. code-block:: text

   grade  period  mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   1062   941.2   func   slow         26.3          0.0        0       15.0          0.0        0
   1062   941.2   func   fast        140.0          0.0        0        4.8          0.0        0
   1062   941.2   shift  slow        380.4          0.0        0       15.0          0.0        0
   1062   941.2   shift  fast        565.8          0.0        0        5.2          0.0        0
   1250   800.0   func   slow         26.3          0.0        0       15.0          0.0        0
   1250   800.0   func   fast        140.0          0.0        0        4.8          0.0        0
   1250   800.0   shift  slow        380.4          0.0        0       15.0          0.0        0
   1250   800.0   shift  fast        565.8          0.0        0        5.2          0.0        0

The lanes, the forwarded trees and the core tree do not depend on the core
period. The lane skew is +25.0 ps at SS and -14.7 ps at FF, every lane with
positive setup and hold. ``fwd_clk`` reaches its sinks in 250.2 to 262.2 ps
at SS, and ``core_clk`` every sink in 382.0 to 471.7 ps, with 89.6 ps of skew
over the block and 16.5 ps in a pod. The least SRAM clock lead at FF is
26.9 ps (52.3 ps at SS for the same SRAM), and the core tree report's skew
estimate, which adds each pod's stand-alone insertion, is 102.8 ps.

3 SLVT Cells by Path Group
==========================

The top ends with 684 SLVT cells of 30,184 (2.3%, 2.1% of the cell area) and
the pod with 17 of 14,940 (0.1%). The trace of ``slvt_trace.rst``, run again
on the final top with ``scripts/slvt_trace.tcl`` and ``scripts/slvt_trace.py``,
sorts the top's SLVT cells by the path group of the worst setup path through
each, at SS in mode func, as the table below gives.

=========================== ===== ========= ========== ========== ===========
Path group                  Cells Area      Worst      Median     Over 100 ps
                                  (um2)     slack (ps) slack (ps)
=========================== ===== ========= ========== ========== ===========
Out of the pods (write bus) 416   44.4      37.0       103.5      233
Into SRAM pins              84    15.3      63.7       84.6       16
Ring-to-core crossing       68    10.7      26.3       89.0       17
Clock gating checks         55    12.5      58.9       84.9       10
core_clk register to reg.   45    8.9       40.7       101.0      23
Input ports to registers    15    2.2       43.9       52.4       0
No timed path in func       1     0.2       --         --         0
=========================== ===== ========= ========== ========== ===========

Of the 684, 485 were swapped to SLVT by the repairs after global routing and
kept by the Vt recovery, which returns a cell to SLVT only where a path then
falls under 20 ps on global route parasitics. 299 of them read over 100 ps on
the routed layout, because a cell is kept for its worst path at global route,
and the extraction of the routed layout is faster than the estimate. Swapping
all 684 back to LVT in memory on the routed top fails 72 ends by up to
40.3 ps at SS, so the remaining cells are needed as a set. Release 1.2's top
held 3,387 SLVT cells (11.3%), most on paths with over 100 ps to spare.

4 Power
=======

The power at TT of both levels is given in the table below, in mW, at capture
from C7's sign-off runs and at idle from ``make power-idle``, run in C7's
clone after C7 on the same layouts. ``power-idle`` now runs the power check of
all four configurations with ``-D window=idle``. The top's own cells are its
power less its macros, and the SRAMs' Liberty power is the macros' power less
the four pods and the 96 mW that the power budget takes for the SRAMs.

================================== ============ ============ ============ ============
Part                               Capture,     Idle,        Capture,     Idle,
                                   1,062.5 MHz  1,062.5 MHz  1,250 MHz    1,250 MHz
================================== ============ ============ ============ ============
Pod                                4.590        0.441        4.949        0.514
Top's own cells                    9.231        1.617        10.926       1.883
32 SRAMs, Liberty                  21.458       4.125        21.539       4.125
Block, with 96 mW for the SRAMs    145.047      103.506      148.261      104.065
================================== ============ ============ ============ ============

Each part lies inside the specification's targets (Specification, section 8)
at both grades. At capture the top's own cells draw 18% more at 1,250 MHz and
the pod 8% more, since its forwarded domain, which does not speed up, draws
part of the pod's power. Release 1.2's figures at 1,250 MHz, from power-only
sign-off runs at 800 ps on C5's layouts, are in the README's table of the
release.

5 Hand-off
==========

``make THREADS=4 handoff`` ran in C7's clone after C7 and ended with exit
status 0. It wrote 31 files and the manifest, with one SDC for each grade,
mode and corner, and read each SDC back at its own corner on the hand-off
netlist, extraction and pod views. Every one came back 0.000 ps from the
committed constraints at its grade's period:

.. code-block:: text

   grade  mode   corner        setup    written       hold    written    apart  verdict
   1062   func   slow         40.595     40.595     15.173     15.173    0.000  pass
   1062   func   fast        141.219    141.219      5.251      5.251    0.000  pass
   1062   func   typical     119.752    119.752     10.311     10.311    0.000  pass
   1062   shift  slow        610.313    610.313     15.173     15.173    0.000  pass
   1062   shift  fast        695.990    695.990      5.251      5.251    0.000  pass
   1062   shift  typical     664.695    664.695     10.311     10.311    0.000  pass
   1250   func   slow         37.524     37.524     15.173     15.173    0.000  pass
   1250   func   fast        141.219    141.219      5.251      5.251    0.000  pass
   1250   func   typical     119.752    119.752     10.311     10.311    0.000  pass
   1250   shift  slow        610.313    610.313     15.173     15.173    0.000  pass
   1250   shift  fast        695.990    695.990      5.251      5.251    0.000  pass
   1250   shift  typical     664.695    664.695     10.311     10.311    0.000  pass

These slacks are the top's own, timed with the pods by their views. The four
pods in the merged GDS matched the pod's own GDS in shapes, child instances
and bounding box, and every standard cell of the hand-off GDS matched the
kit's. The lane-skew report ``runs/lane_skew.txt`` was written again from
C7's layouts with ``make flat-lane-skew LANE_REPORT_RUN=C7``.

6 Run C8
========

Run C8 repeated the clean build and sign-off from another fresh clone, of
commit 77c4f0b, which holds C7's recorded figures, with ``make THREADS=8
signoff`` and no ``--record``. It ran for 5,052 s and ended with exit status
0, every step passing. Both levels' DEFs have the same SHA-256 as C7's, and
every sign-off run compared all 19 of its recorded figures with C7's and found
them equal:

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The sign-off excerpts ``runs/signoff_ribble_pod.txt``,
``signoff_ribble_pod_1250.txt``, ``signoff_ribble_sce.txt`` and
``signoff_ribble_sce_1250.txt`` are C8's.

7 Release Runs
==============

``signoff run --release``, which allows nothing open, ran on all four
configurations in C7's clone after the hand-off, each with its own ``--out``
(``build/signoff/NAME_release``). The runs of the 1,250 MHz grade were first
started with 2 and 3 jobs beside the others, stopped after 55 and 40 minutes
with every check up to ``drc`` passed, and run again with 5 and 9 jobs. The
verdicts are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce_1250 (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

The pods are released at both grades. Each top fails only the two items that
stay open in ``signoff/pending`` for the pins laid on the pods' pins, with the
reports of section 1, and passes ``levels``, ``goals`` and ``record`` in the
same run. Release 2.0 therefore hands off a signed-off pod in a block that is
not signed off, for the reason the README gives in its section 2.

8 Continuous Integration
========================

``.ci/run`` keeps the specification grade's lock, design, bench, coverage and
mutant checks of both levels and adds the 1,250 MHz grade's lock, design and
bench checks (the testbench at 800 ps), all four side by side. The early
sign-off of the placed pod and of the top's netlist, and the pod's flow
through placement, run at 800 ps. In a fresh clone with an empty ``HOME`` it
passed 12 of 12 steps in 1,000 s at 280d178, with run C7 beside it, and 12 of
12 in 981 s at c1c139a, with the release runs of section 7 beside it. The
longest step is the top's function checks at 941.2 ps (716 s), with the
pod's beside it (468 s) and the 1,250 MHz grade's checks (120 s each).
