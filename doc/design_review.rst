..
   ===========================================================================
   design_review.rst : review findings and the tests that cover them
   ===========================================================================

Ribble-SCE Design Review
########################

The plan was reviewed against the specification before design work began, and
a second reading of the plan followed. Each finding that held is listed with
its failing case, its severity, the fix now in the design and the test or run
that covers it. Bench runs are named by their plusargs (``+test=NAME``).

1 Findings
==========

The findings of the first review are given in the table below.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
DR-1   high     A rising term compared slot against slot     Last valid state with a flag; state  bench ``edges``; model
                missed a 0 to 1 change across a bubble, and  1 against state 0 only when valid;   ``test_dr1_*``
                a masked term hit on every empty slot        hits gated by validity
DR-2   high     One mark per pod could not name the record;  ``seq_mark[7:0]`` per slot,          bench ``triggers``, ``workload``;
                a mark on a dropped state hung the sequence; ``MARK_DELAY`` = 2, pending trigger, model ``test_dr2_*``
                a post-trigger count of 2,048 overwrote the  post-trigger count limited to the
                trigger record in x1                         depth minus one
DR-3   medium   The last pair of a burst waited for a        Held-pair fetch after 16 quiet core  bench ``bursts``; pod front unit
                forwarded edge that may not come             cycles (no trailing cycle needed)    bench ``stop``
DR-4   high     A core reset with the forwarded clock        Both resets enter the write side's   bench ``bursts``, ``resets``; pod
                stopped and pointers at 9 popped stale pairs synchronizer; read side held empty   front unit bench ``reset``
                                                             until the write side has left reset
DR-5   high     An armed pod whose trigger never comes could STOP command per pod; status of      bench ``triggers``; model
                never be uploaded                            state, WRAPPED, trigger address and  ``test_dr5_*``
                                                             record count
DR-6   medium   Arming or a mode write during an upload      Upload latches pod, base, start and  bench ``upload``; model
                stalled or redirected it                     length; refusals with status bits    ``test_dr6_*``
DR-7   medium   A pair channel fed by three write buses was  10 um channels, halos of 0.5 um at   early sign-off of the placed top;
                too narrow, and its short rows had no taps   most, taps placed in every row       ``make channels-top``
DR-8   medium   The top's 2% drop share was below what the   Shares of 0.5% pod and 2.5% top;     sign-off drop check of each level;
                SRAM field draws                             M9 bumps at 40 um pitch or less      ``runs/top_route.rst``
DR-9   medium   A 40 ps SRAM clock lead at SS shrank to      Lead of at least 20 ps at FF, about  FF hold at the SRAM pins of the
                23 ps at FF and failed the SRAM's 50 ps hold one delay cell per SRAM input        routed top; ``make flat-clocks``
DR-10  medium   A deep FIFO branch of the forwarded tree put Forwarded tree balanced over all its FF hold report of the pod after
                about 145 ps of hold on the FIFO             sinks within 60 ps; lanes matched    the tree; lane-skew report
DR-11  low      Pairs placed 41.4 um apart overlapped        Positions from the SRAM's LEF by     CI floorplan check; sign-off
                                                             query                                macros
====== ======== ============================================ ==================================== ====================================

2 Second Reading
================

The cases of the second reading are given in the table below.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
SR-1   high     A target that halts after a falling edge     Held-pair fetch replaces the         bench ``bursts``; pod front unit
                leaves its last states in the capture flops; trailing-cycle rule                  bench ``stop``, ``restart``
                a trailing cycle with qualifiers disabled
                adds two false states
SR-2   high     Qualifier settings written while the         Enables applied on the core side to  bench ``edges``
                forwarded clock is stopped missed the first  the raw samples that the FIFO
                states                                       carries
SR-3   medium   An upload of a pod with no records latched   Upload accepted only for an active,  bench ``triggers``; model
                a length of 0 and blocked arming and mode    stopped pod with at least one record ``test_upload_empty``
                writes until reset
SR-4   high     ``fwd_rst_n`` alone: the core saw the new    Write pointer synchronized one stage bench ``bursts``, ``resets``; pod
                write pointer before the reset status and    more than the reset status; status   front unit bench ``reset``
                popped a stale entry                         forces the FIFO empty at once
SR-5   medium   The top's drop analysis had no current for   Pod power added to the top's drop    sign-off drop check of the top;
                the pods, and no bumps over them             analysis; bumps over the pods too    ``runs/top_route.rst``
SR-6   medium   A mode write between capture and upload made Accepted CONFIG write clears every   bench ``triggers``, ``modes``;
                the stored records ambiguous                 pod's count, WRAPPED and trigger     model ``test_config_clears``
                                                             status
