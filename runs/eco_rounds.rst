..
   ===========================================================================
   eco_rounds.rst : rounds of the forced-trigger ECO
   ===========================================================================

ECO Rounds of Release 1.2
#########################

Release 1.2 adds the forced-trigger command (Interface Contract, section 9.4)
to release 1.1's routed top by an ECO, ``make eco``. The pods are not touched.
Runs E1 to E8 were made on a copy of run C4's build, whose routed top is
release 1.1's, while the round's script was written. Each decided one step of
the script, and run E7 is the round that ``make signoff`` now makes. The
clean runs repeat E7 on their own builds (section 5).

1 The Round
===========

The round starts from the routed top ``6_final.odb`` and the parasitics of
release 1.1's sign-off run, both copied to ``build/eco/start`` first. The
sign-off command extracts once, so its SPEF at SS and FF are the same file,
and each is read for the slow and the fast scene of both modes.

1. The patched RTL is synthesized with release 1.1's script and settings.
2. ``scripts/eco_cones.py`` takes the fan-in cones of the four ``pending``
   registers from that netlist, down to registers, ports, SRAMs and pods. A
   net of the new cones that carries the same function as a net of the routed
   top, or its complement, is taken from there (through one new inverter for
   the complement): both netlists are simulated from the same random values
   on their registers, ports and macro outputs, and each candidate is proved
   by an exhaustive run over its inputs, or by ABC's combinational
   equivalence check where it has more than 22. Every other gate is copied,
   unless a gate of the same function on the same inputs exists (buffers
   passed through). The old cones' gates that nothing reads any more are
   removed.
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
E6    66 cells added, none SLVT, 15 removed, 0        match the new cones' nets by function, since
      resized or moved, 151 nets routed again,        38 copied gates duplicated logic of the routed
      clock wiring equal, project checks passing;     top that switches at capture
      capture power 144.3123 mW against release
      1.1's 144.3041 mW (+8.2 uW)
E7    36 cells added (29 gates, 7 buffers), none      the round of ``make eco``
      SLVT, 12 removed, 0 resized or moved, 71 nets
      routed again by the round and 187 counted by
      the sign-off command; clock wiring equal;
      capture power +3.6 uW, idle power +1.6 uW
E8    E7 with the 69 nets to route given twice the    not kept: the clock nets took 26 fF more than
      spacing (a copy of the tree's rule)             in release 1.1 against 9.6 fF in E7, and
                                                      capture power rose by 12.7 uW
===== =============================================== ================================================

A further try that held every routed net, not only the clock nets, stopped
at the start of the detailed route, because held wires closed every access
point of some new cells' pins (the router stopped on the pins of ``eco_26``).

3 Run E7
========

3.1 Edits
---------

The new cones hold 96 gates over 67 leaves. 17 of their nets were proved
equal to nets of the routed top, 12 directly and 5 through a new inverter,
by exhaustive runs of at most 22 inputs, and 32 more candidates that random
values had matched were shown to differ by ABC, all of them on the decode of
the forced trigger, which random values seldom reach. One gate has a twin on
the same inputs. 29 gates are added: 5 inverters, and for each pod the new
next state of ``pending`` (an AO32x1, two INVx1, an AO21x1 and a second
AO32x1), with the decode of the command in an AND4x1 shared by all four and
an AND2x2 for each of pods 0 to 2 (pod 3 takes an inverter instead). The repair of limits added
7 buffers on the long nets from the register file to the four acquisition
slices (2 long wires, 1 slew miss and 7 nets near the SRAM field), and setup
and hold repair found nothing to do. The 12 gates removed are the old
next-state gates of the four ``pending`` registers (an OA211x2, a NOR2x1 and
an INVx1 each). The legalizer moved 12 new cells over 12 rows to free sites,
the farthest 19.4 um.

3.2 Timing in the round
-----------------------

The round's timing at global route, with every net estimated, was 77.3 ps of
setup and 14.7 ps of hold at SS and 5.4 ps of hold at FF in mode func, as in
run E6 (section 4). The sign-off command's slack check of E7 passed, with
98.7 ps of setup at SS and 3.8 ps of hold at FF.

3.3 Power
---------

The ECO'd top draws a little more than release 1.1's top in both windows, as
given in the table below (``scripts/compare_power.py`` on the sign-off
command's power runs). The difference is in the clock power and the
switching power of the signal nets: the new and moved wires lie beside clock
wires, and the flow's extraction gives the 793 clock nets 9.6 fF more in all,
at unchanged clock wiring.

=============== ============ ============ ==========
Window          Release 1.1  Run E7       Change
=============== ============ ============ ==========
capture         144.3041 mW  144.3078 mW  +3.6 uW
idle            119.2548 mW  119.2563 mW  +1.6 uW
=============== ============ ============ ==========

The target of no more power than release 1.1 in either window is missed
after three rounds (E6, E7 and E8) and stays listed.

3.4 SLVT cells
--------------

The start holds 3,387 SLVT cells of 30,044. The ECO added none and removed
none. Where release 1.1's SLVT cells sit, by path group, is traced in
``slvt_trace.rst``.

4 Run E6
========

E6 copied 58 gates of the new cones and 8 repair buffers and removed 15
gates. Its round timing, in ps, is given in the table below. The start and
the edited layout use release 1.1's extraction, with estimates on the new
nets, and the global route estimates every net.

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
unchanged. The whole sign-off run of E6 passed every check but the two of
the 'tool:' rows and ``record``, which had no rows yet, with 30 of 30 and 19
of 20 mutants caught (survivor 101, release 1.1's, ``mutant_survivors.rst``
section 2.1).

5 Clean Runs
============

The rounds of the clean runs are recorded in ``release_1_2.rst``.
