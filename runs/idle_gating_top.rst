..
   ===========================================================================
   idle_gating_top.rst : clock gates on the top's own registers
   ===========================================================================

Idle Clock Gating of the Top
############################

In the idle window of the workload run (400 core cycles after reset, between
``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``) the top's own cells drew
5.215 mW at TT: 2.912 mW in the clock network, 2.214 mW in the registers and
0.089 mW in combinational cells (Power and Drop at Sustained Capture,
section 4, commit f3e5734). Of the 5,256 registers of the synthesized top,
only those of the bank pairs and of the register file's configuration sat
behind clock gates. The other 1,603 registers of the core clock took every
edge of it, whether or not anything happened, and 101 more ran on the ring
clock. The target is at most 3.6 mW for the top's own cells in the idle
window, and no more than the 11.7 mW at sustained capture.

The upload engine, the four acquisition slices, the register file's access
registers and the store's read return and pair owners now run on clock gates
of their own. Every gate is a ``ribble_clock_gate`` with its test enable on
``scan_en``. Every enable holds the condition that loads its registers, the
state in which they still change (busy, valid or a delay line) and, where
they have one, their reset. Synchronizers, reset synchronizers and the ring
node's crossing registers stay on the free-running clocks.

1 Registers per Clock
=====================

The counts below come from ``scripts/gated_registers.py``, which follows the
clock pin of every register of a synthesized netlist back through buffers to
a clock gate or to a clock mux. Both netlists were made with ``make
synth-top``, the first from the RTL of commit 717cadc and the second from the
RTL of this change. Each cell gives the count before and after.

====================== ========== =============== =============== =========== ========
Module                 Registers  Behind gates    Free, core      Free, ring  Gates
====================== ========== =============== =============== =========== ========
``u_store``            3,848      3,456 / 3,736   392 / 112       0           64 / 69
``u_upload``           672        0 / 672         672 / 0         0           0 / 9
``u_acquisition`` (4)  444        0 / 444         444 / 0         0           0 / 4
``u_registers``        150        96 / 150        54 / 0          0           6 / 7
``u_ring_node``        136        0               37              99          0
reset synchronizers    6          0               4               2           0
all                    5,256      3,552 / 5,002   1,603 / 153     101         70 / 89
====================== ========== =============== =============== =========== ========

The free-running core tree therefore falls from 1,603 registers, 70 gates,
32 SRAM clock pins and four pod clock pins to 153 registers, 89 gates and the
same macro pins. The command was:

.. code-block:: text

   python3 scripts/gated_registers.py --netlist build/synth/ribble_sce/ribble_sce.v \
     --root core=u_core_clock_mux._03_ --root ring=u_ring_clock_mux._03_ --free

On the routed netlist of release 1.0, with its clock tree and scan flops,
the script gives the same counts as on the release RTL's synthesized netlist.
It was seen to fail (``FAULT``, exit 1) on a netlist cut off after
20,000 lines, on a copy in which the clock pin of ``u_upload.busy`` was moved
onto its own data net, and on a root cell that drives no net.

2 Gates
=======

The new gates are given in the table below, with the condition under which
each stays closed in the idle window.

====================== ======================== ========= ========================================== ============================
Module                 Gate                     Registers Enable                                     Closed while
====================== ======================== ========= ========================================== ============================
``ribble_upload``      ``u_upload_gate``        152       reset, ``start`` or ``busy``               no upload runs
``ribble_upload``      ``g_entry[k]``, 8 gates  65 each   ``return_valid`` and the write pointer at  no read word returns to
                                                          entry k                                    entry k
``ribble_acquisition`` ``u_acquisition_gate``   111 each  reset, ARM, ``config_clear``, ``cfg_run``  the pod is stopped and its
                                                          or any bit of ``run_delay``                run delay is empty
``ribble_registers``   ``u_access_gate``        54        reset, ``access_valid``, ``access_done``   no ring access is served
                                                          or a pod read waiting
``ribble_store``       ``g_column[c]``, 4 gates 65 each   reset, a read valid of a pair in column    no word returns in column c
                                                          c, or the column's own valid
