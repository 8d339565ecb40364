..
   ===========================================================================
   release_1_2.rst : runs C5 and C6, the clean sign-off of release 1.2
   ===========================================================================

Release 1.2: Clean Runs C5 and C6
#################################

Release 1.2 adds the forced-trigger command (Interface Contract, section 9.4)
to release 1.1's routed top by an ECO. Release 1.1's RTL and testbench stay
locked, and the change is the set of patches in ``eco/``, which ``make
eco-src`` applies to a copy. Run C5 rebuilt both levels of release 1.1 from
RTL to GDS in a fresh clone of commit 8966602, with an empty ``build/``
linked to a new folder and the locked files' reference present, signed off
the pod and release 1.1's top, laid in the ECO, signed off the ECO'd top and
ran every check of the project on it, in one command:

.. code-block:: text

   make THREADS=8 SIGNOFF_RECORD=--record signoff

It ran for 4,212 s (70 minutes) and ended with exit status 2, because the
project's power comparison failed (section 4), which is listed as a miss. The
recorded figures were committed as ce46086, and run C6 repeated the clean
build and sign-off from another fresh clone of that commit without
``--record`` (section 6). Every figure below is read from C5's reports,
databases and logs, and release 1.1's from run C3 (``release_1_1.rst``).

1 Verdicts
==========

The verdict lines of C5's three sign-off runs are given below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ribble_sce (not signed off): 27 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN ribble_sce_eco (not signed off): 28 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults, record

Both tops are open on the same two 'tool:' rows as in release 1.1, with the
same reports: "144 of 33092 loaded nets have no or partial parasitics" at
release 1.1's top and "144 of 33116" at the ECO'd top, on the nets of the
lanes, fwd_clk and fwd_rst_n, whose top pins lie on the pods' pins, and "140
ports meet logic with no buffer or pad between" at both. The ECO'd top's
run passed ``frozen``, ``levels``, ``goals``, ``equiv`` and ``rtl``;
``record`` had nothing to compare (N/A), since ``--record`` wrote the rows.

2 The ECO
=========

The frozen figures of the ECO'd top, which the sign-off command's ``frozen``
check measured against release 1.1's routed top of the same build, are given
in the table below with the ECO's goals. Ports, pins, pin order, outline,
placement and clock tree are kept, and the 12 removed gates are the only
changes that ``except`` allows.

=================== ========= ===========================================
Figure              C5        Goal
=================== ========= ===========================================
cells_added         36        at most 100
cells_moved         0         0
cells_removed       12        recorded
cells_resized       0         recorded
nets_rerouted       187       recorded
=================== ========= ===========================================

The round (``eco_rounds.rst``, run E7) copied 29 gates of the new cones and
took 17 nets from the routed top by proved function, and the repair of
limits added 7 buffers. Setup and hold repair found no path that missed. The
round routed 71 nets again, and the sign-off command counts 187, since the
router moved neighbouring wires to make way. No cell of the ECO is SLVT, so
the top holds 3,387 SLVT cells before and after. ``make check-clock-wiring``
found the wiring of all 793 clock nets (43,469 shapes) equal to the start
DEF's, and the equivalence checker proved the ECO'd netlist equal to the
patched RTL (exit 0, ``make prove-eco``). Against release 1.1's RTL the same
netlist gives no proof (exit 2), as it must.

C5's round gave the same cells, nets and DEF as run E7: the SHA-256 of its
``6_final.def`` equals E7's, and that of its release 1.1 top equals run
C4's.

3 Targets
=========

The targets of the specification on the ECO'd top are given in the table
below with release 1.1's figures from run C3. Where the two are equal, the
ECO touched nothing that sets the figure.

