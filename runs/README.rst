..
   ===========================================================================
   README.rst : table of the runs that decided something
   ===========================================================================

Ribble-SCE Runs
###############

Each run that decided something is listed in the table below, with its
record. Slacks are the worst of the stage's own report at SS (setup) and at
the worst corner (hold), in ps; a dash marks a figure that the stage does not
give. Area is the cell area without taps and fill, except where the record
says otherwise.

===== ======== ================= ========= ======= ====== ======== ===== =========== ==============================
Run   Level    Stage reached     WNS       TNS     Hold   Overflow DRC   Area (um2)  Record
===== ======== ================= ========= ======= ====== ======== ===== =========== ==============================
S1    pod      synthesis, N 8-16 --        --      --     --       --    1,621-2,268 ``synthesis.rst``
P1    pod      placement, N 12   +11.1     0       +29.7  --       --    1,944 synth ``pod_route.rst``
P2    pod      route, N 12       +48.4     0       +6.8   0        0     not read    ``pod_route.rst``
P3    pod      route, N 16       +44.7     0       +6.5   0        0     2,971       ``pod_route.rst``
P4    pod      sign-off, N 16    +73.2     0       +5.95  --       0     2,971       ``pod_route.rst``
P5    pod      sign-off, final   +73.2     0       +5.95  --       0     2,971       ``signoff_ribble_pod.txt``
T1    top      placement         -204      -16,400 --     --       --    not read    ``top_place.rst``
T2    top      placement         -377      -23,758 --     --       --    45,855 all  ``top_place.rst``
T3    top      placement         -105      -18,888 --     --       --    45,855 all  ``top_place.rst``
T4    top      placement         +7.2      -18,726 --     --       --    45,855 all  ``top_place.rst``
T5    top      route             +63.3     0       +7.0   1 edge   0     5,173       ``top_route.rst``
T6    top      route, new budget +63.3     0       +7.0   1 edge   0     5,148       ``flat_checks.rst``
T7    top      sign-off          +75.1     0       +7.6   --       0     5,148       ``top_route.rst``
C1    both     clean sign-off    +73.2     0       +6.0   --       0     2,971/5,148 ``clean_signoff.rst``
C2    both     clean, compared   +73.2     0       +6.0   --       0     2,971/5,148 ``clean_signoff.rst``
T8    top      sign-off, timing  +75.1     0       +7.6   --       --    not read    ``top_shift_views.rst``
I1    both     idle power, C1    --        --      --     --       --    2,971/5,148 ``release_1_0_baseline.rst``
G1    top      GDS merge of C1   --        --      --     --       0     --          ``gds_merge.rst``
L1    both     hold levers, grt  --        --      --     --       --    --          ``hold_repair.rst``
C3    both     clean sign-off    +64.7     0       +3.8   --       0     2,809/4,588 ``release_1_1.rst``
C4    both     clean, compared   see C4    --      --     --       --    --          ``release_1_1.rst``
I2    both     idle power, C3    --        --      --     --       --    2,809/4,588 ``release_1_1.rst``
R1    both     rebuild of C1     +73.2     0       +6.0   --       0     2,971/5,148 ``clean_signoff.rst``
E1-E5 top      ECO round         see rec.  --      --     --       0     --          ``eco_rounds.rst``
E6    top      ECO, sign-off     +98.7     0       +3.4   --       0     4,592.7     ``eco_rounds.rst``
E7    top      ECO, final round  +98.7     0       +3.8   --       0     4,589.9     ``eco_rounds.rst``
E8    top      ECO, spaced nets  +98.7     0       +3.2   --       0     --          ``eco_rounds.rst``
C5    all      clean sign-off    +64.7     0       +3.8   --       0     2,809/4,590 ``release_1_2.rst``
C6    all      clean, compared   +64.7     0       +3.8   --       0     2,809/4,590 ``release_1_2.rst``
A1    all      timing at 800 ps  -51.5     -883.1  +1.2   --       --    --          ``timing_800_release_1_2.rst``
D1    both     route at 800 ps   +60.1     0       --     --       --    --          ``release_2_0_layout.rst``
D2    top      Vt recovery       +33.3     0       +5.2   --       --    --          ``release_2_0_layout.rst``
D3    both     pod grid          -3.5      -3.5    +5.0   --       --    --          ``release_2_0_layout.rst``
D4    top      hold cells off    +13.0     0       --     --       --    --          ``release_2_0_layout.rst``
D5-D7 top      clock trees       see rec.  --      --     --       --    --          ``release_2_0_layout.rst``
D8    top      SRAM lead 66 ps   +26.3     0       +4.8   --       --    --          ``release_2_0_layout.rst``
C7    all      clean, 800 ps     +26.3     0       +4.0   --       0     2,833/4,495 ``release_2_0.rst``
C8    all      clean, compared   +26.3     0       +4.0   --       0     2,833/4,495 ``release_2_0.rst``
F1    pod      spares, route     +30.1     0       +5.1   --       0     --          ``release_2_1_layout.rst``
F2    both     spares, route     +20.1     0       +0.9   2/3 tr.  0     2,867/4,714 ``release_2_1_layout.rst``
F3    top      cover at 23 um    stopped   --      --     --       --    --          ``release_2_1_layout.rst``
F4    top      cover at 25 um    +13.7     0       +5.2   2 tr.    0     4,714       ``release_2_1_layout.rst``
G1    pod      sign-off of F2    +40.8     0       +4.5   --       0     2,867       ``release_2_1_layout.rst``
G2    top      sign-off of F2    +20.0     0       +1.8   --       0     4,714       ``release_2_1_layout.rst``
C9    all      clean, spares     +20.1     0       +1.8   --       0     2,867/4,714 ``release_2_1.rst``
C10   all      clean, compared   +20.1     0       +1.8   --       0     2,867/4,714 ``release_2_1.rst``
R2    top      ECO, XOR2 joins   -3.5      --      +5.2   --       --    4,714       ``release_2_2_eco.rst``
R4    top      ECO, kept round   -3.5      --      +5.2   --       --    4,714       ``release_2_2_eco.rst``
R5    top      ECO, M4 nets      -36.1     --      +5.2   --       --    4,714       ``release_2_2_eco.rst``
D6    top      ECO detailed      +18.3     0       +0.9   --       0     4,714       ``release_2_2_eco.rst``
C11   all      clean, ECO        +18.3     0       +2.2   --       0     2,867/4,714 ``release_2_2.rst``
C12   all      compared, stopped +40.0     0       +1.8   --       0     2,867/4,714 ``release_2_2.rst``
C13   all      clean, compared   +18.3     0       +2.2   --       0     2,867/4,714 ``release_2_2.rst``
B1    both     testbench alone   --        --      --     --       --    --          ``release_2_2.rst``
H1    top      route, 3 mends    +1.6      0       --     4 tr.    0     --          ``release_2_3.rst``
H2    top      route, index gate +11.2     0       --     3 tr.    0     4,555       ``release_2_3.rst``
G3    both     sign-off of H2    +2.6      0       +4.3   --       0     2,867/4,555 ``release_2_3.rst``
C14   all      clean, 2.3        +2.6      0       +4.3   --       0     2,867/4,555 ``release_2_3.rst``
===== ======== ================= ========= ======= ====== ======== ===== =========== ==============================

