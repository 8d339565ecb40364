..
   ===========================================================================
   timing_800_release_1_2.rst : run A1, release 1.2 timed at 800 ps
   ===========================================================================

Release 1.2 at 800 ps: Run A1
#############################

The 1,250 MHz grade of release 2.0 runs ``core_clk`` at 800 ps with 24 ps of
setup uncertainty and 8 ps of hold uncertainty, and bounds every crossing and
asynchronous input to 800 ps. Run A1 timed release 1.2's routed layouts of run
C5, the pod and the ECO'd top, at that period before any change, and sorted
the ends that fail or lie near failing by path group and cause. An end is near
when its setup slack is under 40 ps or its hold slack under 5 ps. Nothing in
the layouts, the RTL or the constraints was changed.

1 Runs
======

The levels were not timed again. Their figures at 800 ps come from the
sign-off runs ``pod_1250`` and ``sce_1250`` in ``build/s2``, which ran the
sign-off command's timing group alone on C5's pod and ECO'd top with its own
extraction, the top with C5's pod views. Release 1.2's figures at 941.2 ps
come from C5's sign-off runs of the pod and of the ECO'd top. The slack of
every end was read from the list that each of these runs keeps beside its
reports (``timing/MODE/CORNER/sta.tsv``) and sorted into the groups of
section 3 by the names of its start and end, with a short awk script kept in
``build/s2/scratch/levels.awk``.

Run A1 timed the flat block, both levels linked with the pod's routed netlist
and extraction in each of the four instances, in the router's timer. Both
grades were timed, 800 ps and, for comparison, 941.2 ps with the same
constraints. The commands below were run on 4 threads in the project's clone
at commit 470297d, with the inputs of C5:

.. code-block:: shell

   C5=/var/cache/ribble/c5
   ECO=$C5/ribble_sce/results/asap7/ribble_sce/eco
   A1="FLAT_DIR=build/s2/flat LOG_DIR=$PWD/build/s2/flat/logs FLAT_THREADS=4 \
       TOP_NETLIST=$ECO/6_final.v TOP_SPEF=$ECO/6_final.spef \
       POD_NETLIST=$C5/ribble_pod/views/6_final.v POD_SPEF=$C5/ribble_pod/views/6_final.spef"
   make flat-timing GRADES="1062 1250" $A1
   make path-groups GRADES="1062 1250" $A1

``flat-timing`` took 66 s for its eight sessions and ended with exit status 2
on the failing ends, and ``path-groups`` took 82 s and ended with exit status
0. ``LOG_DIR`` keeps the router's copy of each log beside the reports.

``make path-groups`` runs ``scripts/path_groups.tcl`` once for each grade,
mode and corner, with the same exceptions as the flat timing. The script
defines each path group by from, through and to patterns on ports, pins,
cells and clocks. For each group it reports the ends, the failing and near
ends and the worst slack, and it splits the worst path's delay into stages,
cells and wires, hold cells (``HB`` masters) and SLVT cells, and, for a path
from a pod into the top, the delay after the last pod pin. For the hits it
also takes the longest delay after the pods over all 144 ends against the
top's share of the period, 20%. Last, it lists every near end of the block
that no group holds. The session fails on a pattern that matches nothing, on
a group without a timed path and on a near end outside every group. The rule
fails when a session stops, runs past ``PATH_GROUP_TIMEOUT`` (1,800 s) or
leaves its report without the closing line. Each failure was seen once, on
the bad inputs given in the table below. Each copy of the script ran in the
same kind of flat session as the rule, with its report in
``build/s2/flat_bad``.

====================================================== ==================================================
Bad input                                              Result
====================================================== ==================================================
``POD_SPEF`` naming no file                            "flat: no file ...", no report, exit status 2
``PATH_GROUP_TIMEOUT=5``                               exit status 124, no report, no session left
a copy with the pattern ``u_uplaod.*``                 "no cells match u_uplaod.*", exit status 1
a copy with a group from ``up_tready`` to ``seq_hit*`` "group ... finds no timed path", exit status 1
a copy without the group of the P1 term compares       "Near ends outside every group: 68", exit status 1
====================================================== ==================================================

At both grades and in both modes the run found no near end outside its
groups. Four more sessions of the router's timer on the same flat block, with
scripts kept in ``build/s2/scratch``, read the hold paths through the hold
cells named in section 5 (``report_checks -path_delay min -through`` their
outputs, at FF in both modes) and counted the hold cells behind each frame
bit of the ring node.

