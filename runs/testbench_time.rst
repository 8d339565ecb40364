..
   ===========================================================================
   testbench_time.rst : run time of the ten testbench runs
   ===========================================================================

Testbench Run Time
##################

The testbench of ``ribble_sce`` has ten runs, which the sign-off command
builds once in Verilator and runs four at a time. It reports the sum of the
runs' wall times as ``rtl_simulation_s``, against a limit of 40 s, and the
gate-level and mutant checks repeat the runs many times. The whole run of the
top had measured 34.9 s, and 38 to 40 s on a loaded machine. The goal was 30 s
or less on a loaded machine with every check kept.

1 Measurement
=============

Each run was timed in the sign-off command's own build, from the wall time
that Verilator prints at the end of the run's log:

.. code-block:: text

   signoff run signoff/ribble_sce.toml --only bench -j 4 --out build/h1/bench_top

The same build options were also used for single runs one at a time, and
``make sim-verilator SIM_DIR=build/h1/tb`` timed its own build. The machine was
shared with other jobs throughout, and the load average at the start of each
run is given with its figures. Wall times moved by up to 30% between repeats of
one run at the same load, so the simulated time and the number of core cycles
are given as well, which do not depend on the load.

2 Causes
========

A profile of the ``registers`` run (``perf record``) put over 95% of the time
in the design's own evaluation, a quarter of it in the triggers of its gated
clocks, and under 5% in the testbench. The cost of a core cycle is therefore
nearly the same whether anything happens or not, and run time follows the
simulated time. Wall time per simulated microsecond was about 0.035 s with
only the ring and the core clock running and about 0.13 s with all four pods
capturing.

The configuration ring took most of the simulated time. A count of the
accesses gave 2,434 over the ten runs (901 in ``registers``, 357 in
``bursts``, 341 in ``resets``, 273 in ``workload``), each of 23 ring cycles,
which is about 560 us of the 770 us simulated. A trace of the ring showed that
the master sent each frame one cycle later than it could. The monitor
completes a frame at a falling edge of ``ring_clk``, and the wait for the
answer polled at the same edge, ran first and saw the frame only one cycle
later. It now polls at the rising edge, so the next frame leaves one cycle
after the last byte of the answer, as a master that registers ``ring_out``
needs.

The new capture window of the ``workload`` run uploaded its 8,192 records with
``up_tready`` high in 10% of the cycles, which took about 82,000 core cycles,
77 us of the run's 152 us. Backpressure is exercised by the ``upload`` run
and by the later rounds of ``workload`` at 70% and 45%, so the window's
records are now uploaded at full rate and every one is still compared. The
window itself is unchanged (all four pods at 800 MHz DDR with every state
stored, 1,800 ns between the two FIGURE lines).

Two smaller causes were found. The numbered-state set-up of a pod wrote 20
registers each time, of which VALUE and two controls already held the value
after a reset. Its terms now hit on lanes 7:0 low with VALUE at 0, and a
set-up write that the model shows to change nothing is left out, so it takes
at most ten writes. The ``upload`` run sent pod 0's 1,800 records four times under
four ``up_tready`` patterns (16,400 core cycles). Pod 1's 300 records now take
the two slow patterns (20% and 50%), and pod 0 keeps the two fast ones, which
leaves 5,900 core cycles. Pod 0 must still be uploaded a second time in full,
because a stray SRAM write during an upload shows only in the next one (mutant
102 of the top, see Surviving Mutants, section 1).

The other suspects did not matter. The runs print a few dozen lines each, the
polling loops wait on clock edges that run anyway, and the per-cycle checkers
stay within the 5% of the testbench. The new latency check of the ``bursts``
run (Surviving Mutants, section 3) adds about 250 core cycles to it.

3 Results
=========

The sign-off command's bench check of the top gave the per-run figures in the
table below, before and after the changes, in a pair of runs made within six
minutes of each other at a load average of 1.0 to 1.7. Times are each run's
wall time in seconds with four runs at a time, and the simulated time of each
run is given in microseconds.

============ ========== ========== ============ ============
Run          Before, s  After, s   Before, us   After, us
============ ========== ========== ============ ============
workload     4.87       3.94       152          81
saturation   2.21       1.43       21           21
modes        1.96       1.74       38           37
registers    10.29      6.08       213          204
upload       1.56       1.01       40           30
edges        1.56       1.03       40           38
triggers     2.11       1.89       57           55
bursts       2.90       2.43       97           69
resets       3.28       3.07       98           85
model        0.38       0.51       13           13
all runs     31.11      23.13      770          633
============ ========== ========== ============ ============

The before figures are those of ``build/h1/bench_top_before2``, which ran the
testbench of the last commit, and the after figures those of
``build/h1/bench_top_after2``. Both were made with:

.. code-block:: text

   signoff run signoff/ribble_sce.toml --only bench -j 4 --out build/h1/bench_top_before2

The core cycles of the ten runs fell from 815,351 to 673,193 (17%). Other
measurements of the same two testbenches are given in the table below.

==================================================== =========== ========== ==========
Measurement                                          Load        Before, s  After, s
==================================================== =========== ========== ==========
sign-off bench, ``build/h1/bench_top``               1.4         35.00      --
sign-off bench and coverage, ``build/h1/final_top``  0.0 - 2.1   --         23.52
sign-off bench and coverage, ``build/h1/final_pod``  1.9 - 2.8   --         25.05
``make sim-verilator``, one run at a time            1.2 - 1.4   30.33      26.73
==================================================== =========== ========== ==========

``make sim-verilator SIM_DIR=build/h1/tb`` ran the testbench of this work, and
the same target with ``SIM_FILES`` set to a copy of the last commit's file list
ran the old one. Its build took 129 s before and 120 s after, with two build
jobs. The rest of the sign-off command's bench check, mostly its build, took
45 to 55 s.

4 Not Reached
=============

The goal of 30 s on a loaded machine was not measured directly, because the
machine was nearly idle for the final runs. The last whole run had measured
38 to 40 s under load against 34.9 s, a factor of up to 1.15, which would put
the final testbench at about 27 s. One run made earlier at a load average of 4
with only the first two changes measured 37.5 s, so under heavy load the
figure can still pass 30 s. The ``registers`` run stays the longest, at 901
ring accesses, each of which writes or checks a register, and no further cut
was found that keeps every check. Single runs one at a time gained less than
the sign-off figure (12%), as the figure of four runs at a time also depends
on how the runs share the machine.

The ten runs also pass in the simulator of ``make sim``, in 14.2 s one at a
time. Its ``workload`` run counts 90,549 core cycles against 86,458 in
Verilator, and the testbench of the last commit showed the same kind of
difference (165,363 against 161,007), while the other nine runs count alike in
both. The cause was not looked into.
