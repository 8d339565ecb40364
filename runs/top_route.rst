..
   ===========================================================================
   top_route.rst : routed top with the pods merged, and its sign-off
   ===========================================================================

Routed Top
##########

The top was taken from its placed database through the clock trees, global
and detailed routing, fill and GDS with ``make THREADS=6 finish-top``, at
``N_TERMS`` = 16, with the routed pod's abstract, SS and FF views and GDS.
The pods' GDS is merged into ``6_final.gds``, and the SRAMs stay empty cells,
as the kit ships them. A run from the placed database to GDS takes under three
minutes on six threads. The trees are described in the record of the clock
trees. The figures below come from ``make timing-top`` and ``make
clocks-top`` on ``6_final`` with extracted parasitics, unless stated.

1 Router Violations
===================

The first detailed route ended with 198 violations. Of these, 186 were M5
spacing faults between the ground straps of the core grid and wires into the
pods' north pins. The ground straps came down to 0.15 um above each pod,
while the pod's M5 pins lie at 0.24 um pitch under them. The pods' grid now
has a halo of one row height, 0.54 um, which is the most the rows allow.

The other 12 lay at the north edge, where the pins on M5 stood between the
ends of the core's M5 straps and the M4 tracks above the last row ran out.
The north pins are now placed on M7, which carries no strap there. The
violations of the three routes are given in the table below.

=========================== ================== ==================
Route                       Pod edges (M5)     North edge
=========================== ================== ==================
first                       186                12
halo over the pods          0                  10
north pins on M7            0                  0
=========================== ================== ==================

2 Congestion
============

The SRAMs block M1 to M4, so M6 is the only horizontal layer over the SRAM
rows, and the gap between the rows carries most horizontal wires. At the
platform's layer reduction of 0.25, global routing ended with 53 gcell edges
one track over, all in that gap, and the tightest area at 106%. Every such
edge had free tracks left. The reduction is now 0.10 on M2 and 0.05 on M4
and M6, which left one to three edges over in the runs that followed. The
final run reads:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The edge left over lies at the pin edge of one SRAM in the south row, after
the incremental routes of the repairs. It was not removed, and the detailed
router closed the layout without violations.

3 Results
=========

The results of the final run are given in the table below, in ps where not
stated. No end fails in any scene.

=================================== ======================================
Figure                              Value
=================================== ======================================
Setup WNS, func SS / FF             63.3 / 143.5
Setup WNS, shift SS / FF            578.1 / 741.2
Hold WNS, func SS / FF              21.4 / 7.0
Hold WNS, shift SS / FF             21.4 / 7.0
TNS, every scene                    0
Hold WNS at the SRAM inputs, SS/FF  56.1 / 11.6
Lane ends, setup SS / FF            83.2 / 143.5
Lane ends, hold SS / FF             133.1 / 166.6
core_clk insertion, SS              390.8 to 475.8 (registers 452.5 to 474.2)
core_clk skew, SS / FF              85.0 / 53.3 (every sink, pods included)
SRAM lead, SS / FF                  53.8 / 26.2 at least
ring_clk insertion, SS              502.2 to 507.2
Global route overflow               1 gcell edge, 1 track
Router violations                   0
Cells, taps and fill left out       36,703 (7,362 hold buffers, 671 clock)
Cell area                           5,173 um2, 8.0% of the core
Core use with macros                72.3%
SLVT share of the cell area         4.4%
Wire length                         468,516 um, 376,190 vias
=================================== ======================================

Most hold buffers sit on the scan links and on the SRAM inputs. The pair
channels stay at 61% or less of their free rows (``top_channels.tcl`` on
``6_final``).

4 Sign-off
==========

The whole run (``signoff run signoff/ribble_sce.toml -j 6 --out
build/signoff/ribble_sce``) took 39 minutes, most of it in drc, and ended:

.. code-block:: text

   SIGNOFF OPEN ribble_sce (not signed off): 26 passed; open: parasitics, electrical, levels, record

Its figures agree with the reports above, as the table below shows.

=================================== ======================================
Figure                              Sign-off
=================================== ======================================
Setup slack, worst scene            67.6 ps (func, SS)
Hold slack, worst scene             6.8 ps (func and shift, FF)
Clock skew over the top's registers 35.0 ps
Clock slew at the registers, TT     22.1 ps
Static drop, VDD / VSS              0.93% / 1.13% (limit 2.5%)
Power of the workload               202.9 mW, 197.6 of it in the macros
Router violations, DRC markers      0, 0
=================================== ======================================

Every check of the function, logic, layout, timing and decks passed. The
rows of the top in ``signoff/pending`` that nothing failed under any more
were removed before this run. Four checks stay open, each on its own row:

- ``parasitics`` finds 144 nets without extraction (``fwd_clk0`` to ``3``,
  ``fwd_rst_n0`` to ``3`` and the 136 lanes), because each of their top pins
  lies on the pod's pin and no wire joins them.
- ``electrical`` finds 140 ports (the lanes and ``fwd_rst_n0`` to ``3``) that
  reach the pods with no buffer, for the same reason. The pods abut the south
  edge, so there is no room at the top for one.
- ``levels`` reads FAIL in the pod's own whole run.
- ``record`` finds no row for the top in ``runs/signoff.csv``.

The first two follow from the pin plan of the pods, in which the top adds no
wire to a lane. They need a decision on the plan or on the sign-off
configuration, not a change of the layout.

5 Recorded Run
==============

After the shift budgets changed (``flat_checks.rst``) the top was rebuilt from
its floorplan and judged again with ``signoff run signoff/ribble_sce.toml -j
12 --record``, which took 20 minutes and wrote its figures into
``runs/signoff.csv``. It gave 75.1 ps of setup slack at SS in func and 676.4
ps in shift, 7.6 ps of hold at FF, 1.13% of static drop with each pod counted
at its own run's 1.50 mW and the SRAMs at 3 mW each, 202.9 mW of workload
power and 72.6% core use. All 30 drawn mutants and 18 of 20 in control logic
were caught, with every line and branch covered. The excerpt is in
``signoff_ribble_sce.txt``. Parasitics and the port buffer item stay open on
the 144 abutted nets, as the pending list says.
