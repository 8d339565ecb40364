..
   ===========================================================================
   integration.rst : notes for the chip integration of Ribble-SCE
   ===========================================================================

Ribble-SCE Integration Notes
############################

Ribble-SCE is delivered as one hard block, ``ribble_sce``, with the four pod
partitions placed inside it. This document gives what the chip must provide at
the block's boundary. Ports and registers are in the Ribble-SCE Interface, and
the architecture and budgets are in the Ribble-SCE Specification.

The block comes in two speed grades, with ``core_clk`` at 1,062.5 MHz
(941.2 ps) and at 1,250 MHz (800.0 ps). Both grades use the same layout and
views, and at the boundary they differ only in their constraints. The
measured figures in these notes come from release 2.0's layouts in run C7,
unless a table names another run.

1 Hand-off Views
================

``make handoff`` writes the views of the block from the final layouts of both
levels into ``build/handoff/``, with ``MANIFEST.txt`` listing each file, its
SHA-256 and the target that wrote it. Both levels are built from the RTL with
the constraints at 800 ps, and one set of layout views serves both grades.
Only the stand-alone constraints are written for each grade. The files are
given in the table below.

================================================== ============================================== ==============================
File                                               Content                                        Written by
================================================== ============================================== ==============================
``ribble_sce.gds``                                 block GDS with the four pods merged            ``make finish-top``
``ribble_sce.lef``                                 LEF abstract of the block                      ``make views-top``
``ribble_pod.lef``                                 LEF abstract of the pod                        ``make views-pod``
``ribble_sce_MODE_CORNER.lib``                     block timing model, modes func and shift,      ``make views-top``
                                                   corners slow, typical and fast
``ribble_pod_MODE_CORNER.lib``                     pod timing model, modes func and shift,        ``make views-pod``
                                                   corners slow, typical and fast
``ribble_sce.v``, ``ribble_pod.v``                 final netlists                                 ``make finish-top``,
                                                                                                  ``finish-pod``
``ribble_sce.spef``, ``ribble_pod.spef``           final extraction (one RC set in ASAP7)         ``make finish-top``,
                                                                                                  ``finish-pod``
``ribble_sce_GRADE_MODE_CORNER.sdc``               stand-alone constraints, grades 1062 and       ``make handoff-sdc``
                                                   1250, modes func and shift, corners slow,
                                                   typical and fast
``ribble_sce_spares.csv``                           spare-cell map of the top (section 10)         ``make spare-map-top``
``ribble_pod_spares.csv``                           spare-cell map of the pod (section 10)         ``make spare-map-pod``
``checks/``                                        slack of the written SDCs read back, pods in   ``make handoff-check``
                                                   the merged GDS, its standard cells against
                                                   the kit's GDS
================================================== ============================================== ==============================

Each Liberty view is written in a session with one corner loaded, from a copy
of the SDC without its driving cells, so that no view carries another corner's
clock-to-output or the input driver's delay. The views give delays and checks
at the pins, which do not depend on the core period, so they serve both grades.
The top's views of mode shift, like its shift sign-off, read the pod's shift
views, so they hold the checks of the pods' ``scan_in``, ``scan_en``, lane and
``fwd_rst_n`` pins against ``scan_clk``. The top's shift views of release 1.0
were written from the pod's func views and lack those checks
(``runs/top_shift_views.rst``). The flat timing check covers shift across the
hierarchy.

The stand-alone SDC of each grade, mode and corner is written with
``write_sdc`` from a timing session of the final layout at that corner, which
reads ``constraints/ribble_sce.sdc`` at the grade's core period as the sign-off
does, so it holds no sourced file, environment variable or Tcl control. There
is one for each corner because the committed constraints count the port budgets
of the sequencer, upload and ring ports from the mean arrival of the clock at
the registers, which differs between corners; the budgets of each file are
those of its corner. Its banner names the command. ``make handoff`` reads each
back in a fresh session on the hand-off netlist and extraction at its own
corner and fails when its worst slack differs by more than 0.5 ps from that of
the committed constraints at the same grade. Releases 1.0 and 1.1 handed off
one SDC for each mode, written at the slow corner, and release 1.2 one for each
mode and corner at its single grade. The committed constraints in
``constraints/`` stay the source.

The hand-off SDC for each grade and mode is given in the table below.
``CORNER`` is ``slow``, ``typical`` or ``fast``, and each file is read at that
corner with the block's Liberty views of the same mode and corner.

