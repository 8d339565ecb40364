..
   ===========================================================================
   rtl_freeze.rst : RTL freeze and the outlines it fixes
   ===========================================================================

RTL Freeze
##########

The RTL is frozen at commit e8bc1d0, the last change that a layout run called
for. Both levels have since been routed to GDS from it and judged by whole
sign-off runs (``pod_route.rst``, ``top_route.rst``). A later change of the
RTL needs a reason from a report, a review or a failing test, and is recorded
here.

1 Changes Before the Freeze
===========================

The RTL changes that runs and tests called for are given in the table below.

======== ==================================================== ==================
Commit   Change                                               Reason
======== ==================================================== ==================
00c364f  pods instantiated without a parameter override       design check
794269d  ring bytes delayed by the reset synchronizer depth   ``resets`` run
c2878e3  ``N_TERMS`` set to 16                                ``synthesis.rst``
ddf025e  each bank pair takes only its possible sources       ``top_place.rst``
e8bc1d0  data selects from the pods' valid registers          ``top_place.rst``
======== ==================================================== ==================

2 Outlines
==========

The outlines at the freeze are given in the table below, in micrometres, as
the floorplans set them and the sign-off runs measured them.

================== ============================ ==============================
Item               Pod                          Top
================== ============================ ==============================
Die                0 0 78.192 61.020            0 0 360 180
Core               1.080 1.080 77.112 59.940    0 0.27 359.964 179.82
Core area          4,475.2 um2                  64,631.5 um2
Cells at 58%       2,596 um2 as scan twins      --
Placed             60.9% with taps              --
Routed cell area   2,971.1 um2, 66.4% of core   5,173.3 um2 of own cells
Core use           --                           72.7% with SRAMs and pods
================== ============================ ==============================

The pod's outline is the one that the 58% start gives from its first
synthesis at 16 terms (2,268 um2, or 2,596 um2 with every flop counted as its
scan twin), at the aspect of the plan's outline. Clock trees, the lane delay
chains and 2,055 hold buffers take it to 66.4% once routed.

3 Changes After the Freeze
==========================

The RTL changes made after the freeze are given in the table below, each with
the report that called for it.

======== =============================================== ================================== ==========================
Commit   Change                                          Reason                             Record
======== =============================================== ================================== ==========================
c88193d  a clock gate on each SRAM, enabled by the P5    the 32 SRAMs drew 95.7 mW at       ``release_1_0_baseline.rst``
         write flag or the read enable of its pair       capture and 95.6 mW at idle, with
                                                         a clock energy for every edge,
                                                         selected or not
efdd413  clock gates on the upload engine, the           the top's own cells drew 5.215 mW  ``idle_gating_top.rst``
         acquisition slices, the register file's access  in the idle window, against a
         registers and the store's read return and pair  target of 3.6 mW
         owners                                          (``power_window.rst``, section 4)
13f0a42  clock gates on the pod's configuration writes,  405 of the pod's registers took    ``idle_gating_pod.rst``
         read word, count thresholds, term control and   every edge in the idle window
         FIFO read side                                  (``release_1_0_baseline.rst``)
0a9b521  the pod's read-word gate compares the address   the gate's enable from the         ``idle_gating_pod.rst``
         register with a registered copy of the word's   ``cfg_addr`` pin left the pod
         address, not with the pin                       36.7 ps of setup at SS
======== =============================================== ================================== ==========================

The reason for each change is the baseline record of release 1.0
(``release_1_0_baseline.rst``), which gives the power of each level and the
registers clocked in the idle window. No change adds or removes a port. The
runs that judge the RTL after these changes are given in section 4.

4 Runs After the Changes
========================

The clean run C3 at commit 438141b (``release_1_1.rst``) judged the RTL with
all four changes. Its results for the RTL are given in the table below.

=============================== ===================================== =========================
Run                             Result                                Where
=============================== ===================================== =========================
Equivalence, RTL to netlist     pass at both levels (``equiv``, 5     both sign-off runs
                                items at the pod, 6 at the top)
RTL checks                      pass at both levels (``rtl``)         both sign-off runs
Testbench, ten runs             pass at both levels, 27.7 s and       both sign-off runs
                                27.5 s (``bench``)
Routed netlist simulation       pass at both levels (``gatesim``)     both sign-off runs
Latency, FIFO to SRAM write     6 cycles for every record             ``make latency``
X check after reset             0 unknown groups of 11                ``make xcheck``
Scan shift                      4 chains of the placed pod and 20 of  ``make scan-shift-pod``,
                                the block, 0 failures                 ``make scan-shift-top``
Coverage                        100% of lines and branches at both    both sign-off runs
                                levels
Mutants                         pod 27 of 30 and 18 of 20, top 30 of  both sign-off runs
                                30 and 19 of 20
Unit benches                    pass                                  ``make unit``
=============================== ===================================== =========================

The survivors among the mutants are the same mutations as in release 1.0
(``mutant_survivors.rst``, section 4).

5 Release 1.2
=============

Release 1.1's RTL stays frozen and locked. Release 1.2's one change, the
forced trigger (Interface Contract, section 9.4), is the patch
``eco/rtl.patch``, which ``make eco-src`` applies to a copy of the RTL. It is
given in the table below.

====================== =============================================== ==================================
Module                 Change                                          Reason
====================== =============================================== ==================================
``ribble_registers``   ``force_trigger[3:0]`` decoded from the access  the command decodes in the cycle
                       it already decodes: a COMMAND write with OP 0   of the access, as ARM and STOP do
                       and bit 4 set, one bit for pod POD
``ribble_acquisition`` ``force_trigger`` ORed into the next state of   the branch runs only while ARMED,
                       ``pending`` in the branch taken while ARMED     so the other states ignore it
``ribble_sce``         ``force_trigger`` from the register file to     --
                       the four acquisition slices
====================== =============================================== ==================================

No register is added: the decode is combinational from the ring node's held
frame and the access strobe, and the new paths meet timing in the ECO'd top
(``release_1_2.rst``). The patched RTL was checked by the sign-off command's
``equiv`` and ``rtl`` against the ECO'd netlist, by the equivalence checker
(``make prove-eco``), by the eleven testbench runs, coverage and mutants, and
by ``make xcheck-eco`` and ``make latency-eco`` (run C5).
