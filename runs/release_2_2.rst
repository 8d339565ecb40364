..
   ===========================================================================
   release_2_2.rst : runs C11 and C13, the clean sign-off of release 2.2
   ===========================================================================

Release 2.2: Clean Run C11
##########################

Release 2.2 lays POD_STATE bit 4 MARKED and the REVISION register into
release 2.1's final top from its spare cells, in the metal and via layers
alone (Specification, section 12). Run C11 took commit 377b16d from RTL to
GDS in a fresh clone, with an empty ``build/`` linked to a new folder: it
rebuilt release 2.1 and checked its routed DEFs against run C9's, signed off
release 2.1's four configurations, ran the project's checks on release 2.1,
then ran the ECO stage, signed off release 2.2's two configurations and ran
the same checks on release 2.2, in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ran for 11,260 s (188 minutes), with the pods' release runs, the CI run of
section 8, the first two tops' release runs and the hand-off beside it for
most of that time, and ended with exit status 2, every step passing but the
two listed misses of release 2.1 (``check-spares-pod`` and
``check-gds-cells``). The recorded figures were committed as e979c6f. Every
figure below is read from C11's reports, databases and logs, unless another
run is named.

1 Release 2.1 Rebuilt
=====================

``make check-release-2-1`` found both routed DEFs equal to run C9's:

.. code-block:: text

   ribble_pod/results/asap7/ribble_pod/base/6_final.def: OK
   ribble_sce/results/asap7/ribble_sce/base/6_final.def: OK

Release 2.1's four sign-off runs gave C9's verdicts, and ``--record`` wrote
no changed figure for them (``runs/signoff.csv`` changed only in the rows of
the two ECO configurations):

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ribble_pod_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two tops are open on the same two 'tool:' rows with the same reports as
in C9 ("144 of 34491 loaded nets have no or partial parasitics (unrouted or
open?)" and "140 ports meet logic with no buffer or pad between"). The flat
timing, lane skew and clock trees of release 2.1 equal C9's figures
(``runs/release_2_1.rst``, section 2), and the new netlist X check
(``make xcheck-netlist-top``) passed with REVISION reading 0. The steps of
release 2.1 failed only where C9's did: ``check-spares-pod`` on the listed
fwd_clk reach (693 of 1,188 registers beyond 20 um, farthest 38.6 um) and
``check-gds-cells`` on the two router patch rectangles written twice in
release 2.1's top.

2 Verdicts of Release 2.2
=========================