============ ========= ===================================== ======================================
Grade        Period    Mode func                             Mode shift
============ ========= ===================================== ======================================
1,062.5 MHz  941.2 ps  ``ribble_sce_1062_func_CORNER.sdc``   ``ribble_sce_1062_shift_CORNER.sdc``
1,250 MHz    800.0 ps  ``ribble_sce_1250_func_CORNER.sdc``   ``ribble_sce_1250_shift_CORNER.sdc``
============ ========= ===================================== ======================================

Mode shift times ``scan_clk`` alone, so its constraints hold the same clocks
and budgets in both grades.

The SRAM cells in the GDS are the kit's empty placeholders (``fakeram``), so
the chip must merge the real SRAM layout. The SRAM's Liberty view holds one
operating condition (TT, 0.7 V, 25 C) and is used at every corner, with the
constraints' 10% derate on its own delays and none on its setup and hold
checks. The figures that rest on it are estimates, marked [1]_ in these notes,
and the chip must time the SRAM interface again with the real SRAM's views at
each corner.

.. [1] Estimate on the SRAM's typical-only Liberty view.

2 Clocks and Timing at the Boundary
===================================

* ``core_clk`` runs at 941.2 ps in the 1,062.5 MHz grade and at 800.0 ps in
  the 1,250 MHz grade, and every other clock is the same in both grades.
* ``core_clk`` enters at the north edge centre. The block's insertion is at most
  590 ps to every sink at SS, SRAM clock pins included, so the chip tree can
  balance the block with the trigger sequencer and the memory controller.
* ``fwd_clk0`` to ``fwd_clk3`` come from the pod front ends on the south edge,
  each inside its pod's span, together with its 34 lanes. Data must be valid
  from 220 ps before to 220 ps after each forwarded edge at the block pins, with
  a duty cycle of 45 to 55%. The block's lane pins lie at the die edge, and no
  top-level wire is added to a lane.
* ``ring_clk`` and ``scan_clk`` enter on the west edge.
* The output budgets assume a load of 10 fF, and the input budgets a driver of
  ``BUFx4_ASAP7_75t_L``. ``seq_*`` use 50% (inputs) and 55% (outputs) of the
  core period, ``up_*`` 40% and 45%, and ``ring_*`` 40% of the ring period, in
  both grades. The Specification, section 10.2, gives them in ps.

The clock insertion of the final layouts, from each clock pin to the clock
pins of its sinks, is given in the table below for the chip's tree balancing.
The core and forwarded figures come from the flat clock check
(``make flat-clocks``), the ring and scan figures from the top's sign-off run,
which gives the mean over the registers at the ports.

==================================== ============== ============== =============
Clock and sinks                      SS (ps)        FF (ps)        Sinks
==================================== ============== ============== =============
``core_clk``, top registers          445.3 - 470.6  269.2 - 292.0  5,155
``core_clk``, pod registers          446.6 - 471.7  272.0 - 286.4  4 x 3,293
``core_clk``, SRAM clock pins [1]_   382.0 - 404.0  237.7 - 251.8  32
``fwd_clkk``, pod k registers        250.2 - 262.2  145.7 - 155.2  1,214 per pod
``ring_clk``, ring node              565.8 (mean)   340.1 (mean)   at ports
``scan_clk``, every register         481.3 (mean)   304.7 (mean)   at ports
==================================== ============== ============== =============

The figures are those of run C7 (``make flat-clocks`` and ``make clocks-top``),
which do not depend on the grade. The scan figures are those of mode shift at
WC and BC in run C3 (release 1.1) and were not read again.

