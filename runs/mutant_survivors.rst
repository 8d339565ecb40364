..
   ===========================================================================
   mutant_survivors.rst : surviving mutants of both levels and their tests
   ===========================================================================

Surviving Mutants
#################

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level, with the default seed, and counts a mutant as caught
when one of the ten testbench runs fails or hangs. The whole runs of both
levels before this work left seven survivors at the pod (``ribble_pod``) and
two at the top (``ribble_sce``), while both levels already met the bars of 26
of 30 and 14 of 20. Every survivor was traced through the RTL of the FIFO read
side (``ribble_pod_fifo_read``), its synchronizers and the skip count of the
qualifier, and was given a test where a test can show it.

1 Results
=========

The mutant runs with the testbench of this work gave the figures in the
table below.

======= ========= ============= ============== ============================
Level   Draw      Before        After          Run
======= ========= ============= ============== ============================
pod     all       26 of 30      26 of 30       ``build/h1/mut_pod2``
pod     control   17 of 20      18 of 20       ``build/h1/mut_pod2``
top     all       30 of 30      30 of 30       ``build/h1/mut_top2``
top     control   18 of 20      18 of 20       ``build/h1/mut_top2``
======= ========= ============= ============== ============================

The runs were made with these commands, and with the final testbench:

.. code-block:: text

   signoff run signoff/ribble_pod.toml --only mutants -j 4 --out build/h1/mut_pod2
   signoff run signoff/ribble_sce.toml --only mutants -j 4 --out build/h1/mut_top2

A first pair of runs (``build/h1/mut_pod`` and ``build/h1/mut_top``) had the
``upload`` run send all four ready patterns from pod 1. It caught mutant 101
of the pod, but mutant 102 of the top, which makes the odd SRAM of pair 2
write in every idle cycle, survived it. That write puts the last record back
at its own address while the pod runs, and during an upload it overwrites
each word as it is read, so only a second upload of a pod that fills pair 2
shows it. Pod 0 now takes the fast patterns in full again, and the second
runs caught mutant 102 in the ``upload`` run.

2 Survivors
===========

Each survivor of the earlier runs is given in the table below with its
verdict in the runs of section 1. Numbers are those of ``mutants.csv``. The
reasons of sections 2.1 to 2.3 rest on a reading of the RTL, and no formal
proof was run for them.

===== ======= ============================================ ========= ==============================================
Level Number  Change                                       Verdict   Test or reason
===== ======= ============================================ ========= ==============================================
pod   8       reset value of the ``started`` stage of      survived  no test can show it (section 2.1)
              ``u_toggle_sync`` stuck at 1
pod   10      next value of ``pending_first`` inverted     survived  no test can show it (section 2.2)
pod   11      ``core_reset`` left out of the reset of      survived  no test can show it (section 2.1)
              ``settle``
pod   22      ``plus1_state.saturated`` stuck at 0         survived  not reachable in a run (section 2.3)
pod   93      ``fifo_pop`` left out of the clear of        survived  no test found in the mutant runs
              ``fetch_pending``                                      (section 2.4)
pod   97      ``unfetched_mask != 0`` stuck at 1 in        survived  no test can show it (section 2.2)
              ``fetch_start``
pod   101     ``fetch_wait`` starts at 2, not 0            caught    ``bursts``, cycle-exact latency of the held
                                                                     pair (section 3)
top   101     ``u_toggle_sync`` of ``u_pod3`` never reset  survived  no test can show it (section 2.1)
top   104     ``~read_hold`` stuck at 1 in                 survived  no test can show it (section 2.2)
              ``fetch_inject``
===== ======= ============================================ ========= ==============================================

2.1 Reset of the Read Side
--------------------------

Mutants 8 and 11 of the pod and 101 of the top change the read side only
while the core reset is asserted and in the first cycle after it. In that
time ``read_hold`` is high, because ``settle`` is cleared by the core reset
and ``wr_reset_sync`` follows the write side, which the core reset also holds.
The read pointer, ``quiet_count``, ``fetch_pending`` and P0 are cleared, and
the write pointer's three-stage synchronizer is cleared too, so the FIFO reads
empty. Mutant 11 lets ``read_hold`` fall one cycle early, in a cycle in which
the FIFO is still empty and ``quiet_count`` is still 0. Mutants 8 and 101 move
a pulse of ``toggles_moved`` into that same time, and with the forwarded clock
stopped through the reset the write side keeps its toggles until its first
edge, which both versions then see alike. No output differs in any cycle.

2.2 Held-Pair Fetch
-------------------

The fetch injects its pair exactly four cycles after ``fetch_start``. Mutant
10 makes ``pending_first`` invert itself in every cycle after the fetch
starts, so it holds the right value again after the four cycles, at the one
cycle in which it is read. Mutant 97 starts fetches when every waiting slot
has been fetched already. Such a fetch has an empty slot mask, so P0 stays
invalid, and it reloads ``fetched_mask`` and the P0 data with the values that
they hold. Mutant 104 lets a fetch inject while ``read_hold`` is high, but
``read_hold`` clears ``p0_valid``, ``p0_lost`` and ``fetched_mask`` in the
same cycle, and P1 and the last-valid register load P0 data only for valid
slots. None of the three changes an output.

2.3 Skip Count Saturation
-------------------------

