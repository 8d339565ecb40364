..
   ===========================================================================
   release_2_0_layout.rst : runs D1 to D8, both levels laid out at 800 ps
   ===========================================================================

Release 2.0 Layout: Runs D1 to D8
#################################

Release 2.0 is built from its RTL with the constraints at 800 ps, the period
of the 1,250 MHz grade (Specification, section 10). The RTL is release 1.2's
with the forced trigger folded in, and no RTL change was made for the faster
grade (section 2). Runs D1 to D8 took both levels from synthesis to GDS in
the development build, each on 8 threads, and judged them with the flow's
reports, the project's flat checks and, where named, the sign-off command.
Each run changed one thing that the run before it had shown to be wrong. A
level is rebuilt from the first stage whose inputs changed, so every run
below starts from synthesis or from the floorplan.

1 Runs
======

The runs are given in the table below. Setup is the worst slack at SS in
mode func and hold the worst at FF, both in ps. "Flat" is ``make
flat-timing`` at 800 ps, and the block skew is ``make flat-clocks`` at SS.
The SRAM lead is the least lead at FF of ``make clocks-top``.

===== ======================================== ========= ========= ====== ====== ===== ==========
Run   Change                                   Pod setup Top setup Flat   Block  SRAM  SLVT kept
                                               (flow)    (flow)    setup  skew   lead
===== ======================================== ========= ========= ====== ====== ===== ==========
D1    first build at 800 ps                    +25.4     +60.1     --     --     --    all
D2    Vt recovery after global route           +25.4     +36.6     +33.3  80.9   --    463
D3    pod grid for the drop at 1,250 MHz       +22.4     +7.8      -3.5   103.7  20.0  293
D4    hold cells off setup-critical paths      +22.4     --        +13.0  103.8  --    412
D5    pod clock pins balanced                  +22.4     --        +7.3   83.7   19.8  152
D6    SRAM lead 64 ps                          +22.4     --        +9.3   84.4   20.2  1,643
D7    SRAM gate drivers sized, lead 58 ps      +22.4     --        +22.2  83.7   18.2  404
D8    SRAM lead 66 ps                          +22.4     +26.3     +26.3  89.6   26.9  605
===== ======================================== ========= ========= ====== ====== ===== ==========

"SLVT kept" counts the SLVT cells that the Vt recovery of section 3 kept at
global route, of 3,569 to 3,997 that the repairs had left. D1 had no
recovery and ended with 3,856 SLVT cells. D8 ended with 684, since the
recovery leaves the cells on clock nets as they are, and with 789 hold cells
against 1,520 in D1.
A dash marks a figure that the run did not read. Runs D2 to D4 read the flat
setup before the fix of section 7, and their figures count the port budgets
from a register that the constraints chose before the pods' forwarded muxes
were disabled. The figures of D5 to D8 were read after it.

2 D1: First Build at 800 ps
===========================

Release 1.2's layouts missed 800 ps by 51.5 ps flat (run A1,
``timing_800_release_1_2.rst``), in the P3 thresholds, the P3 skip loop, the
ring-to-core crossing, the acquisition sequence and the P1 term compare. Run
A1 planned restructuring for each, but synthesis at 800 ps met every one of
these groups without an RTL change: the pod's final report gave +25.4 ps at
SS and the placed pod +6.4 ps, and the top +60.1 ps. On the top of run D2,
``make path-groups`` at 800 ps gave +87.2 ps for the P3 thresholds, +42.3 ps
for the P3 skip count, +101.4 ps for the P1 term compare, +75.5 ps for the
acquisition sequence and +85.1 ps for the ring-to-core crossing. The latency
from FIFO output to SRAM write therefore stays 6 cycles, and no register was
added anywhere.

``up_tready`` was timed first, as GR-3 of the design review asks. It met
with +33.3 ps flat in D2 and +26.3 ps in D8, so the two beat registers were
not needed.

The top's sign-off at 800 ps (timing group alone) passed every slack item on
D1, and was open only on the two 'tool:' rows of ``signoff/pending``, with
the same reports as release 1.2 on 33,587 loaded nets. The pod's whole
sign-off at 800 ps failed only the static drop (section 4) and the record,
which has no rows for the new configuration yet.

The top's SLVT count was 3,856 of 30,539 cells (12.6%). The trace of
``slvt_trace.rst``, run on D1 with ``scripts/slvt_trace.tcl``, found 2,798 of
them swapped from LVT by the repairs after global routing, and 3,560 on paths
with more than 100 ps of setup to spare. Swapping every SLVT cell back left
10 ends failing by up to 32.9 ps, so some paths do need them.

3 D2: Vt Recovery
=================

The global route stage runs the flow's power recovery after its repairs.
That procedure reports the power of one scene and fails with both modes
loaded, so the top replaces it by ``flow/scripts/vt_recover.tcl``: every SLVT
logic cell off the clock nets goes to its LVT twin, which has the same
footprint, and only the cells on the paths that then fall under a 20 ps
margin return to SLVT, in rounds. In D2 it took 3,786 SLVT cells to 463 in
one second, and the worst setup at global route from 57.7 to 23.1 ps.

.. code-block:: text

   [INFO FLW-0983] Vt recovery round 1: 85 ends under 20 ps, 463 cells back to SLVT.
   [INFO FLW-0984] Vt recovery: 3786 SLVT cells, 3323 to LVT, 463 kept, worst setup 57.691040 -> 23.098754 ps, margin 20 ps, 1 s.