``ribble_store``       ``u_owner_gate``         20        reset or ``config_clear``                  no CONFIG write is accepted
====================== ======================== ========= ========================================== ============================

Each enable was checked against every register behind it, as follows.

* The upload gate covers the command registers, read requests, FIFO pointers,
  ``reserved`` and the stream register. ``busy`` falls only when the last
  beat is taken, and by then every read has been issued and has returned,
  the FIFO is empty and ``up_tvalid`` falls in the same cycle. An enable of
  ``busy`` alone would never start an upload, so ``start`` opens the gate in
  the cycle that loads it.
* Each FIFO entry is loaded only through its gate, so the entry's write
  enable mux is gone.
* ``cfg_run`` is high exactly while the pod is not ``STOPPED``. It stands in
  for the state so that the gate stays off the state decode of the trigger
  merge. The last records of a stopped pod reach P5, ``written_late`` and
  the status counters within the six cycles in which ``run_delay`` empties.
  The counters are masked by the mode in every cycle, but a new mode arrives
  together with ``config_clear``, which clears them.
* ``mark`` samples ``seq_mark`` only while the acquisition gate is open, so
  it is stale in a stopped pod. It is read only through
  ``run_delay[RUN_TO_P5-1]``, and the gate is open in the cycle before that
  bit can be set, so no output changes.
* Every strobe of the register file (``arm``, ``stop``, ``upload_start``,
  ``config_clear``, ``cfg_wr``) is set by a write, which raises
  ``access_done`` in the next cycle, and ``access_done`` lets the strobes
  fall.
* A pair's read data is zero whenever its ``read_valid`` is low, so a column
  changes only while one of its pairs returns a word and in the cycle after,
  when the column's valid bit and word fall back to zero.
* ``mode`` is loaded only by an accepted CONFIG write, which raises
  ``config_clear`` in the first cycle of the new mode. The store takes
  ``config_clear`` as a new input.

Every enable comes from registers, except that the access gate's
``access_valid`` is a comparison of the ring node's registers. The
gating checks of both synthesized netlists were timed in the router's static
timing at SS with ideal clocks and no wires, with the top's SDC in mode func
and the pods' slow view. The worst enable slack of each kind of gate is given
in the table below, in ps.

=================================== ======== ============
Gate                                Before   After
=================================== ======== ============
bank pair ``u_even_gate``           212.3    235.8
bank pair ``u_read_data_gate``      442.2    382.5
``u_access_gate``                   --       379.7
``g_column[c]``                     --       401.9
``u_acquisition_gate``              --       482.4
``u_upload_gate``                   --       562.5
``g_entry[k]``                      --       690.1
``u_owner_gate``                    --       697.2
=================================== ======== ============

The bank pairs' write gates stay the latest. Synthesis estimated the layout
to meet the 941 ps clock with 4 ps to spare, against 10 ps for the release
RTL, on the same path in both (``state`` to ``post_remaining`` in the trigger
merge, which the change does not touch). The cell count fell from 16,038 to
15,644 and the area from 24,608 to 24,541 um2, as the FIFO and status
registers lost their hold muxes.

3 Registers Left on Free-Running Clocks
========================================

The registers that still take every edge are given in the table below.

=========================================================== ======= ===========================================================
Registers                                                   Count   Reason
=========================================================== ======= ===========================================================
``u_ring_node.u_request_sync``, ``u_acknowledge_sync``      4       synchronizer stages
``u_core_reset_sync``, ``u_crossing_reset_sync``,           6       reset synchronizers
``u_ring_reset_sync``
``u_ring_node.request_toggle``, ``acknowledge_toggle``      2       sources of the two synchronizer crossings
``u_ring_node.frame``, ``read_hold``                        96      sources of the qualified crossing, which relies on them
                                                                    being held
``u_ring_node.request_seen``, ``busy``                      2       too few for a gate of their own
``u_ring_node`` ring side (``delay_*``, ``ring_state``,     32      ring clock at a tenth of the core rate, too few to pay for
``byte_count``, ``out_*``)                                          a gate
``u_store.g_pair[*].u_pair`` ``p5_write_*``,                112     in ``ribble_bank_pair``, outside this change. They are the
``read_enable``, ``read_return``, ``read_valid``                    sources of the pair's SRAM enables and read data gate
=========================================================== ======= ===========================================================