====== ======== ============================================ ==================================== ====================================

3 Closure Reading
=================

A reading of the routed and signed-off design before hand-off found the cases
given in the table below.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
CR-1   high     Power and drop were averaged over the whole  The workload run opens with all      sign-off ``power`` and ``ir`` of
                workload run, mostly ring configuration and  four pods at 800 MHz DDR storing     both levels over the window;
                upload, so the drop shares were judged at    every state, and both levels'        ``runs/power_window.rst``
                under half of the sustained current          power window is set to that phase
CR-2   medium   The top's shift timing read the pod's func   Pod Liberty views for modes func     ``make handoff``; flat timing in
                view, and no pod view for shift existed for  and shift at every corner            mode shift (``make flat-timing``)
                the hand-off
CR-3   medium   The block's SDC picks its mode by variables  Stand-alone SDC for each mode,       ``make handoff``, which reads each
                and Tcl control and sources a script, so an  written by the timer from the        written SDC back and times it
                integrator's timer cannot read it as it is   signed-off session
CR-4   low      The pod pin order in the integration notes   Table checked against the routed     ``make check-pin-order``
                was typed by hand                            pod's pins
CR-5   low      The lane-skew report gave skews but not the  Report gives each lane edge's skew   ``make flat-lane-skew``
                capture flops' slack under the lane budgets  and setup and hold slack at SS, FF
CR-6   low      The outlines fixed at RTL freeze were not    Die area goals of both levels in     sign-off ``goals`` of both levels
                judged by the sign-off                       the locked limits
====== ======== ============================================ ==================================== ====================================

4 Release 1.1 Reading
=====================

A reading of release 1.0's run records for power and area, and of the plan
for release 1.1, found the cases given in the table below.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
RR-1   medium   Every SRAM clock pin took every core edge,   A clock gate for each SRAM, enabled  sign-off ``power`` in the capture
                and the SRAMs' Liberty charges each edge, so by its pair's P5 write flag or read  window; ``make power-idle``;
                they drew 95.7 mW at capture and at idle     enable, test enable on ``scan_en``   testbench, all ten runs
