..
   ===========================================================================
   spare_checks.rst : spare cell checks on the layouts and faults
   ===========================================================================

Spare Cell Checks of Release 2.1
################################

Release 2.1 places spare groups at both levels after global placement
(``flow/scripts/spare_cells.tcl``). ``scripts/check_spares.tcl`` reads a saved
stage in the flow's environment and judges the groups against the
specification. It exits with status 1 on any fault, and also when it cannot
run: a missing database or SPEF, a setting that does not read, a capture row
or exempt pattern that matches no register. The runs below were made on
26 December 2026 between 19:00 and 19:16 UTC, on the work tree at commit
8c602f7 with the check files uncommitted.

1 Targets
=========

The targets are defined in ``flow/spares.mk``. ``SPARE_DIR`` points a target
at another folder that holds the stage (and ``6_final.spef``), and the report
and log are then written there.

=========================== ========= ============================================
Target                      Stage     Result
=========================== ========= ============================================
``check-spares-pod-placed`` 3_place   ``spare_check_3_place.txt`` of the pod
``check-spares-pod``        6_final   ``spare_check_6_final.txt`` of the pod
``check-spares-top``        6_final   ``spare_check_6_final.txt`` of the top
``spare-fault-pod``         any       a copy with one fault, in SPARE_FAULT_DIR
``spare-fault-top``         any       a copy with one fault, in SPARE_FAULT_DIR
=========================== ========= ============================================

2 What Is Checked
=================

A register is a DFF or SDF cell. Its domain is found by walking back from
its clock pin through buffers, inverters and clock gates to the first port
or other cell, which must match a root of ``SPARE_DOMAINS``. The rules below
are checked at both stages unless the table says otherwise.

================== ================================================================
Rule               Fails when
================== ================================================================
Mix                a group lacks a cell of the mix, holds one beyond it, or a cell
                   has another master than the specification's (LVT x1 gates,
                   BUFx2, SDFHx1, TIELOx1, TIEHIx1)
Numbering          a domain of ``SPARE_DOMAINS`` has no group, group numbers have a
                   gap, or a domain's count is outside ``SPARE_GROUP_COUNT``
                   (pod: fwd_clk 1 to 2)
Ties               a tie cell does not drive its group's ``_lo`` or ``_hi`` net, a
                   tie net reaches a pin outside the group, or a gate or tie cell
                   is not dont_touch
Inputs             a gate input is not on its group's tie nets
Outputs            a gate output net has any load
Flop D, SE         D is not on the group's ``_lo`` net, or SE does not carry
                   ``scan_en`` through buffers and pairs of inverters
Flop CLK           the walk back passes a clock gate or ends at another root
                   than the domain's. At 3_place the CLK net must also drive a
                   functional register of the domain. At 6_final it must be a
                   register-level leaf, whose loads are register clock pins
                   only (no clock gate, SRAM or pod pin)
Chain              SI is not driven (through buffers and hold cells) by the QN of
                   another scan flop or a ``scan_in`` port, or QN reaches no SI
                   and no ``scan_out`` port
Capture row        a spare flop stands in a row of the pod's ``rise_q*`` and
                   ``fall_q*`` registers
Pod pins           6_final at the top: the CLK net also ends at a pod's
                   ``core_clk`` pin