.. code-block:: text

   SIGNOFF OPEN ribble_sce_eco (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_1250_eco (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

Both ECO configurations are open on the same two 'tool:' rows as release
2.1's top, with the same reports on the ECO'd layout:

.. code-block:: text

   fail SS: 144 of 34542 loaded nets have no or partial parasitics (unrouted or open?): fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_rst_n0 and 139 more
   fail port_buffers: 140 ports meet logic with no buffer or pad between: fwd_rst_n0, fwd_rst_n1, fwd_rst_n2, fwd_rst_n3, pod0_lane[0] and 135 more

Every other check passed, ``equiv`` against the patched RTL's synthesis and
``rtl`` against the patched RTL among them. ``frozen`` passed 16 of 16 items
against release 2.1's final top of the same build, and ``goals`` 6 of 6:

.. code-block:: text

   cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 120

The excerpts ``signoff_ribble_sce_eco.txt`` and
``signoff_ribble_sce_1250_eco.txt`` are C11's. Release 2.2's mutants are
release 2.1's draws with the same verdicts (30 of 30, and 19 of 20 with
survivor 101, ``mutant_survivors.rst``). The ECO'd top's routed DEF has the
SHA-256 of the development build's
(``4401ffa3...``, ``release_2_2_eco.rst``, section 3). The release 2.2 steps
of ``make signoff`` ended as follows:

.. code-block:: text

   eco-src                pass
   eco                    pass
   eco-synth              pass
   signoff-run-eco        pass
   signoff-run-eco-1250   pass
   check-masks            pass
   check-spares-eco       pass
   flat-timing-eco        pass
   flat-lane-skew-eco     pass
   flat-clocks-eco        pass
   path-groups-eco        pass
   check-top-floorplan-eco pass
   check-abutted-ports-eco pass
   check-pin-order-eco    pass
   check-gds-cells-eco    pass
   prove-eco              pass
   scan-shift-eco         pass
   xcheck-eco             pass
   xcheck-netlist-eco     pass
   latency-eco            pass
   model-tests-eco        pass

3 Timing at Both Grades
=======================

The worst slacks of release 2.2's sign-off runs and of its flat timing are
given below in ps, with release 2.1's of the same run.

=============================== ============= ============= ============= =============
Item                            2.1, 1,062.5  2.2, 1,062.5  2.1, 1,250    2.2, 1,250
=============================== ============= ============= ============= =============
Top setup, func SS              +54.9         +34.1         +20.0         +19.4
Top setup, shift WC             +521.3        +521.2        +521.3        +521.2
Top hold, SS / FF               +14.7 / +1.8  +14.3 / +2.2  +14.7 / +1.8  +14.3 / +2.2
Flat setup, func SS             +40.0         +18.3         +20.1         +18.3
Flat hold, SS / FF              +13.1 / +0.9  +12.4 / +0.9  +13.1 / +0.9  +12.4 / +0.9
=============================== ============= ============= ============= =============

The flat worst setup of release 2.2 at both grades is the ring-to-core
crossing from ``u_ring_node.frame[28]`` (address bit 4) to
``u_registers.access_rdata[2]``, bounded to 800 ps in both grades, whose
tapped net is routed anew on M4 with one load more. The flat timing's report
(``build/flat_eco/timing.txt``) reads:

.. code-block:: text

   grade  period  mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   1062   941.2   func   slow         18.3          0.0        0       12.4          0.0        0
   1062   941.2   func   fast        141.8          0.0        0        0.9          0.0        0
   1062   941.2   shift  slow        320.2          0.0        0       12.4          0.0        0
   1062   941.2   shift  fast        542.6          0.0        0        5.2          0.0        0
   1250   800.0   func   slow         18.3          0.0        0       12.4          0.0        0
   1250   800.0   func   fast        141.8          0.0        0        0.9          0.0        0
   1250   800.0   shift  slow        320.2          0.0        0       12.4          0.0        0
   1250   800.0   shift  fast        542.6          0.0        0        5.2          0.0        0

The lane skew is unchanged, +19.4 ps at SS and -12.7 ps at FF. ``fwd_clk``
reaches its sinks in 253.9 to 264.7 ps at SS, and ``core_clk`` every sink in
363.7 to 455.6 ps with 91.9 ps of skew over the block and 16.1 ps in a pod;
the top's own sinks reach 450.8 ps (450.1 in release 2.1) with 24.9 ps of
skew (24.2), from the new wires beside the frozen clock wiring. Every spare
flop is still counted as a sink (240 of 240, 6 of 6 on ``ring_clk``).

4 ECO, Spares and Masks
=======================

``make check-masks`` compared release 2.2's merged GDS with release 2.1's of
the same build and passed: only M1 to M4 and V1 to V3 differ, every other
layer, every placement and every cell definition are equal.

.. code-block:: text

   M1 drawing (19/0): XOR 0.00000000 um2, shapes 1951245 -> 1951310, texts 0 -> 0
   M2 drawing (20/0): XOR 7.86612600 um2, shapes 1443761 -> 1444977, texts 0 -> 0
   V1 drawing (21/0): XOR 0.09622800 um2, shapes 4644355 -> 4644420, texts 0 -> 0
   V2 drawing (25/0): XOR 0.37486800 um2, shapes 603759 -> 604482, texts 0 -> 0
   M3 drawing (30/0): XOR 12.85356600 um2, shapes 1198686 -> 1200499, texts 0 -> 0
   V3 drawing (35/0): XOR 0.24796800 um2, shapes 312488 -> 312956, texts 0 -> 0
   M4 drawing (40/0): XOR 9.68647200 um2, shapes 625236 -> 625940, texts 0 -> 0
   instances before 610916, after 612172
   added 0, removed 0, moved 0
   wiring cells (11, allowed layers alone): 1642 placements added, 386 removed

``make check-spares-eco`` passed with 56 of the top's 819 spare cells used
(nine in each of groups 3, 5, 19 and 34, twelve in group 7, eight in group
18) and 763 unused, every unused spare holding release 2.1's rules; the
unused spares reach every ``core_clk`` register within 28.9 um and every
``ring_clk`` register within 23.6 um (limit 30). ``make check-gds-cells-eco``
passed: the two repeated patch rectangles of release 2.1's top are not in the
ECO'd GDS. ``make check-top-floorplan-eco`` gives 721 SLVT cells of 32,109
(2.2%) at the top, as in release 2.1.

``make prove-eco`` proved the ECO'd netlist equal to the patched RTL
(exit status 0), with the four MARKED spare flops renamed in
a copy for the proof (``release_2_2_eco.rst``, section 5). Scan shift passed
through all 20 chains (2,936 cycles), the X check on the patched RTL (0 of 11
groups unknown, 613 clock gates high in reset) and on the ECO'd netlist (0 of
7 groups unknown, REVISION 1, every MARKED 0), the latency bench (6 cycles at
0.9412 and 0.8 ns) and the patched model's 149 tests.

