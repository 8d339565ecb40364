..
   ===========================================================================
   xcheck_gate_enables.rst : clock gate enables in reset, added to the X check
   ===========================================================================

Clock Gate Enables in Reset
###########################

The X check (``make xcheck``) starts the top from X and asks that no control
output is unknown after reset. It could not see a clock gate whose enable
lacks its reset term. Such an enable stays X through reset, and the gate's
model passes every edge with an X enable, so the registers behind it clear in
simulation and would not clear in silicon. A copy of the RTL without
``reset ||`` in the enable of ``u_registers.u_access_gate`` passed the
release 1.1 testbench with 0 of 11 groups unknown.

1 Assertion
===========

The testbench now binds a probe into every instance of ``ribble_clock_gate``.
Each probe enrolls its hierarchical path and looks it up in a table of the
testbench, in which a pod is written ``u_pod*`` and every generate index
``[*]``. At each rising edge of the gate's ``clk`` input, while the reset of
the registers behind the gate is high, the probe samples ``enable`` as it was
before the edge, which is the value the gate's latch takes. The enable must
be exactly 1 in every such cycle. A row of the table that gives a reason is
not sampled.

The run fails on any of the following:

- a gate whose path matches no row of the table,
- a row that matches more or fewer gates than its count, including none,
- a checked gate whose enable was 0 or X in a reset cycle,
- a checked gate that saw no reset cycle at all.

The results are printed as FIGURE lines before the verdict, and each fault
as a FIGURE line that names the gate (up to 20), followed by ``$error`` and
``BENCH FAIL``. The last line stays ``BENCH PASS`` or ``BENCH FAIL``.

2 Gates and Their Resets
========================

Each gate was given the reset of the registers it clocks, read from the RTL.
Three resets occur: the top's ``core_reset`` (``u_core_reset_sync`` on
``core_clock``), each pod's own ``core_reset`` (the pod's
``u_core_reset_sync`` on the same clock), and each pod's forwarded reset
``wr_in_reset`` (``u_front.u_capture.u_reset_sync`` on the write clock, from
``fwd_rst_n & core_rst_n``). No gate lies in the ring domain. The checked rows
are given in the table below.

===================================================== ===== ==================
Gates below the top                                   Count Reset
===================================================== ===== ==================
``u_registers.u_access_gate``                         1     ``core_reset``
``u_registers.u_mode_gate``                           1     ``core_reset``
``u_registers.g_post_trigger[*].u_post_trigger_gate`` 4     ``core_reset``
``u_registers.u_bus_gate``                            1     ``core_reset``
``g_acquisition[*].u_acquisition.u_acquisition_gate`` 4     ``core_reset``
``u_store.u_owner_gate``                              1     ``core_reset``
``u_store.g_column[*].u_column_gate``                 4     ``core_reset``
``u_store.g_pair[*].u_pair.u_read_data_gate``         16    ``core_reset``
``u_upload.u_upload_gate``                            1     ``core_reset``
``u_pod*.u_config.u_write_gate``                      4     pod ``core_reset``
``u_pod*.u_config.g_term[*].g_field[*].u_low_gate``   256   pod ``core_reset``
``u_pod*.u_config.g_term[*].g_field[*].u_high_gate``  256   pod ``core_reset``
``u_pod*.u_config.g_range[*].u_low_gate``             8     pod ``core_reset``
``u_pod*.u_config.g_range[*].u_high_gate``            8     pod ``core_reset``
``u_pod*.u_config.g_range[*].u_control_gate``         8     pod ``core_reset``
``u_pod*.u_config.u_capture_gate``                    4     pod ``core_reset``
``u_pod*.u_config.u_store_any_gate``                  4     pod ``core_reset``
``u_pod*.u_config.u_store_all_gate``                  4     pod ``core_reset``
``u_pod*.u_config.u_compare_gate``                    4     pod ``core_reset``
``u_pod*.u_config.u_markers_gate``                    4     pod ``core_reset``
``u_pod*.u_config.u_read_gate``                       4     pod ``core_reset``
``u_pod*.u_front.u_fifo_read.u_read_gate``            4     pod ``core_reset``
``u_pod*.u_front.u_fifo_read.u_pointer_gate``         4     pod ``core_reset``
``u_pod*.u_terms.u_control_gate``                     4     pod ``core_reset``
``u_pod*.u_qualifier.u_threshold_gate``               4     pod ``core_reset``
===================================================== ===== ==================

The term and range gates of a pod's configuration are clocked by
``write_clk``, the output of ``u_write_gate``, and are sampled at its edges.
That gate is open in reset, so they see the same 44 cycles as the others.

The listed rows are given in the table below, with what each gate clocks.
Each clocks an SRAM or registers that have no reset, so its enable need not
be high in reset. When a copy of the testbench checked all 809 gates, these
196 had an X enable in reset and the 613 others were high.

