..
   ===========================================================================
   release_2_1_layout.rst : runs F1 to F4, spare groups laid out
   ===========================================================================

Release 2.1 Layout: Runs F1 to F4
#################################

Release 2.1 is release 2.0 with spare groups in the base layers of both
levels (Specification, section 11). The RTL, the testbench, the constraints,
the outlines, the pins and the sign-off configurations are release 2.0's, and
no constraint, configuration or pin changed. Runs F1 to F4 built the levels
in the development build at 800 ps on 8 threads, from the floorplan on, and
were judged at placement first and then on the final layout with the flow's
reports and the project's flat checks. Runs G1 and G2 read the layouts of F2
with the sign-off command before the clean run.

1 Runs
======

The runs are given in the table below. Setup is the worst slack at SS in
mode func and hold the worst at FF, both in ps, from the flow's final report
of each level and from ``make flat-timing`` at 800 ps.

===== ================================================ ========= ========= =========== ====== =====
Run   Change                                           Pod setup Top setup Flat setup  Block  SRAM
                                                       / hold    / hold    / hold      skew   lead
===== ================================================ ========= ========= =========== ====== =====
F1    pod: 19 core_clk groups at 15 um, 2 fwd_clk      +30.1     --        --          --     --
      groups at the write pointer                      / +5.1
F2    pod: second fwd_clk group beside the write       +21.4     +13.7     +20.1       91.9   27.3
      side's reset synchronizer, above the capture     / +5.2    / +5.2    / +0.9
      row; top: 36 core_clk and 3 ring_clk groups
      at 25 um
F3    top: cover at 23 um (43 groups)                  --        stopped   --          --     --
F4    top: cover back at 25 um                         as F2     +13.7     as F2       91.9   27.3
                                                                 / +5.2
===== ================================================ ========= ========= =========== ====== =====

The block skew is ``make flat-clocks`` at SS and the SRAM lead the least lead
at FF of ``make clocks-top``.

2 Placement
===========

Each level was judged at placement before its first detailed route. The
placed pod of F2 reads -25.7 ps at SS on ``rec_data[6]`` and -10.2 ps on
``rec_data[83]``, two write bus outputs whose port budget is taken with ideal
clocks, and every other end meets. That is 3.2% of the 800 ps period, within
the 5% allowed at placement, and the routed pod meets them with its tree. The
top's placement repair ended with 136 failing ends, all of them lane ends that
miss through the pod's timing view with ideal clocks, as in release 2.0, and
every ``core_clk`` end met. Global routing ended with 3 tracks over on 3
gcell edges in the pod and 2 on 2 at the top, none short of tracks, and
detailed routing of both levels with no violation. Congestion was read from
the global router's overflow report, and no congestion map was drawn. The
pictures of the final layouts, with the spare groups coloured by domain, are
``doc/images/ribble_pod_spares.png`` and ``ribble_sce_spares.png``.

3 Spare Groups
==============

F1 placed both fwd_clk groups beside the FIFO's write pointer, where they
reached the write pointer and the read pointer's synchronizer, but the write
side's reset synchronizer lies 45 um west of it, in the rows of the capture
row. F2 gave that synchronizer a group of its own and started every group one
row above the highest capture register, so that no spare flop stands in the
capture row. The 1,120 FIFO entry registers and the 68 capture registers of
fwd_clk span the pod's width, so they stay out of reach of the two write-side
groups (Specification, section 11.2).

At the top, the cover at 25 um left the farthest ``core_clk`` register
28.9 um from the centre of its group's legalized cells, within the 30 um
reach. F3 computed the cover for 23 um, which gave 43 groups, 903 cells and
101.6 um2. Its global route stage stopped in the Vt recovery, which refuses
to end with a worse setup than it found. The worst setup at global route was
+1.32 ps before and +1.24 ps after the recovery:

.. code-block:: text

   [INFO FLW-0984] Vt recovery: 4087 SLVT cells, 3068 to LVT, 1019 kept, worst setup 1.323120 -> 1.244262 ps, margin 20 ps, 1 s.
   [ERROR FLW-0985] Vt recovery left setup at 1.244262 ps, under 1.32312 ps.

F4 went back to 25 um and rebuilt F2's top, with the same figures. The
pod's groups were placed at 15 um and read 16.2 um at most on the final
layout, inside the 20 um reach.

The tree builder put 16 of the pod's 42 spare flops and 17 of the top's 78
on leaves of spare flops alone. Those flops arrive within the range of their
domain's registers at both corners (``spare_checks.rst``).

4 Margins Against Release 2.0
=============================

The figures of F2 that moved against release 2.0's are given in the table
below, at 800 ps.

============================ ============= ========== ===========================================
Figure                       Release 2.0   F2         Cause
============================ ============= ========== ===========================================
Flat setup, 1,250 MHz        +26.3         +20.1      ``up_tready`` to the upload registers, through
                                                      four hold cells on the port
Flat hold at FF              +4.8          +0.9       ``seq_mark[3]`` to an acquisition mark
                                                      register, a port budget read with the
                                                      block's mean clock arrival
Top setup, flow              +26.3         +13.7      the same ``up_tready`` path with the pods
                                                      as timing views
Top hold at FF, sign-off     +4.0          +1.8       ``seq_mark[6]`` to an acquisition mark
                                                      register, with the sign-off's 5% OCV
Block skew at SS             89.6          91.9       SRAM clock pins (363.7 ps) against a pod
                                                      register (455.6 ps)
Hold cells, top              789           1,096      hold repair after the tree, where the spare
                                                      groups moved the registers
============================ ============= ========== ===========================================

The flat hold at FF fell by 3.9 ps, the top's hold at FF by 2.2 ps and the
flat setup at 1,250 MHz by 6.2 ps. All still meet. The flow repairs hold to a
5 ps margin in its own timing, which reads +5.2 ps at FF on the top, and the
``seq_mark`` inputs' port budgets leave the rest. The hold cells on the
``up_tready`` port path, which take part of its setup at 800 ps, come from
the same repair. No other figure moved by more than a few ps.
The sign-off command's own figures of the clean run are given in
``release_2_1.rst``.

5 Sign-Off Runs G1 and G2
=========================

G1 ran the sign-off command on F2's pod under both grades' configurations,
and G2 on F2's top under ``ribble_sce_1250``. Both pod runs passed every
check but ``record``, which compares with release 2.0's recorded figures:

.. code-block:: text

   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 392, recorded as 384 (within 0.02)

The excepted endpoints were not traced further. The pod's setup
was +87.0 ps at 1,062.5 MHz and +40.8 ps at 1,250 MHz, and its hold +4.5 ps,
against +77.4, +39.3 and +4.4 ps in release 2.0. G2 on the top under
``ribble_sce_1250`` was open on the two 'tool:' rows with the same reports as
release 2.0's, failed ``levels`` because G1's pod runs had failed ``record``,
and failed ``record`` on the cell area (4,714 against 4,494.9 um2), the
excepted endpoints (568 against 562) and the setup slack (+20.0 against
+44.9 ps), all of which the spare groups changed. Its hold slack at FF was
+1.8 ps. Every other check passed, ``equiv``, ``rtl``, ``structure``,
``crossings`` and ``lvs`` among them. The clean run C9 was started while
G1's last checks ran, and G2 ran beside it.
