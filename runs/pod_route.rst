..
   ===========================================================================
   pod_route.rst : routed pod at N_TERMS = 16, its views and sign-off
   ===========================================================================

Routed Pod
##########

The pod was taken from its placed database through the clock trees, global
and detailed routing, fill and GDS to its views with ``make views-pod``, at
``N_TERMS`` = 16. The flow from the floorplan to the views takes a few minutes on
8 threads. The reports below come from ``make timing-pod``, ``make
clocks-pod`` and ``make lane-skew-pod`` on ``6_final`` with extracted
parasitics, and from the sign-off run.

1 Outline
=========

At 16 terms synthesis gives 2,268 um2 with 4,492 flops. Counted as scan twins
(0.073 um2 more each) the cells take 2,596 um2, and at 58% the core needs
4,476 um2. At the aspect of the first outline (1.29) and with the 1.08 um
margin, the die is 181 steps of 0.432 um wide and 226 rows high, which is
78.192 x 61.020 um with a core of 76.032 x 58.860 um (4,475 um2). The placed
pod then fills 60.9% of the core with cells and taps, inside the check's
58% +- 4.

2 Congestion
============

The first routed run at 16 terms ended global routing with one gcell edge on
M4 one track over its adjusted capacity, at the configuration read mux on the
west side (109% there, 1.2% of the die over 100%). The detailed router
cleared it, but a global route with overflow is not taken as a start for
detailed routing. Padding in global placement was tried at one and two
sites, as the table below gives.

=============== ================= ================== ===============
Padding (sites) Edges over        Tightest area      Setup WNS, SS
=============== ================= ================== ===============
0               1                 109%               39 ps
1               1                 100%               44 ps
2               0                 99%                48 ps
=============== ================= ================== ===============

Two sites are kept. The setup figures are those after the tree, with
placement parasitics.

3 Port Buffers
==============

The first sign-off run (``N_TERMS`` = 12) found eight ports that reach logic
with no buffer between, and named five of them: ``fwd_rst_n`` and the four
``scan_in``. A search of the routed database also found ``scan_out[1]`` to
``scan_out[3]``, whose last flop drives logic as well, and ``test_mode``. The
scan ports are stitched after the port buffers go in, ``test_mode`` is held
by case analysis, and the buffer of ``fwd_rst_n`` was taken out by repair.
The hook after the tree now puts one ``BUFx2`` beside each such pin and keeps
it through repair (9 at 16 terms). The later runs pass every item of
``electrical`` but its pending row.

4 Results
=========

The results of the final run are given in the table below, in ps where not
stated. Setup and hold are the worst slacks of the routed pod in each mode at
each corner (``make timing-pod``), and no end fails in any scene.

=================================== ======================================
Figure                              Value
=================================== ======================================
Setup WNS, func SS / FF             44.7 / 125.7
Setup WNS, shift SS / FF            191.1 / 405.1
Hold WNS, func SS / FF              18.5 / 6.5
Hold WNS, shift SS / FF             18.5 / 6.5
TNS, every scene                    0
core_clk insertion, SS              152.4 to 183.7 (mean 170.9)
core_clk skew, SS / FF              31.3 / 20.5
fwd_clk insertion, SS               255.0 to 267.4 (mean 263.4)
fwd_clk skew, SS / FF               12.4 / 16.3
Lane skew, worst of 68 lane edges   +22.6 (limit +-60)
Global route overflow               0
Router violations, antenna          0, 0
Cells, taps and fill left out       16,961 (2,055 hold buffers, 272 lane)
Cell area                           2,971 um2, 66.4% of the core
SLVT share of the cell area         0.1%
=================================== ======================================

The sign-off run (``signoff run signoff/ribble_pod.toml -j 8 --out
build/signoff/ribble_pod``) extracts the layout again and times it alone.
Its figures are given in the table below.

=================================== ======================================
Figure                              Value
=================================== ======================================
Setup slack, func SS / TT / FF      73.2 / 115.6 / 139.4
Setup slack, shift SS / TT / FF     206.0 / 341.6 / 411.2
Hold slack, func and shift SS / FF  19.2 / 5.95
Mean clock arrival, SS              core_clk 162.7, fwd_clk 247.6
Port registers from the mean, SS    core_clk 16.2, fwd_clk 5.0
Clock skew figure                   102.5
Clock slew at TT                    28.2 (limit 60)
Power, IR drop                      1.50 mW, 0.24% (limit 0.5%)
Router violations                   0
=================================== ======================================

The clock skew figure of 102.5 ps is that of ``scan_clk`` in mode shift,
where one clock drives both trees and the write side lags the core registers
by the mux and the forwarded tree. Its port registers lie at most 64 ps from
the mean, inside the 500 ps that the check allows at the scan period, and the
hold repair of the shift scenes covers the links between the two trees.

5 Open Items
============

The verdict is SIGNOFF FAIL. Every physical, timing and equivalence check
passes its own items, the final netlist included, and each of the checks
below fails only on its pending row, whose reason no longer holds, so the row
must be removed:
``antenna``, ``macros``, ``placement``, ``grid``, ``structure``, ``lvs``,
``equiv``, ``crossings``, ``parasitics``, ``corners``, ``electrical``,
``slack``, ``routing``, ``constrained``, ``clocks``, ``exceptions``, ``sdc``,
``rtl``, ``power``, ``ir``, ``drc``, ``gatesim`` and ``coverage``. Two items
stay open. ``mutants`` catches 22 of 30 mutants (73.3%, at least 85%
needed), which is a matter of the testbench, and ``record`` needs a first
run with ``--record``, whose row goes into ``runs/signoff.csv``.

The flow was also run from synthesis to views at ``N_TERMS`` = 12 in a build
folder of its own (``make views-pod BUILD=build/ribble_pod/n12 N_TERMS=12``).
It routed clean with 48.4 ps of setup and 6.8 ps of hold slack at the worst
scenes and 23.2 ps of lane skew. In the outline sized for 16 terms the placed
pod fills only 52.2% of the core there, so ``make check-pod`` fails its 58%
+- 4 at 12 terms until the outline is sized again.