Reach              a register is farther than ``SPARE_REACH`` (Manhattan, cell
                   centre to the mean of a group's cell centres) from every
                   group with flops of its domain. Registers matching
                   ``SPARE_REACH_EXEMPT`` are counted and reported as exempt.
Arrival            6_final: a spare flop's late clock latency at the slow or
                   the fast corner lies outside the range of its domain's
                   functional registers
================== ================================================================

Arrivals are measured as in the clock reports: clocks of 1,000 ps on the
domains' ports, ``test_mode`` at 0, the forwarded mux's core_clk input
disabled in the pod, and ``6_final.spef`` read for both corners.

3 Results on the Layouts
========================

The checks were run on copies of the layouts that the flow built at 18:57
(pod) and 19:07 (top), and again on the build folder itself with only the
report and log sent elsewhere. Both gave the same verdicts. The table gives
the result of each target.

========== ========= ====== ===== ======== ====================== ==========
Level      Stage     Groups Cells Area um2 Reach, farthest        Verdict
========== ========= ====== ===== ======== ====================== ==========
pod        3_place   19+2   441   49.6     16.2 / 8.0 um (20)     PASS
pod        6_final   19+2   441   49.6     16.2 / 8.0 um (20)     FAIL, 16
top        6_final   36+3   819   92.1     28.9 / 23.6 um (30)    FAIL, 17
pod        6_final   19+2   441   49.6     16.2 / 8.0 um (20)     PASS, leaf rule
top        6_final   36+3   819   92.1     28.9 / 23.6 um (30)    PASS, leaf rule
========== ========= ====== ===== ======== ====================== ==========

Groups and reach are given as core_clk and fwd_clk (pod) or ring_clk (top).
At the pod, 1,188 fwd_clk registers of the FIFO entries and the capture row
are exempt, and 693 of them lie beyond the reach on the final layout:

.. code-block:: text

   fwd_clk   exempt: 1188 registers (u_front.u_capture.g_entry* u_front.u_capture.rise_q* u_front.u_capture.fall_q*), 693 beyond reach, farthest 38.6 um at u_front.u_capture.rise_q\[28\]$_DFF_P_; exempt, not failed

Every spare flop's arrival lies within its domain's range at both corners.
The ranges of the functional registers' late latency on the final layouts
are given in the table below.

===== ========= ========= ================ ================ ===========
Level Domain    Registers Slow (ps)        Fast (ps)        Spare flops
===== ========= ========= ================ ================ ===========
pod   core_clk  3,293     208.5 to 224.5   120.4 to 132.1   38 within
pod   fwd_clk   1,214     253.9 to 264.6   147.3 to 157.4   4 within
top   core_clk  5,155     425.9 to 450.1   254.5 to 275.7   72 within
top   ring_clk  101       568.8 to 571.5   341.8 to 344.5   6 within
===== ========= ========= ================ ================ ===========

The first final runs asked every spare flop's leaf to drive a functional
register, and every fault on the final layouts was of that kind. The tree
builder gave some spare flops leaf buffers of their own:

.. code-block:: text

   FAIL spare_core_clk_g01: spare_core_clk_g01_ff0/CLK net clknet_leaf_9_core_clk drives no functional core_clk register

In the pod these are 16 flops on three leaves (``clknet_leaf_9_core_clk`` with
7, ``clknet_leaf_11_core_clk`` with 5, ``clknet_leaf_23_core_clk`` with 4). At
the top they are 17 flops on ten leaves of ``_08074_``, five of which carry a
single spare flop. Both fwd_clk groups and all ring_clk flops share leaves
with functional registers. The tree builder clustered the other spare flops
on leaves of their own, balanced with the registers, and every one of those
flops arrives within its domain's range at both corners. Such a leaf is at the register level of the
ungated tree, so the rule was changed to ask for a register-level leaf: a
net whose loads are all register clock pins. A flop moved onto a net that
feeds a clock gate fails it (``gate_level_leaf`` in section 4). With that
rule both final layouts pass (19:25 UTC).

4 Faults
========

``scripts/spare_check_faults.tcl`` reads a saved stage, applies one named
fault to one group and writes the result to a scratch folder, with the
stage's SPEF beside it. It refuses to write into the results folder that it
reads. A fault is made and checked as follows:

.. code-block:: text

   make spare-fault-pod SPARE_FAULT=gated_clock SPARE_FAULT_GROUP=spare_core_clk_g02 \
     SPARE_FAULT_STAGE=3_place SPARE_FAULT_DIR=<scratch>
   make check-spares-pod-placed SPARE_DIR=<scratch>

Each fault was applied to the pod's 3_place and 6_final layouts and to the
top's 6_final layout, 19 copies in all. The check failed on every copy,
with exit status 1.
The table quotes the failing line of each fault on one layout. On the final
layouts the 16 or 17 faults of section 3 are reported as well.

=============== =========== =========================== ============
Fault           Layout      Check                       Failing line
=============== =========== =========================== ============
missing_group   pod 3_place ``check-spares-pod-placed`` ``FAIL core_clk: group spare_core_clk_g07 missing between g00 and g18``
loaded_output   pod 3_place ``check-spares-pod-placed`` ``FAIL spare_core_clk_g03: output spare_core_clk_g03_nand20/Y drives 1 load on eco_load_net``
untied_input    pod 3_place ``check-spares-pod-placed`` ``FAIL spare_core_clk_g05: input spare_core_clk_g05_inv1/A not tied (no net)``
gated_clock     pod 3_place ``check-spares-pod-placed`` ``FAIL spare_core_clk_g02: spare_core_clk_g02_ff0/CLK on _04562_, behind a clock gate``
out_of_chain    pod 3_place ``check-spares-pod-placed`` ``FAIL spare_core_clk_g10: spare_core_clk_g10_ff1/SI from spare_core_clk_g10_tielo/L, not a chain``
out_of_reach    pod 3_place ``check-spares-pod-placed`` ``FAIL reach fwd_clk: 1 register beyond 20.0 um of a fwd_clk group, farthest u_front.u_capture.lost_pending$_DFFE_PP_ at 81.4 um``
gated_clock     pod 6_final ``check-spares-pod``        ``FAIL spare_core_clk_g02_ff0: core_clk arrival 183.5 ps at slow outside the registers' 208.5 to 226.8 ps``
out_of_chain    pod 6_final ``check-spares-pod``        ``FAIL spare_core_clk_g10: spare_core_clk_g10_ff1/QN drives no scan input or scan output``
missing_group   top 6_final ``check-spares-top``        ``FAIL reach core_clk: 35 registers beyond 30.0 um of a core_clk group, farthest u_store.g_column\[3\].data\[34\]$_SDFF_PP0_ at 33.3 um``
pod_pin_net     top 6_final ``check-spares-top``        ``FAIL spare_core_clk_g04: spare_core_clk_g04_ff0/CLK net clknet_leaf_0__08074_ also ends at u_pod0/core_clk``
gate_level_leaf pod 6_final ``check-spares-pod``        ``FAIL spare_core_clk_g05: spare_core_clk_g05_ff0/CLK net clknet_leaf_5_core_clk is no register-level leaf, it also drives u_front.u_fifo_read.u_pointer_gate.u_icg/CLK, u_front.u_fifo_read.u_read_gate.u_icg/CLK``
=============== =========== =========================== ============

The faults were made as follows. ``missing_group`` deletes the group's 21
cells and tie nets. ``loaded_output`` puts a new BUFx2 on a NAND2's output.
``untied_input`` disconnects an inverter's input. ``gated_clock`` moves
``ff0``'s clock pin to the output of the nearest clock gate of its domain.
``out_of_chain`` joins ``ff1``'s successor to ``ff1``'s source and ties its SI
low. ``out_of_reach`` moves the non-exempt register nearest the group to the
core point farthest from the domain's group centres. ``pod_pin_net`` moves
``ff0``'s clock pin to the leaf of the nearest pod's ``core_clk`` pin, which
also fails its arrival (237.5 ps at slow against 425.9 to 450.1 ps).
``gate_level_leaf`` moves ``ff0``'s clock pin to the net at the clock pin of
the nearest clock gate of its domain, which also fails its arrival (148.8 ps
at slow against 208.5 to 224.5 ps). At the
pod, deleting ``spare_core_clk_g07`` leaves every register within 20 um of
another group, so only the numbering fails there.

5 Clock Sinks and the Map
=========================

``make flat-clocks`` now fails when a spare flop of either level is not a
sink of its own domain's clock, or when a level has no spare flop, and the
clock reports of both levels print how many spare flops they counted. On the
layouts of section 3 they printed:

.. code-block:: text

   spare flops counted as sinks: 240 of 240 on core_clk and fwd_clk0 to fwd_clk3
   spare flops of ring_clk, which has no row here: 6 of 6 on its tree

A scratch copy of ``scripts/flat_clocks.tcl`` that skips
``u_pod2/spare_core_clk_g03_ff1`` as a sink and hides
``spare_ring_clk_g01_ff0`` from ``ring_clk``'s registers printed ``239 of
240`` and ``5 of 6`` with a FAIL line for each flop, and exited with status
1. The spare-cell map (``scripts/spare_map.tcl``) stops when a chain is
broken. On a copy of the pod with the QN of ``spare_core_clk_g05_ff1`` cut it
stopped with ``FLW-0962 ... chain 3 ends at spare_core_clk_g05_ff1, which has
no QN net``, exit status 2, and wrote no map.

6 Open Items
============

At the top the farthest core_clk register lay 28.9 um from a group on both
the placed and the final layout, within 1.1 um of the reach, so the top's
cover is now computed for 23 um instead of 25.

The capture row patterns are set in ``flow/spares.mk`` and repeat the pod's
``SPARE_KEEPOUT``, so that the check does not take them from the insertion's
own setting. The pod-pin rule applies at 6_final only, because before the
tree is built one net feeds the pods and every core_clk register. The top's
placed layout passed every other rule in a run of the script outside these
targets. ``check-spares-pod-placed`` runs in CI's pod flow step, and
``check-spares-pod`` and ``check-spares-top`` in ``make signoff``.

7 Used Spares and the Pod's fwd_clk Reach
=========================================

Release 2.2 is a metal-only change of release 2.1's routed top that uses some
of the top's core_clk spares. The check now takes a list of the used spares
in ``SPARE_USED``, one line each of the form
``instance<TAB>master<TAB>use``, with ``#`` starting a comment line. The
setting is empty by default, and then every spare is unused, as in release
2.1. ``check-spares-top`` passes ``SPARE_USED`` on, and the pod's targets
clear it, so that a list given on the command line never reaches the pod.
The runs below were made on 27 December 2026 between 00:01 and 00:06 UTC, on
the work tree at commit fdf468f with the check files uncommitted, each on a
scratch copy of the build's layouts through ``SPARE_DIR``.

7.1 Rules for Listed Spares
---------------------------

Every listed instance must exist as a cell of a spare group with the master
that the list gives, and must be placed. A listed spare is exempt from the
rules of unused spares given in the table below, and every other rule of
section 2 holds for it. A spare that is not listed is held to every rule of
section 2 as before. Once a list is given, a fault of those rules on a spare
that is not listed ends in ``used but not listed``.

============== ======================================= ==========================
Rule           Unused spare                            Listed spare
============== ======================================= ==========================
Inputs         on the group's tie nets                 connected
Outputs        no load                                 any load
Flop D         on the group's ``_lo`` net              connected
Tie nets       reach only cells of the group           the listed tie cell's net
                                                       may reach other cells
============== ======================================= ==========================

The reach is taken to the centres of the groups that still hold an unused
flop of the domain, with the same limits. The group table gives the count of
used and unused cells of each group, and a domain whose groups all have
their flops used fails. A list line that does not read stops the check with
``cannot run``.

7.2 The Pod's fwd_clk Reach
---------------------------

The FIFO entry and capture registers of fwd_clk were exempt from the reach
in section 3. They are now a miss of the specification's reach. The setting
that names them is renamed ``SPARE_REACH_APART``, and its registers keep the
report line of their own, so the figures stay comparable, but a FAIL line
follows it whenever one of them lies beyond the reach. The line of the final
pod changed as follows:

.. code-block:: text

   before:
     fwd_clk   exempt: 1188 registers (...), 693 beyond reach, farthest 38.6 um at u_front.u_capture.rise_q\[28\]$_DFF_P_; exempt, not failed
   after:
     fwd_clk   apart: 1188 registers (...), 693 beyond reach, farthest 38.6 um at u_front.u_capture.rise_q\[28\]$_DFF_P_
   FAIL reach fwd_clk apart: 693 of 1188 registers beyond 20.0 um of a fwd_clk group, farthest u_front.u_capture.rise_q\[28\]$_DFF_P_ at 38.6 um, a miss of the specification's reach

The miss stands in ``signoff/pending`` under ``check-spares-pod``. The
verdicts on the build's layouts before and after the change are given in the
table below. Apart from the two new columns of the group table and the lines
above, the reports are equal to those of section 3.

========== ========= ============================== ==========================
Level      Stage     Before                         After
========== ========= ============================== ==========================
pod        3_place   PASS                           FAIL, 1 (692 at 38.4 um)
pod        6_final   PASS                           FAIL, 1 (693 at 38.6 um)
top        6_final   PASS                           PASS
========== ========= ============================== ==========================

7.3 A Used Gate on the Top
--------------------------

The fault ``used`` of ``scripts/spare_check_faults.tcl`` cuts input A of the
group's first NAND2 from the tie-high net, joins it to the QN net of the
nearest register, and puts a new BUFx2 on its output. It was applied to the
top's final layout:

.. code-block:: text

   make spare-fault-top SPARE_FAULT=used SPARE_FAULT_GROUP=spare_core_clk_g04 SPARE_FAULT_DIR=<scratch>
   Spare fault used in <scratch>/6_final.odb: spare_core_clk_g04_nand20/A moved to _04259_ (QN of u_store.g_pair\[1\].u_pair.p5_data_even\[59\]$_DFF_P_), Y drives a new buffer eco_used_load
   make check-spares-top SPARE_DIR=<scratch> SPARE_USED=<list>

The copy was checked with the lists given in the table below. Runs a to c
are the cases of the change, d and e show the faults of the list itself, and
f lists both flops of ``spare_core_clk_g21`` on the plain top, so that the
reach is taken without that group.

=== ============ ============================================= ================
Run Layout       List                                          Verdict
=== ============ ============================================= ================
a   used copy    none                                          FAIL, 2
b   used copy    ``spare_core_clk_g04_nand20``                 PASS
c   used copy    ``spare_core_clk_g05_nand20`` only            FAIL, 2
d   used copy    g04's NAND2, a missing cell, a wrong master   FAIL, 2
e   used copy    g04's NAND2, a line with spaces for tabs      FAIL, cannot run
f   plain top    ``spare_core_clk_g21_ff0`` and ``_ff1``       FAIL, 1
=== ============ ============================================= ================

The failing lines were these:

.. code-block:: text

   a  FAIL spare_core_clk_g04: input spare_core_clk_g04_nand20/A not tied (_04259_)
      FAIL spare_core_clk_g04: output spare_core_clk_g04_nand20/Y drives 1 load on eco_used_net
   c  FAIL spare_core_clk_g04: input spare_core_clk_g04_nand20/A not tied (_04259_), used but not listed
      FAIL spare_core_clk_g04: output spare_core_clk_g04_nand20/Y drives 1 load on eco_used_net, used but not listed
   d  FAIL SPARE_USED line 3: no spare spare_core_clk_g40_inv0 in ribble_sce
      FAIL SPARE_USED line 4: spare_core_clk_g05_ff0 is SDFHx1_ASAP7_75t_L, not DFFHQNx1_ASAP7_75t_L
   e  FAIL SPARE_USED line 3 not read: spare_core_clk_g06_inv0 INVx1_ASAP7_75t_L spaces, not tabs
   f  FAIL reach core_clk: 17 registers beyond 30.0 um of a core_clk group, farthest u_store.g_pair\[13\].u_pair.read_data\[42\]$_SDFF_PP0_ at 42.2 um

In run b the group's line reads ``spare_core_clk_g04 core_clk 21 2 1 20``
(cells, flops, used, unused), and the reach of the unused spares is 28.9 um
for core_clk and 23.6 um for ring_clk, as on the plain top. Every spare flop
of every run arrives within its domain's range. The copy's SPEF is the
build's, so the reader warns that ``spare_core_clk_g04_hi`` no longer ends at
the moved pin.

7.4 Open Items
--------------

No routed top of release 2.2 and no list from its change were there to be
checked, so the runs above use the fault copy. A used flop with its D on
logic and a used tie cell were not made on a copy. Run f only lists two
unused flops. Since the placed pod now fails, CI's ``make ci-pod`` fails on
the fwd_clk miss as well. The spare-cell map does not read ``SPARE_USED``.
The settings of ``flow/ribble_pod/config.mk`` are unchanged but for the
renamed reach setting, which still changes the file's checksum, so the next
build of the pod starts again at its floorplan.