=================================== ===================== ===================== ===============
Target                              Release 1.1 (C3)      Release 1.2 (C5)      Limit
=================================== ===================== ===================== ===============
Setup, top, func SS / shift WC      +98.7 / +629.6 ps     +98.7 / +629.5 ps     >= 0
Hold, top, SS / FF                  +12.6 / +3.8 ps       +12.9 / +3.8 ps       >= 0
Flat setup / hold, both modes       +85.4 / +1.2 ps       +85.4 / +1.2 ps       >= 0
Lane skew, SS / FF                  -13.4 / -24.2 ps      -13.4 / -24.2 ps      +-60 ps
core_clk insertion, every sink      418.4 to 498.3 ps     418.5 to 498.3 ps     <= 590 ps
core_clk skew, block, SS            79.8 ps               79.8 ps               <= 100 ps
SRAM clock lead at FF / SS          24.0 / 51.7 ps        24.0 / 51.7 ps        >= 20 ps at FF
fwd_clk insertion at SS             268.9 to 276.8 ps     268.9 to 276.8 ps     <= 350 ps
FIFO output to SRAM write           6 cycles              6 cycles              <= 7 cycles
Accepted states per kcycle          1,990                 1,990                 >= 1,980
Static IR drop, top                 0.678%                0.678%                <= 2.5%
SLVT share of the top's cells       11.3%                 11.3%                 <= 25%
Die area, top                       64,800 um2            64,800 um2            <= 64,800 um2
Placed cells, top                   30,044                30,068                --
Cell area, top                      4,588.2 um2           4,589.9 um2           --
Power at capture, sign-off          144.3041 mW           144.3078 mW           no higher
Power at idle, sign-off             119.2548 mW           119.2563 mW           no higher
Mutants caught, top                 30 of 30, 19 of 20    30 of 30, 19 of 20    26/30, 14/20
Coverage of lines, branches         100%, 100%            100%, 100%            >= 90%
=================================== ===================== ===================== ===============

The flat figures come from ``make flat-timing``, ``flat-lane-skew`` and
``flat-clocks`` on the ECO'd top with the pods flat, the SRAM lead from ``make
clocks-pod clocks-top`` in C5's clone with the variant ``eco``, and the
latency from ``make latency-eco``. The SLVT share is that of ``make
check-top-floorplan`` (3,387 of 30,068 cells). The idle power of both tops
is that of ``make power-eco``, which runs the sign-off command's power check
over the idle window of each.

4 Power
=======

The ECO'd top draws 3.6 uW more than release 1.1's top at capture and 1.6 uW
more at idle, as given in the table below (``make power-eco``). Every
component but the SRAMs' grows by a few microwatts, most of it in the clock
power and the switching power of the signal nets. The clock wiring is
unchanged, but the new and moved signal wires lie beside clock wires, and
the flow's extraction gives the 793 clock nets 9.6 fF more in all. The
target of no more power than release 1.1 is therefore missed, by 0.0025% at
capture and 0.0013% at idle, after three rounds: copying the new cones whole
(run E6, +8.2 uW), matching their nets by function (E7, kept, +3.6 uW) and
routing the new nets at twice the spacing (E8, +12.7 uW, since it moved more
neighbours). The miss stays in ``signoff/pending`` under the project's own key
``release-1.2:power-eco``.

=============================== ============ ============ ==========
Capture window                  Release 1.1  Release 1.2  Change
=============================== ============ ============ ==========
Block, sign-off power           144.3041 mW  144.3078 mW  +3.6 uW
Clock power                     2.3093 mW    2.3120 mW    +2.7 uW
Switching power                 4.2616 mW    4.2650 mW    +3.4 uW
Internal power                  22.3992 mW   22.3994 mW   +0.2 uW
Leakage power                   4.2356 mW    4.2356 mW    0.0 uW
=============================== ============ ============ ==========

5 Function
==========

The patched testbench adds the run ``force``, and the sign-off command ran all
eleven runs in Verilator in each of C5's runs of the ECO'd top, with no note
of a wall time over 40 s. Coverage of the patched RTL is 100% of lines and
branches. Of the mutants, 30 of 30 and 19 of 20 were caught. The survivor,
number 101, makes the toggle synchronizer of pod 3's FIFO read side skip its
reset; it is release 1.1's survivor 101, which changes no output in any cycle
(``mutant_survivors.rst``, section 2.1), so no better test was written for it.
``make xcheck-eco`` passed on the patched RTL with every clock gate's enable
high in reset (``xcheck_gate_enables.rst``), ``make latency-eco`` gave 6
cycles for every record, and the scan shift of the ECO'd netlist passed on
all 20 chains (2,898 cycles).