2 Levels and Flat Block
=======================

The worst slacks at 800 ps are given in the table below, in ps. The levels'
figures are those of the sign-off runs, and the flat block's those of A1's
``make flat-timing``. The top's mode shift has the corners WC and BC.

===== ===== ====== ========= ========= ======= ======== ============
Level Mode  Corner Setup WNS Setup TNS Failing Hold WNS Run
===== ===== ====== ========= ========= ======= ======== ============
pod   func  SS     -49.7     -148.2    7       +17.8    ``pod_1250``
pod   func  FF     +104.7    0         0       +4.8     ``pod_1250``
pod   shift SS     +352.3    0         0       +8.8     ``pod_1250``
pod   shift FF     +502.0    0         0       +4.8     ``pod_1250``
top   func  SS     -14.3     -24.9     3       +12.9    ``sce_1250``
top   func  FF     +154.2    0         0       +3.8     ``sce_1250``
top   shift WC     +489.5    0         0       +12.9    ``sce_1250``
top   shift BC     +640.0    0         0       +4.7     ``sce_1250``
flat  func  SS     -51.5     -883.1    43      +12.1    A1
flat  func  FF     +152.1    0         0       +1.2     A1
flat  shift SS     +285.2    0         0       +12.1    A1
flat  shift FF     +517.1    0         0       +5.3     A1
===== ===== ====== ========= ========= ======= ======== ============

The pod fails 7 ends and the top 3. The top's sign-off also fails the minimum
period of 855.8 ps that the pod's slow view puts on the four ``core_clk``
pins (-55.8 ps). The flat block fails 43 ends, 36 in the pods and 7 in the
top, and no hold end fails anywhere. Mode shift has no core period, and its
worst setup end in the flat block is the 800 ps bound from ``core_rst_n`` to
the pods' reset synchronizers (285.2 ps), which had 425.2 ps under release
1.2's bound of 940 ps.

At 941.2 ps with the same constraints, and so with the 800 ps crossing bound
of both grades, the flat block fails two ends, the ``ring_clk`` to
``core_clk`` crossing into the ``pending`` flags of the acquisitions
(-33.1 ps at the worst). Release 1.2's layout therefore misses release 2.0's
941.2 ps grade on that crossing as well. C5's own flat timing at 941.2 ps,
with the 940 ps bound, had 85.4 ps of setup slack and 1.2 ps of hold slack.

3 Slack by Path Group
=====================

The path groups are given in the table below, in ps. The slack at 941.2 ps
is that of C5's sign-off of the level that holds the group, except for the
two ``seq_hit`` rows, which only the flat block sees and which give A1's flat
figure at 941.2 ps. The level's slack at 800 ps is that of ``pod_1250`` or
``sce_1250`` on the same level. The flat columns are A1's at 800 ps, SS,
mode func. Near counts the ends under 40 ps, the failing ones included.

================================= ====== ======= ======= ======= ==== =============================================
Path group                        941.2  800 ps, 800 ps, Failing Near Cause
                                  ps     level   flat
================================= ====== ======= ======= ======= ==== =============================================
``up_tready`` to upload registers +103.7 +23.3   +18.7   0       23   fan-out to 64 registers after a 40% input
P2 hits to ``hit``, pod's share   +64.7  +33.7   --      --      --   register, inverter and port buffer
Top's share of ``seq_hit``, spare +31.7  --      +3.5    --      --   six repeaters from the pods to the north edge
P2 hits to ``seq_hit``, whole     +90.0  +74.9   +30.7   0       2    both shares
P4 write bus to P5 data (x4)      +154.3 +17.3   +0.4    0       73   pod 0's bus to pod 3's column
Clock gates of the top            +148.5 +11.5   +2.9    0       9    ripple increment of the store index
Into SRAM pins, lead counted      +170.8 +33.9   +25.3   0       7    mark merged into the write data
``ring_clk`` to ``core_clk``      +125.7 -14.3   -33.1   2       23   bound cut by 140 ps, hold cells, ECO gates
P3 thresholds                     +87.3  -49.7   -51.5   16      28   ripple borrow of ``count_compare`` - 3
P3 skip count loop                +117.8 -19.1   -31.9   12      60   ripple carry of the count + 1 and + 2
P1 term compare                   +136.7 -0.3    -12.0   8       68   slow fan-out of the P0 state bits
Acquisition sequence              +113.0 -6.4    -19.5   5       12   ripple decrement of the post-trigger count
Reset synchronizer outputs        +154.6 +17.6   +2.2    0       109  reset fan-out through weak cells
Upload control                    +188.8 +51.8   +37.9   0       1    upload pod select into the last beat
Pod view's minimum period         +85.4  -55.8   --      --      --   the pod's P3 thresholds
Scan outputs, 800 ps bound        +151.7 +11.7   +235.7  0       0    the view's arc counts the pod's clock
================================= ====== ======= ======= ======= ==== =============================================

