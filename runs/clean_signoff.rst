..
   ===========================================================================
   clean_signoff.rst : run C1, make signoff of both levels from a clean clone
   ===========================================================================

Run C1: Clean Sign-off of Both Levels
#####################################

Run C1 rebuilt both levels from RTL to GDS and views in a fresh clone of
commit f3e5734, with an empty ``build/`` linked to a new folder, and ran both
whole sign-off runs and every check of the project in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ended with exit status 0 after 2,532 s (42 minutes), of which the pod's
sign-off run took 14 minutes and the top's 23, by the time of their last
check. ``--record`` was given because the power window and the
testbench had moved the recorded figures, so the check ``record`` of both runs
wrote ``signoff.csv`` instead of comparing it (N/A). The layouts of C1 are
identical to those of the main build (same SHA-256 of both ``6_final.def``),
and a rehearsal of the same command at commit 7b0a3d9 gave the same layout
figures.

1 Verdicts
==========

The verdict lines of both sign-off runs are given below. The check lines are
in ``signoff_ribble_pod.txt`` and ``signoff_ribble_sce.txt``.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's run passed ``levels`` (the pod's run says PASS on the same GDS and
RTL) and ``goals`` (die area 64,800 um2 of 64,800, 1,990 accepted states per
kcycle of at least 1,980), and the pod's ``goals`` (die area 4,771.3 um2 of
4,771.3). The two open checks are the rows of ``signoff/pending`` whose
reasons start with 'tool:', and nothing else failed. After C1 their reasons
were reworded to quote the command's reports, with the same keys.

2 Own Checks
============

The closing lines of the project's own checks in C1 are given below.

.. code-block:: text

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   slow         63.8          0.0        0       18.5          0.0        0
   func   fast        143.0          0.0        0        6.5          0.0        0
   shift  slow        436.8          0.0        0       18.5          0.0        0
   shift  fast        670.3          0.0        0        6.5          0.0        0
   Lane skew slow: 136 lanes, 272 lane edges, worst skew 22.5 ps, worst setup 82.8 ps, worst hold 133.8 ps, 0 outside +-60 ps, 0 with negative slack
   Lane skew fast: 136 lanes, 272 lane edges, worst skew -17.3 ps, worst setup 143.0 ps, worst hold 167.2 ps, 0 outside +-60 ps, 0 with negative slack
   core_clk  block    18315     390.6     450.0     472.5      82.0       590       100  pass    (slow)
   core_clk  block    18315     235.0     272.4     288.4      53.4       590       100  pass    (fast)
   fwd_clk0  u_pod0    1214     255.1     263.4     267.5      12.4       350            pass    (slow)
   0 checks failed                                                   (top floorplan, 24 items)
   abutted ports: 144 checked, 0 faults
   Pin order: 36 table pins, 253 other signal pins, 0 differences
   FIGURE scan chains 20 shifted 2898 cycles failed 0
   FIGURE xcheck from 40.00 ns over 10000 core cycles, groups 11, unknown groups 0
   FIGURE fifo_to_sram_cycles_max 6
   pod_core_tb: 9529 hit checks, 1444 record checks, 0 errors

The verdict table of ``make signoff`` listed every step as pass:
``build-levels``, ``signoff-run-pod``, ``signoff-run-top``, ``flat-timing``,
``flat-lane-skew``, ``flat-clocks``, ``check-top-floorplan``,
``check-abutted-ports``, ``check-pin-order``, ``scan-shift-pod``,
``scan-shift-top``, ``xcheck``, ``latency`` and ``unit``. The lane-skew report
of C1 was kept in ``lane_skew.txt``, written again from the same layouts with
its run named, until release 1.1 replaced it with that of run C4
(``release_1_1.rst``). The check lines of C1 in ``signoff_ribble_pod.txt``
and ``signoff_ribble_sce.txt`` were replaced in the same way; the verdicts
above are C1's.

3 Figures
=========

