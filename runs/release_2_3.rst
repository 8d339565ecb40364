..
   ===========================================================================
   release_2_3.rst : the three faults of release 2.2's top and run C14
   ===========================================================================

Release 2.3: Three Faults of the Top, Laid Out Again
####################################################

Release 2.3 is release 2.2 with three faults of the top's RTL mended and the
top laid out again from its RTL. Release 2.2's patches were folded into
``rtl/``, ``tb/``, ``model/`` and ``tests/`` first, so the layout starts
from sources that hold MARKED and REVISION. The pods are not changed: their
routed DEF has the SHA-256 of release 2.1's (``release_2_1_defs.sha256``).

1 The Faults
============

1.1 ARM After a Post-Trigger Stop
---------------------------------

With a post-trigger count of 0, a pod is STOPPED from the cycle after its
trigger record reaches P5, and an ARM may come in that very cycle. The
acquisition accepted every record in P4 once it was ARMED again, and its
delayed copy of ``cfg_run`` (``run_delay``), which decides which pairs belong
to the acquisition and gates the marks, still held the previous
acquisition's ones. The pairs captured before the ARM, whose hits were on
``seq_hit`` up to three cycles after the stop, were then stored as the new
acquisition's first records with the old skip counts, and a mark on one of
them made the new pending trigger and set MARKED.

ARM now clears ``run_delay``, and a record in P4 is accepted only from a pair
that sampled ``cfg_run`` high (``run_delay`` at P4), so the first pair of the
acquisition is the one whose hits are on ``seq_hit`` in A + 5 in every case.

1.2 Ring Bytes While the Node Sends
-----------------------------------

Every byte waits two ring cycles in the node's input delay, and was taken or
dropped by the state it met when it left the delay. A byte that arrived
while the node sent bytes 5 to 7 of a frame left the delay after the state
had returned to RECEIVE, started a new frame, and took the next frame's
first seven bytes with it, so that frame was passed on and never carried
out. A byte now enters the delay only while the node receives and sends
nothing; the delay stays, since the reset release needs it.

1.3 Ring Reset in the Cycle of an Access
----------------------------------------

The ring node ANDed the core side's crossing reset into ``access_valid``. That
reset came from a synchronizer preset asynchronously by ``ring_rst_n`` and
``core_rst_n``, so it rose at any phase of ``core_clk`` and reached, through
the register file's logic, registers that it does not clear: ARM, STOP,
UPLOAD start and pod, the pods' bus writes, CONFIG's clear, the refused bits,
the access handshake, the register file's clock gates and, through the
forced trigger, the acquisitions' pending flags. An access in the cycle of
the reset could therefore be carried out in part.

The core side of the crossing now takes its reset through two more
``core_clk`` stages after its synchronizer, so it is asserted and released
at clock edges, and ``access_valid`` is gated by that reset. With the reset
asserted two or three cycles later than before, the ring node could clear
its request toggle before the core side is in reset and so start an access
of the held frame; the node therefore clears the toggle one ring cycle after
its own reset. The acquisitions' store indices, which have no reset and sat
behind a clock gate that the core reset opens, take a gate of their own,
enabled only by an accepted record.

2 Reset Reach Check
===================

``make check-reset-reach`` (``scripts/reset_reach.tcl``,
``scripts/reset_reach.py``) elaborates the whole block, top and pods, to
gates and follows every asynchronously asserted reset (the reset ports and
the outputs of the reset synchronizers) through the logic to the registers,
clock gate enables and SRAM inputs that it reaches. A register behind a clock
gate is reached when the gate's enable is. Each reached register must be
cleared, that is, take a constant with the reset asserted and every other
signal unknown. Two kinds are allowed and listed: a register that takes a
constant at the second edge in reset, with the registers that the first edge
cleared held at their values (every reset lasts at least four cycles), and
the first stage of a wrapped synchronizer, whose purpose is to sample its
input. Three-valued propagation loses the correlation of reconvergent
signals, so the check can report a register that is in fact cleared, but it
never passes one that is not.