Mutant 22 shows only when the skip count steps by one from 2^24 - 2 to
2^24 - 1 and then steps by one again, which wraps it to 0. That needs
16,777,214 skipped states in one acquisition, about 10.5 ms of capture at
800 MHz DDR. COUNT_COMPARE only forces a record, and ARM and a kept state clear
the count, so no set-up shortens the way to the saturation.

2.4 Pop During a Pending Fetch
------------------------------

The pop in the clear of ``fetch_pending`` matters only when the FIFO gains
entries during the four-cycle recheck while the synchronized toggles do not
move. Two whole pairs at 0.45 ns between two core edges do that, as both
toggles return to their old values. In RTL simulation such a restart, placed
14 to 20 cycles after the last edge of a stop, popped both pairs while the
fetch was pending in three of the seven trials. The sign-off command's mutant
runs simulate Yosys's netlist of the mutated pod instead. A build of that
netlist with the same build command, run with ``bursts`` alone, brought only
the first pair within 90 cycles of the same restart, with no mutant active,
and mutant 93 passed. The trials were therefore not kept in the testbench and
are not part of the runs of section 1, and the difference between the two
simulations of that restart is left open.

3 Test Added
============

The run ``bursts`` now checks the latency of the held pair cycle by cycle.
After the sweep of restarts, each pod takes two short bursts at 1.25 ns, one
ending with a whole pair held and one with slot 0 alone. The state of the
last edge must reach ``seq_hit`` exactly 26 core cycles after that edge: two
synchronizer stages, 16 quiet cycles, the fetch, the four-cycle recheck and
the P0, P1 and P2 registers. With mutant 101 of the pod the recheck lasts two
cycles, and the run failed on every pod with lines such as:

.. code-block:: text

   ERROR 29243.1 ns bursts: pod 0 held state 1083 reached seq_hit 24 cycles after its edge, expected 26

The check was first seen to fail this way in a simulation of the mutated
netlist with the run ``bursts`` alone, and then in the pod's mutant run, which
gives the mutant as caught by ``test=bursts``.

4 Release 1.1
=============

The RTL of release 1.1 adds clock gates to both levels
(``rtl_freeze.rst``, section 3), so the sign-off command draws other
mutants under other numbers. The clean run C3 (``release_1_1.rst``) caught
27 of 30 and 18 of 20 at the pod and 30 of 30 and 19 of 20 at the top, with
the testbench of release 1.0, which is locked. Each survivor of C3 is given
in the table below with the survivor of section 2 that makes the same
change, read from the notes of C3's ``mutants`` check. The top's mutant 104
of release 1.0 was not drawn again.

===== ======= ============================================ ============== ==============================
Level Number  Change                                       Same as        Reason
===== ======= ============================================ ============== ==============================
pod   8       reset value of ``u_toggle_sync`` stage 2     pod 8          section 2.1
              stuck at 1
pod   10      ``core_reset`` stuck at 0 in the clear of    pod 11         section 2.1
              ``settle``
pod   21      ``plus1_state`` bit 1 (its ``saturated``     pod 22         section 2.3
              flag) stuck at 0
pod   96      ``fifo_pop`` stuck at 0 in the clear of      pod 93         section 2.4, left open
              ``fetch_pending``
pod   99      ``unfetched_mask != 0`` stuck at 1 in        pod 97         section 2.2
              ``fetch_start``
top   101     reset of ``u_toggle_sync`` in ``u_pod3``     top 101        section 2.1
              never taken
===== ======= ============================================ ============== ==============================

The read side's gates in ``ribble_pod_fifo_read.sv`` take the core reset
into their enables, and the synchronizers stay on the free clock, so the
cycles in which mutants 8, 10 and 101 act are clocked as in release 1.0 and
the reasoning of section 2.1 applies. The other reasons were not read again
against the gated RTL, and, as in section 2, no formal proof was run. No new
test was written, since the testbench is locked for this release.

5 Release 1.2
=============

The sign-off command drew the mutants of the ECO'd top from the patched RTL
and ran them against the patched testbench, with its new run ``force``. In
run C5 it caught 30 of 30 and 19 of 20. The survivor is number 101 again, the
reset of ``u_toggle_sync`` in ``u_pod3`` never taken, which the patch does not
touch and which section 2.1 finds to change no output in any cycle. No test
can show it, so none was added to the patch. The draw of C5 holds no mutant
of the new decode or of the new term of ``pending``, and ``mutants.csv``
names the run ``force`` as the catching run of 13 of the 49 caught.

6 Release 2.0
=============

Release 2.0 runs the locked testbench of release 1.2 on the folded RTL, at
941.2 ps under ``ribble_pod`` and ``ribble_sce`` and at 800 ps under
``ribble_pod_1250`` and ``ribble_sce_1250``. In run C7 each draw, read from
its ``mutants.csv``, has the number, draw, verdict and change of every mutant
of its level's draw in run C5 (only the catching run differs), at both
periods. The results are given in the table below.

=============== ================ ===================== ==========================
Configuration   All              Control               Survivors
=============== ================ ===================== ==========================
ribble_pod      27 of 30         18 of 20              8, 10, 21, 96, 99
ribble_pod_1250 27 of 30         18 of 20              8, 10, 21, 96, 99
ribble_sce      30 of 30         19 of 20              101
ribble_sce_1250 30 of 30         19 of 20              101
=============== ================ ===================== ==========================

The reasons of section 4 stand for each of them, since the folded RTL holds
the same read side and synchronizers, and the faster period changes no cycle
of the testbench. The testbench is locked, so no test was added.
