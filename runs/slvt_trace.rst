..
   ===========================================================================
   slvt_trace.rst : SLVT cells of the top by stage, path group and region
   ===========================================================================

SLVT Cells of the Top
#####################

The routed top of release 1.1 holds 3,387 SLVT cells (masters ``*_SL``) among
30,044 logic cells, taps, fill, decaps and macros left out. The share of 11.3%
that the README gives, against 4.8% in release 1.0, is that of the cell count.
By area the cells make up 372.4 of 4,586.3 um2, or 8.1%. This record follows
the SLVT cells through the saved stage databases of release 1.1, finds the
repair that added them, classifies each final SLVT cell by the worst setup
path through it and by its place on the die, and measures what the layout
loses without them. Every figure comes from the router and its timer, which
only read the saved databases of ``build/ribble_sce``.

1 Runs
======

Each run loads a stage through the flow's environment, like ``make
timing-top``, with ``scripts/slvt_trace.tcl``. The plain run lists the logic
cells of eight stage databases, then times ``6_final`` on its extracted
parasitics (``6_final.spef``) in both modes at both corners. For each SLVT
cell it finds the worst setup path through its outputs, and into its data pins
where it is a register, in scene ``slow`` (mode func, SS), and the worst over
every scene. It then swaps the SLVT cells back to their LVT twins in memory,
in steps by slack, and times every scene after each step. The twins share the
footprint, so wires and parasitics stand. A replay run (``SLVT_REPLAY=1``)
loads ``4_cts`` and runs the steps of the global route stage in memory with
the flow's own procedures and settings, listing the cells after each repair.
``scripts/slvt_trace.py`` summarises the folders into
``build/h_slvt/slvt_trace.txt``. The whole set took 2 minutes 38 seconds on 4
threads:

.. code-block:: shell

   slvt_trace() {
     make --no-print-directory THREADS=4 --eval 'slvt-trace: ; $(call layout_script,ribble_sce,scripts/slvt_trace.tcl) RUN_LOG_NAME_STEM=slvt_trace LOG_DIR=$(abspath build/h_slvt/$(SLVT_OUT)) SLVT_DIR=$(abspath build/h_slvt/$(SLVT_OUT)) $(SLVT_ARGS)' slvt-trace SLVT_OUT="$1" SLVT_ARGS="$2"
   }
   slvt_trace "" ""
   slvt_trace grt "SLVT_STAGES=5_1_grt SLVT_TIMED_STAGE=5_1_grt"
   slvt_trace replay "SLVT_REPLAY=1"
   slvt_trace replay_skip_vt_swap "SLVT_REPLAY=1 SKIP_VT_SWAP=1"
   slvt_trace replay_no_slvt "SLVT_REPLAY=1 SLVT_REPLAY_DONT_USE=*_ASAP7_75t_SL"
   slvt_trace replay_recover "SLVT_REPLAY=1 SLVT_REPLAY_RECOVER=100"
   python3 scripts/slvt_trace.py build/h_slvt --also build/h_slvt/grt \
     --replay build/h_slvt/replay --replay build/h_slvt/replay_skip_vt_swap \
     --replay build/h_slvt/replay_no_slvt --replay build/h_slvt/replay_recover

The replay of the stage as built reproduced the repair counts of the stage's
log and the saved ``5_1_grt`` cell for cell (30,028 cells, no master differs).
The Tcl script exits with 1 on a missing stage database and on a failed swap,
and the summariser on a missing file, a short line or SLVT lists that
disagree. Both were seen to fail, on ``SLVT_STAGES=9_missing`` and on a
``swap_back.tsv`` with a field cut off.

2 SLVT Cells by Stage
=====================

The counts of each stage database are given in the table below. Synthesis left
43 SLVT cells. Placement added port buffers and rebuffering in SLVT, and the
clock tree stage ended with 427 fewer. The global route stage nearly tripled
the count, and nothing after it changed the count by more than 3.

==================== ====== ===== ========== =========== ==========
Stage                Cells  SLVT  SLVT area  Share of    Share of
                                  (um2)      cells (%)   area (%)
==================== ====== ===== ========== =========== ==========
2_floorplan          15,692    43        4.3         0.3        0.1
3_3_place_gp         26,070 1,397      133.9         5.4        3.4
3_4_place_resized    25,519 1,630      210.2         6.4        5.2
3_place              25,519 1,630      210.2         6.4        5.2
4_cts                27,621 1,203      167.7         4.4        3.7
5_1_grt              30,028 3,384      372.4        11.3        8.1
5_2_route            30,028 3,384      372.4        11.3        8.1
6_final              30,044 3,387      372.4        11.3        8.1
==================== ====== ===== ========== =========== ==========