The check was run on release 2.2's RTL, on release 2.3's and on two small
modules of its own, in about 25 s each:

=============================== ========== =========================================
Input                           Verdict    Lines
=============================== ========== =========================================
Release 2.2's RTL               FAIL       39 violations (265 register bits), 31 of
                                           them from the crossing's reset, 8 from the
                                           core reset through the acquisition's gate
Release 2.3's RTL               PASS       0 violations, 12 allowed
Register loaded under           FAIL       2 violations (plain and gated register)
``load && !reset``
Same registers cleared          PASS       0 violations
=============================== ========== =========================================

The first violation on release 2.2's RTL reads:

.. code-block:: text

   VIOLATION crossing_reset -> g_acquisition[0].u_acquisition.pending (flop in ribble_acquisition.sv:207, 1 bit): behind g_acquisition[0].u_acquisition.u_acquisition_gate.u_icg, enable X, D X; via access_valid > u_registers.do_write > u_registers.command_write > u_registers.force_write > force_trigger[0]

The 12 allowed lines on release 2.3's RTL are the pods' skip-count compare
flags (``skip.at_compare``, ``skip.next_at_compare``), which take the value
of a register that the same reset clears and so are constant from the second
edge, and the first stage of each pod's synchronizer of the write side's
reset state, which samples that reset by design. The pods' RTL is not
changed.

3 Testbench Cases
=================

Each fault has a named case in the testbench, run in both simulators on
release 2.2's RTL (the patched copy that the ECO signed off) and on release
2.3's, with seeds 1, 2, 5 and 9 on release 2.3's:

============================================================== ========= ================= =========
Case                                                           Run       Release 2.2       Release 2.3
============================================================== ========= ================= =========
ARM just after a post-trigger stop drops the pairs and marks   triggers  FAIL, 12          PASS
from before it                                                           mismatches
a byte sent while the node answers is discarded                registers FAIL, 6           PASS
                                                                         mismatches
ring_rst_n after a served write carries out no access          resets    PASS              PASS
============================================================== ========= ================= =========

The first case re-arms pod 0 with its access cycle 1, 2 and 3 cycles after a
post-trigger stop, timed as the ``force`` run times its forced trigger. On
release 2.2's RTL it found 4 and 2 old records (RECORD_COUNT 17 where 13 was
due, TRIGGER_ADDRESS 0x10 where 0xc was due) and, with the pairs up to A + 4
marked, a stale mark as the trigger record (POD_STATE 0x18). The second case
sends 0x2b beside answer bytes 4, 5, 6 and 7; on release 2.2's RTL the read
after bytes 5 to 7 came back passed on as ``2b5c0000``, and byte 4 is
discarded by both. On release 2.2's RTL these two were the only failing
cases: the other nine runs passed.

The third case drops ``ring_rst_n`` 0.1, 1.3, 4.7 and 9.9 ns before a ring
edge right after a served ARM, and a repeated access would set ARM_REFUSED.
It passes on both RTLs and also on a copy of release 2.3's RTL whose node
clears the request toggle with its own reset: a sweep of 400 phases in 25 ps
steps found no repeated access on any of the three, because in a zero-delay
simulation the toggle's change reaches the core side no earlier than the
edge at which the two-stage crossing reset asserts. On a copy with a
three-stage crossing reset the sweep found repeats at 19 phases and the case
failed ("STATUS reads 0x20 ... so the reset repeated the ARM"). The case
therefore guards the behaviour and the reset reach check covers the fault.

The three cases add about 9,900 core cycles to the eleven runs (triggers
+4,921, registers +1,881, resets +3,106), 1.3% of their cycles. The force
run's timing of an access to a chosen core cycle is now shared with the
first case. The top unit bench (``make unit``) expects REVISION 1 and the
MARKED bit since the fold, and the X check's gate table lists the new
store-index gates.

4 Layout Runs H1, H2 and G3
===========================