================================================ ===== =================== ==========================================
Gates below the top                              Count Reset               Clocks
================================================ ===== =================== ==========================================
``u_store.g_pair[*].u_pair.u_even_gate``         16    ``core_reset``      P5 slot, address and data of the even SRAM
``u_store.g_pair[*].u_pair.u_odd_gate``          16    ``core_reset``      P5 slot, address and data of the odd SRAM
``u_store.g_pair[*].u_pair.u_read_address_gate`` 16    ``core_reset``      read address register
``u_store.g_pair[*].u_pair.u_sram_even_gate``    16    ``core_reset``      the even SRAM
``u_store.g_pair[*].u_pair.u_sram_odd_gate``     16    ``core_reset``      the odd SRAM
``u_upload.g_entry[*].u_entry_gate``             8     ``core_reset``      return FIFO entry
``u_pod*.u_front.u_capture.g_entry[*].u_gate``   64    pod ``wr_in_reset`` capture FIFO entry
``u_pod*.u_front.u_fifo_read.u_fetch_gate``      4     pod ``core_reset``  held pair and its slot flags
``u_pod*.u_front.u_fifo_read.u_p0_gate``         4     pod ``core_reset``  P0 states
``u_pod*.u_terms.u_last_valid_gate``             4     pod ``core_reset``  last valid state
``u_pod*.u_terms.g_state_data[*].u_p1_gate``     8     pod ``core_reset``  P1 states and term results
``u_pod*.u_terms.g_state_data[*].u_p2_gate``     8     pod ``core_reset``  P2 states
``u_pod*.u_qualifier.g_record[*].u_gate``        8     pod ``core_reset``  P3 record data
``u_pod*.u_writebus.g_slot[*].u_gate``           8     pod ``core_reset``  P4 record data
================================================ ===== =================== ==========================================

The table has 39 rows: 25 checked rows with 613 gates (33 in the top and 145
in each pod) and 14 listed rows with 196 gates (88 in the top and 27 in each
pod).

3 Runs on Bad Copies
====================

Three copies of release 1.1's RTL were made under ``build/h_xcheck/``, each
with one change, and run with ``XCHECK_RTL`` set to the copy's files in the
order of ``RTL_ribble_sce``, for example:

.. code-block:: text

   make BUILD=build/h_xcheck xcheck XCHECK_RUN=bad_access \
     XCHECK_RTL="$(ls build/h_xcheck/bad_access/rtl/*.sv | LC_ALL=C sort)"

In ``bad_access`` the enable of ``u_registers.u_access_gate`` lost
``reset ||``. The rule failed (make's exit status 2) with these lines:

.. code-block:: text

   FIGURE xcheck from 40.00 ns over 10000 core cycles, groups 11, unknown groups 0
   FIGURE xcheck clock gate u_registers.u_access_gate enable not high in 44 of 44 cycles of core_reset, first x at 0.47 ns
   FIGURE xcheck clock gates 809, checked 613, listed 196, not in the table 0, rows 39, rows with a wrong count 0
   FIGURE xcheck clock gate enables in reset, cycles sampled 26972, 44 to 44 a gate, gates not high 1
   ERROR: tests/xcheck_tb.sv:590: 1 clock gate faults
   BENCH FAIL

In ``bad_acquisition`` the enable of ``u_acquisition_gate`` lost ``reset ||``.
The run failed on the four instances, each with ``enable not high in 44 of 44
cycles of core_reset, first x at 0.47 ns``, and ``4 clock gate faults``. Both
copies still showed 0 of 11 output groups unknown.

In ``bad_table`` the instance ``u_entry_gate`` of ``ribble_upload.sv`` was
renamed ``u_return_gate``, which stands for a new gate that the table does not
know. The run failed with these lines:

.. code-block:: text

   FIGURE xcheck clock gate row u_upload.g_entry[*].u_entry_gate found 0 of 8
   FIGURE xcheck clock gate u_upload.g_entry[0].u_return_gate not in the gate table
   ...
   FIGURE xcheck clock gate u_upload.g_entry[7].u_return_gate not in the gate table
   FIGURE xcheck clock gates 809, checked 613, listed 188, not in the table 8, rows 39, rows with a wrong count 1
   ERROR: tests/xcheck_tb.sv:590: 9 clock gate faults
   BENCH FAIL

Two runs used another testbench: release 1.1's own on ``bad_access`` (pass,
which showed the gap), and a copy of the new one that checks all 809 gates on
release 1.1's RTL (section 2). They were run in the simulator with the same
files and options as the rule of ``make xcheck``, into
``build/h_xcheck/scan_xcheck/bad_access_old_bench`` and ``all_checked``.

4 Passing Runs
==============

Release 1.1's RTL and release 1.2's patched copy both passed. The copy was
made with ``make BUILD=build/h_xcheck eco-src``, which applied
``eco/model.patch`` and ``eco/rtl.patch``, and its files were given in the
order of ``RTL_ribble_sce``:

.. code-block:: text

   make BUILD=build/h_xcheck xcheck XCHECK_RUN=release_1_1
   make BUILD=build/h_xcheck xcheck XCHECK_RUN=release_1_2 \
     XCHECK_RTL="$(ls build/h_xcheck/eco/src/rtl/*.sv | LC_ALL=C sort)"

Both ended with exit status 0 and the same gate lines:

.. code-block:: text

   FIGURE xcheck from 40.00 ns over 10000 core cycles, groups 11, unknown groups 0
   FIGURE xcheck clock gates 809, checked 613, listed 196, not in the table 0, rows 39, rows with a wrong count 0
   FIGURE xcheck clock gate enables in reset, cycles sampled 26972, 44 to 44 a gate, gates not high 0
   BENCH PASS

Each run takes about 2 s. The logs are in
``build/h_xcheck/scan_xcheck/<run>/xcheck.log``.

5 Limits
========

The gate check needs the RTL of the top and of the pods. With a netlist of
the top in ``XCHECK_RTL`` the testbench does not elaborate, because it names
``dut.core_reset``, and the top's gates are then cells rather than instances
of ``ribble_clock_gate``. Only the reset from time 0 is sampled, and the
forwarded gates are all listed, so no assertion samples ``wr_in_reset``.
