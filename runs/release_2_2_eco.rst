===============================================
Release 2.2 ECO Rounds on Release 2.1's Top
===============================================

The ECO lays MARKED (POD_STATE bit 4) and REVISION (0x0004) into release
2.1's final top from its spare cells (Specification, section 12). Every round
below ran on the development build, whose routed DEFs equal those of clean
run C9 (``make check-release-2-1``), with ``THREADS=8``. The round is judged at
the incremental global route, with global-route estimates on every net, before
the detailed route. The figures of the start are given both from its
extraction and from its own global routes, and only the second compares with
a round.

1 Slack into the Joined Bits
============================

``make eco-paths`` read release 2.1's worst slack into ``access_rdata[4]``
and ``access_rdata[0]`` from each startpoint at both grades before the
structure was chosen (``build/eco/paths_base_*.txt``). The worst are the ring
node's frame bits under the 800 ps crossing bound, the same at both grades.

.. list-table:: Release 2.1, extracted, in ps
   :header-rows: 1

   * - End
     - Worst setup at SS, from
     - Setup slack
     - Worst hold at FF
   * - ``access_rdata[4]``
     - ``frame[28]`` (address bit 4)
     - +130.0
     - +69.0
   * - ``access_rdata[0]``
     - ``frame[25]`` (address bit 1)
     - +121.6
     - +77.2

The pods' ``cfg_rdata`` reach bit 4 with +221.6 ps at 800 ps and the reset
with +431.0 ps. Each bit's read mux was traced from its D pin: bit 4 takes
``read_enable & data`` in an AO32 whose data input is the read value ahead
of the enable and the reset (0 in bit 4 whenever POD_STATE is read), and bit
0 an AO332 whose output is the read value after the enable. The bit-4 term joins that data input, and the
REVISION term, qualified by the read enable, joins the AO332's output.

2 Rounds
========

.. list-table:: Rounds at global route, 800 ps, SS setup and FF hold in ps
   :header-rows: 1

   * - Round
     - Change
     - Bit 4
     - Bit 0
     - Worst setup
     - Result
   * - R1
     - first round
     - 
     - 
     - 
     - stopped: ODB-0372 on a dont_touch tie net
   * - R2
     - joins by XOR2 (bit 0 in a group 17 um away)
     - +40.0
     - +18.7
     - -3.5
     - joins cost 75 and 86 ps
   * - R3
     - bit 0 by NOR2 and inverter beside its mux
     - +39.9
     - +63.6
     - -3.5
     - bit 0 costs 41 ps
   * - R4
     - bit 4 by NOR2 and inverter
     - +52.1
     - +63.1
     - -3.5
     - kept
   * - R5
     - candidate nets wired on M4 and below first
     - +2.2
     - +53.5
     - -36.1
     - dropped, far nets slow the frame paths

The start's own global routes read +115.1 ps (bit 4), +104.6 ps (bit 0) and
+0.1 ps worst setup (``up_tready``) at SS, and +5.2 ps worst hold at FF. In R4
the joins cost 63 ps (bit 4) and 41.5 ps (bit 0) at global route. The worst
setup of the round, -3.5 ps at global route, is release 2.1's path from
``state[1]`` of pod 0 to an SRAM write-data pin (+4.1 ps at the start's global
route), which the new load on ``state[1]``'s inverted output slows by 7.6 ps.
Every slice register that the MARKED logic reads has only that net in the
wanted polarity. Hold at FF kept +5.2 ps, and every new path has at least
+30 ps of hold. The round uses 56 spare cells in six groups and adds, removes,
moves and resizes no cell.

3 Detailed Route
================

The changed nets were routed in a session of their own on a DEF in which every
other net is special wiring, so the router cannot move it. Five attempts
preceded the kept one (D6).

.. list-table:: Detailed routes of R4
   :header-rows: 1

   * - Route
     - Tapped nets (54)
     - Result
   * - D1
     - held special under their own name, new pins in NETS
     - the router leaves nets with special wiring open (DRT-9828)
   * - D2
     - regular with their old wiring
     - routed anew on M4 and below, 16 nets lose wiring on M5 to M7
   * - D3
     - branch from the driver, old wiring left out
     - two shorts between tapped nets (RCX-0577)
   * - D4
     - branch, old wiring held under another name
     - no access point at a driver covered by its own wiring (DRT-0073)
   * - D5
     - as D4, shapes reaching into the driver's box left out
     - one short between tapped nets, four extraction faults
   * - D6
     - 38 nets wired on M4 and below routed anew on M4 and below, 16 nets
       wired higher keep their wiring and gain a branch, held under
       another name less the shapes inside the driver's box
     - 0 violations between real nets, clean extraction, kept