The pod was built first (``make THREADS=8 views-pod``), from an empty build
folder on a new machine, and its routed DEF has the SHA-256 of release 2.1's
(``1987ce80...``); the change of a comment in its grid script reran its
stages with the same result. Run H1 laid the top out with the three mends and
the folded release 2.2 sources; the flow's final report read +1.6 ps at
800 ps, on ``up_tready`` into the upload's reserved count, with an overflow
of 4 tracks on 4 gcell edges at global route and none short. The reset reach
check then found the acquisitions' store indices behind the gate that the
core reset opens, and they took a gate of their own (enable: a record
accepted). Run H2 laid that RTL out: +21.0 ps at global route and +11.2 ps in
the final report at 800 ps, an overflow of 3 tracks on 3 edges, no route
violation, 4,554.9 um2 of the top's own cells against 4,714 in release 2.1.
Each run took about six minutes on eight threads. The placement moved with
the RTL, so the spare groups moved too: 42 groups at the top (37 of
``core_clk``, 5 of ``ring_clk``) with 882 cells and 99.2 um2, against 39, 819
and 92.1 um2 in release 2.1.

Run G3 signed H2 off under ``ribble_pod_1250`` (SIGNOFF PASS, 28 passed) and
``ribble_sce_1250`` with the project's pre-sign-off checks beside it. The
top's run passed every check but the two 'tool:' rows and three that read the
pod's report while the pod's run had not yet written it (``power``, ``ir``,
``levels``), and ``record`` against release 2.1's figures: setup +23.6 ps,
hold +4.3 ps at FF, ``crossings`` 10 of 10 with the new crossing-reset
stages, ``equiv`` and ``rtl`` passing, mutants 30 of 30 and 19 of 20 (survivor
101 as before). ``make prove-top``, ``make scan-shift-top`` and ``make
xcheck-netlist-top`` passed on H2. ``make check-spares-top`` failed on two
spare flops of group 8, which arrive at FF after the latest functional
``core_clk`` register by less than 0.1 ps (both read 297.3 ps at one
decimal); this stays a listed miss in ``signoff/pending``. The flat timing of
H2 read +45.6 ps at 941.2 ps and +2.6 ps at 800 ps, hold +5.2 ps at FF:

.. code-block:: text

   grade  period  mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   1062   941.2   func   slow         45.6          0.0        0       14.5          0.0        0
   1062   941.2   func   fast        141.8          0.0        0        5.2          0.0        0
   1250   800.0   func   slow          2.6          0.0        0       14.5          0.0        0
   1250   800.0   func   fast        141.8          0.0        0        5.2          0.0        0

The flat worst setup at 800 ps is ``up_tready`` into ``up_tdata[62]``, with a
hold cell of 35 ps on the port (HB2xp67) and three buffers of the port's
fan-out in series. It meets, by less than release 2.1's +20.1 ps; no layout
change was tried for it.

5 Clean Run C14
===============

