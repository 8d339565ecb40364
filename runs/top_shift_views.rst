..
   ===========================================================================
   top_shift_views.rst : run T8, the pod's shift views at the top
   ===========================================================================

Run T8: Pod Shift Views at the Top
##################################

The top times each pod through the pod's Liberty views. ``make views-pod``
writes one view for each mode and corner, the func views as
``ribble_pod_CORNER.lib`` and the shift views as
``ribble_pod_shift_CORNER.lib``. Up to release 1.0 the top read the func views
in both modes, in its sign-off (``[macro.lib]`` of
``signoff/ribble_sce.toml``), in its own shift views (``make views-top``) and
in its layout flow (``POD_LIB`` and ``POD_FAST_LIB``). In mode shift the top
has only ``scan_clk``, which reaches the pods' ``core_clk`` pins, so every
check that a func view states against ``fwd_clk`` is unclocked there, and
``scan_en`` has no check at all. The top's sign-off in mode shift therefore
timed none of the 316 checks at the pods' ``scan_in``, ``scan_en``, lane and
``fwd_rst_n`` pins. Run T8 makes the sign-off and ``make views-top`` read the
shift views in mode shift. Every run below was made at commit 717cadc, with
the change of section 2 for the runs marked after, on the final layouts and
pod views of run C1 (release 1.0).

1 Choosing a View by Mode
=========================

The sign-off command picks a macro's Liberty by corner name or role, never by
mode. Four forms were tried on a copy of the configuration with
``--only timing``. ``signoff validate`` accepted all four, and the first three
stopped at their first corner, as listed in the table below.

=============================================== ===================================================================
Form                                            Result of the run
=============================================== ===================================================================
``$SIGNOFF_MODE`` (and ``${SIGNOFF_MODE}``)     ``there is no file .../views/$SIGNOFF_MODE/ribble_pod_slow.lib``
in the path
a Liberty file name in each mode's ``vars``,    ``there is no file .../views/$pod_slow``
used as ``$pod_views/$pod_slow``
``[macro.lib.func]`` and ``[macro.lib.shift]``  ``a macro's lib has no entry for SS, slow or typical``
a corner list for each mode, with ``lib``       passes, mode shift reads the shift views
keyed by corner name
=============================================== ===================================================================

Neither ``SIGNOFF_MODE`` nor a mode's variables is substituted into a path,
only the entries of ``[vars]``. The last form works because ASAP7's corners
have two names each (SS, TT, FF and WC, TC, BC). The sign-off's timing script
of mode shift at WC reads the same cell libraries as that of mode func at SS
and differs only in its last file:

.. code-block:: text

   func/SS    ... "/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib" ".../ribble_pod/views/ribble_pod_slow.lib"
   shift/WC   ... "/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib" ".../ribble_pod/views/ribble_pod_shift_slow.lib"
   set ::so::vars [list "SIGNOFF_CORNER" "WC" "SIGNOFF_ROLE" "slow" "SIGNOFF_MODE" "shift"]

2 Change
========

``signoff/ribble_sce.toml`` now lists six corners, SS, TT and FF for mode func
and WC, TC and BC for mode shift, and keys the pod's Liberty by corner name.
The figures of mode shift are named after WC, TC and BC (for example
``setup_slack_shift_WC_ns``). The parasitics check now runs at six corners,
and the reason of its pending row says so, with the same key.

``make views-top`` gives each session the pod's view of its own mode and
corner (``POD_LIB``, ``POD_FAST_LIB`` and the typical list), through
``pod_view``, which moved from ``flow/handoff.mk`` into the ``Makefile`` beside
``POD_VIEWS``. ``flow/scripts/top_views.tcl`` stops with FLW-0955 when the
pod's library that it has read is not that of its mode and corner.

The layout flow keeps the func views in both modes. Its shift scenes take the
libraries of their corner (``flow/scripts/top_modes.tcl``), and a pod cell can
be linked from one library only. In a trial session on C1's final database,
the shift view was read into each corner after the func view and given to the
shift scene. The shift scenes gained no check at ``scan_en``, ``scan_in`` or
the lanes, while the func scene at FF changed (setup slack at
``u_pod0/lane[0]`` 149.6 ps before, 86.8 ps after), because the router's timer
keeps the pins and timing groups of the first library that defines a cell and
takes the delays of the last. The shift budgets across the pods' pins are
large (section 4), and the sign-off and the flat timing check cover them.

3 The Two Pod Views
===================

The arcs of the pod's slow views at the pins that serve in mode shift are
given in the table below, as the range of each table's entries in ps. The
clock-to-output arcs of ``scan_out`` and ``hit`` are equal in both views.

============== ================================= ==========================================
Pin            Func view                         Shift view
============== ================================= ==========================================
``scan_in[0]`` setup falling -195.6 to -74.1,    setup falling -164.6 to -56.2, hold
               against ``fwd_clk``               falling 141.6 to 260.7, against ``core_clk``
``scan_en``    none                              setup rising 476.5 to 575.2, falling 280.0
                                                 to 373.5, hold 27.1 to 138.5
``lane[0]``    setup and hold on both edges,     setup and hold on both edges, against
               against ``fwd_clk``               ``core_clk``
``fwd_rst_n``  setup against ``fwd_clk``         setup against ``core_clk``
``core_rst_n`` setup -146.9 to -69.8             setup -108.2 to -43.0
``core_clk``   minimum period 862.5, insertion   minimum period 1,391.4, insertion (max)
               (max) 164.5 to 229.9              247.4 to 294.5
============== ================================= ==========================================