Each SRAM's clock pin is driven by a clock gate of its own, an
``ICGx8DC_ASAP7_75t_L`` placed by the layout flow in place of the wrapper's
``ICGx1``. The gate opens in the cycle of a write (the pair's P5 write flag)
or a read (the pair's read enable), and its test enable is ``scan_en``. The
SRAM's ``ce_in`` and ``we_in`` are unchanged, so an SRAM behaves as before in
every cycle in which it is accessed. At most eight SRAMs take a clock edge in
a cycle of full capture, and none at idle. The SRAM clock pins are reached
ahead of their pair's registers on purpose, so that their input hold is met
with few delay cells: the lead is at least 26.9 ps at FF, 52.3 ps at SS for
the same SRAM [1]_ (``make clocks-top`` in run C7), against at least 20 ps at
FF in the specification. The insertion to the SRAM clock pins includes the
gate.

3 Trigger Sequencer
===================

The block drives 144 term-hit bits on ``seq_hit``, since each pod evaluates
``N_TERMS`` = 16 pattern terms and 2 range terms for each of its two slots.
The bit order is given in the table below, for pod k (0 to 3), slot s (0 for
the state of the rising edge, 1 for the falling edge) and term t.

=============================== ===============================================
Bits                            Content
=============================== ===============================================
``seq_hit[36k + 18s + t]``      pattern term t of slot s of pod k, t = 0 to 15
``seq_hit[36k + 18s + 16]``     range term 0 of slot s of pod k
``seq_hit[36k + 18s + 17]``     range term 1 of slot s of pod k
=============================== ===============================================

The trigger sequencer was planned for 12 pattern terms, so 14 bits per slot
and a bus of 4 x 2 x 14 = 112 bits. At 16 terms the bus is 144 bits, each
pod's field is 36 bits instead of 28, and the range terms move from bits 12
and 13 of a slot to bits 16 and 17. The sequencer's input port, its term
selection and its pin budget across the north edge must follow. The marks on
``seq_mark[7:0]`` are unchanged.


The sequencer must answer the hits of each pair with its marks exactly
``MARK_DELAY`` = 2 core cycles later (Interface, section 9.3), one mark bit per
slot on ``seq_mark[2k+s]``. The trigger address that the block latches is the
store index of the first record kept at or after the marked state, so the
sequencer's trigger point sits at a fixed offset from it. The latency from
FIFO output to SRAM write is 6 core cycles for every record in both grades, as
in earlier releases, against the 7 that the specification allows. A forced
trigger from the ring (section 5) triggers a pod without a mark, and the
sequencer is not told of it.

4 Probe Front Ends
==================

The front end forwards the target's clock as it is. No trailing cycle is needed
after a burst: states that wait in the capture flops when the clock stops reach
the store within about 30 core cycles (Specification, section 2.3). The
forwarded clock may stop at any time, also during its reset.

5 Configuration Ring
====================

The block is one node of the register ring, with the address 0x5C in byte 0
of each eight-byte frame. Bytes 2 and 3 give the register address: the top's
registers from 0x0000, its per-pod status at 0x0100 + 0x10k, and pod k's
configuration register ``a`` at 0x1000 + 0x100k + a (Interface, sections 11.2
and 11.3). A frame for another address, or one whose
done bit is set, passes the node unchanged. A frame for this node returns with
the done bit set, and for a read with the register's value in bytes 4 to 7.
The ring master must keep one frame in flight and wait for it to return before
it sends the next, because bytes that arrive while the node holds a frame are
discarded.

Releases 1.2 and 2.0 have a forced trigger. A write of COMMAND (0x0002) with
OP ([3:2]) 0 and TRIGGER ([4]) set forces a trigger on pod POD ([1:0]) while
that pod is ARMED, as a mark on a skipped state would, so the pod's next
record becomes the trigger record. The pending trigger is set about 24 core
cycles at 1,062.5 MHz, or about 28 at 1,250 MHz, after the frame's last byte
is taken from ``ring_in_data``, within the window that the Interface, section
9.4, gives. A forced trigger of a pod that is STOPPED, TRIGGERED or inactive
has no effect and sets no status bit. Release 1.1 lacks the command, and there
a write of COMMAND with OP 0 has no effect whatever bit 4 holds. All releases
read the same ID, so the chip's software must know which release it drives.
Release 1.2 laid the command into release 1.1's routed top by an ECO, and
release 2.0 builds it from the RTL (Specification, section 3.5).

6 Power
=======

The block's power at TT in both grades is given in the table below, during
sustained capture (all four pods at 800 MHz DDR, every state stored, random
lanes) and at idle (core and ring clocks running, no forwarded clock, ring
frame or upload). The SRAMs are given by their Liberty view and at 3 mW each,
as the specification's power budget takes them.

=============================== ============ ============ ============ ============
Part (mW)                       Capture,     Idle,        Capture,     Idle,
                                1,062.5 MHz  1,062.5 MHz  1,250 MHz    1,250 MHz
=============================== ============ ============ ============ ============
Each pod                        4.59         0.44         4.95         0.51
Top's own cells                 9.23         1.62         10.93        1.88
32 SRAMs, Liberty view [1]_     21.46        4.13         21.54        4.13
32 SRAMs, at 3 mW each          96.0         96.0         96.0         96.0
=============================== ============ ============ ============ ============

The figures are those of run C7 and of ``make power-idle`` in C7's clone. The
SRAMs' Liberty view counts an energy for each clock edge, and the SRAM clock
gates pass an edge only in a cycle that accesses the SRAM, so at idle the
SRAMs draw their leakage alone. The drop analysis still counts each SRAM at
3 mW, the specification's power budget, which is above the Liberty figure in
every window. The average over the whole workload run was not measured.

The block's supplies are fed from an array of 81 VDD and 81 VSS bumps on M9,
in a checkerboard of 20 um, so the bumps of each rail are 40 um apart, with
12 um pads, over the whole die with the pods. The grid is an M8 and M9
mesh of 1.6 um straps at 10 um pitch, which reaches the pods' M6 straps
through M7 and the SRAMs' M4 pins through M5. The static drop limit of 3% per rail is shared as
2.5% in the top and 0.5% in each pod.

7 Resets
========

Each reset input is asynchronous and active low, and is released inside the
block through a reset synchronizer in each domain that it clears. The chip
must hold each reset for at least the length given in the table below.

================ =============================================================
Reset            Minimum length
================ =============================================================
``core_rst_n``   4 ``core_clk`` cycles and 4 ``ring_clk`` cycles, clocks running
``ring_rst_n``   4 ``ring_clk`` cycles
``fwd_rst_nk``   4 ``fwd_clkk`` cycles while the forwarded clock runs,
                 and at least 4 ``core_clk`` cycles
================ =============================================================

At power-up all six resets are asserted together, and ``core_rst_n`` and
``ring_rst_n`` are released once ``core_clk`` and ``ring_clk`` have run for
their lengths. A forwarded reset may be released while its forwarded clock
is stopped, and no stale state then reaches the core. The pod's write side
captures from the third rising edge of ``fwd_clkk`` after ``fwd_rst_nk`` and
``core_rst_n`` have both ended, and the states of earlier edges are dropped.
The first ring byte or upload ready may come in the cycle after a release.
What each reset clears alone is given in the Interface, section 12.

8 Test
======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``.
Chains 4k to 4k+3 run through pod k and chains 16 to 19 through the top's own
logic. The chain lengths of the final layouts are given in the table below.

=============================== ============== =================================
Chains                          Flops each     Order
=============================== ============== =================================
0 to 15 (four in each pod)      1,136 to 1,137 falling-edge flops first
16 to 19                        1,335 to 1,336 falling-edge flops first
=============================== ============== =================================

Within that order, each chain is stitched again along the leaves of the clock
tree once the tree is built, so that most scan links join two flops of one
leaf. Chains 0 to 2 of each pod hold 1,136 flops and chain 3 holds 1,137,
and chains 16 to 18 hold 1,335 and chain 19 1,336 (run C14). The spare flops of section 10 are links of these chains.

With ``test_mode`` high, ``scan_clk`` (10 ns) clocks every register of the
core and ring trees, and each pod clocks its forwarded domain from its
``core_clk`` port, so one scan clock reaches every chain. ``scan_en`` selects
the shift path and the clock gates' test enable. Both are 0 in functional
operation. In mode shift the tester must apply ``scan_en``, ``scan_in`` and
every other data input at most 20% of the scan period (2 ns) after the rising
edge of ``scan_clk`` and hold them for at least 10% (1 ns) after it, so that
``scan_en`` reaches the pods' falling-edge flops within half a period through
both levels' trees. ``scan_out`` is valid at most 60% of the period (6 ns)
after the rising edge, which leaves 40% to the tester.
The reset synchronizers are outside the chains, and the scan flops have no
asynchronous reset, so the resets do not act on the shift path.

9 Pod Pin Order
===============

The pod's south-edge pins lie on M5 in the front end's lane order, 1.968 um
apart, as the table below gives with the centre of each pin from the pod's
west edge (read from the routed pod's DEF). The top's pins ``podk_lane``,
``fwd_clkk`` and ``fwd_rst_nk`` lie at the same x plus the pod's offset in
the die, on the die's south edge.

============================== ======================= ======================
Pins, west to east             Slot                    Centre x (um)
============================== ======================= ======================
``lane[0]`` to ``lane[16]``    0 to 16                 5.628 + 1.968 slot
``fwd_clk``                    17                      39.084
``fwd_rst_n``                  18                      41.052
``lane[17]`` to ``lane[33]``   19 to 35                5.628 + 1.968 slot
============================== ======================= ======================

All other pod pins lie on its north edge, with ``core_clk`` in the middle.

10 Spare Cells and Metal-Only Changes
=====================================

Both levels hold spare groups in their base layers (Ribble-SCE
Specification, section 11), 21 in the pod and 42 at the top. The hand-off
lists every spare cell in ``ribble_pod_spares.csv`` and
``ribble_sce_spares.csv``, written from the final databases, with the
columns given in the table below.

=================== ===========================================================
Column              Content
=================== ===========================================================
instance, cell      instance name (``spare_<domain>_g<NN>_<kind><k>``) and master
function, group     inverter, NAND2, NOR2, AOI22, OAI21, XOR2, buffer, scan flop,
                    tie low or tie high, and the group
x, y                lower-left corner and centre in um, in the level's own
                    coordinates, and the orientation
clock, domain       flops only, the leaf net at CLK and its clock
chain, position     flops only, the scan chain by its ``scan_in`` index and the
                    position in it, 1 next to ``scan_in``
tie net             gates only, the group's tie net on the inputs
=================== ===========================================================

A metal-only change may alter the layers given in the table below. The cells,
fill included, stay where they are, and so do the supply grid, the pins and
the pod's abstract.

======= ===================================== ===========================================
Level   May change                            Must not change
======= ===================================== ===========================================
Pod     signal wires on M1 to M6, V0 to V5    M1 rails, M5 and M6 straps, the pins
Top     signal wires on M1 to M7, V0 to V6    M1 rails, the M5 and M7 joins to the SRAMs
                                              and pods, the M8 and M9 mesh, the pins
======= ===================================== ===========================================

A change takes the nearest group of the right domain from the map. A gate is
used by cutting its inputs from the tie net and joining them to the
functional nets, and by joining its output to the load. A flop is used by
cutting D from the tie-low and joining it to the new logic. Its clock, SE
and scan links stay, so the chains keep their length and order and the scan
patterns change only in the captured value of that flop. The flop has QN
only, so a true output takes an inverter of the group. The routed database
is then changed by an incremental route of the touched nets, and the level
is signed off again with its timing views and, for the pod, a new abstract.
The cost of a spare gate in a path is about 44, 66 and 89 ps at SS for a
group 10, 20 and 30 um away, and the Specification, section 11.3, tells for
each path group at which distance a one-gate fix still fits at either grade.
A fix of the FIFO's entry registers or of the capture row has no spare flop
within reach and needs new base layers.


11 Revision and Trigger Source
==============================

From release 2.2, the block has the register REVISION at 0x0004 and a MARKED
bit in each pod's POD_STATE register (Interface, sections 9.5 and 11.2).
Release 2.2 is a metal-only change of release 2.1's routed top
(Specification, section 12), so a die built on release 2.1's base layers can
be either release, as its metal masks decide. Both releases read the same ID.
What each release reads in the new places is given in the table below.

======================= ================ ===================== ==================
Release                 REVISION         POD_STATE bit 4       Base layers
======================= ================ ===================== ==================
2.0 and earlier         0 (unused)       0 (reserved)          not release 2.1's
2.1                     0 (unused)       0 (reserved)          release 2.1's
2.2                     1                MARKED                release 2.1's
2.3                     1                MARKED                its own top, release
                                                               2.1's pods
======================= ================ ===================== ==================

The chip's software reads REVISION once after the core reset. A value of 1
means release 2.2 or 2.3, which the chip tells apart by its own records
(Specification, section 13). On release 2.2 an ARM whose access cycle falls
in the first three cycles after a post-trigger stop stores records of the
previous acquisition, so software re-arms a pod there only after it has read
the pod STOPPED, not by retrying ARM while it is refused. A value of 0 means release 2.1 or earlier, which the
software tells apart by other means, as before. On such a die bit 4 of
POD_STATE reads 0 in every state, so the software must not take MARKED 0 as
a forced trigger there.

On release 2.2 the software reads TRIGGERED with MARKED to tell a trigger of
the sequencer from a forced trigger alone. When TRIGGERED is 1, MARKED 1
means that a mark of the sequencer made the trigger record, and MARKED 0
means a forced trigger alone, with one exception. A mark on the pair in P5 in
the core cycle in which STOP acts still writes the trigger record and sets
TRIGGERED but leaves MARKED at 0. Software that has both forced a trigger and
sent STOP to a pod therefore cannot tell from TRIGGERED 1 and MARKED 0 which
of the two made the record. While the pod is ARMED, MARKED 1 with TRIGGERED 0
means that the sequencer has marked a state and the mark waits for its
trigger record, the next record that the storage qualifier keeps. If STOP
comes first, the pod stops with MARKED 1, TRIGGERED 0 and no trigger record.