5 Power, Drop, Verification
===========================

============================== ============ ============ ============ ============
Figure                         2.1, 1,062.5 2.2, 1,062.5 2.1, 1,250   2.2, 1,250
============================== ============ ============ ============ ============
Block power, capture, TT (mW)  145.583      145.591      148.874      148.884
Static drop, top               0.679%       0.679%       0.747%       0.749%
Wire length, top (um)          485,556      486,861      485,556      486,861
Mutants, all / control         30/30, 19/20 30/30, 19/20 30/30, 19/20 30/30, 19/20
Coverage, lines / branches     100 / 100    100 / 100    100 / 100    100 / 100
Testbench runs (s)             35.9         45.8         36.0         46.3
============================== ============ ============ ============ ============

The pods' sign-off runs gave the same figures as in C9 (setup +87.0 and
+40.8 ps, hold +4.5 ps at FF, drop 0.198% and 0.200%); their testbench runs
took 40.7 s and 42.0 s, the two pod runs side by side with the CI run. Release
2.2's eleven runs took 45.8 s and 46.3 s, over the 40 s, as in the
development runs (``release_2_2_eco.rst``, section 4). In run C13 and in runs of
the testbench alone the same configurations took 35.3 to 45.2 s (section
9.3).

6 Hand-off
==========

The hand-off ran in C11's clone after C11 (``make THREADS=4 handoff``, then
``make THREADS=4 handoff-manifest`` and ``make THREADS=4 handoff-eco``).
Release 2.1's ``make handoff`` stopped at its GDS cell check on the two
repeated patch rectangles, as in C9, and the manifest was then written on its
own. ``make handoff-eco`` wrote release 2.2's hand-off into
``build/handoff_eco/`` in 1,414 s with every check passing: 35 files, four
check reports and the manifest. The top's LEF was found equal to release
2.1's:

.. code-block:: text

   LEF check: PASS, 430 pins alike, in any order

The spare-cell map of the top lists all 819 spares, 56 of them with their use
(such as ``MARKED of pod 0`` for ``spare_core_clk_g03_ff0``), and a line for
each of the 39 groups with the gates and flops left in it, such as

.. code-block:: text

   # Left in spare_core_clk_g07: XOR2 1, buffer 2, inverter 2, scan flop 2

Each of the 12 SDCs was read back at its own corner on the hand-off netlist,
extraction and pod views and came back 0.000 ps from the committed
constraints at its grade's period:

