..
   ===========================================================================
   release_1_1.rst : runs C3 and C4, the clean sign-off of release 1.1
   ===========================================================================

Release 1.1: Clean Runs C3 and C4
#################################

Release 1.1 adds clock gates to the SRAMs and to the idle registers of both
levels, and repairs hold with the levers of ``hold_repair.rst``
(``rtl_freeze.rst``, section 3). Run C3 rebuilt both levels from RTL to GDS
and views in a fresh clone of commit 438141b, with an empty ``build/`` linked
to a new folder and the locked testbench's reference present, and ran both
whole sign-off runs and every check of the project in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ended with exit status 0 after 2,805 s (47 minutes). ``--record`` was given
because the figures of both levels had moved from release 1.0, so ``record``
wrote ``signoff.csv`` instead of comparing it (N/A). The recorded figures were
committed as 627cc70, and run C4 repeated the clean build and sign-off from
another fresh clone of that commit without ``--record`` (section 6).

Every figure below is read from C3's reports, databases and logs, and the
release 1.0 figures from run C1 and runs I1 (``clean_signoff.rst``,
``release_1_0_baseline.rst``).

1 Verdicts
==========

The verdict lines of C3's two sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's run passed ``levels`` and ``goals``, and its two open checks are
the rows of ``signoff/pending`` whose reasons start with 'tool:'
(``parasitics`` 0 of 6 items, ``electrical`` 12 of 13, the item
``port_buffers`` open), as in release 1.0. The sign-off command was version
1.6d.

2 Own Checks
============

The verdict table of ``make signoff`` listed every step as pass:
``build-levels``, ``signoff-run-pod``, ``signoff-run-top``, ``flat-timing``,
``flat-lane-skew``, ``flat-clocks``, ``check-top-floorplan``,
``check-abutted-ports``, ``check-pin-order``, ``check-gds-cells``,
``scan-shift-pod``, ``scan-shift-top``, ``xcheck``, ``latency`` and ``unit``.
Their closing lines in C3 are given below.

.. code-block:: text

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   func   slow         85.4          0.0        0       11.7          0.0        0
   func   fast        152.1          0.0        0        1.2          0.0        0
   shift  slow        425.2          0.0        0       11.7          0.0        0
   shift  fast        657.1          0.0        0        5.3          0.0        0
   Lane skew slow: 136 lanes, 272 lane edges, worst skew -13.4 ps, worst setup 96.8 ps, worst hold 126.8 ps, 0 outside +-60 ps, 0 with negative slack
   Lane skew fast: 136 lanes, 272 lane edges, worst skew -24.2 ps, worst setup 152.1 ps, worst hold 159.5 ps, 0 outside +-60 ps, 0 with negative slack
   core_clk  block    18359     418.4     482.5     498.3      79.8       590       100  pass    (slow)
   core_clk  sram        32     418.4     425.4     434.3      15.9       590            pass    (slow)
   core_clk  block    18359     259.6     297.6     307.8      48.2       590       100  pass    (fast)
   fwd_clk0  u_pod0    1214     268.9     273.1     276.8       7.9       350            pass    (slow)
   0 checks failed                                                   (top floorplan)
   abutted ports: 144 checked, 0 faults
   Pin order: 36 table pins, 253 other signal pins, 0 differences
   standard cells 103, 0 differ from the kit; structures 114, 0 defined twice or more   (pod GDS)
   standard cells 171, 0 differ from the kit; structures 211, 0 defined twice or more   (merged GDS)
   FIGURE scan chains 4 shifted 2524 cycles failed 0
   FIGURE scan chains 20 shifted 2898 cycles failed 0
   FIGURE xcheck from 40.00 ns over 10000 core cycles, groups 11, unknown groups 0
   FIGURE fifo_to_sram_cycles_max 6
   pod_core_tb: 9529 hit checks, 1444 record checks, 0 errors

The flat timing's hold of 1.2 ps at FF is the thinnest margin of the block
(section 5).

3 Release 1.0 and Release 1.1
=============================