The top's TNS counts the 136 lane ends, which miss through the pod's timing
view (``top_place.rst``). Its area counts the SRAMs and the pods' outlines
with its own cells. The pod's clock trees, lane delay chains and hold margin
were decided in runs of their own, recorded in ``pod_clock_trees.rst``,
``pod_lane_delay.rst`` and ``pod_hold_margin.rst``, and the top's clock trees
and lane ends in ``top_clock_tree.rst`` and ``top_lane_ends.rst``. The top's
overflow is one gcell edge one track over, with the track free. Run P5 is the
pod's SIGNOFF PASS. ``signoff.csv`` holds the figures of both levels' recorded
sign-off runs, and ``rtl_freeze.rst`` declares the RTL freeze.

Run C1 is the clean ``make signoff`` of both levels from a fresh clone, whose
figures the README's table gives, and run C2 repeats it with the recorded
figures compared. It is read further in
``power_window.rst`` (power and drop at sustained capture and at idle),
``timing_margins.rst`` (worst paths and clock margins) and
``mutant_survivors.rst``. ``testbench_time.rst`` records the run time of the
testbench runs before and after the changes that C1 includes. Run T8 times
the top's mode shift with the pod's shift views, on the layouts of C1
(``top_shift_views.rst``). ``release_1_0_baseline.rst`` is the baseline of
release 1.0 on the layouts of C1, with its hold cells by the kind of end they
serve, and runs I1, the power of both levels in the idle window with the
registers clocked there. Run G1 merged C1's top again with each standard cell
drawn once, and its DRC is that of the sign-off command's drc check alone.
``idle_gating_top.rst`` records the clock gates on the top's own registers
for the idle window, checked on the RTL and the synthesized netlist.

