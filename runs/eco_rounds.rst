..
   ===========================================================================
   eco_rounds.rst : rounds of the forced-trigger ECO
   ===========================================================================

ECO Rounds of Release 1.2
#########################

Release 1.2 adds the forced-trigger command (Interface Contract, section 9.4)
to release 1.1's routed top by an ECO, ``make eco``. The pods are not touched.
Runs E1 to E6 were made on a copy of run C4's build, whose routed top is
release 1.1's, while the round's script was written. Each decided one step of
the script, and run E6 is the round that ``make signoff`` now makes. The
clean runs repeat E6 on their own builds (section 4).

1 The Round
===========

The round starts from the routed top ``6_final.odb`` and the parasitics of
release 1.1's sign-off run, both copied to ``build/eco/start`` first. The
sign-off command extracts once, so its SPEF at SS and FF are the same file,
and each is read for the slow and the fast scene of both modes.

1. The patched RTL is synthesized with release 1.1's script and settings.
2. ``scripts/eco_cones.py`` takes the fan-in cones of the four ``pending``
   registers from that netlist, down to registers, ports, SRAMs and pods, and
   copies into the database each gate that has no twin of the same function
   on the same inputs there (buffers passed through). The old cones' gates
   that nothing reads any more are removed.
3. Fill cells are lifted, the new gates start at the middle of the cells
   that they connect to, and every start cell is locked while the legalizer
   places the new ones.
4. ``repair_design``, then setup and hold repair, each only where a limit or
   a path misses, with sizes kept to their footprints and SLVT cells allowed
   for setup alone. Hold is repaired to 0 ps, so that start ends that meet
   hold by less than the flow's 5 ps keep their wiring.
5. Every net whose pins changed, or that reaches an added cell, loses its
   wires, and the incremental global route ends.
6. The detailed route runs in a session of its own on a DEF in which every
   clock net is a special net with its wiring drawn as special wires
   (``scripts/eco_hold_nets.py``), so that the router takes the clock wiring
   as obstacles and moves none of it. Afterwards the clock nets go back into
   the DEF with their start wiring.
7. The start's fill cells come back under their own names wherever they stay
   clear of the new cells, the gaps are filled anew, and the flow's final
   report, extraction and GDS merge with the pods finish the layout.

Nothing is inserted after the detailed route. ``make check-clock-wiring``
then compares every clock net's wiring with the start DEF.

2 Development Rounds
====================

The table below gives each run, what it showed and what it decided.

===== =============================================== ================================================
Run   Result                                          Decision
===== =============================================== ================================================
E1    SPEF read for the slow and fast corners only:   read the SPEF for every scene of both modes
      the shift scenes had no wires, read -72 ps of
      hold, and the hold repair added 524 buffers
E2    58 cone gates and 9 repair buffers added, 15    lift the fill cells and restore each under its
      gates removed, 152 nets routed again, route     own name where it stays clear of the new cells
      clean; but 56,961 fill and decap cells of the
      start were replaced under new names
E3    fill restored (74,517 of 74,598), route clean,  hold the clock wiring through the route, and
      sign-off equiv passing and frozen failing only  list the 15 removed gates under ``except``
      on the 15 removed gates; the clock-wiring
      check failed on 12 of 793 clock nets, which
      the router had moved to make way
E4    dont_touch on the 792 marked clock nets         not a hold: route the changes on a DEF with the
      before the route: the same 12 nets moved        clock nets as special nets
E5    clock wiring equal on all 793 nets (43,469      keep SLVT out of the repair of limits and hold
      shapes); sign-off slack, frozen, equiv and rtl
      passing; one inverter of the repair of limits
      swapped to SLVT
E6    66 cells added, none SLVT, 15 removed, 0        the round of ``make eco``
      resized or moved, 151 nets routed again,
      clock wiring equal, project checks passing
===== =============================================== ================================================

3 Run E6
========

3.1 Edits
---------

The new cones hold 96 gates over 67 leaves, of which 38 have a twin in the
routed top and 58 are added. The repair of limits added 8 buffers on the long
nets from the register file to the four acquisition slices (3 long wires, 1
slew miss and 12 nets near the SRAM field), and setup and hold repair found
nothing to do. The 15 gates removed are the old next-state gates of the four
``pending`` registers (4 each of OA211x2, NOR2x1 and INVx1, and one each of
AND3x1, AO21x1 and AO32x1). The legalizer moved 15 new cells over 12 rows
to free sites, the farthest 18.1 um.

3.2 Timing in the round
-----------------------

The round's own timing, in ps, is given in the table below. The start and the
edited layout use release 1.1's extraction, with estimates on the new nets,
and the global route estimates every net.

=================== ========== ========== ========== ==========
Step                SS setup   SS hold    FF setup   FF hold
=================== ========== ========== ========== ==========
start               94.1       12.5       154.2      4.5
edited              70.4       12.5       154.2      4.5
repaired            94.1       12.5       154.2      4.5
global route        77.3       14.6       154.4      5.4
=================== ========== ========== ========== ==========

After the route, the flat timing of both levels (``make flat-timing
TOP_VARIANT=eco``) gave the same worst slacks as release 1.1's top: setup
85.4 ps at SS, hold 12.6 ps at SS and 1.2 ps at FF in mode func, 425.1 and
657.1 ps of setup and 12.6 and 5.3 ps of hold in mode shift. The lane skew
(-13.4 ps at SS, -24.2 ps at FF), the clock trees (core insertion 418.5 to
498.3 ps, block skew 79.8 ps at SS) and the floorplan checks were also
unchanged, with the SLVT share at 3,387 of 30,095 cells (11.3%).

3.3 SLVT cells
--------------

The start holds 3,387 SLVT cells of 30,044. The ECO added none and removed
none, so E6 holds 3,387 of 30,095. Where release 1.1's SLVT cells sit, by
path group, is traced in ``slvt_trace.rst``.

4 Clean Runs
============

The rounds of the clean runs are recorded in ``release_1_2.rst``.
