..
   ===========================================================================
   timing_margins.rst : worst paths and clock margins of the final layouts
   ===========================================================================

Timing Margins of the Final Layouts
###################################

The worst setup and hold paths of both levels, the block's core clock skew
and the SRAM clock lead were read from the clean run of both levels (run C1,
``signoff_ribble_pod.txt`` and ``signoff_ribble_sce.txt``). The paths come from
the sign-off command's timing reports of each level, mode and corner
(``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), the
clock figures from the flat clock check (``make flat-clocks``). Nothing was
changed for this record.

1 Worst Paths
=============

The worst path of each level, mode and corner is given in the table below,
with its slack in ps. Setup is judged against the 941.2 ps core period less
28.2 ps of uncertainty, hold with 8 ps of uncertainty.

===== ===== ====== ======= ====================================== ==========================================
Level Mode  Corner Slack   Start                                  End
===== ===== ====== ======= ====================================== ==========================================
pod   func  SS     +73.2   ``u_terms.p2_hit[12]``                 port ``hit[12]`` (setup)
pod   func  FF     +139.4  ``u_terms.p2_hit[12]``                 port ``hit[12]`` (setup)
pod   func  SS     +19.2   ``u_front.u_fifo_read.held_fall[6]``   ``u_front.u_fifo_read.p0_state1[6]`` (hold)
pod   func  FF     +6.0    ``u_terms.p2_state1[26]``              ``u_qualifier.slot1_record[26]`` (hold)
pod   shift SS     +206.0  port ``scan_en``                       ``u_front.u_capture.fall_q[31]`` (setup)
pod   shift FF     +411.2  port ``scan_en``                       ``u_front.u_capture.fall_q[29]`` (setup)
pod   shift SS     +19.2   ``u_front.u_fifo_read.held_fall[6]``   ``u_front.u_fifo_read.p0_state1[6]`` (hold)
pod   shift FF     +6.0    ``u_terms.p2_state1[26]``              ``u_qualifier.slot1_record[26]`` (hold)
top   func  SS     +75.1   port ``up_tready``                     ``u_upload.up_tdata[63]`` (setup)
top   func  FF     +143.5  port ``pod0_lane[27]``                 pin of ``u_pod0`` (setup)
top   func  SS     +20.5   ``u_store.g_pair[13].take_half``       ``u_store.g_pair[10].u_pair.p5_data_odd[20]`` (hold)
top   func  FF     +7.6    ``u_registers.cfg_wdata[17]``          ``u_ring_node.read_hold[25]`` (hold)
top   shift SS     +676.4  port ``core_rst_n``                    pin of ``u_pod0`` (setup, max delay)
top   shift FF     +805.2  port ``core_rst_n``                    pin of ``u_pod0`` (setup, max delay)
top   shift SS     +20.5   ``u_store.g_pair[13].take_half``       ``u_store.g_pair[10].u_pair.p5_data_odd[20]`` (hold)
top   shift FF     +7.6    ``u_registers.cfg_wdata[17]``          ``u_ring_node.read_hold[25]`` (hold)
===== ===== ====== ======= ====================================== ==========================================

The register names are given without the suffix that synthesis appends. In
mode shift every register runs on ``scan_clk``, so the hold paths are those of
mode func.

2 Clock Margins
===============

The clock figures of the flat clock check are given in the table below.

==================================== ============ ============ ===============
Figure                               SS           FF           Limit
==================================== ============ ============ ===============
``core_clk`` skew, whole block       82.0 ps      53.4 ps      at most 100 ps
``core_clk`` skew, worst pod         31.3 ps      20.5 ps      at most 80 ps
SRAM clock lead over top registers   45.6 ps      20.9 ps      at least 20 ps
==================================== ============ ============ ===============

At SS the block's skew is set by the clock pin of
``u_store.g_pair[1].u_pair.u_sram_even.u_macro`` at 390.6 ps and the register
``u_store.g_pair[13].u_pair.p5_address_odd[2]`` at 472.5 ps. At FF it is set
by ``u_store.g_pair[7].u_pair.u_sram_odd.u_macro`` at 235.0 ps and
``u_registers.g_post_trigger[1].value[1]`` at 288.4 ps. Among registers alone
the skew is 50.7 ps at SS (421.8 to 472.5 ps). The SRAM lead is the earliest
top register (451.7 ps at SS, 269.4 ps at FF) less the latest SRAM clock pin
(406.1 and 248.5 ps).

3 Margins Under 10%
===================

Four margins are under 10% of their limit.

* Pod setup, 73.2 ps (7.8% of the period). The term hits leave the P2
  registers unregistered, and the pod keeps 207 ps (25% of the period less the
  uncertainty) from its clock to the ``hit`` pins, the top the rest for its
  wire to ``seq_hit``. The
  path is the register, an inverter and the port buffer. Moving part of the
  top's share to the pod, where the top's ``seq_hit`` paths have room, would
  widen it.
* Top setup, 75.1 ps (8.0%). ``up_tready`` arrives 40% into the period and
  fans out to the 64 upload data registers. Its path holds four hold buffers
  (about 125 ps), which the input's hold budget of 0 ps requires. A hold budget
  from the chip for ``up_*`` would remove them and widen the margin by about
  that much.
* Pod hold at FF, 6.0 ps, and top hold at FF, 7.6 ps, both after 8 ps of hold
  uncertainty. In the pod, the capture register's clock comes through another
  clock gate and arrives 21.9 ps after the launching register's, and the path
  is a single inverter. A larger hold margin in the layout's repair would widen
  both, at the cost of more delay cells.
* The SRAM clock lead at FF, 20.9 ps against the 20 ps that the SRAM inputs'
  hold was balanced for. The lead is 45.6 ps at SS and shrinks with the tree's
  delay at FF. The SRAM input hold at FF still passes with 11.6 ps
  (``top_route.rst``). A deeper register branch of the top tree, or a delay
  cell ahead of each SRAM's input, would widen it.
