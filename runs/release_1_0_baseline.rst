..
   ===========================================================================
   release_1_0_baseline.rst : hold repair, cells and idle power of release 1.0
   ===========================================================================

Release 1.0 Baseline
####################

Release 1.0 is commit f3e5734. Its layouts are those of run C1, the clean
``make THREADS=8 signoff`` of that commit (``clean_signoff.rst``), and every
layout figure below is read from C1's databases and sign-off reports. The
idle power comes from runs I1, made for this record on C1's layouts with the
sign-off configurations of this record's commit, whose design, constraints
and testbench are those of f3e5734. Power is at TT from the simulator's
activity without cell delays.

1 Cells
=======

The placed cells and their area are the sign-off figures ``placed_cells``
and ``cell_area_um2`` of C1's ``report.json``. They count the standard cells
without taps, fill and macros, which a count in the final database confirms
(16,961 and 36,845). The hold cells are those of section 2.

=============================== ============== ==============
Figure                          Pod            Top
=============================== ============== ==============
Placed cells                    16,961         36,845
Cell area                       2,971.1 um2    5,148.5 um2
Hold cells                      2,055          7,399
Hold cells, share of cells      12.1%          20.1%
Hold cell area                  164.4 um2      605.8 um2
Hold cells, share of area       5.5%           11.8%
=============================== ============== ==============

2 Hold Repair
=============

The repair's buffers are the instances named ``hold*``. ``make
hold-repair-pod`` and ``make hold-repair-top`` (``scripts/hold_repair.tcl``)
read a layout database and follow each of them forward through further hold
cells and buffers to its loads, and back to its driver. A cell is counted by
the end it serves:

* Scan input: the ``SI`` pin of a scan flop (``SDF*``).
* SRAM input: an input pin of ``fakeram_256x64``.
* Port: the chain starts at an input port or a pod's output pin, or reaches an
  output port or a pod's input pin.
* Other: every other end, such as a flop's ``D`` pin or a logic gate.

A chain that touches a port is counted as a port whatever else it feeds.
Where the loads of one cell are of more than one kind, the first of SRAM, scan
and other decides, and the cell is also counted as mixed. Area is the
master's LEF size. The script fails on a cell that it cannot follow to a load
or to a single driver, on a database that it cannot read, and on a stage after
the clock tree that holds no hold cell. The stage is given with
``HOLD_STAGE`` (default ``6_final``) and C1's folder with ``HOLD_RESULTS``:

.. code-block:: text

   make THREADS=4 hold-repair-pod HOLD_STAGE=5_1_grt \
     HOLD_RESULTS=/var/cache/ribble/clean2/ribble_pod/results/asap7/ribble_pod/base

The counts of the pod at each stage are given in the table below. Its
``3_place`` holds no hold cell.

=========== ========= ======= ====== ======= ======= ========== ===========
Stage       Scan (SI) SRAM    Port   Other   Total   Mixed      Area (um2)
=========== ========= ======= ====== ======= ======= ========== ===========
4_cts       1,733     0       4      100     1,837   32         146.72
5_1_grt     1,938     0       7      110     2,055   32         164.42
6_final     1,938     0       7      110     2,055   32         164.42
=========== ========= ======= ====== ======= ======= ========== ===========

The counts of the top at each stage are given in the table below. The
router's setup repair of the placed top already inserts 186 hold buffers,
which appear at ``3_place``.

=========== ========= ======= ====== ======= ======= ========== ===========
Stage       Scan (SI) SRAM    Port   Other   Total   Mixed      Area (um2)
=========== ========= ======= ====== ======= ======= ========== ===========
3_place     0         123     0      63      186     0          14.99
4_cts       1,494     686     102    685     2,967   203        259.17
5_1_grt     5,463     929     127    880     7,399   451        605.76
6_final     5,463     929     127    880     7,399   451        605.76
=========== ========= ======= ====== ======= ======= ========== ===========

The area of the final layouts by kind is 155.22 um2 (scan), 0.54 (port) and
8.66 (other) in the pod, and 440.97 (scan), 73.38 (SRAM), 10.34 (port) and
81.06 (other) in the top. Detailed routing adds no hold cell at either level.
The pod's count is the sum of the router's two messages (1,837 after the tree
and 218 after global routing).

Scan links take 94% of the pod's hold cells and 74% of the top's. Every mixed
cell lies on a chain whose last buffer feeds both a scan input and a
functional load, mostly an inverter, and the scan count includes them (32 in
the pod, 451 in the top).

3 Power
=======