Run C14 took commit a5375dd from RTL to GDS in a fresh clone, with an empty
build folder linked to a new one on the same disk, signed off the pods and the
tops under all four configurations and ran every check of the project, in one
command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ran for 7,100 s (118 minutes), alone on the machine but for the
hand-off in the development build during its first 18 minutes and five
minutes of the project's checks there in its second hour, and ended with exit
status 2. Both routed DEFs equal those of H2 (pod
``1987ce80...``, release 2.1's; top ``dd228ce8...``), and the flat timing,
clock trees and path groups equal the development build's files. The verdicts:

.. code-block:: text

   SIGNOFF PASS ribble_pod: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ribble_pod_1250: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 26 passed; open: parasitics, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_1250 (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clone stood where no locked reference lay beside it, so ``lock`` was not
applicable in the first three runs; the reference was linked beside the clone
before the fourth run started, which passed it, and a run of ``lock`` alone
on each configuration in the clone afterwards passed 3 of 3 items in all
four. ``record`` wrote the figures into ``runs/signoff.csv``; only the tops'
rows changed. Both tops are open on the two 'tool:' rows, tried again here
with the same reports on the new layout:

.. code-block:: text

   fail SS: 144 of 32257 loaded nets have no or partial parasitics (unrouted or open?): fwd_clk0, fwd_clk1, fwd_clk2, fwd_clk3, fwd_rst_n0 and 139 more
   fail port_buffers: 140 ports meet logic with no buffer or pad between: fwd_rst_n0, fwd_rst_n1, fwd_rst_n2, fwd_rst_n3, pod0_lane[0] and 135 more

``make check-abutted-ports`` stands in for both and passed. The steps of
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
   check-spares-pod       FAIL
   check-spares-top       FAIL
   path-groups            pass
   check-abutted-ports    pass
   check-pin-order        pass
   check-gds-cells        pass
   prove-top              pass
   scan-shift-pod         pass
   scan-shift-top         pass
   xcheck                 pass
   xcheck-netlist-top     pass
   latency                pass
   unit                   pass
   check-reset-reach      pass

``check-spares-pod`` fails on the pod's listed fwd_clk reach (693 of 1,188
registers beyond 20 um, farthest 38.6 um, as since run C9), and
``check-spares-top`` on the two spare flops of group 8 at FF (section 4).
``check-gds-cells`` passes: release 2.3's top holds none of release 2.1's two
repeated patch rectangles.

The sign-off figures of the tops at both grades are given below, in ps where
no unit is named.

============================== ============ ============
Figure                         1,062.5 MHz  1,250 MHz
============================== ============ ============
Setup, func SS                 +51.4        +23.6
Setup, shift WC                +552.7       +552.7
Hold, SS / FF                  +15.8 / +4.3 +15.8 / +4.3
Static drop                    0.709%       0.790%
Block power, capture, TT (mW)  144.924      147.966
Mutants, all / control         30/30, 19/20 30/30, 19/20
Coverage, lines / branches     100 / 100    100 / 100
Testbench runs (s)             40.9         51.0
============================== ============ ============

The worst setup at 1,062.5 MHz is the ring-to-core crossing from
``u_ring_node.frame[30]`` into ``u_registers.access_rdata[13]``, under the
800 ps bound of both grades, and at 1,250 MHz ``up_tready`` into
``u_upload.up_tdata[62]``. The least hold at FF is
``u_store.g_pair[3].u_pair.p5_data_odd[39]`` into its SRAM's write data, on
the SRAM's typical-only view. The top's only mutant survivor is 101 of
release 1.2 (``mutant_survivors.rst``), and the pods' five survivors are
theirs. The pods' sign-off figures equal C9's (setup +87.0 and +40.8 ps, hold
+4.5 ps at FF, drop 0.198% and 0.200%). The testbench totals were 40.4 s and
47.7 s at the pods, whose two runs went side by side, and 40.9 s and 51.0 s
at the tops, each run alone; every one is over the specification's 40 s.
Release 2.3's cases add 1.3% of cycles, and the same runs varied by up to 30%
from run to run in release 2.2's runs C13 and B1, so the miss stays listed
with its worst figure, 51.0 s.

6 CI
====

``.ci/run`` ran in a fresh clone of commit 50a74c8 with an empty ``HOME``
and passed 13 of 13 steps in 1,159 s, alone on the machine. Its sign-off
steps judged release 2.3: ``ribble_sce`` passed lock, design, bench,
coverage (3 of 3 items) and mutants (2 of 2 items), ``ribble_pod`` the same
five, and both 1,250 MHz configurations lock, design and bench. The reset
reach check took 18 s.

7 Idle Power, and Runs Not Made
===============================

The comparing run from a second fresh clone of the recorded commit and the
release runs of the sign-off command (``signoff run --release``) were not run
for release 2.3. ``make power-idle`` ran in C14's clone after C14 (36
minutes, beside a CI run): the block draws 104.08 and 104.74 mW at idle at
1,062.5 and 1,250 MHz, counted as 96 mW for the SRAMs' budget, their Liberty
power (4.125 mW), four pods (0.519 and 0.606 mW each) and the top's own cells
(1.877 and 2.188 mW). The hand-off ran in the
development build, whose routed DEFs equal C14's (README, section 12.2).