The main figures of C1 are given in the table below. Times are in ps, power
at TT over the sustained capture window.

=============================== ===================== =====================
Figure                          Pod                   Top
=============================== ===================== =====================
Setup, func SS / FF             +73.2 / +139.4        +75.1 / +143.5
Setup, shift SS / FF            +206.0 / +411.2       +676.4 / +805.2
Hold, SS / FF                   +19.2 / +6.0          +20.5 / +7.6
Cells placed / cell area        16,961 / 2,971.1 um2  36,845 / 5,148.5 um2
Power                           5.30 mW               224.6 mW (with pods
                                                      and 32 SRAMs)
Static drop, worst rail         0.394%                1.140%
Mutants, all / control          26 of 30 / 18 of 20   30 of 30 / 18 of 20
Coverage, lines / branches      100% / 100%           100% / 100%
Testbench, ten runs             24.9 s                26.2 s
=============================== ===================== =====================

4 After C1
==========

In the same clone, ``make handoff`` ended with exit status 0 and wrote the
views that ``integration.rst``, section 1, lists. Its read-back of the two
stand-alone SDCs matched the committed constraints' worst slack at every
corner, and its check found the four pods in the merged GDS. The release runs
of the sign-off command were then made on the layouts of C1, one a level, at
six jobs each:

.. code-block:: text

   signoff run signoff/ribble_pod.toml --release -j 6 --out build/signoff/ribble_pod_release
   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/ribble_sce.toml --release -j 6 --out build/signoff/ribble_sce_release
   SIGNOFF FAIL ribble_sce (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the figures that C1 had recorded and passed
``record`` (21 of 21 items each). The top's release run fails only on the two
checks of its 'tool:' rows, because a release allows no open item.

5 Run C2
========

Run C1 could not judge ``record``, since ``--record`` wrote the figures it
would have compared. Run C2 repeated the clean build and sign-off without
``--record`` in another fresh clone, at commit 22362d4, whose design, flow and
sign-off settings are those of f3e5734 apart from the wording of the pending
reasons:

.. code-block:: text

   make THREADS=8 signoff

It ended with exit status 0 after 2,318 s, with every step of the verdict
table passing, and gave these verdicts:

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

``levels``, ``record`` (21 of 21 items at each level) and ``goals`` passed in
the same run. The top's layout was identical to that of C1 (same SHA-256 of
``6_final.def``), and the slacks, drop, power, mutant and flat figures were
the same. Only the testbench's wall time differs, 25.7 s for the pod and
20.2 s for the top.

6 Run R1: Release 1.0 Rebuilt
=============================

During release 1.1, run R1 rebuilt release 1.0 from its commit f3e5734 in a
fresh clone, with an empty ``build/`` linked to a new folder, on the machine
of runs C3 and C4:

.. code-block:: text

   make THREADS=8 signoff

It ended after 3,103 s with the verdicts below.

.. code-block:: text

   SIGNOFF FAIL ribble_pod (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce (not signed off): 26 passed; failed: levels, record; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Both ``record`` checks failed because the ``signoff.csv`` of commit f3e5734
predates C1: it holds the figures recorded before the power window moved to
the capture window (pod power 1.503 mW, 67,955 workload cycles) and lacks the
four window figures, which C1 then recorded. The top's ``levels`` failed
because the pod's run failed. Every other check of both runs passed, and so
did every own check of the verdict table. Compared with the 38 figures that
C1 recorded (``signoff.csv`` as of commit 22362d4, the commit of run C2), all
38 of R1's figures are equal, among them the setup slack of 73.196 ps and
75.125 ps, the hold slack of 5.95 ps and 7.639 ps, the cell areas of
2,971.1 um2 and 5,148.5 um2 and the power of 5.3023 mW and 224.65 mW, and
R1's flat timing, lane-skew and clock lines equal C1's in section 2. Release
1.0 therefore rebuilds from its commit to C1's layouts, and its figures are
compared by a rebuild of commit 22362d4, as run C2 did.