RR-2   medium   The top's upload, acquisition slices and     Clock gates on these registers and   ``make power-idle``; testbench; X
                ring-side registers and the pod's            on the pod's configuration writes,   check; latency bench
                configuration and FIFO read side were        read word and FIFO read side
                clocked at idle (top's cells 5.22 mW)
RR-3   medium   15,582 hold cells, 15% of the block's cells, Chains restitched along the tree     ``make hold-repair-pod``,
                mostly on scan links between two leaves of   leaves, delay cells for hold repair  ``hold-repair-top``;
                the tree and from the repair padding ends    only, repair of failing ends only,   ``runs/hold_repair.rst``;
                that already met the margin                  hold repaired again after routing    sign-off hold at FF
RR-4   low      The merged GDS drew each standard cell of    The merge reads a copy of the pod's  ``make check-gds-cells`` in
                the pods twice, and eight shared vias too    GDS with the kit cells as            ``make signoff`` and
                                                             references only                      ``make handoff``
RR-5   medium   The top's mode shift read the pod's func     Mode shift timed at WC, TC and BC,   sign-off ``slack`` of the top in
                view, which leaves 316 checks at the pods'   which read the pod's shift views     mode shift; ``runs/top_shift_views.rst``
                scan and lane pins untimed
RR-6   medium   A gate enable later than the SRAM's own      Enables from the P5 write flag and   sign-off ``slack`` (gating checks);
                pins would cost the 75 ps setup margin of    the read enable registers only;      worst SRAM gate enable 392.8 ps
                the running and allow_slot1 paths            ``running`` stays on ``ce_in``       at SS
RR-7   medium   The RTL's ICGx1 gives the SRAM's 25 fF clock ICGx8DC in the layout, under the     sign-off ``clocks`` (clock slew);
                pin an edge of about 190 ps, beyond the      list of cells not to use; the tree   ``make flat-clocks``,
                60 ps clock slew limit, and a late lead      balances the gate's delay            ``clocks-top`` (lead at FF)
RR-8   high     An idle enable that misses its load, its     Each enable ORs the load, the        testbench, X check, latency bench,
                stage's valid or busy state or reset would   stage's own state and reset          gate-level runs of the sign-off;
                lose a write, hold a stale valid or keep a                                        reset terms not caught (see
                register out of reset                                                             ``idle_gating_top.rst``)
RR-9   low      The SRAM power targets must follow from the  1.345 pJ per edge at about six       sign-off ``power`` (capture);
                Liberty, not from the 3 mW assumption        SRAMs a cycle at capture plus 4.1 mW ``make power-idle``
                                                             of leakage; 3 mW each kept in the
                                                             drop analysis
RR-10  medium   New gates put registers on later branches,   The tree balances gated and free     ``make hold-repair-top`` (kind
                so scan links and paths from free registers  registers to the same insertion;     Other); sign-off hold at FF
                into them need more hold delay               the hold levers are judged on the
                                                             gated layout
====== ======== ============================================ ==================================== ====================================

5 Release 1.2 Reading
=====================

A reading of the plan for release 1.2, the forced-trigger command laid into
release 1.1's routed top by an ECO, found the cases given in the table below.
The ECO, its targets and the clock-wiring check left the flow in release 2.0,
so ER-1 and ER-2 are covered at commit 8966602, where they remain.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
ER-1   high     Timing repair after the last route would     Repair of limits, setup and hold     ``make eco`` (``runs/eco_rounds.rst``,
                leave its new cells unrouted                 inside the round, before the         section 1); sign-off ``routing``
                                                             incremental global route and the     and ``slack`` of the ECO'd top
                                                             detailed route
ER-2   high     The ECO route can move clock wires, while    Clock nets held as special nets      ``make check-clock-wiring``, seen
                the SRAM clock lead and the FF hold margins  through the route and put back with  failing on moved and changed
                are a few picoseconds                        their start wiring                   wiring (``runs/clock_wiring_check.rst``)
ER-3   medium   The reach of a forced trigger must be        Window stated at the ports in the    testbench run ``force``, both ends
                stated and tested at the ports               Interface, section 9.4               of the window with kept records
                                                                                                  spaced wider than it
ER-4   medium   A decode fault that one armed pod and OP 0   Decode of OP, bit 4 and POD          testbench run ``force``: every pod
                alone cannot show (wrong pod, bit 4 taken                                         with the others armed, OP 0 with
                with OP 1 to 3, OP 0 without bit 4)                                               bit 4 clear, bit 4 with ARM, STOP
                                                                                                  and UPLOAD, modes x1, x2 and x4
ER-5   low      The new configuration's record check has no  A clean run with ``--record`` first, the two clean runs of
                rows to compare with                         then a second clean run that         ``runs/release_1_2.rst``
                                                             compares
====== ======== ============================================ ==================================== ====================================

6 Release 2.0 Reading
=====================

A reading of the plan for release 2.0, the 1,250 MHz grade built from the RTL,
with the draft limits of the grade, found the cases given in the table below.
A1 is the timing of release 1.2's layouts at 800 ps
(``runs/timing_800_release_1_2.rst``), C7 the clean ``make signoff`` of
release 2.0 with ``--record``, and C8 the clean run that compares. The bench
runs are those of the sign-off's bench check, at ``+period_ns=0.8`` under
``ribble_pod_1250`` and ``ribble_sce_1250`` and at ``+period_ns=0.9412`` under
``ribble_pod`` and ``ribble_sce``.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
GR-1   high     A register on the write bus between P4 and   No register from the FIFO to P2 or   testbench, all runs, at both periods
                P5 makes the mark, merged in P5 three cycles between P2 and the merge of the mark in C7 and C8; ``make latency`` in C7
                after the hits, meet the previous pair, so   in P5. A cycle may go only after the
                the trigger flag and address land two states merge, which raises the FIFO-to-SRAM
                early                                        latency to 7
GR-2   high     With two stages on both the reset status and Stages as built, three on the write  bench run ``resets`` in mid-traffic
                the write pointer, a status bit caught late  pointer and two on the reset status; at ``+period_ns=0.8`` under
                while pointer bit 1 resolves early reads     settling time at 800 ps in the       ``ribble_pod_1250`` and
                five stale pairs as valid after a forwarded  Specification, section 10.5          ``ribble_sce_1250``, C7 and C8
                reset alone
GR-3   medium   A skid buffer leaves the 64 upload registers ``up_tready`` timed at 800 ps first. bench run ``upload`` at both periods
                loading on ``up_tready``, and registering    If it fails, two beat registers with in C7 and C8; the top's setup at 800
                ``up_tready`` alone accepts a beat twice     a select register, the select held   ps in A1, then sign-off ``slack`` of
                                                             to its 55% budget                    ``ribble_sce_1250`` in C7
GR-4   medium   A crossing bound of one period is 941.2 ps   Bound of 0.8 ns on every crossing    sign-off ``sdc`` and the max-delay
                at 1,062.5 MHz, above that grade's 0.94 ns   and asynchronous input in both       slack of all four configurations in
                limit, and every crossing loses 140 ps at    grades, crossings read in the first  C7 and C8; crossings in A1
                800 ps                                       timing at 800 ps
GR-5   low      The plan's budgets mixed the old period with Budgets of 913.0 and 776.0 ps, and   setup at 800 ps of both levels
                the new uncertainty (917 and 141 ps where    the pod's and the top's shares of    (sign-off ``slack`` of
                913.0 and 137.0 are right) and gave the      ``seq_hit``, in the Specification,   ``ribble_pod_1250`` and
                pod's hit share (about +34 ps) without the   sections 10.1 to 10.3                ``ribble_sce_1250``) and flat
                top's, which has about 1 ps spare at 800 ps                                       (``make flat-timing``), in A1 and C7
====== ======== ============================================ ==================================== ====================================

The reading found the following sound: the pod's drop scales to about 0.47%
of its 0.5% share, two states per core cycle give 2.5 Gstate/s against the
1.6 Gstate/s needed, the FIFO depth still covers the pointer round trip, and
the testbench's run time scales to about 27 s of its 40 s. Two of these were
measured otherwise. The pod's drop at the grade's activity was 0.620% on the
first layout at 800 ps and 0.586% on release 1.2's pod, over the share, and
the pod's grid was strengthened to 0.195% (runs D3 and C7,
``runs/release_2_0_layout.rst``). The testbench's eleven runs took 35.3 s at
the pod and 36.7 s at the top at 800 ps in C7, within the 40 s.

A reading of the plan for release 2.1, which adds spare cells for metal-only
changes at both levels, with the kit's LEF and Liberty, found the cases given
in the table below. C9 is the clean ``make signoff`` of release 2.1 with
``--record`` and C10 the clean run that compares. The spare checks are
``make check-spares-pod-placed`` in CI and ``make check-spares-pod`` and
``make check-spares-top`` in ``make signoff``, each seen failing on the bad
inputs of ``runs/spare_checks.rst``.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
SP-1   high     With no fwd_clk spare flop, a fix of the     Two groups in each pod with fwd_clk  spare checks of C9 and C10 (two
                FIFO's write side that needs one more        flops on the write pointer's leaf,   fwd_clk groups, four flops, on
                forwarded stage cannot be made in metal, and beside the write pointer and beside  ungated leaves); ``make
                a core_clk spare would make an               the write side's reset synchronizer, flat-lane-skew`` in C9 and C10 and
                unsynchronized crossing                      none in the capture row              the lane-skew report of the hand-off
SP-2   high     A NAND2 through wires to a group 30 um away  Reach 20 um in the pod and 30 um at  reach of the spare checks on the
                costs about 90 ps at SS, more than the tight the top on the final layout, groups  final layouts of C9 and C10; the
                paths have at 800 ps                         placed for 15 and 25 um, and a table table of the Specification, section
                                                             of each path group's slack and fit   11.3, from ``make path-groups`` of
                                                                                                  C9 and ``scripts/spare_cost.py``
SP-3   low      The plan gave ``seq_hit[111:0]`` and         Plan text corrected to [143:0] and   ``make check-pin-order`` against the
                ``hit[27:0]``, the widths at 12 terms        [35:0]                               interface, C9 and C10
SP-4   high     CI runs the pod only through global          CI holds count, mix, ties, outputs,  ``check-spares-pod-placed`` in CI;
                placement, so a check there cannot see the   chains and reach on the placed pod,  ``check-spares-pod`` and
                trees, and reach at placement drifts as      and ``make signoff`` holds reach,    ``check-spares-top`` in C9 and C10;
                repair moves registers                       trees and chains on both final       faults in ``runs/spare_checks.rst``
                                                             layouts
SP-5   high     A top spare flop on a net that ends at a     Top spare flops on leaves balanced   ``pod_pin_net`` fault of the spare
                pod's ``core_clk`` pin arrives about 250 ps  with the top's registers, never a    check; ``make flat-clocks`` in C9
                early against the 100 ps block skew          pod-pin net, and the skew and        and C10, which counts every spare
                                                             insertion scripts count them         flop as a sink
====== ======== ============================================ ==================================== ====================================

The reading found the following sound: the group count and area (about
2.4 um2 a group, under 2% of a level's cell area), the room in the pair
channels, the SLVT share, drop and clock power, tie cells without a load
limit, and spare flops known one edge after reset and inert with ``scan_en``
low, so that equivalence holds. Two of these were measured otherwise in
part. The top's spare cells take 2.0% of its cell area, and the tree builder
put some spare flops on leaves of their own, balanced with the registers
(``runs/release_2_1_layout.rst``, section 3). The equivalence of the placed
pod in CI and of the routed top in ``make prove-top`` passed with the spares.

7 Release 2.2 Reading
=====================

A reading of the plan for release 2.2, which adds MARKED and REVISION
(Interface, sections 9.5 and 11.2) to release 2.1's routed top as a
metal-only ECO, found the cases given in the table below. The bench runs and
cases are those of the patched testbench, and the ECO's timing and mask
figures are given in the run records named. Release 2.3 lays the top out from
its RTL, so EC-1, EC-3 and EC-5 cover release 2.2's ECO alone, whose checks
run at commit 44cca61, while the cases of EC-2 and EC-4 stay in the
testbench.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
EC-1   high     A join of MARKED behind the ``do_read``      Join ahead of the ``do_read`` select sign-off equivalence and ``make
                select or the reset of ``access_rdata``      and the reset, so that the next      prove-eco`` of the ECO'd top against
                loads bit 4 in cycles with no read or in     state of ``access_rdata[4]`` equals  the patched RTL (run C11); testbench run
                reset, so the read data differ from the      the patched RTL's in every cycle     ``resets``, cases i and j (reads
                patched RTL's                                                                     around a core reset)
EC-2   high     MARKED set by every mark in ARMED is set by  Set on a mark of slot 0, or of slot  testbench run ``force``, case c: a
                a slot-1 mark that the merge ignores because 1 with ``trigger_slot0`` low         forced trigger pending, slot 0 kept
                slot 0 takes a pending forced trigger, so                                         and a mark on slot 1 only
                the forced trigger reads as the sequencer's                                       (TRIGGERED 1, MARKED 0)
EC-3   high     The join lengthens every existing path into  Release 2.1's worst slack into both  the ECO's global-route timing of
                ``access_rdata[4]`` and ``[0]``, and a       bits from each startpoint read at    those ends (``runs/release_2_2_eco.rst``,
                spare gate costs tens of picoseconds         both grades first (``make            sections 1 and 2) and run C11's flat
                                                             eco-paths``); join placed where      timing (``runs/release_2_2.rst``,
                                                             each path keeps the cost of the      section 3)
                                                             Specification, section 11.3
EC-4   low      Release 2.2 and release 2.1 read the same ID REVISION at 0x0004 reads 1           testbench run ``registers``, case k
                and may ship on the same base layers, so                                          (REVISION), which fails on release
                software cannot tell them apart                                                   2.1's RTL
EC-5   low      The router moves neighbouring wires while it The ECO route holds every unchanged  ``make check-masks`` against release
                routes the changed nets, so masks and nets   net and the clock nets as special    2.1's GDS, seen failing on scratch
                that the ECO does not need change too        wiring and routes only the changed   copies (``runs/mask_check.rst``)
                                                             nets
====== ======== ============================================ ==================================== ====================================

8 Release 2.3 Faults
====================

Three faults of release 2.2's top were mended in release 2.3 (Specification,
section 13). Each is given in the table below with the test that fails on
release 2.2's RTL and passes on release 2.3's.

====== ======== ============================================ ==================================== ====================================
ID     Severity Failing case                                 Fix                                  Covered by
====== ======== ============================================ ==================================== ====================================
RF-1   high     An ARM in the three cycles after a           ARM clears the acquisition's delayed testbench run ``triggers``, case "ARM
                post-trigger stop stores the pairs captured  ``cfg_run``, and P4 accepts only     just after a post-trigger stop drops
                before it, and their marks make its trigger  pairs that sampled it high           the pairs and marks from before it"
RF-2   low      A ring byte that arrives while the node      A byte enters the input delay only   testbench run ``registers``, case "a
                sends bytes 5 to 7 starts a frame, and the   while the node receives and sends    byte sent while the node answers is
                next frame is passed on, not carried out     nothing                              discarded"
RF-3   high     A ring reset in the cycle of an access       The crossing's core side is reset at ``make check-reset-reach``, which
                reaches registers that it does not clear     ``core_clk`` edges, and the request  fails on release 2.2's RTL
                through ``access_valid``, so the access can  toggle clears one ring cycle after   (``runs/release_2_3.rst``, section
                be carried out in part                       the node's reset                     2); testbench run ``resets``, case
                                                                                                  "ring_rst_n after a served write
                                                                                                  carries out no access"
====== ======== ============================================ ==================================== ====================================