.. code-block:: text

   grade  mode   corner        setup    written       hold    written    apart  verdict
   1062   func   slow         18.634     18.634     12.717     12.717    0.000  pass
   1062   func   fast        143.058    143.058      3.304      3.304    0.000  pass
   1062   func   typical     123.841    123.841      7.513      7.513    0.000  pass
   1062   shift  slow        566.011    566.011     12.717     12.717    0.000  pass
   1062   shift  fast        684.231    684.231      5.184      5.184    0.000  pass
   1062   shift  typical     641.315    641.315      9.911      9.911    0.000  pass
   1250   func   slow         18.634     18.634     12.717     12.717    0.000  pass
   1250   func   fast        143.058    143.058      3.304      3.304    0.000  pass
   1250   func   typical     123.841    123.841      7.513      7.513    0.000  pass
   1250   shift  slow        566.011    566.011     12.717     12.717    0.000  pass
   1250   shift  fast        684.231    684.231      5.184      5.184    0.000  pass
   1250   shift  typical     641.315    641.315      9.911      9.911    0.000  pass

These slacks are the top's own, timed with the pods by their views. The
hand-off also holds ``ribble_sce_masks.txt`` (the report of ``make
check-masks``) and ``ribble_sce_lane_skew.txt``.

The idle power of release 2.2's top (``make power-idle-eco``) was read on the
development build, whose ECO'd DEF equals C11's: the top's own cells draw
2.051 mW at 1,062.5 MHz and 2.393 mW at 1,250 MHz (release 2.1: 2.050 and
2.391), and the block 104.25 and 104.94 mW with release 2.1's pods, as in
release 2.1.

7 Release Runs
==============

``signoff run --release``, which allows nothing open, ran on all six
configurations in C11's clone with C11's recorded figures, each with its own
``--out`` (``build/signoff/NAME_release``) and 3 jobs: the pods beside C11's
top sign-offs, release 2.1's first top and release 2.2's first top beside
C11's later steps, and the two tops of the 1,250 MHz grade beside the
hand-off and run C12 (section 9). The verdicts are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ribble_sce_1250 (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL ribble_sce_eco (not signed off): 29 passed; failed: parasitics, electrical; not applicable: antenna, rebuilt, faults
   SIGNOFF FAIL ribble_sce_1250_eco (not signed off): 29 passed; failed: parasitics, electrical; not applicable: antenna, rebuilt, faults

The pods are released at both grades. Each top, of release 2.1 and of
release 2.2, fails only the two items that stay open in ``signoff/pending``
for the pins laid on the pods' pins, with the reports of section 2, and passes
``levels``, ``goals`` and ``record`` (21 of 21 figures equal to C11's) in the
same run; release 2.2's two also pass ``frozen`` (16 of 16) and ``goals`` (6
of 6: no cell added, removed, moved or resized).

8 Continuous Integration
========================

``.ci/run`` gained no step for release 2.2's clean run. In a fresh clone of
b636ffc with an empty ``HOME`` it passed 18 of 18 steps in 1,519 s, with C11,
the pods' release runs and two top release runs beside it, and in a fresh
clone of 67beed8, which holds C11's record, 18 of 18 in 1,250 s with run C12
beside it. In a fresh clone of a430417, which holds run C13's record, it passed
18 of 18 in about 1,020 s (13:49 to 14:06 by the clock), alone on the
machine.

9 Runs C12 and C13
==================

9.1 Run C12, Stopped
--------------------

Run C12 repeats the clean build and sign-off from another fresh clone, of the
recorded commit e979c6f, with ``make THREADS=8 signoff`` and no
``--record``. It started at 07:54 beside the release runs and the hand-off
and was stopped at 10:15, inside release 2.2's first sign-off run
(``signoff-run-eco``, in its mutants and DRC), so that the records could land
within the session. What it had done by then:

- ``check-release-2-1``: both routed DEFs equal to run C9's.
- Release 2.1's four sign-off runs gave C11's verdicts and compared all of
  their recorded figures with C11's, ``record`` 21 of 21 at each:

  .. code-block:: text

     SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF OPEN ribble_sce_1250 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

- Release 2.1's project checks ended as in C11: every one passed but the two
  listed misses, ``check-spares-pod`` and ``check-gds-cells``. The flat
  timing and both clock tree reports are equal to C11's files, and the lane
  skew report differs only in its commit line.
- The ECO stage wrote the same routed DEF as C11's (SHA-256
  ``4401ffa3...``).

