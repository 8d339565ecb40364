..
   ===========================================================================
   integration.rst : notes for the chip integration of Ribble-SCE
   ===========================================================================

Ribble-SCE Integration Notes
############################

Ribble-SCE is delivered as one hard block, ``ribble_sce``, with the four pod
partitions placed inside it. This document gives what the chip must provide at
the block's boundary. Ports and registers are in the Ribble-SCE Interface, and
the architecture and budgets are in the Ribble-SCE Specification.

1 Hand-off Views
================

The views of each level are given in the table below, as the Makefile writes
them under ``build/`` (``make views-pod`` and ``make views-top``). The top's
Liberty views are written for modes func and shift, the pod's for func, in
which the top reads them.

============= ============================================ =============================================
View          Top                                          Pod
============= ============================================ =============================================
GDS           ``build/ribble_sce/views/6_final.gds``       ``build/ribble_pod/views/6_final.gds``
LEF abstract  ``build/ribble_sce/views/ribble_sce.lef``    ``build/ribble_pod/views/ribble_pod.lef``
Liberty       ``ribble_sce_MODE_CORNER.lib`` there, for    ``ribble_pod_CORNER.lib`` there, for
              modes func and shift at slow, typical, fast  slow, typical and fast
Netlist       ``build/ribble_sce/views/6_final.v``         ``build/ribble_pod/views/6_final.v``
SPEF          ``build/ribble_sce/views/6_final.spef``      ``build/ribble_pod/views/6_final.spef``
SDC           ``constraints/ribble_sce.sdc``               ``constraints/ribble_pod.sdc``
============= ============================================ =============================================

Each Liberty view is written in a session with one corner loaded, from a copy
of the SDC without its driving cells, so that no view carries another
corner's clock-to-output or the input driver's delay.

2 Clocks and Timing at the Boundary
===================================

* ``core_clk`` enters at the north edge centre. The block's insertion is at most
  590 ps to every sink at SS, SRAM clock pins included, so the chip tree can
  balance the block with the trigger sequencer and the memory controller.
* ``fwd_clk0`` to ``fwd_clk3`` come from the pod front ends on the south edge,
  each inside its pod's span, together with its 34 lanes. Data must be valid
  from 220 ps before to 220 ps after each forwarded edge at the block pins, with
  a duty cycle of 45 to 55%. The block's lane pins lie at the die edge, and no
  top-level wire is added to a lane.
* ``ring_clk`` and ``scan_clk`` enter on the west edge.
* The output budgets assume a load of 10 fF, and the input budgets a driver of
  ``BUFx4_ASAP7_75t_L``. ``seq_*`` use 50% (inputs) and 55% (outputs) of the
  core period, ``up_*`` 40% and 45%, and ``ring_*`` 40% of the ring period.

3 Trigger Sequencer
===================

The sequencer must answer the hits of each pair with its marks exactly
``MARK_DELAY`` = 2 core cycles later (Interface, section 9.3), one mark bit per
slot on ``seq_mark[2k+s]``. The trigger address that the block latches is the
store index of the first record kept at or after the marked state, so the
sequencer's trigger point sits at a fixed offset from it.

4 Probe Front Ends
==================

The front end forwards the target's clock as it is. No trailing cycle is needed
after a burst: states that wait in the capture flops when the clock stops reach
the store within about 30 core cycles (Specification, section 2.3). The
forwarded clock may stop at any time, also during its reset.

5 Configuration Ring
====================

The block is one node of the register ring, with the address 0x5C. The ring
master must keep one frame in flight and wait for it to return before it sends
the next.

6 Power
=======

The block's supplies are fed from an M9 bump array of at most 40 um pitch over
the SRAM rows and the pods. The static drop limit of 3% per rail is shared as
2.5% in the top and 0.5% in each pod. The SRAMs are taken at 3 mW each.

7 Test
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``:
chains 4k to 4k+3 run through pod k and chains 16 to 19 through the top's own
logic. ``test_mode`` selects ``scan_clk`` into every clock tree, and
``scan_en`` selects the shift path. Both must be 0 in functional operation.

8 Pod Pin Order
===============

The pod's south-edge pins lie on M5 in the front end's lane order, 1.968 um
apart, as the table below gives with the centre of each pin from the pod's
west edge (read from the routed pod's DEF). The top's pins ``podk_lane``,
``fwd_clkk`` and ``fwd_rst_nk`` lie at the same x plus the pod's offset in
the die, on the die's south edge.

============================== ======================= ======================
Pins, west to east             Slot                    Centre x (um)
============================== ======================= ======================
``lane[0]`` to ``lane[16]``    0 to 16                 5.628 + 1.968 slot
``fwd_clk``                    17                      39.084
``fwd_rst_n``                  18                      41.052
``lane[17]`` to ``lane[33]``   19 to 35                5.628 + 1.968 slot
============================== ======================= ======================

All other pod pins lie on its north edge, with ``core_clk`` in the middle.