The router's last report of D6 lists 142 violations, each between a tapped
net's branch and its own held wiring under the other name, which is the same
net once the wiring is spliced back. The final extraction found no short, and
the sign-off's routing, DRC and LVS checks pass (section 4). The splice writes
the two M3 patch rectangles that release 2.1's top repeats (nets ``_15322_``
and ``net23534``) once. Both repeats are already in the database that release
2.1's detailed route wrote (``5_2_route.odb``, read back to DEF), each a
patch at a via written twice at the same point, so they come from the
router's own patching and not from fill, the final report or the GDS merge.
``make check-gds-cells-eco`` passes on release 2.2's GDS.

A repeat of the whole stage (``make eco THREADS=8``, from the copies of
release 2.1's top onwards) wrote the same ``6_final.def`` (SHA-256
``4401ffa3...``) and the same list of used spares.

4 Release 2.2 on the Development Build
======================================

The development sign-off runs of both ECO configurations and the project's
checks on release 2.2 gave the following. These figures are from the
development build and not from a clean run.

.. list-table:: Development checks of release 2.2
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-masks``
     - PASS: M1 to M4 and V1 to V3 changed, every other layer, the pods and
       the 610,916 top placements unchanged (1,642 router via placements
       added, 386 removed), changed area 7.9 um2 M2, 12.9 um2 M3, 9.7 um2 M4
   * - ``make check-spares-eco``
     - PASS with the 56 used spares listed
   * - sign-off ``equiv``, ``rtl``
     - PASS at both grades against the patched RTL and its synthesis
   * - sign-off ``slack``
     - PASS at both grades
   * - sign-off ``frozen``
     - base layers, pins, pin order, outline, ports and clock tree kept
   * - flat timing
     - setup +18.3 ps at both grades (``frame[28]`` to ``access_rdata[2]``
       under the 800 ps crossing bound, +40.0 in release 2.1), hold +0.9 ps
   * - ``make prove-eco``
     - first not proved: the equivalence checker ended undecided, finding no
       pairing of registers, with the used spare flops among the registers
       left without a partner; naming the resets and the
       settled mode changed nothing. Proved (exit 0) once the four MARKED
       flops take their register names in a copy for the proof (section 5)
   * - flat path groups
     - pass with a group added for the ring requests into the read data
       (``request_seen`` to ``access_rdata[8]``, +39.7 ps at 800 ps)
   * - scan shift, GDS cells, abutted pins, pin order, top floorplan,
       flat clocks, lane skew
     - pass (20 chains, 2,936 cycles; lane skew -12.7 ps at FF)

Both development sign-off runs (``build/signoff/ribble_sce_eco`` and
``ribble_sce_1250_eco``) end SIGNOFF FAIL. Besides the two ``tool:`` rows of
release 2.1's top, which appear with the same reports, two checks fail that
the clean run settles: ``levels`` reads the development build's pod runs,
which were not repeated for release 2.1's last layout, and ``record`` compares
with release 1.2's figures under the same configuration names. The full runs
were made before the frozen layers were corrected, and ``frozen`` passed 16
of 16 items in runs of its own (``--only frozen,goals``).

.. list-table:: Development sign-off of the top, release 2.1 (C9) against release 2.2
   :header-rows: 1

   * - Figure
     - 1,062.5 MHz, 2.1
     - 1,062.5 MHz, 2.2
     - 1,250 MHz, 2.1
     - 1,250 MHz, 2.2
   * - Setup slack at SS (ps)
     - +54.9
     - +34.1
     - +20.0
     - +19.4
   * - Hold slack at FF (ps)
     - +1.8
     - +2.2
     - +1.8
     - +2.2
   * - Shift setup at WC (ps)
     - +521.3
     - +521.2
     - +521.3
     - +521.2
   * - Wire length (um)
     - 485,556
     - 486,860
     - 485,556
     - 486,860
   * - Block power, capture (mW)
     - 145.58
     - 145.59
     - 148.87
     - 148.88
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - 
     - 0, 0, 0, 0
   * - Nets rerouted
     - 
     - 120
     - 
     - 120