Release 2.2's two sign-off runs with their record comparison and the project
checks on release 2.2 were not reached, so C12 does not repeat release
2.2's sign-off; run C13 does.

9.2 Run C13, the Comparing Run
------------------------------

Run C13 repeats the whole clean build and sign-off from another fresh clone
of the recorded commit e979c6f, with an empty ``build/`` linked to a new
folder, by the same command without ``--record``:

.. code-block:: text

   make THREADS=8 signoff

It ran alone on the machine for 10,212 s (170 minutes) and ended with exit
status 2, with the same step verdicts as C11: every step passed but the two
listed misses of release 2.1, ``check-spares-pod`` (693 of 1,188 fwd_clk
registers beyond 20 um, farthest 38.6 um) and ``check-gds-cells``.

- ``check-release-2-1``: both routed DEFs of release 2.1 equal to run C9's.
- The ECO stage started from the same top DEF as C11's (SHA-256
  ``770d6b10...``) and wrote the same routed DEF (SHA-256 ``4401ffa3...``),
  the same list of used spares and the same list of rerouted nets.
- All six sign-off runs gave C11's verdicts, and ``record`` compared their
  recorded figures with C11's, 21 of 21 in each:

  .. code-block:: text

     SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS ribble_pod_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF OPEN ribble_sce_1250 (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
     SIGNOFF OPEN ribble_sce_eco (not signed off): 29 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults
     SIGNOFF OPEN ribble_sce_1250_eco (not signed off): 29 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults

  Release 2.2's two runs passed ``frozen`` (16 of 16) and ``goals`` (6 of 6).
  Of every figure in the six reports, recorded or not, only the testbench
  time differs from C11's (below).
- The project's checks on both releases wrote the same reports as C11's:
  the flat timing, path groups, clock trees, lane skew, floorplan, pin order
  and scan chain files of both releases and the list of step verdicts are
  equal to C11's files, the lane skew summary differs only in its commit
  line, the GDS cell reports and the mask comparison only in their paths
  (and the mask comparison's run time).

C13 thus repeats release 2.1 and release 2.2 from the recorded commit, with
every recorded figure equal.

9.3 Testbench Time
------------------

The sign-off command's total of the eleven testbench runs, in C13 and in
run B1, in which ``signoff run --only bench -j 1`` ran twice on each of four
configurations one after another in C13's clone, alone on the machine after
C13 (each with its own ``--out`` under ``build/``'s folder), in seconds:

============================== ====== ====== ====== ======
Configuration                  C11    C13    B1 (1) B1 (2)
============================== ====== ====== ====== ======
``ribble_pod``                 40.7   41.7   37.1   39.8
``ribble_pod_1250``            42.0   38.9   --     --
``ribble_sce``                 35.9   36.8   34.8   36.3
``ribble_sce_1250``            36.0   35.8   --     --
``ribble_sce_eco``             45.8   35.3   35.4   40.8
``ribble_sce_1250_eco``        46.3   45.2   43.2   36.7
============================== ====== ====== ====== ======

The same runs of the same build vary by up to 30% from one run to the next
(``ribble_sce_eco``: 35.3 s in C13, 45.8 s in C11), and by up to 18% alone on
the machine (B1); the simulator's own CPU time of a single run
(``registers`` of ``ribble_sce_1250_eco``: 11.8 s in C13, 14.1 s in C11)
varies as much as the total. Release 2.2's cases add about 6.6% of simulated
time to release 2.1's top (723 against 678 us at 1,062.5 MHz, the sum of the
eleven runs' end times in C11). The
40 s of the specification is thus met in some runs and missed in others, at
the pod and at release 2.2's top; it stays a listed miss with its worst figure
of 46.3 s (C11).