Of these, 153 run on the core clock (37 of the ring node, 4 of the reset
synchronizers and 112 of the pairs) and 101 on the ring clock. A gate in each
pair with an enable of reset, the pair's write and read strobes and its own
seven registers would take the last 112 behind 16 gates.

4 Clock Activity
================

A probe module, kept in the build folder and not in the repository, wrapped
the testbench and counted the rising edges of the core clock and of every
gated clock in a window of the ``workload`` run. Edges at the registers are
the free-running registers times the core edges, plus each gate's registers
times its own edges. The counts per core cycle are given in the table below,
for the idle window and for the capture window (``FIGURE capture_start_ns``
to ``capture_end_ns``, 1,912 core cycles), before and after.

=========================== ============ ============ ============ ============
Module                      Idle before  Idle after   Capture      Capture
                                                      before       after
=========================== ============ ============ ============ ============
``u_store``                 392.0        112.0        825.7        545.7
``u_upload``                672.0        0            672.0        0
``u_acquisition``           444.0        0            444.0        444.0
``u_registers``             54.0         0            54.0         0
``u_ring_node``, core side  37.0         37.0         37.0         37.0
reset synchronizers         4.0          4.0          4.0          4.0
all                         1,603.0      153.0        2,036.7      1,030.7
=========================== ============ ============ ============ ============

No gate opened in the idle window, and in the capture window only the
acquisition gates (in every cycle) and the bank pairs' gates did. These are
edge counts from the RTL simulation, not power. The power figures below are
an estimate, and only the sign-off power check on a new layout, in the idle
window, decides the target.

* Registers. The release drew 2.214 mW in its registers at idle, about
  1.38 uW for each of the 1,603 registers on the free-running core clock,
  which agrees with the 1.34 uW of each idle upload register at capture in
  the per-instance power of release 1.0's sign-off run
  (``power/instances.tsv``). At 153 registers this is about 0.21 mW, and the
  19 new gates add at most 0.013 mW at the 0.68 uW that a gate drew at
  capture.
* Clock network. In the release layout, 73 of the 273 buffers of the core
  tree drive only registers that are now gated, and drew 0.606 mW at capture,
  where they run as at idle. A new tree puts them behind the gates, which
  leaves about 2.3 mW before any rebalancing of the smaller tree.

With 0.089 mW of combinational power, the estimate is about 2.6 mW for the
top's own cells at idle, against the target of 3.6 mW. At capture, 1,006
fewer register edges per cycle and the upload's idle registers (0.90 mW in
the release) put the estimate below the release's 11.7 mW. The SRAM clock
gates, which are added separately, will take the 32 SRAM clock pins off the
free-running tree as well.

5 Verification
==============

The checks run in the worktree of this change are given in the table below.
Verilator and the sign-off command ran at a load average of 6 to 12 on the
shared machine.

========================================================= ==============================================
Check                                                     Result
========================================================= ==============================================
``make lint``                                             both designs clean
``make synth-top``                                        15,644 cells, 5,256 registers, 89 gates
``make sim``                                              10 of 10 runs pass, 18 s
``make sim-verilator``                                    10 of 10 runs pass, all runs 35.72 s and
                                                          36.74 s (release RTL 33.61 s)
``make latency``                                          pass, ``fifo_to_sram_cycles_max`` 6
``make xcheck``                                           pass, 0 of 11 groups unknown
``make unit``                                             pod front, pod core and top pass
sign-off landing checks (lock, design, bench, coverage,   SIGNOFF PARTIAL twice, all five pass:
mutants)                                                  ``rtl_simulation_s`` 27.4 and 31.7 (release
                                                          26.2), lines and branches 100%, mutants 30
                                                          of 30 and 18 of 20