Mutants, gate-level simulation, coverage, DRC, LVS, routing, power and drop
pass in both runs. The testbench's eleven runs took 45 s and 48 s there, with
other runs on the machine, and 50 s alone at 1,250 MHz, where release 2.1's
took 45 s back to back on the same machine (37.0 s in run C10). Release 2.2's
cases add 65,604 core cycles at 800 ps, most in the triggers run (67,590 to
102,497). Its two sweeps then took three trials each instead of six, each
command at one core-clock phase, with shorter waits, which cut the added
cycles to 55,493 (triggers 93,622) with every case kept. The same eight
faults of the MARKED logic (no ``!stop``, no ``!trigger_slot0``, ``running``
for ``armed``, ungated marks, no clear by ARM, by CONFIG or by reset, a clear
by STOP) each still fail the same cases. Timed back to back, the sign-off's
bench took 43 s for release 2.1 and 48 s for release 2.2, within the
machine's spread, so the runs stay over the 40 s.

The flat setup margin fell from +40.0 ps to +18.3 ps at 1,062.5 MHz on the
crossing from address bit 4 into the read data: the tapped copy of that bit
is routed anew on M4 with a load more. At 1,250 MHz the release 2.1 worst,
+20.1 ps on ``up_tready``, is unchanged and the crossing path is now the worst.

5 Equivalence of the ECO'd Netlist
==================================

The equivalence checker pairs the registers of the netlist with those of the
reference through the synthesis stages given as hints. The four spare flops
that hold MARKED keep their spare names in the layout, and the reference
names them ``g_acquisition[k].u_acquisition.marked``. Three runs on the
development build, each against the patched RTL with 4 threads:

.. list-table:: Proof of the ECO'd top
   :header-rows: 1

   * - Netlist
     - Hints
     - Verdict
   * - ECO'd ``6_final.v`` as laid out
     - release 2.1's synthesis stages (the first ``make prove-eco``)
     - undecided (exit status 2): no pairing of registers found
   * - ECO'd ``6_final.v`` as laid out
     - stages of the patched RTL's synthesis (``make eco-synth``)
     - undecided (exit status 2), for the same reason
   * - copy with the four MARKED spare flops renamed to the synthesis's
       ``g_acquisition[k].u_acquisition.marked$_SDFFE_PP0P_``
     - stages of the patched RTL's synthesis
     - equal (exit status 0), with registers free, scan_en held at 0, the
       control rule off and 36 boxes compared at their pins; the checker's
       lines stand in ``tools/logs/prove_eco.txt``

``make prove-eco`` now writes that copy with ``scripts/eco_prove_names.py``,
which takes the flops and their functions from the ECO stage's list of used
spares ("MARKED of pod k") and the names from the patched RTL's synthesis.
The rename changes no cell, pin or net, so the copy has the netlist's function.
The script fails if a listed flop is not in the netlist once with its cell, if
a register is not found once in the synthesis, if a new name is taken, or if
the count differs from 4; it was seen failing on a used list with one flop
misspelt and on an expected count of 5. A scratch copy of the renamed netlist
whose MARKED flop of pod 0 takes pod 1's next state ended undecided
(exit 2), not with a counterexample, which fails the step as any answer but
exit 0 does.

6 Continuous Integration
========================

``.ci/run`` adds the patched copy, the patched model's tests, the lock,
design and bench checks of both ECO configurations, and the latency and X
check of the patched RTL. From a fresh clone with an empty build folder and an
empty HOME it passed 18 of 18 steps in 1,211 s at eecc762, and in 1,495 s at
448bdf6 while the development sign-off runs shared the machine.

7 Clean Run
===========

Run C11, the clean ``make signoff`` of release 2.2 with ``--record`` at
377b16d, repeated the ECO from release 2.1's rebuilt top with the same routed
DEF (SHA-256 ``4401ffa3...``) and the same used spares, and its sign-off and
checks replace the development figures of section 4 (``release_2_2.rst``).