4 Sign-off Figures
==================

The top's sign-off figures of mode shift before (func views, SS, TT, FF) and
after (shift views, WC, TC, BC) are given in the table below, in ps. Setup is
the bound on ``core_rst_n`` to ``u_pod0/core_rst_n`` in both runs.

================================ ================= ================= =================
Check, mode shift                SS / WC           TT / TC           FF / BC
================================ ================= ================= =================
Setup                            +676.4 / +650.1   +756.3 / +746.6   +805.2 / +799.9
Hold                             +20.5 / +20.5     +14.2 / +14.2     +7.6 / +7.6
Output setup (``scan_out[0]``)   +5,131.1 / same   +5,301.2 / same   +5,399.5 / same
Minimum period, pod ``core_clk`` +9,137.5 /        +9,391.5 /        +9,526.7 /
                                 +8,608.6          +8,818.2          +8,934.8
Checks at pod pins               348 / 664         348 / 664         348 / 664
================================ ================= ================= =================

The worst slacks of the 316 checks that the shift views add are given in the
table below, in ps.

=========================== ========== ========== ==========
Pod pins, mode shift        WC         TC         BC
=========================== ========== ========== ==========
``scan_in``, setup          +2,120.0   +2,289.6   +2,387.9
``scan_in``, hold           +5,892.7   +5,912.9   +5,919.9
``scan_en``, setup          +1,587.9   +1,885.0   +2,048.3
``scan_en``, hold           +1,318.3   +1,228.9   +1,174.7
lanes, setup                +2,346.1   +2,453.3   +2,511.3
lanes, hold                 +1,060.0   +1,033.4   +1,010.4
``fwd_rst_n``, bound        +1,058.1   +1,035.2   +1,019.9
=========================== ========== ========== ==========

Mode func is unchanged, and its 21 slack items have the same text in both
runs. The whole-run figures ``timed_endpoints`` (32,200 to 32,360) and
``excepted_endpoints`` (684 to 692) move by less than the 2% that ``record``
allows. The bound on the pods' reset pins (``constraints/ribble_sce.sdc``,
section Resets) now covers 8 pins in mode shift instead of 4. The after run
passed ``slack``, ``corners`` (14 of 14), ``clocks``, ``constrained``,
``exceptions``, ``sdc``, ``macros``, ``power`` and ``ir``, and left
``parasitics`` and ``electrical`` open on their pending rows:

.. code-block:: text

   figures: power_mw=203.44 period_ns=0.9412 setup_slack_ns=0.075125 hold_slack_ns=0.007639 timed_endpoints=32360 exceptions=17 excepted_endpoints=692 max_delays_ns=0.94
   SIGNOFF PARTIAL ribble_sce (not signed off): 9 passed; open: parasitics, electrical; not run: lock, design, ...

Power is 203.4 mW against C1's 224.6 mW, since the pod's own sign-off run was
not in this build and the four pods counted without their 5.302 mW each. The
top's own power figures are equal to C1's.

5 The Top's Shift Views
=======================

Before the change, ``make views-top`` wrote views that are byte-equal to those
of C1. After it, the three func views are still byte-equal, and the shift
views gain the checks of the pod pins. The slow shift view is compared in the
table below, in ps.

=================================== ======================= =======================
Slow shift view of the top          Before                  After
=================================== ======================= =======================
Setup and hold arcs                 48                      630
``scan_in`` pins with checks        4 of 20                 20 of 20
Lane pins with checks               0 of 136                136 of 136
``fwd_rst_n`` pins with checks      0 of 4                  4 of 4
``scan_en`` setup, rising edge      519.9 to 606.8          790.8 to 881.9
``scan_en`` setup, falling edge     none                    600.5 to 692.1
=================================== ======================= =======================

6 Commands
==========

C1 stands for the build folder of run C1. The last check of the sign-off run
before the change ended at 320 s, and that of the run after it at 610 s:

.. code-block:: text

   signoff run signoff/ribble_sce.toml --only timing -j 4 \
     -D results=C1/ribble_sce/results/asap7/ribble_sce/base -D pod_views=C1/ribble_pod/views \
     --out build/signoff/func_views
   signoff run signoff/ribble_sce.toml --only timing,macros,power,ir -j 4 \
     -D results=C1/ribble_sce/results/asap7/ribble_sce/base -D pod_views=C1/ribble_pod/views \
     --out build/signoff/shift_views

``make views-top THREADS=4`` was run before and after the change, on copies
of C1's final top results and pod views under ``build/``.

7 Checks on a Bad Input
=======================

The view check was run once with the shift sessions given the func views:

.. code-block:: text

   make views-top THREADS=4 TOP_VIEW_MODES=shift VIEW_CORNERS=slow 'pod_view=$(POD_VIEWS)/ribble_pod_$(2).lib'
   [ERROR FLW-0955] The shift view at slow reads ribble_pod_slow, not ribble_pod_shift_slow.

make stopped with exit status 2 and no view was written. A missing shift view
stops the sign-off at its first corner, as the first two forms of section 1
showed.

8 Not Checked
=============

No whole sign-off run was made. Besides the groups above, only ``lock`` and
``design`` were run with the new configuration (``--only lock,design``, both
passed), so ``levels``, ``record`` and the other checks were not. The paths of
mode shift inside the pods are not in the top's sign-off, and were not
compared with the flat timing check, which covers them at the slow and fast
corners. ``make handoff`` still writes and reads back the stand-alone SDCs of
both modes with the pod's func typical view. The README's shift setup of the
top (+676.4 ps at SS) is C1's figure with the func views.