the ten runs on the synthesized netlist, in the           10 of 10 pass, ``resets`` from a random
simulator with the kit's cell models and the pods' RTL    two-state start
``make xcheck`` with the synthesized netlist in place     pass, 0 of 11 groups unknown
of the top's RTL
sign-off gatesim, equiv, rtl, structure and crossings     gatesim, equiv, rtl and crossings pass,
on the synthesized netlist                                structure fails on ``scan_in[19:16]`` and
                                                          ``scan_out[19:16]``
========================================================= ==============================================

The landing checks were run as ``signoff run signoff/ribble_sce.toml -j 4
--out build/ci/signoff_top --only lock,design,bench,coverage,mutants``, and
once more into ``build/ci/signoff_top2`` after a change of alignment in
``ribble_upload.sv``. Both draws left the release's two survivors, numbers 101
and 104 in the pod's FIFO read side (Surviving Mutants, section 2). No mutant
of either draw fell in the new enables.

The final-netlist checks need a DEF. For them, the synthesized netlist was
read into the router with the kit's and the macros' LEF and written as an
unplaced DEF, and the run was given that folder (``-D
results=build/synth_results``) and the release's pod views. The final netlist
is then the synthesized one, so equiv compares it with itself. The structure
check failed in the same way on the release RTL's synthesized netlist, because
the top's four chains are stitched only after placement.

The testbench's wall time follows the load of the machine more than the
change. Counted by callgrind, the ``modes`` run executed 7.69 x 10^9
instructions against 7.57 x 10^9 for the release build, and the
``registers`` run 31.09 x 10^9 against 30.75 x 10^9 (1.7% and 1.1% more).

5.1 Terms Taken Out of the Enables
----------------------------------

To see which enable terms the testbench can tell apart, each term in the
table below was taken out of a copy of the RTL, one at a time, and the ten
runs were made in the simulator on each copy (scratch script in
``build/faults``).

======================================================= ==================================
Term taken out                                          Runs that failed
======================================================= ==================================
``start`` of ``u_upload_gate``                          all but ``registers``
``busy`` of ``u_upload_gate``                           all but ``registers``
``cfg_run`` of ``u_acquisition_gate``                   all but ``registers``
``run_delay`` of ``u_acquisition_gate``                 ``workload``, ``modes``, ``edges``,
                                                        ``triggers``, ``model``
``config_clear`` of ``u_acquisition_gate``              ``modes``, ``triggers``
``access_done`` of ``u_access_gate``                    all but ``registers``
the pod read wait of ``u_access_gate``                  ``registers``, ``resets``
the column's own valid of ``g_column[c]``               all but ``registers``
``config_clear`` of ``u_owner_gate``                    ``modes``
reset, in each new gate that has it                     none
======================================================= ==================================

No run sees a missing reset term. In the four-state runs an enable is
unknown until reset has acted, and the simulator's clock gate passes an edge
on an unknown enable, so the registers are reset anyway. The random start of
``resets`` did not leave an idle upload, pod, access or column with a wrong
value that an output shows. A mutant that drops one of these terms
would therefore survive, unless the sign-off command proves it harmless from
a start of zeros, which holds for every new gate but ``u_owner_gate``, whose
``take_column`` resets to 1.

6 Not Checked
=============

No layout was made, so the idle and capture power of section 4 is an
estimate, and the clock tree, the gating checks with propagated clocks, the
hold times behind the new gates and the scan chains through the gated
registers are unchecked. The completeness of each enable rests on the
arguments of section 2 and on simulation (the testbench, the mutants and the
gate-level runs), not on a proof.

7 Layout Result
===============

Section 6 describes the state when the gates were added. The clean run C3 of
release 1.1 then laid the gated top out and judged it (``release_1_1.rst``):
the top's own cells drew 1.722 mW in the idle window (1.367 mW clock network,
0.223 mW registers, 0.133 mW leakage) and 9.439 mW at capture, and the 254
registers still clocked at idle are those of section 3. In the same run the
sign-off's ``slack`` (with its gating checks) and ``clocks`` checks passed at
every corner of both modes, hold behind the new gates included, and the scan
shift of all 20 chains passed. The
completeness of each enable still rests on the arguments of section 2 and on
simulation.