The top's share of ``seq_hit`` is 20% of the period (188.2 ps at 941.2 ps,
160.0 ps at 800 ps) less the longest delay from a pod's ``hit`` pin to its
``seq_hit`` pin over the 144 ends, 156.5 ps at SS. The two shares add up to
the whole path, whose level figure (+74.9 ps) is the top's sign-off through
the pod's timing view. The groups with no near end at 800 ps are the pods'
clock gates (+164.8 ps), the ``core_clk`` to ``ring_clk`` crossing
(+500.6 ps), the pods' FIFO crossings (+377.3 ps) and the resets
(+285.2 ps), all A1's flat figures. An end can fall in two groups, so the
near ends of the groups add up to 415 against the block's 414.

The estimates of the Architecture Plan, section 10, are given in the table
below beside A1's flat slack and the level's sign-off slack at 800 ps.

======================================== ============ ======== ========
Path                                     Estimate     A1, flat Sign-off
======================================== ============ ======== ========
``up_tready`` to the 64 upload registers about +15    +18.7    +23.3
P2 hit registers to ``hit``, pod's share about +34    --       +33.7
Top's share of ``seq_hit``, spare        about +1     +3.5     --
P4 write bus to the pairs' P5 data (x4)  about 0      +0.4     +17.3
Clock gating checks                      about +3     +2.9     +11.5
Into SRAM pins, lead counted             about +26    +25.3    +33.9
``ring_clk`` to ``core_clk``             about +15    -33.1    -14.3
P3 storage decision and tag loop         not measured -31.9    -19.1
======================================== ============ ======== ========

Six estimates hold to within 4 ps in the flat block. The ``ring_clk``
crossing misses its estimate by 29.3 ps at the top's sign-off and by 48.1 ps
in the flat block. The estimate started from release 1.1's 155.1 ps, and
release 1.2's ECO put six gates on the path, which left 125.7 ps in C5. The
P3 loop and its thresholds, which the estimate did not measure, fail by the
most. The flat block reads the layouts' own extraction and the top's clock
tree, and the pod's sign-off a fresh extraction with a ``BUFx4`` driver on
its ``core_clk`` port. In the same groups the flat slack is 1.8 to 15.4 ps
lower than the pod's.

4 Worst Paths
=============

Where the delay of each group's worst path goes at 800 ps, SS, mode func, is
given in the table below, in ps, from A1's ``path_groups_1250_func_slow.txt``.
Launch is the arrival at the startpoint's output, clock insertion and
clock-to-output, or the input's arrival. The cells' delay includes that of
the hold and SLVT cells.

===================== ====== ====== ===== ===== ======== ========== =====
Group                 Launch Stages Cells Wires Hold     SLVT cells After
                                                cells               pods
===================== ====== ====== ===== ===== ======== ========== =====
``up_tready``         831.7  13     313.0 11.2  1, 35.4  12, 277.6  --
Hits to ``seq_hit``   567.7  8      195.5 8.4   0        4, 90.6    156.5
P4 to P5 (x4)         562.3  19     600.0 67.5  0        14, 413.8  629.6
Clock gates, top      590.5  20     528.9 7.1   0        15, 400.0  --
Into SRAM pins        589.9  14     515.4 15.9  0        2, 68.2    --
``ring_clk`` crossing 71.5   13     715.8 16.4  4, 299.9 1, 36.5    --
P3 thresholds         617.3  24     664.3 4.7   0        0          --
P3 skip count loop    591.0  24     678.3 2.8   0        0          --
P1 term compare       571.0  11     615.1 47.3  0        0          --
Acquisition sequence  579.7  21     691.8 7.5   0        0          --
Reset synchronizers   559.2  12     648.4 29.4  0        0          --
Upload control        606.1  20     574.1 7.5   0        0          --
===================== ====== ====== ===== ===== ======== ========== =====