6 Run C6
========

Run C6 repeated the clean ``make THREADS=8 signoff`` in another fresh clone
of commit ce46086, whose ``runs/signoff.csv`` holds C5's rows. It ran for
4,473 s and ended as C5 did, with every step passing but the listed power
comparison, whose figures equal C5's to the microwatt. Its verdicts are
given below (excerpts in ``signoff_ribble_pod.txt``, ``signoff_ribble_sce.txt``
and ``signoff_ribble_sce_eco.txt``; that last file now holds release 2.2's
excerpt, and release 1.2's stands in it at commit ce46086).

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ribble_sce (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN ribble_sce_eco (not signed off): 29 passed; open: parasitics, electrical; not applicable: antenna, rebuilt, faults

``record`` passed with 21 of 21 figures at each of the three, and the ECO'd
top's run passed ``frozen``, ``levels`` and ``goals`` in the same run. The
routed DEFs of the pod and of the ECO'd top have the same SHA-256 in C5 and
C6.

7 Hand-off and Release Runs
===========================

``make handoff`` ran in C5's clone after C5. Its first run, at commit
8966602, wrote the views of the ECO'd top but failed its own read-back of the
hand-off SDC: the SDC of mode func, written at the slow corner, timed hold at
the fast corner 1.103 ps apart from the committed SDC (4.027 against 5.130
ps), beyond the 0.5 ps allowed. The committed SDC counts the budgets of the
sequencer, upload and ring ports from the clock's mean arrival at the corner
that is loaded, so one written SDC holds the slow corner's budgets alone.
Release 1.1's read-back had shown 0.214 ps at the same place. The hand-off now
carries an SDC for each mode and corner (commit 3b2c4a3), and the second run
of ``make handoff`` in the same clone, updated to that commit, passed with
every SDC's worst slack equal to the committed SDC's at its corner, as given
below (``checks/sdc_read_back.txt``).

.. code-block:: text

   mode   corner        setup    written       hold    written    apart  verdict
   func   slow         98.872     98.872     12.185     12.185    0.000  pass
   func   fast        154.305    154.305      5.130      5.130    0.000  pass
   func   typical     134.686    134.686      8.655      8.655    0.000  pass
   shift  slow        709.648    709.648     12.184     12.184    0.000  pass
   shift  fast        819.262    819.262      5.323      5.323    0.000  pass
   shift  typical     778.373    778.373      8.655      8.655    0.000  pass

The merged GDS holds the four pods with their own shapes and every standard
cell once (``checks/gds_cells.txt``, ``checks/gds_kit_cells.txt``). The release
runs of the sign-off command (``signoff run --release``), made in the same
clone on C5's layouts, gave the verdicts below.

.. code-block:: text

   SIGNOFF PASS ribble_pod: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ribble_sce_eco (not signed off): 29 passed; failed: parasitics, electrical; not applicable: antenna, rebuilt, faults

The pod is released. The ECO'd top fails only on the two checks of the
'tool:' rows, since a release allows no open item, and passes ``frozen``,
``levels``, ``goals`` and ``record`` (21 of 21) in the same run. The
lane-skew report of the ECO'd top was written again in C5's clone
(``make flat-lane-skew TOP_VARIANT=eco``) and is kept in ``lane_skew.txt``.

The project's test command ``.ci/run``, run in a fresh clone of commit
1a0d8ca with an empty ``HOME``, passed 15 steps of 15 in 920 s, with the
function runs of the pod, release 1.1's top and the ECO'd top side by side
(442, 672 and 700 s).

8 Not Checked
=============

The forced trigger in the cycle in which the pod's own trigger record is
written is given in the Interface Contract, section 13, but no testbench case
places it there. The late resolution of the request synchronizer, which the
reach window allows for, cannot occur in zero-delay simulation, so only the
window's end is placed there. The equivalence checker holds ``scan_en`` at 0
and checks no glitches or crossings.