The figures that this release moves are given in the table below, for
release 1.0 (run C1, and runs I1 for the idle window) and release 1.1 (run
C3, and runs I2, ``make power-idle`` on C3's layouts, for the idle window).
Power is at TT from the simulator's activity without cell delays, over the
sustained capture window and the idle window of the workload run. Hold cells
are counted in the final databases by ``make hold-repair-pod`` and ``make
hold-repair-top`` (``scripts/hold_repair.tcl``). Placed cells and cell area
are the sign-off figures ``placed_cells`` and ``cell_area_um2``.

=================================== =================== =================== ==========
Figure                              Release 1.0         Release 1.1         Target
=================================== =================== =================== ==========
Hold cells, pod                     2,055 (C1)          139 (C3)            <= 1,027
Hold cell area, pod                 164.42 um2 (C1)     9.94 um2 (C3)       < 164.42
Hold cells, top                     7,399 (C1)          1,678 (C3)          <= 3,681
Hold cell area, top                 605.76 um2 (C1)     147.14 um2 (C3)     < 605.76
Placed cells, pod                   16,961 (C1)         14,879 (C3)         --
Cell area, pod                      2,971.1 um2 (C1)    2,809.3 um2 (C3)    --
Placed cells, top                   36,845 (C1)         30,044 (C3)         --
Cell area, top                      5,148.5 um2 (C1)    4,588.2 um2 (C3)    --
Pod, capture                        5.302 mW (C1)       4.352 mW (C3)       <= 5.30
Pod, idle                           1.368 mW (I1)       0.387 mW (I2)       <= 1.37
Top's own cells, capture            11.722 mW (C1)      9.439 mW (C3)       <= 11.7
Top's own cells, idle               5.215 mW (I1)       1.722 mW (I2)       <= 3.6
32 SRAMs, Liberty, capture          95.714 mW (C1)      21.458 mW (C3)      <= 24
32 SRAMs, Liberty, idle             95.577 mW (I1)      4.125 mW (I2)       <= 4.5
Block, sign-off power at capture    224.645 mW (C1)     144.304 mW (C3)     --
=================================== =================== =================== ==========

The pods' hold counts are those of one pod, and the block holds four. The
block's hold cells went from 15,619 (4 x 2,055 + 7,399) to 2,234
(4 x 139 + 1,678). The sign-off power of the block adds the SRAMs' Liberty
power, the specification's 3 mW for each SRAM (96 mW) and each pod at its own
run's figure.

3.1 Hold Cells by Kind and Stage
--------------------------------

The hold cells of C3 by the kind of end they serve are given in the table
below (kinds as in ``release_1_0_baseline.rst``, section 2). ``4_cts`` is
after the clock trees, ``5_1_grt`` after global routing, and ``6_final``
adds the routed repair of ``tools/routed_hold.tcl``.

=========== ========= ======= ====== ======= ======= ========== ===========
Pod         Scan (SI) SRAM    Port   Other   Total   Mixed      Area (um2)
=========== ========= ======= ====== ======= ======= ========== ===========
4_cts       68        0       0      49      117     0          8.65
5_1_grt     83        0       0      49      132     0          9.54
6_final     90        0       0      49      139     0          9.94
=========== ========= ======= ====== ======= ======= ========== ===========

=========== ========= ======= ====== ======= ======= ========== ===========
Top         Scan (SI) SRAM    Port   Other   Total   Mixed      Area (um2)
=========== ========= ======= ====== ======= ======= ========== ===========
3_place     0         136     0      62      198     0          16.42
4_cts       215       176     19     962     1,372   14         121.15
5_1_grt     270       182     20     1,199   1,671   14         146.75
6_final     275       183     21     1,199   1,678   14         147.14
=========== ========= ======= ====== ======= ======= ========== ===========

The top's ``3_place`` cells are inserted by the router's setup repair of the
placed top, as in release 1.0 (186 cells there). The pod gained 7 cells and
the top 7 in the routed repair.

3.2 Power by Component
----------------------

The top's power by component is given in the table below in mW, split by
``scripts/power_groups.py`` with leakage apart.

=============================== ========== ========== ========== ==========
Component (mW)                  C1,        C3,        I1,        C3,
                                capture    capture    idle       idle
=============================== ========== ========== ========== ==========
Clock network                   3.321      2.306      2.909      1.367
Registers                       3.314      1.948      2.195      0.223
Combinational                   4.990      5.074      0.000      0.000
Leakage                         0.098      0.111      0.111      0.133
Top's own cells                 11.722     9.439      5.215      1.722
SRAMs, Liberty (32)             95.714     21.458     95.577     4.125
=============================== ========== ========== ========== ==========

At idle 254 of the top's 5,256 registers take every core edge: the 136 of
the ring node, 112 of the store, whose columns wait for a pod's record, and
the three reset synchronizers (``idle_gating_top.rst``). The SRAMs at idle
draw their leakage (4.125 mW) and nothing else, since no SRAM clock gate
opens. The pod's split is given in ``idle_gating_pod.rst``, section 4.

4 Targets of the Specification
==============================

The targets of the specification as measured in C3 are given in the README's
table. Every target is met. The figures that sit closest to their limits are
the flat hold at FF (1.2 ps of 0), the top's hold at FF (3.8 ps), the pod's
hold at FF (4.8 ps) and the SRAM clock lead at FF (24.0 ps of at least 20),
read from ``make clocks-pod clocks-top`` on C3's layouts:

.. code-block:: text

   core_clk  fast   srams          32     259.6     264.1     271.7      12.1
   Core tree: insertion up to 508.0 ps, skew 89.6 ps, SRAM lead at least 24.0 ps at fast

The top's own clock report takes each pod's insertion from the pod's report,
so its skew of 89.6 ps differs from the flat check's 79.8 ps, which traces
every pod register in the flat netlist and is the one that the specification
judges. The worst SRAM lead at SS is 51.7 ps. The sign-off command's worst
clock slew is 29.9 ps at the top, SRAM clock pins included, and 30.0 ps at the
pod.

5 Margins that Shrank
=====================

The margins that are smaller than in release 1.0 are given in the table
below. For a limit other than 0 the change is also given as a share of the
limit. The SLVT share of the top's cells and the lane skew at FF shrink by
more than 10% of their limits.
The slack limits are 0, so their change is given against their release 1.0
value instead.

=============================== =========== =========== ===================================
Margin                          Release 1.0 Release 1.1 Cause
=============================== =========== =========== ===================================
Lane skew at FF, to +-60 ps     42.7 ps     35.8 ps     the pod's forwarded tree ends 5 ps
                                                        later at FF (167.4 against 162.3 ps),
                                                        with the lane delay chains as before;
                                                        11.5% of the limit
SLVT share of the top's cells,  20.2 points 13.7 points the repair after global routing:
to at most 25%                                          1,203 SLVT cells after the tree and
                                                        3,384 at global route (1,883 of them
                                                        rebuffer cells of the setup repair,
                                                        199 max-length and 178 slew
                                                        buffers), counted in C3's databases;
                                                        the paths that called for them were
                                                        not traced; 26% of the limit
Pod setup, func SS              73.2 ps     64.7 ps     the term-hit output ports: their
                                                        launch registers ``p2_hit`` now sit
                                                        behind the term control gate
                                                        (``u_terms.u_control_gate``), whose
                                                        branch is later than the reference
                                                        of the port budget
Pod hold, FF                    6.0 ps      4.8 ps      hold repaired only at ends that miss
                                                        the 5 ps margin (the repair no longer
                                                        pads ends that meet it)
Top hold, FF                    7.6 ps      3.8 ps      as the pod's; the routed repair
                                                        repairs to the same margin
Top hold, SS                    20.5 ps     12.6 ps     as above
Flat hold, FF                   6.5 ps      1.2 ps      two input ports repaired only to the
                                                        flow's margin: ``ring_in_data[2]``
                                                        into ``u_ring_node.delay_data[2]``
                                                        (1.2 ps) and ``up_tready``, with its
                                                        0 ps hold budget, into
                                                        ``u_upload.busy`` (1.4 ps), which
                                                        now sits behind the upload gate, 54
                                                        ps after the budget's reference
                                                        register
Top shift setup, WC             676.4 ps    629.6 ps    the path from ``core_rst_n`` to the
                                                        reset pin of ``u_pod3`` under its
                                                        maximum delay of 0.94 ns, whose
                                                        buffers in the top changed; the
                                                        share of each cause was not taken
                                                        further
core_clk insertion, SS          117.5 ps    91.7 ps     the SRAM gates and the top's idle
                                                        gates add a gate level (472.5 to
                                                        498.3 ps); 4.4% of the limit
fwd_clk insertion, SS           82.5 ps     73.2 ps     267.5 to 276.8 ps; 2.7% of the limit
Testbench time, pod             15.1 s      12.3 s      24.9 to 27.7 s of wall time, on a
                                                        machine loaded with other runs; 7%
                                                        of the limit
=============================== =========== =========== ===================================

The causes of the slack changes are read from the worst paths of C3's
sign-off reports. The
hold margins were left at these figures on purpose: the specification asks
for at least 0 at SS and FF, and padding every end with delay cells to keep
release 1.0's margins would undo the hold repair target.

6 Run C4
========

Run C3 could not judge ``record``, since ``--record`` wrote the figures it
would have compared. Run C4 repeated the clean build and sign-off without
``--record`` in another fresh clone, at commit 627cc70, whose design, flow and
sign-off settings are those of 438141b with C3's figures in ``signoff.csv``:

.. code-block:: text

   make THREADS=8 signoff

It ended with exit status 0 after 2,953 s, with every step of the verdict
table passing, and gave these verdicts:

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

``levels``, ``record`` (21 of 21 items at each level) and ``goals`` passed in
the same run. Both levels' ``6_final.def`` have the same SHA-256 as C3's, and
every figure of both ``report.json`` files is equal to C3's but the
testbench's wall time, 34.4 s for the pod and 31.4 s for the top against
27.7 s and 27.5 s in C3, which follows the machine's load (the pod's release
run of section 7 ran beside the top's sign-off of C4), under the 40 s limit in
both runs. The flat timing, lane skew, clock tree and floorplan reports are
byte-equal to C3's. The check lines of C4 are kept in
``signoff_ribble_pod.txt`` and ``signoff_ribble_sce.txt``.

7 After C4
==========

In the clone of run C4, ``make THREADS=4 handoff`` ended with exit status 0
after 456 s and wrote the views that ``doc/integration.rst``, section 1,
lists, with the manifest. Its GDS check found the four pods in the merged GDS
and passed ``check-gds-cells`` on it (171 standard cells, none differing from
the kit's, none defined twice). Its read-back of the two stand-alone SDCs
matched the committed constraints' worst slack at every corner but one: at
func fast the hold read 4.589 ps from the written SDC against 4.803 ps from
the committed one, 0.214 ps apart, within the step's tolerance of 0.5 ps
(``HANDOFF_SLACK_TOLERANCE``); the cause of the difference was not looked
into. The
lane-skew report of C4 was written again with its run named and is kept in
``lane_skew.txt`` (the figures are those of C3 and C4).

The release runs of the sign-off command were then made on the layouts of C4,
one a level, at six jobs each:

.. code-block:: text

   signoff run signoff/ribble_pod.toml --release -j 6 --out build/signoff/ribble_pod_release
   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/ribble_sce.toml --release -j 6 --out build/signoff/ribble_sce_release
   SIGNOFF FAIL ribble_sce (not signed off): 28 passed; failed: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults

Both release runs compared the figures that C3 had recorded and passed
``record`` (21 of 21 items each). The top's release run passed ``levels`` and
``goals`` and fails only on the two checks of its 'tool:' rows, because a
release allows no open item.