The failing paths and the nearest one are quoted below from the same report,
with the stages that repeat left out.

.. code-block:: text

   Startpoint: u_pod0/u_config.count_compare[0]$_SDFF_PP0_
   Endpoint: u_pod0/u_qualifier.threshold3[23]$_SDFF_PP0_
    106.2  617.3 ^ u_pod0/u_config.count_compare[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     46.1  663.3 ^ u_pod0/_13181_/Y (OR2x2_ASAP7_75t_L)
     27.1  690.5 ^ u_pod0/_13182_/Y (AND2x2_ASAP7_75t_L)
      ...          20 more stages, 16 of them AND2x2 of about 27 ps
     40.2 1261.8 v u_pod0/_13204_/Y (XNOR2x2_ASAP7_75t_L)
     24.4 1286.2 v u_pod0/_21287_/Y (AND2x2_ASAP7_75t_L)
          1234.8   data required time
           -51.5   slack (VIOLATED)

   Startpoint: u_pod0/u_qualifier.skip[5]$_SDFF_PP0_
   Endpoint: u_pod0/u_qualifier.skip[27]$_SDFF_PP0_
     90.0  591.0 ^ u_pod0/u_qualifier.skip[5]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     40.6  631.7 ^ u_pod0/_15296_/Y (OR3x1_ASAP7_75t_L)
      ...          19 more stages of NOR2, NAND2, OR2 and INV, 18 to 35 ps each
     43.1 1226.9 v u_pod0/_15376_/Y (AO331x1_ASAP7_75t_L)
     32.9 1259.8 v u_pod0/_15377_/Y (OA331x1_ASAP7_75t_L)
     12.2 1272.0 ^ u_pod0/_15378_/Y (INVx1_ASAP7_75t_L)
          1240.2   data required time
           -31.9   slack (VIOLATED)

   Startpoint: u_ring_node.frame[8]$_DFFE_PP_
   Endpoint: g_acquisition[3].u_acquisition.pending$_SDFFE_PP0P_
     71.5   71.5 v u_ring_node.frame[8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     86.4  157.9 v hold14402/Y (HB4xp67_ASAP7_75t_L)
     83.0  240.9 v hold14403/Y (HB4xp67_ASAP7_75t_L)
     79.8  320.7 v hold14404/Y (HB4xp67_ASAP7_75t_L)
     51.1  371.8 v hold14405/Y (HB2xp67_ASAP7_75t_L)
      ...          3 stages of decode
     75.1  574.2 ^ eco_2/Y (AND4x1_ASAP7_75t_L)
      ...          eco_24 to eco_27
     56.0  798.9 ^ eco_28/Y (AO32x2_ASAP7_75t_L)
           770.5   data required time
           -33.1   slack (VIOLATED)

   Startpoint: g_acquisition[1].u_acquisition.state[0]$_SDFFE_PP0P_
   Endpoint: g_acquisition[1].u_acquisition.post_remaining[11]$_SDFFE_PP0P_
     61.7  579.7 v g_acquisition[1].u_acquisition.state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      ...          10 stages of state decode, to 923.3 ps
      ...          10 stages of BUF, AOI21, AND3, AND2, NAND2, OR2 and INV
     39.8 1278.9 ^ _28038_/Y (AO331x1_ASAP7_75t_L)
          1259.5   data required time
           -19.5   slack (VIOLATED)

   Startpoint: u_pod1/u_front.u_fifo_read.p0_state1[23]$_DFF_P_
   Endpoint: u_pod1/u_terms.g_state_data[1].slot_pattern[15]$_DFF_P_
     71.0  571.0 v u_pod1/u_front.u_fifo_read.p0_state1[23]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     49.1  620.2 ^ u_pod1/_13283_/Y (INVx2_ASAP7_75t_L)
     72.4  692.6 ^ u_pod1/rebuffer648/Y (BUFx3_ASAP7_75t_L)
     85.5  778.1 ^ u_pod1/rebuffer649/Y (BUFx2_ASAP7_75t_L)
     65.6  843.7 v u_pod1/rebuffer650/Y (INVx2_ASAP7_75t_L)
     73.3  917.0 v u_pod1/rebuffer651/Y (BUFx4_ASAP7_75t_L)
     68.8  985.9 ^ u_pod1/_19809_/Y (XNOR2x2_ASAP7_75t_L)
      ...          5 stages of buffer and AND reduction
          1221.5   data required time
           -12.0   slack (VIOLATED)

   Startpoint: u_pod0/u_writebus.rec_valid[0]$_SDFF_PP0_
   Endpoint: u_store.g_pair[13].u_pair.p5_data_odd[11]$_DFF_P_
     66.9  562.3 ^ u_pod0/u_writebus.rec_valid[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     27.1  600.2 v u_pod0/output290/Y (BUFx2_ASAP7_75t_L)
      ...          3 repeaters
     28.2  698.8 v remap14241/Y (AND2x2_ASAP7_75t_SL)
      ...          1 repeater
     39.9  771.6 v _25460_/Y (AO32x1_ASAP7_75t_L)
      ...          10 repeaters of 29 to 50 ps, 9 of them SLVT
     62.7 1228.8 v _26103_/Y (AO332x2_ASAP7_75t_L)
          1230.3   data required time
             0.4   slack (MET)

5 Causes
========

Three groups fail on logic that ripples through one stage, all of it LVT.
The P3 thresholds hold ``count_compare`` - 2 and - 3, and synthesis built
each subtraction as a borrow chain of some twenty two-input gates (664.3 ps
of cells). The P3 loop computes the skip count + 1 and + 2 from its register,
and the carry ripples through 21 gates (592.8 ps) ahead of the two selects
(88.2 ps). The acquisition sequence decodes the state in ten stages
(343.6 ps) and then passes ten more gates into the 13-bit post-trigger
count, which reads as the borrow of its decrement by one or two. The top's
clock gates, 2.9 ps from failing, have the same kind of cause. Each pair's
write enable comes from the store index + 1, whose carry ripples through nine
``OR2`` gates (251.3 ps), already SLVT, and the gate's own clock arrives at
353.5 ps in the cycle against the index register's 517.1 ps, with 49.1 ps of
setup. All four met at 941.2 ps by 87 to 149 ps and lost the 137 ps that the
shorter period takes from every core path.

The ``ring_clk`` to ``core_clk`` crossing lost 140 ps to the new bound. Its
worst path also carries four hold cells (299.9 ps at SS) on the output of
``u_ring_node.frame[8]`` and the six gates of release 1.2's ECO (299.8 ps).
Eleven of the 64 frame bits start with a chain of three to five hold cells.
Through the chain of ``frame[8]``, the least hold slack at FF is 151.7 ps in
mode func and 123.8 ps in mode shift, where the ring and core trees both
carry ``scan_clk``, and the chain adds 112.9 ps at FF. The final layout
therefore does not need these four cells.

The P1 term compares fail on the fan-out of the P0 state bits. Each bit
reaches the pattern and range terms through a chain of five inverters and
buffers with slews up to 126 ps, which takes 346.0 ps before the first
compare gate. The reset synchronizer outputs of the pods reach ``cfg_rdata``
through cells that drive up to 15.3 fF at slews up to 117 ps. Neither path
holds an SLVT cell.

The near groups in the top are the long wires. In mode x4 pod 0's write bus
reaches pair 13 in pod 3's column, and 629.6 ps of the path lies after the
pod, ten repeaters among them. It already carries 14 SLVT cells (413.8 ps).
The hit bus takes 156.5 ps through six repeaters from the pods' north edge to
the ``seq_hit`` pins, which leaves the top 3.5 ps of its 20% share, while the
pod keeps 33.7 ps of its own. ``up_tready`` arrives 40% into the period and
reaches the 64 data registers through a tree of five buffers, and one hold
cell (35.4 ps at SS) serves ``u_upload.read_pointer[3]``, whose hold through
it is 5.6 ps at FF. The SRAM inputs keep 25.3 ps with the SRAM clock's lead.
Two level figures stand apart from the flat block's. The top's sign-off times
the scan outputs through the pod view's 360.6 ps arc from ``core_clk``, which
holds the pod's clock insertion that ``-ignore_clock_latency`` cannot take
out, so it gives 11.7 ps where the flat block gives 235.7 ps. The view's
minimum period of 855.8 ps is close to what C5's pod sign-off gives for the
P3 thresholds, 941.2 - 87.3 = 853.9 ps.

6 Planned Fixes
===============

The fix planned for each group is given in the table below. No fix adds a
register from the FIFO to P2 or between P2 and the merge of the mark in P5,
and the P3 loop stays one cycle for both states of a pair. No fix takes the
cycle that may be added between P5 and the SRAM write, so the latency from
FIFO output to SRAM write stays 6.

================================= =====================================================
Path group                        Planned fix
================================= =====================================================
P3 thresholds                     logic restructuring inside P3
P3 skip count loop                logic restructuring inside P3, loop kept to one cycle
``ring_clk`` to ``core_clk``      buffering (hold cells off the crossing branch)
Acquisition sequence              logic restructuring inside the stage
P1 term compare                   buffering and sizing, SLVT only where still short
P4 write bus to P5 data (x4)      placement of the long buses, buffering
Clock gates of the top            logic restructuring inside the stage
Reset synchronizer outputs        buffering and sizing
Top's share of ``seq_hit``        buffering
Into SRAM pins                    none needed
``up_tready`` to upload registers none needed
P2 hits to ``hit``, pod's share   none needed
Upload control                    none needed
Pod view's minimum period         none needed beyond the P3 thresholds
Scan outputs, 800 ps bound        none needed
Hold ends under 5 ps              none needed
================================= =====================================================

The P3 thresholds and the P3 loop need a parallel-prefix borrow and carry in
place of the ripple, for ``count_compare`` - 2 and - 3 and for the count + 1
and + 2. The same holds for the post-trigger count's - 1 and - 2 in the
acquisition sequence and for the store index + 1 and + 2 ahead of the pair
decode of the clock gates. Each of these chains is 250 to 600 ps long against
a miss of 52 ps at most. In the crossing, hold repair must put its cells only
on the branches that need them, and since release 2.0 is built from RTL, the
forced trigger's decode is synthesized with the rest of its stage. The P1
compares and the reset outputs need a fan-out tree of low slew, with SLVT
cells only where a path is still short after sizing.

The write bus of x4 mode needs its repeaters placed along a straight line
through the band between the pods and the south SRAM row and sized up. The
hit bus needs fewer and larger repeaters. ``up_tready`` was timed first and
meets at 800 ps with 18.7 ps in the flat block and 23.3 ps at the top's
sign-off. It needs no change, and the two beat registers with a select
register are not needed. A skid buffer would leave the 64 registers on the
net. The hold cell on its path cannot go, because the read pointer's hold
needs it. The SRAM inputs need nothing, and the extra cycle before the SRAM
write is kept in reserve.

7 Hold
======

Hold does not depend on the core period, since the hold uncertainty stays 8 ps
and every port's minimum delay is 0, so the figures are those of release 1.2.
No hold end fails. The ends under 5 ps are given in the table below, all at
FF, or BC in the top's mode shift. Both stands for modes func and shift, and
Ends counts the ends under 5 ps that the row stands for.

============ ===== ==== ===== ================================================ ============================== ====
Run          Level Mode Slack Start                                            End                            Ends
============ ===== ==== ===== ================================================ ============================== ====
A1           flat  func +1.2  ``ring_in_data[2]``                              ``u_ring_node.delay_data[2]``  2
A1           flat  func +1.4  ``up_tready``                                    ``u_upload.busy``              6
``sce_1250`` top   func +3.8  ``up_tready``                                    ``u_upload.busy``              1
``sce_1250`` top   both +4.7  ``u_store.g_pair[10].u_pair.read_address_q[4]``  ``u_sram_even`` ``addr_in[4]`` 1
``pod_1250`` pod   both +4.8  ``u_front.u_capture.g_entry[10].entry_data[25]`` the same bit of entry 11 (SI)  1
============ ===== ==== ===== ================================================ ============================== ====

The top's sign-off gives 7.8 ps on the ring inputs where the flat block gives
1.2 ps, and its SRAM input figure rests on the SRAM's typical view with a 10%
derate. Hold needs no fix for the grade.

8 Not Checked
=============

The TT and TC corners of the sign-off runs were not read, and the flat block
was timed at SS and FF only. Of the eleven chains of hold cells on the frame
bits, only that of ``frame[8]`` was timed for hold. Release 1.2's figures at
941.2 ps carry the crossing bound of 940 ps of its own constraints. A1's flat
run at 941.2 ps uses the bound of 800 ps. The shift mode has only the resets
as a group, since the core period sets none of its paths. No fix was tried, so
the gains that section 6 expects are not measured. The level figures were
sorted into groups by name from the sign-off's lists, and only the flat
block's are made by the project's script.