4 D3: Pod Grid at 1,250 MHz
===========================

The pod's sign-off at 800 ps reads the drop at the grade's activity. D1's pod
dropped 0.620% on VDD and 0.558% on VSS, over the share of 0.5%, and
release 1.2's pod dropped 0.586% at the same activity. The worst point was an
output buffer under the north edge:

.. code-block:: text

   fail drop/VDD: 0.61971 % (at most 0.5), 4.34 mV at output152 (36.882, 59.67)

The M6 straps, which are the pod's supply pins, stood at a 5.4 um pitch from
the core's lower edge, so the last pair lay at 55.6 to 56.0 um and the row of
output buffers at 59.7 um was 4 um from any M6 strap. Two grids were built
and signed off for power and drop alone at 800 ps:

======================================== ======== ========== =========
Grid                                     Drop     Pod setup  Pin shapes
                                                  (flow)     per net
======================================== ======== ========== =========
M6 at 5.4 um, M5 at 5.4 um (D1)          0.620%   +25.4      11
M6 at 5.12 um, M5 at 5.4 um              0.405%   +24.8      12
M6 at 5.12 um, M5 at 2.7 um (kept)       0.195%   +22.4      12
======================================== ======== ========== =========

The third grid was kept for its margin. The pod's supply pins are its M6
straps, so they moved with the grid, 12 pin shapes on each net in place of 11,
which the top's grid reaches through M7, and the top's ``grid`` check passed
in run C7. The signal pins, their
sides and their order are unchanged (``make check-pin-order`` and
``check-top-floorplan`` pass in run C7). The top was then laid out again on
the new pod. Its flat setup at 800 ps fell to -3.5 ps on one ring-to-core
crossing, the block skew rose to 103.7 ps and the least SRAM lead at FF was
20.0 ps. The crossing carried four hold cells (section 5), and the skew came
from the trees (section 6).

5 D4: Hold Cells off Setup-Critical Paths
=========================================

The hold repair after the tree pads the ring-to-core crossings for mode
shift, where ``scan_clk`` clocks both ends. On D3 the failing crossing went
through three ``HB4xp67`` and one ``HB3xp67`` cells, about 300 ps at SS,
and the least hold slack through them at FF was 143 ps. In the global route
stage, before the Vt recovery, ``flow/scripts/hold_recover.tcl`` now removes
a hold cell on a path within 40 ps of its setup limit where the worst hold
slack through it, less its own delay on that path, keeps 10 ps in every
scene. D4 removed five, and the flat setup at 800 ps rose to +13.0 ps. The
routed hold repair still runs after detailed routing.

6 D5 to D8: Clock Trees
=======================

On D4 the block skew was 103.8 ps at SS, from the earliest SRAM clock pin
(363.0 ps) to the latest register of pod 3 (466.8 ps). Pod 3's registers came
about 20 ps after the other pods', because the tree builder had left the
leaf that drives pod 3's ``core_clk`` pin a ``BUFx4`` where the others had a
``BUFx6f``:

.. code-block:: text

   37.2  247.5 ^ clkbuf_leaf_0__08074_/Y (BUFx6f_ASAP7_75t_L)    pod 0
   54.2  263.9 ^ clkbuf_leaf_3__08074_/Y (BUFx4_ASAP7_75t_L)     pod 3

``flow/scripts/top_tree.tcl`` now sizes the driver of any pod pin that
arrives more than 5 ps after the earliest, among the tree's buffers, to the
size that brings it nearest. In D5 the skew fell to 83.7 ps, but the least
SRAM lead at FF was 19.8 ps, under its 20 ps.

The SRAM lead is set by the insertion that the SRAM's tree view states
(``SRAM_LEAD``), and the lead at FF came out at 40 to 55% of the lead at SS,
depending on the SRAM. D6 raised it to 64 ps, for a least lead of 20.2 ps.
D7 went back to 58 ps and sized the drivers of the SRAM clock gates whose
lead on placement estimates was under 26 ps, but the leads of the routed
layout did not follow the estimates of the tree stage (25.9 ps estimated,
18.2 ps routed for one SRAM), while global route estimates of the same layout
matched the routed leads within 1.5 ps. D8 raised the lead to 66 ps and kept
the sizing step. Its least lead at FF is 26.9 ps and the block skew 89.6 ps,
so both limits hold with about 7 and 10 ps to spare.

7 Flat Timing's Reference Register
==================================

D5's first flat timing read -368.3 ps on ``seq_hit`` and -343.4 ps of hold,
with the capture clock of the output budgets at 0 ps. The constraints count
the port budgets from the register nearest the mean ``core_clk`` arrival,
and the flat scripts read them before disabling the ``core_clk`` inputs of
the pods' forwarded muxes, so that a forwarded-clock register could be
chosen, whose ``core_clk`` arrival the disabling then removed. The flat
scripts (``flat_timing.tcl``, ``flat_lane_skew.tcl``, ``path_groups.tcl``)
now disable those inputs first. The same layout then read +7.3 ps. Earlier
flat figures of this record and of the releases before were read the old way
and hold only where the chosen register was a core register, which their
reports do not show.

8 Not Done
==========

The placed timing of the top is read by the flow's placement report with
ideal clocks, where the 136 lane ends fail through the pod's timing view as
in release 1.0 (``top_place.rst``); every ``core_clk`` end met at placement
in D1. No other seed, utilization or floorplan was tried, and the outlines,
pin sides and pin order are release 1.2's. The power of D1 to D8 was read
only for the pod's drop.