Of the final SLVT cells, 2,265 became SLVT in the global route stage: 1,884
cells already present as LVT, 196 ``max_length`` and 172 ``load_slew`` buffers
and 13 others inserted there. Of the rest, 873 date from placement, 240 from
the clock tree stage, 5 from synthesis and 4 from the routed hold repair.

3 Repairs after Global Routing
==============================

The global route stage runs ``repair_design`` and then ``repair_timing``, and
saves only their joint result. The replay counts the SLVT cells after each,
with the worst setup slack and the failing ends of scene ``slow`` on global
route parasitics, as the table below gives.

================= ====== ========== ============ ==========
After             SLVT   Setup WNS  Failing ends Hold WNS
                  cells  (ps)                    (ps)
================= ====== ========== ============ ==========
Global route      1,203       -0.9            2        5.1
repair_design     2,400      -29.8           16        4.6
repair_timing     3,384      +85.6            0       13.3
================= ====== ========== ============ ==========

``repair_design`` buffered 2,196 nets, long wires and nets into or over the
macros, with 2,421 buffers, of which only 29 are SLVT. It also resized
drivers, and 1,240 LVT cells became SLVT, 860 of them at a smaller size. Most
are buffers that placement and the tree stage had put on the long nets, such
as ``BUFx12f`` or ``BUFx16f`` LVT that became ``BUFx2`` or ``BUFx3`` SLVT. The
setup slack fell from -0.9 to -29.8 ps, with the worst ends at the store
pairs' ``p5_data`` registers. ``repair_timing``, at a setup margin of 0 ps,
then sized cells across the whole block, since ahead of detailed routing the
router's setup repair sizes all cells together for slack and area, whichever
ends fail. Most of the cells it changed lie on paths that met. It resized
1,944 cells, 1,008 of them by threshold voltage alone, and turned 1,101 more
LVT cells into SLVT, 591 of them at the same size. It ended 85.6 ps clear.

The data fit a choice by area, since a smaller SLVT cell that meets the slew
and load limits, or the slack, takes less area than the LVT cell that does the
same. The logs do not give the reason, so this is a reading.

4 Path Groups
=============

Each final SLVT cell is classed by the worst setup path through it in scene
``slow``, as the table below gives. Worst and median are the slacks of those
paths. The worst slack through any SLVT cell is the block's WNS, 93.9 ps (the
sign-off reads 98.7 ps).

============================== ===== ========== ========== ========== =========
Path group                     Cells Area (um2) Worst (ps) Median     Over 100
                                                           (ps)       ps
============================== ===== ========== ========== ========== =========
Out of the pods                2,037      237.3       94.0      222.0     2,031
core_clk register to register    543       54.7      130.6      344.3       543
Input ports to registers         224       23.6       93.9      127.8       178
Into SRAM pins                   157       13.8      163.0      233.0       157
Clock gating checks              146       15.0      139.9      177.4       146
Into the pods                    113       10.0      282.4      415.4       113
ring_clk to core_clk crossing     86       10.7      155.1      183.3        86
core_clk to ring_clk crossing     45        3.9      640.6      662.9        45
Registers to outputs              24        2.3      288.2    5,364.8        24
No timed path in func              9        1.0         --         --        --
ring_clk register to register      3        0.2    9,004.4    9,081.2         3
============================== ===== ========== ========== ========== =========

Paths out of the pods carry 60% of the cells. Of these, 1,227 lie on the pods'
``rec_valid`` outputs into the store pairs' ``p5_data`` registers (worst 136.9
ps), 574 on the pods' ``hit`` outputs to the ``seq_hit`` ports at the north
edge (worst 94.0 ps), 98 on ``rec_data`` and 60 on ``cfg_rdata``. The inputs
are mostly ``up_tready`` into ``u_upload.up_tdata`` (202 cells, worst 93.9
ps), with 13 on ``seq_mark``, 6 on ``scan_in`` and 3 on the resets. The SRAM
pins are ``wd_in`` (83), ``ce_in`` (54) and ``addr_in`` (20). The outputs are
the ring's (22) and ``up_tdata`` (2).

5 Regions
=========