Release 1.1 is recorded in ``release_1_1.rst``. Runs L1 are the variants of
the hold levers, each laid out to global routing in a build of its own
(``hold_repair.rst``). Run C3 is the clean ``make signoff`` of commit 438141b
with ``--record``, whose figures the README's table gives, and run C4 repeats
it from another fresh clone with the recorded figures compared. Runs I2 are
``make power-idle`` on C3's layouts. ``idle_gating_top.rst`` and
``idle_gating_pod.rst`` record the clock gates on the idle registers of each
level, and ``rtl_freeze.rst`` the RTL changes of release 1.1 with their
reasons. Run R1 rebuilt release 1.0 from its commit during release 1.1.

Release 1.2 is recorded in ``release_1_2.rst``. Runs E1 to E8 laid the
forced-trigger ECO into a copy of run C4's routed top while its script was
written (``eco_rounds.rst``); their slacks are those of the sign-off command
on the ECO'd top. Run C5 is the clean ``make signoff`` of release 1.2 with
``--record``, and run C6 repeats it from another fresh clone with the
recorded figures compared. ``slvt_trace.rst`` traces the top's SLVT cells of
release 1.1 by path group, ``xcheck_gate_enables.rst`` records the X check's
assertion on the clock gate enables in reset, and ``clock_wiring_check.rst``
the check of the clock wiring after an ECO.

Release 2.0 adds the 1,250 MHz grade. Run A1 timed release 1.2's routed
layouts of run C5 at its 800 ps core period, the levels by their sign-off
runs at that period and the flat block with ``make flat-timing`` and ``make
path-groups``, and sorted the failing and near ends by path group and cause
(``timing_800_release_1_2.rst``). Its slacks are those of the flat block, at
SS in mode func for setup and at FF for hold.

Runs D1 to D8 laid both levels out at 800 ps, the period of the 1,250 MHz
grade. Their WNS, TNS and hold are the flat block's at 800 ps where the
record has them (D1 gives the top's final report), and ``release_2_0_layout.rst``
records the changes, the pod's grid and the clock trees.

Run C7 is the clean ``make signoff`` of release 2.0 with ``--record``, and C8
repeats it from a fresh clone and compares the recorded figures. Their WNS is
the flat block's at both grades, and their hold the top's sign-off at FF.

Release 2.1 adds spare groups to both levels. Runs F1 to F4 laid them out at
800 ps, with the flow's final reports and the flat timing at 800 ps as WNS
and hold (F2 gives the flat block's, F1 and F4 the level's own), and runs G1
and G2 read F2's layouts with the sign-off command at 1,250 MHz
(``release_2_1_layout.rst``). The spare checks and their faults are recorded
in ``spare_checks.rst``. Run C9 is the clean ``make signoff`` of release 2.1
with ``--record``, and C10 repeats it from a fresh clone and compares the
recorded figures. Their WNS is the flat block's at 800 ps and their hold the
top's sign-off at FF.

Release 2.2 is an ECO of release 2.1's final top from its spare cells. Rounds
R2 to R5 are judged at the incremental global route with estimates on every
net (WNS at SS and hold at FF of the top at 800 ps), and D6 is the kept
detailed route, whose WNS and hold are the flat block's. R1, R3 and D1 to D5
are recorded in ``release_2_2_eco.rst``. ``xcheck_netlist.rst`` records the X check of
the routed netlists of releases 2.1 and 2.2 and its two faults. Run C11 is the clean ``make signoff`` of
release 2.2 with ``--record``: it rebuilds release 2.1, signs off its four
configurations, lays the ECO into its top and signs off release 2.2's two
configurations. Its WNS is the flat block's of release 2.2 and its hold the
ECO'd top's sign-off at FF (``release_2_2.rst``). Run C12 repeats it from a fresh clone of
the recorded commit; it was stopped inside release 2.2's first sign-off run,
so its WNS and hold are release 2.1's (flat block, and top at FF). Run C13 is
the whole comparing run from another fresh clone of the recorded commit,
with C11's figures in every configuration. B1 times the
testbench alone on the machine, twice on each of four configurations.

Release 2.3 mends three faults of release 2.2's top and lays the top out
from its RTL on release 2.1's pods. Run H1 laid out the first mend of the
three faults, and H2 the final RTL, whose acquisitions' store indices take a
clock gate of their own; their WNS is the flow's final report at 800 ps.
Run G3 signed H2 off under ``ribble_pod_1250`` and ``ribble_sce_1250`` and
ran the flat timing; its WNS is the flat block's at 800 ps and its hold the
top's sign-off at FF. Run C14 is the clean ``make signoff`` of release 2.3
with ``--record`` (``release_2_3.rst``), with the same DEFs as H2 and G3.