The breakdown by component is given in the table below, in mW. The clock
network, registers and combinational rows are internal and switching power,
grouped as the sign-off's power check groups them (its ``clocks.log``), and
leakage is that of the same cells. ``scripts/power_groups.py`` makes the
split from a run's ``power/instances.tsv``, ``power/clocks.log`` and
``activity/activity.tcl``. The capture columns are C1's runs. The idle columns
are runs I1, made with ``make power-idle`` (section 3.1).

=============================== ========== ========== ========== ==========
Component (mW)                  Pod,       Pod,       Top,       Top,
                                capture    idle       capture    idle
=============================== ========== ========== ========== ==========
Clock network                   1.242      0.793      3.321      2.909
Registers                       1.903      0.544      3.314      2.195
Combinational                   2.129      0.000      4.990      0.000
Leakage                         0.029      0.032      0.098      0.111
Own cells                       5.302      1.368      11.722     5.215
SRAMs, Liberty (32)             --         --         95.714     95.577
SRAMs, 3 mW each                --         --         96.0       96.0
Pods                            --         --         21.209     0
Sign-off total                  5.302      1.368      224.645    196.793
=============================== ========== ========== ========== ==========

With leakage kept in each group, as ``report.json`` gives them, the idle
figures are 0.795 (clock network), 0.557 (registers) and 0.016
(combinational) in the pod, and 2.912, 2.214 and 0.089 in the top's own cells.
No combinational cell switches in the idle window. The SRAMs' Liberty power
holds 4.125 mW of leakage in both windows, and 91.45 mW of internal power at
idle against 91.55 at capture, because every SRAM's ``clk`` toggles in both
windows and the model charges each edge whether ``ce_in`` is asserted or not.
The top's idle run counted the pods at 0 (its macro power is that of the
SRAMs alone), so its total leaves out the pods.

3.1 Idle Window
---------------

The idle window holds 400 core cycles right after reset, with the core and
ring clocks running and no forwarded clock, ring frame or upload. Both
sign-off configurations take their power window from the variable
``window``, whose default is ``capture``, and ``[power]`` names the two
figures ``${window}_start_ns`` and ``${window}_end_ns``. The sign-off command
substitutes the variable there, as the notes of the runs show. ``make
power-idle`` runs both levels with ``-D window=idle`` and then splits their
power. Runs I1 were made on C1's layouts with:

.. code-block:: text

   make THREADS=4 SIGNOFF_JOBS=4 power-idle \
     POD_RESULTS=/var/cache/ribble/clean2/ribble_pod/results/asap7/ribble_pod/base \
     TOP_RESULTS=/var/cache/ribble/clean2/ribble_sce/results/asap7/ribble_sce/base \
     POD_VIEWS=/var/cache/ribble/clean2/ribble_pod/views

The same two runs by hand, with ``--out build/signoff/pod_idle`` and
``build/signoff/top_idle``, gave the same figures. The notes of the idle runs
and of C1 are given below.

.. code-block:: text

   idle:     activity is counted from 236.2 to 612.7 ns of the run's 81715
   capture:  activity is counted from 2476.3 to 4276.3 ns of the run's 81715

A pod run with the default window counted from 2,476.3 to 4,276.3 ns and gave
5.3023 mW, the figure of C1:

.. code-block:: text

   signoff run signoff/ribble_pod.toml --only power -j 4 \
     -D results=/var/cache/ribble/clean2/ribble_pod/results/asap7/ribble_pod/base \
     --out build/signoff/pod_capture

4 Registers at Idle
===================

A register counts as clocked when its clock pin (``CLK``) toggles in the run's
``activity/activity.tcl``. The registers are those of the power check's
register group, without the SRAMs and pods. Every register with internal
power at idle is a clocked one, so the two criteria give the same counts at
idle. Power is each register's total, leakage included. The pod's units are
given in the table below, from the pod's run I1, with the capture count from
C1 for comparison.

======================= ========== =========== ========= ============= ============
Unit                    Registers  Clocked,    Not       Clocked,      Power at
                                   idle        clocked   capture       idle (mW)
======================= ========== =========== ========= ============= ============
``u_config``            2,458      75          2,383     75            0.107
``u_core_reset_sync``   2          2           0         2             0.003
``u_front``             1,424      142         1,282     1,424         0.194
``u_qualifier``         211        83          128       211           0.111
``u_terms``             271        101         170       271           0.138
``u_writebus``          130        2           128       130           0.004
Total                   4,496      405         4,091     2,113         0.557
======================= ========== =========== ========= ============= ============

The top's modules are given in the table below, from the top's run I1.

