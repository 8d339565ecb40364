..
   ===========================================================================
   power_window.rst : power and static drop at sustained capture
   ===========================================================================

Power and Drop at Sustained Capture
###################################

The power of both levels was first taken over the whole workload run, which
spends most of its 64 us configuring the pods over the 100 MHz ring and
uploading. Both figures were therefore averages over mostly idle time, and
the drop shares (0.5% in the pod, 2.5% in the top) were judged at that
average. The drop limits must hold for the worst sustained operation: all
four pods capturing at 800 MHz DDR with every state stored.

1 Window
========

The workload run now opens with a sustained capture phase. Every pod stores
every state (``STORE_EVERY``) of a random walk in which each lane changes in
about half of the states, at 1.25 ns per pair on all four pods. The run prints
``FIGURE capture_start_ns`` 100 ns after the pods start, once their first
states have crossed the FIFOs into the store, and ``FIGURE capture_end_ns``
1,800 ns later, before the first stream ends. Both levels' sign-off
configurations set ``[power] from_ns`` and ``to_ns`` to these two figures. The
window lies from 2,171.3 to 3,971.3 ns of the run.

2 Pod
=====

The breakdown of the pod's power is given in the table below, over the whole
run (the pod's whole sign-off run P5) and over the window (``signoff run
signoff/ribble_pod.toml --only power,ir`` at commit 2e868a1, on the same
layout). Figures are at TT from the simulator's activity without cell delays.

=============================== ============== ==============
Component (mW)                  Whole run      Window
=============================== ============== ==============
Clock network                   0.819          1.244
Registers                       0.596          1.916
Combinational                   0.088          2.142
Total                           1.503          5.303
Static drop, worst rail         0.238%         0.394%
=============================== ============== ==============

The window's power is 3.5 times the average. Combinational power rises the
most, from 0.088 to 2.142 mW, since the terms and the qualifier now evaluate a
new state in almost every core cycle. The drop of 0.394% stays under the pod's share of 0.5%, so the
grid is unchanged.

3 Top
=====

The breakdown of the top's power is given in the table below, over the whole
run (the top's whole sign-off run T7) and over the window (``signoff run
--only power,ir`` at commit 2e868a1 on the same layout, from a copy of the
configuration that pointed the pod's power at the window run above). The
sign-off command adds to the cells' Liberty power 3 mW for each SRAM from the
limits' ``power.macro_mw`` and each pod at its own run's power. In the window
trial it found no whole pod run at that path and counted the pods at 0, so its
total and drop leave out the pods' 21.2 mW.

=============================== ============== ==============
Component (mW)                  Whole run      Window trial
=============================== ============== ==============
Clock network                   2.917          3.324
Registers                       2.182          3.333
Combinational                   0.190          5.069
Top's own cells, with leakage   5.290          11.727
SRAMs, Liberty                  95.585         95.738
SRAMs, 3 mW each                96.0           96.0
Pods                            6.0            0 (not found)
Total                           202.887        203.464
Static drop, worst rail         1.125% (VSS)   1.140% (VSS)
=============================== ============== ==============

The top's own cells draw 2.2 times as much in the window, with combinational
power again rising the most. The worst
drop lies at the SRAMs of pairs 10 and 11 in both runs. The clean run of both
levels (``signoff_ribble_sce.txt``) counts each pod at its window power.

4 Idle
======

The workload run also marks an idle window of 400 core cycles right after
reset, between ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, with the
core and ring clocks running and no forwarded clock, ring frame or upload. The
idle power was measured once with copies of both configurations whose power
window names these two figures (``signoff run --only power`` at commit
f3e5734). The pod drew 1.368 mW (clock network 0.795, registers 0.557,
combinational 0.016), and the top's own cells 5.215 mW (clock network 2.912,
registers 2.214, combinational 0.089). The whole-run averages of 1.503 and
5.290 mW are therefore close to idle, and the capture window draws 3.9 times
the idle power in the pod and 2.2 times in the top's cells.