The regions follow the floorplan. The pods fill y 0 to 61.0 um, the pod pin
band lies between them and the south SRAM row (61.0 to 71.0 um), the SRAM rows
lie at 71.0 to 113.0 and 123.0 to 165.0 um with the pair channels between the
two SRAMs of a pair, and the north band lies above 165.0 um. The ring node and
the register file sit in the pin band at x 155.8 to 210.0 um. The final SLVT
cells by region are given in the table below.

=============================== ===== ========== ========== ===========
Region                          Cells Area (um2) Worst (ps) Median (ps)
=============================== ===== ========== ========== ===========
Gap between the SRAM rows       1,762      183.4       94.0      235.2
North band, above the SRAMs       532       55.9       93.9      144.3
South SRAM row, pair channels     385       37.1      153.4      261.1
Pod pin band, elsewhere           371       57.6      135.5      271.5
North SRAM row, pair channels     197       24.0      151.0      294.2
Pod pin band, at the ring node    139       14.5      155.1      472.3
Between the pods                    1        0.1      449.6      449.6
=============================== ===== ========== ========== ===========

Half of the cells sit in the 10 um gap between the SRAM rows, 1,263 of them on
paths out of the pods, and 73% sit in the columns of pods 1 and 2 (2,473
cells), in the middle of the die. The north band holds the ``seq_hit`` paths
and the ``up_tready`` fan-out of the upload block.

6 Margin
========

Of the 3,387 SLVT cells, 3,326 (364.5 um2) have more than 100 ps of setup
slack in scene ``slow``, and 3,334 have more than 100 ps in every scene. The
other 52 timed cells lie between 93.9 and 100 ps. Nine are on no timed path of
mode func: eight buffers on paths that only mode shift times, and one cell of
the ring clock mux.

The table below gives the slack of every scene with the SLVT cells swapped
back to LVT in memory, the cells over 100 ps first and then all of them. On
the final layout the top still meets setup in every scene with all 3,387
swapped, at 28.2 ps in scene ``slow``, and hold does not get worse. At global
route it meets with 1.5 ps to spare.

=================== ======= ========= ========= ========= =========
Layout, SLVT left   Setup   Setup     Setup     Hold WNS, Failing
                    slow    fast (ps) shift     any scene ends
                    (ps)              slow (ps) (ps)
=================== ======= ========= ========= ========= =========
6_final, all 3,387     93.9     154.3     548.3       5.3         0
6_final, 61            28.2     154.3     524.7       5.3         0
6_final, none          28.2     154.3     524.7       5.3         0
5_1_grt, all 3,384     84.9     154.4     549.7       5.4         0
5_1_grt, none           1.5     154.4     526.6       5.1         0
=================== ======= ========= ========= ========= =========

7 Cause and Remedies
====================

The rise from 1,203 to 3,384 SLVT cells came in the global route stage. Its
``repair_design`` added 1,197 of them, mostly by making long-net buffers
smaller and SLVT, and left 16 ends failing where the layout had nearly met
(-0.9 ps at 2 ends). Its ``repair_timing`` added 984 more while sizing the
whole block, and overshot to 85.6 ps. No path of the final layout needs them.

Three settings were tried in the replay. Each was timed at global route only,
so the routing, the routed hold repair and the sign-off of these variants were
not run. The results are given in the table below.

======================================== ====== ========= ========= ==========
Replay of the global route stage         SLVT   Share of  Share of  Setup WNS
                                         cells  cells (%) area (%)  slow (ps)
======================================== ====== ========= ========= ==========
As built                                 3,384      11.3       8.1      +85.6
``SKIP_VT_SWAP=1``                       2,079       6.9       5.1      +46.9
SLVT cells barred from both repairs      1,006       3.3       3.1      +37.1
Power recovery at 100% after the repairs    83       0.3       0.2      +15.1
======================================== ====== ========= ========= ==========

Barring the SLVT cells from the repairs of this stage takes the share to 3.3%
and keeps 37.1 ps at global route. It would be a ``set_dont_use`` of the
``*_SL`` masters in ``flow/scripts/top_route_setup.tcl``, which the stage
reads ahead of both repairs and which the routed hold repair reads again.
``SKIP_VT_SWAP=1`` is the flow's own setting and stops only the threshold
swaps of ``repair_timing``, which left most of the cells that
``repair_design`` had made SLVT. Power recovery resized 9,101 cells and gave
away most of the slack, and the flow's procedure for it would stop with an error
in this design, because its power report needs one scene where the top has
four. The swaps of section 6 show that the final layout itself could take LVT
twins throughout, at 28.2 ps. The flow was not changed, and leakage was not
measured.