=================================== ========== =========== ========= ============= ============
Module                              Registers  Clocked,    Not       Clocked,      Power at
                                               idle        clocked   capture       idle (mW)
=================================== ========== =========== ========= ============= ============
``g_acquisition[0].u_acquisition``  111        111         0         111           0.150
``g_acquisition[1].u_acquisition``  111        111         0         111           0.148
``g_acquisition[2].u_acquisition``  111        111         0         111           0.149
``g_acquisition[3].u_acquisition``  111        111         0         111           0.149
``u_core_reset_sync``               2          2           0         2             0.003
``u_crossing_reset_sync``           2          2           0         2             0.003
``u_registers``                     150        54          96        54            0.076
``u_ring_node``                     136        136         0         136           0.082
``u_ring_reset_sync``               2          2           0         2             0.000
``u_store``                         3,848      392         3,456     2,696         0.556
``u_upload``                        672        672         0         672           0.898
Total                               5,256      1,704       3,552     4,008         2.214
=================================== ========== =========== ========= ============= ============

At idle 9% of the pod's registers and 32% of the top's are clocked. The
upload unit, the four acquisition units and the ring node run in every cycle
of the window and draw 1.58 mW of the top's 2.21 mW of register power there.

5 Checks Seen to Fail
=====================

Both scripts were run on bad inputs. ``hold_repair.tcl`` was given a copy of
the pod's ``6_final.odb`` with the output of ``hold1581`` disconnected
(``build/hold_bad/cut``), and it exited non-zero after listing the seven cells
of that chain:

.. code-block:: text

   Hold repair: cannot classify hold1581: output of hold1581 is not connected
   Hold repair: cannot classify hold1582: net net1545 before hold1582 has 0 drivers:
   Hold repair 6_final: 2048 cells, 163.73 um2, 7 not classified

A copy cut at 1,000,000 bytes stopped at the read with an error that the
database is invalid, and the pod's
``3_place.odb`` given as ``4_cts`` stopped with ``no hold cells in 4_cts,
which lies after the clock tree``. Each run ended with make exit status 2.

``power_groups.py`` exited with status 1 on a copy of the pod's idle run
whose ``instances.tsv`` lacked the ``leakage_w`` column, on one with a row
short of a column, and on one whose activity lacked the clock pins of
``u_writebus``:

.. code-block:: text

   power_groups: build/power_bad/power/instances.tsv: header is not instance cell internal_w switching_w leakage_w total_w
   power_groups: build/power_bad/power/instances.tsv:100: 5 columns, not 6
   power_groups: register u_writebus.slot0_record[52]$_DFF_P_ (SDFHx1_ASAP7_75t_L) has no activity on CLK

6 Earlier Records
=================

The figures that earlier records give are compared in the table below.

=================================== ============= ============= =========================
Figure                              Earlier       This record   Record of the earlier one
=================================== ============= ============= =========================
Pod hold cells / placed cells       2,055/16,961  2,055/16,961  ``pod_route.rst``
Top hold cells / placed cells       7,362/36,703  7,399/36,845  ``top_route.rst``
Pod, capture                        5.30 mW       5.302 mW      ``power_window.rst``
Top's own cells, capture            11.7 mW       11.722 mW     ``power_window.rst``
SRAMs, Liberty, capture             95.7 mW       95.714 mW     ``power_window.rst``
Pod, idle                           1.37 mW       1.368 mW      ``power_window.rst``
Top's own cells, idle               5.22 mW       5.215 mW      ``power_window.rst``
Top, idle clock network / registers 2.91 / 2.21   2.912 / 2.214 ``power_window.rst``
SRAMs, Liberty, whole run / idle    95.6 mW       95.577 mW     ``power_window.rst``
=================================== ============= ============= =========================

Only the top's cell counts differ. The earlier ones were read from run T5,
whose top was laid out before the shift budgets changed (``flat_checks.rst``).
C1's top was built with the new budgets and has 142 more cells, 37 of them
hold cells. The earlier SRAM figure of 95.6 mW was taken over the whole run,
and the idle window gives the same within 0.01 mW for the reason given in
section 3. Idle and capture figures otherwise agree
with the earlier ones to their last digit, so ``make power-idle`` gives what
the copied configurations of ``power_window.rst``, section 4, gave.

7 Not Checked
=============

Which end of a mixed chain needs its delay was not timed, so the scan count
may hold some cells that a functional path needs. The top's runs count the
pods at 0 at idle, and no top run with the default window was repeated on the
new configuration, whose capture window only the pod's run confirmed. The
SRAMs' power is only what their Liberty and ``power.macro_mw`` state.
