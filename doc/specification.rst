..
   ===========================================================================
   specification.rst : Ribble-SCE design specification
   ===========================================================================

Ribble-SCE Specification
########################

Ribble-SCE is the state-mode capture engine of a logic analyzer acquisition
ASIC. It serves four 34-lane probe pods. Each pod's front end forwards the
target's clock with 34 lanes (32 data, 2 clock qualifiers) at double data rate,
up to 800 MHz. The engine captures both edges, evaluates trigger terms on every
state, keeps the states that the storage qualifier selects with a count of the
states skipped before each, and writes them as 64-bit records into a store of
32 SRAMs. The host reads the records over a 64-bit AXI4-Stream port, and a
daisy-chained register ring carries the configuration.

The block is built in ASAP7 as two levels: the pod partition ``ribble_pod``,
hardened once and placed four times as ``u_pod0`` to ``u_pod3`` from west to
east, and the top ``ribble_sce``. One layout of each level serves two speed
grades, with the core clock at 1,062.5 MHz and at 1,250 MHz (section 10).
Ports, registers and the behaviour seen at them are given in the Ribble-SCE
Interface. This document gives the architecture, the clocks and resets, the
floorplan and the budgets behind them.

1 Data Flow
===========

The data flow of one pod is given in the table below, from the probe pins to
the store. One pair of states (the rising-edge and the falling-edge sample of
one forwarded clock cycle) moves through each stage per core cycle.

======= ======= ===========================================================
Stage   Level   Work
======= ======= ===========================================================
capture pod     68 capture flops on both edges of ``fwd_clk``, FIFO write
P0      pod     FIFO output register, validity from the qualifier enables
P1      pod     per-channel compare of the pattern terms, range compare in
                16-bit halves, last valid state
P2      pod     term hits gated by validity and registered, driven to
                ``seq_hit`` without a further register
P3      pod     storage qualifier and tagger (the one-cycle loop), record
                assembly
P4      pod     write bus register at the pod's north edge
P5      top     bank-pair input registers beside the SRAM pins, trigger
                flag merged
======= ======= ===========================================================

The SRAM write of a record takes place at the clock edge that ends P5, six
core cycles after the pair was loaded into P0. The specification allows seven,
because the trigger sequencer records the trigger point as a store address at a
fixed offset. The latency is constant: no stage stalls.

1.1 Throughput
--------------

A pod at 800 MHz DDR delivers 1.6 Gstate/s. The core side pops one pair per
core cycle whenever the FIFO holds one, which is 2.125 Gstate/s at 1,062.5 MHz
and 2.5 Gstate/s at 1,250 MHz, so the FIFO drains with at least a third to
spare and never fills while the forwarded clock is slower than the core clock.
The acceptance figure is measured with the forwarded clocks at 99.5% of the
core frequency and every state qualified: each pod must accept at least 1,980
states per 1,000 core cycles with no state lost.

1.2 FIFO Depth
--------------

The 16-entry FIFO is sized by the round trip of its pointers. A pair written at
a forwarded edge is visible to the read side after three core cycles of
synchronizer (2.8 ns at 1,062.5 MHz, 2.4 ns at 1,250 MHz), and the read pointer
returns to the write side after two forwarded cycles (2.5 ns at 800 MHz). At
the fastest forwarded rate about five entries are in flight, so 16 entries
leave room for the phase drift of two free-running clocks and for the held-pair
fetch of section 2.3.

2 Pod Partition
===============

2.1 Capture
-----------

Each lane drives exactly two flops: one clocked on the rising edge and one on
the falling edge of the forwarded tree. These 68 flops form a row under the lane
pins, and the forwarded tree reaches them and the FIFO's write side with its
insertion balanced, so the lane data path is matched to the clock path. The
pair is written into the FIFO at the next rising edge, with all 34 lanes of both
samples and no filtering, because the qualifier enables live in the core domain.

2.2 Validity in the Core Domain
-------------------------------

The clock-qualifier enables and the capture edge selection are applied on the
core side, between the FIFO output and P0, to each state's own samples of lanes
32 and 33. A configuration therefore applies to the states that reach P0 after
it is written, held states fetched after the write included (section 2.3), and
no configuration crosses into the forwarded domain.

2.3 Held-Pair Fetch
-------------------

The FIFO is written only at a rising edge, so the last states of a burst wait
in the capture flops when the target stops its clock. The write side keeps a
toggle that changes at each rising edge and a copy of it that the falling edge
takes, and both cross to the core side through synchronizers. When neither has
changed for 16 core cycles and the FIFO is empty, the core side samples the
waiting flops (held data, stable while the clock is still), waits four cycles,
checks the toggles once more, and then passes the states into P0. A parity bit
in every FIFO entry identifies the later copy of a fetched pair, whose fetched
slots are then discarded. The front end need not send a trailing cycle, and
every captured state reaches the store once.

2.4 FIFO Reset
--------------

A forwarded clock can stop at any time, so the write side may be unable to take
a reset. Both ``fwd_rst_n`` and ``core_rst_n`` enter the write side's reset
synchronizer. The write side's reset state crosses to the core side through a
two-stage synchronizer, and the write pointer through a three-stage one, so the
core never sees a pointer from a new reset before it sees the reset itself.
While the synchronized state shows reset, the read side holds the FIFO empty
with its pointers and its copy of the write pointer at zero, and the fetch logic
cleared, so no stale pointer reaches the read side. The write side's reset
synchronizer clears after the second rising edge of ``fwd_clk`` that follows
the end of both resets, whether the clock ran during them or not. The pair of
that edge is not written, so the states of the first two rising edges and
their falling edges are dropped, and the first state captured is that of the
third rising edge.

2.5 Terms and the Last Valid State
----------------------------------

The pattern terms compare each channel with a value, a mask and an edge
condition. Edge conditions compare against the last valid state, held in a
34-bit register with a flag that reset and arming clear. State 0 is compared
with that register, and state 1 with state 0 when state 0 is valid. Empty and
invalid slots raise no hit, so a bubble neither hides an edge nor causes a
false hit. The range terms compare the 32 data lanes with two bounds in 16-bit
halves: P1 registers the comparison of each half, and P2 combines them.

2.6 Storage Qualifier and Tagger
--------------------------------

The storage decision and the tag update close in one core cycle for both states
of a pair, because a kept state 0 clears the count that state 1 adds to. The
count compare, the increments by one and two, and the saturation flags are
computed one cycle ahead from registered values, so only two 2:1 selects lie in
series on the 24-bit count register.

3 Top Level
===========

3.1 State Store
---------------

The store holds 16 bank pairs of two 256 x 64 SRAMs. A record's store index
selects its pair, its SRAM and its address as the Interface, section 9, gives,
so the two records of one cycle always land in different SRAMs and a pair takes
two writes per cycle. Each pair has its input registers (P5), its read
registers and its hold buffers in a 10 um channel between its two SRAMs. In
mode x1 a pod's write bus runs straight north into its own column. In modes x2
and x4 it crosses columns through the band between the pods and the south row
and through the channel between the rows. The store index and the pair select
are computed from the pod's write index register, so the path from a pod's P4
register to a pair's P5 register is a select and a wire.

Each SRAM has a clock gate of its own, enabled by its pair's P5 write flag or
read enable. Both are registers, and together they cover every cycle in which
``ce_in`` can be high, so an SRAM takes a clock edge only in a cycle that may
access it. ``running``, ``allow_slot1`` and the marks, which cross the SRAM
field from the acquisition slices, still reach only ``ce_in`` and ``we_in``,
because a gate enable is needed a clock lead earlier than the SRAM's own pins.
The gate is the kit's ``ICGx1`` in the RTL and is swapped for ``ICGx8DC`` in
the layout, which drives the SRAM's 25 fF clock pin with an edge of about 30 ps
at TT.

3.2 Trigger Merge
-----------------

``MARK_DELAY`` is 2 cycles, the least that the port budgets allow. The hits
leave P2 with 55% of the cycle for their output delay, the sequencer answers two
cycles later with 50% for the input delay, and the top registers the mark at
its north edge at the edge that moves the pair from P4 to P5. The mark then
acts in P5 on the SRAM's write enable and data bit 63, a short path from the
mark register across the SRAM field.

Only pairs that sampled ``cfg_run`` high after the ARM make records or marks,
because each acquisition slice gates the records that enter P5 and the marks
in P5 with its own delayed copy of ``cfg_run``, which ARM clears. An ARM in the
cycle after a post-trigger stop therefore leaves out the previous
acquisition's pairs that are still in P1 to P4.

3.3 Upload
----------

The upload master reads one record per core cycle from the uploaded pod's
pairs, through the pairs' read registers and a select into a small output
FIFO, and issues a read only when the FIFO has room for it, so back-pressure on
``up_tready`` never loses a record.

3.4 Configuration Ring Node
---------------------------

The ring node receives a whole frame in the ring domain, and a frame for this
node crosses to the core domain as held fields qualified by a synchronized
request toggle. The core side carries out the access and returns an
acknowledge toggle with the read data held. A read of a pod register holds
``cfg_addr`` for three cycles before it samples ``cfg_rdata``. A byte is
dropped as it enters the node's two-cycle input delay while the node holds a
frame or sends one (``ring_out_valid`` high). Bytes that arrive while bytes 5
to 7 of a frame leave, which would otherwise reach the frame sequence after it
has returned to receiving, are therefore discarded like the others.

3.5 Forced Trigger
------------------

The forced trigger (Interface, section 9.4) is part of the RTL. The register
file decodes ``force_trigger[3:0]`` combinationally in the cycle of the
access, from a write of COMMAND with OP 0 and bit 4 set, for the pod in bits
[1:0]. Each acquisition slice ORs its bit into the next value of its
pending-trigger flag, in the branch taken only while ARMED and after the ARM,
STOP and trigger branches, so a forced trigger in a cycle with a trigger record
in P5 is dropped. The command adds no register and no status bit.

Release 1.1 lacks the command. Release 1.2 added it by an ECO on release 1.1's
routed top, from a patch to a copy of the RTL. Release 2.0 carries it in the
RTL and builds it from synthesis with the rest of the block.

The window at the ports follows from the steps given in the table below, in
zero-delay terms. E0 is the ``ring_clk`` edge that takes byte 7 of the frame
from the port, Tr the ``ring_clk`` period and Tc the ``core_clk`` period.

============================================= ==================================
Step                                          Edge
============================================= ==================================
byte 7 enters the node's two-byte input delay E0
byte 7 leaves the input delay, frame complete E0 + Tr
request toggle changes, byte 7 held           E0 + 2 Tr
first synchronizer stage takes the toggle     c1, the first core edge after
                                              E0 + 2 Tr
second stage; the access and the decoded      c2 = c1 + Tc
``force_trigger`` are valid
pending trigger set                           c3 = c1 + 2 Tc
============================================= ==================================

c1 lies in (E0 + 2 Tr, E0 + 2 Tr + Tc], so c3 lies in
(E0 + 2 Tr + 2 Tc, E0 + 2 Tr + 3 Tc]. One core period more allows for a first
stage that resolves a cycle late in silicon, which gives the upper bound
E0 + 2 Tr + 4 Tc. With ``ring_clk`` at 10 ns, 2 Tr is 21.25 core periods at
1,062.5 MHz and 25 core periods at 1,250 MHz, so the window is 23.25 to 25.25
core cycles after E0 in the first grade and 27 to 29 in the second. The edges are those at the ports:
the window holds while the toggle, with the ring tree's insertion less the core
tree's, reaches the first stage less than one core period after the ring edge
that launches it. The trigger merge in P5 reads the pending flag, so the
trigger record is the first record in P5 in a cycle after the edge that sets
it, unless a marked record comes first.

4 Clocks
========

The clocks are given in the table below with their SDC names. The period of
``core_clk`` depends on the speed grade (section 10), and every other clock is
the same in both grades. The setup uncertainty is 3% of each period and the
hold uncertainty 8 ps.

================== ============ ============================ ======================
Clock              Period       Source                       Sinks
================== ============ ============================ ======================
``core_clk``       941.2 ps at  top pin, north edge centre   pods' core side, top,
                   1,062.5 MHz,                              32 SRAMs
                   800.0 ps at
                   1,250 MHz
``fwd_clk0`` to 3  1,250 ps     pod pin, south edge          capture, FIFO write
                                                             side of one pod
``ring_clk``       10 ns        top pin, west edge           ring node
``scan_clk``       10 ns        top pin, west edge           every register in
                                                             mode shift
================== ============ ============================ ======================

In the pod the forwarded clock is ``fwd_clk`` and the core clock
``core_clk``. The four kinds of clock are asynchronous to each other. Every
crossing is a synchronizer, a Gray pointer, or held data qualified by a
synchronized handshake, and its delay is bounded by ``set_max_delay
-ignore_clock_latency`` of 800 ps (0.8 ns) in both grades, with
``set_false_path -hold``. Section 10.4 gives the reason for the bound. No
clock groups are used.

4.1 Modes
---------

The modes are ``func`` and ``shift``. In mode ``shift`` the top selects
``scan_clk`` into the roots of the core tree and the ring tree with
``test_mode``, and each pod selects its ``core_clk`` port into its forwarded
tree, so the pod's constraints name the clock on its ``core_clk`` port
``scan_clk`` in that mode.

4.2 Probe Lane Timing
---------------------

Data is valid from 220 ps before to 220 ps after each forwarded edge at the
pins, with a duty cycle of 45 to 55%. Against the opposite edge of a 50%
waveform (625 ps away at 800 MHz) the input delay is 220 ps at minimum and
625 - 220 = 405 ps at maximum, on both edges. The duty cycle is added as setup
uncertainty only to paths between opposite edges inside the pod (62.5 ps at
5% of the period), never to the lanes. For each of the 136 lanes the data
pin-to-flop delay minus the clock pin-to-flop latency must stay within
plus or minus 60 ps at SS and at FF. The forwarded tree reaches its sinks with
at most 350 ps of insertion.

4.3 Core Clock Tree
-------------------

The core tree runs from the pin at the north edge centre down the middle of the
SRAM field to an H-tree that reaches the four pods' ``core_clk`` pins and the
sixteen pair channels. The budgets are given in the table below.

============================== ========= ====================================
Item                           Budget    Derivation
============================== ========= ====================================
Insertion, every sink          590 ps    specification, SRAM clock pins too
Top trunk to pod pin           250 ps    plan
Pod tree                       250 ps    plan
Margin                         90 ps     590 - 250 - 250
Skew in a pod                  80 ps     specification; 50 ps planned
Skew over the block            100 ps    specification
SRAM clock lead over its pair  20 ps     at FF (about 35 ps at SS)
Top sinks against pods         15 ps     100 - 50 - 35
============================== ========= ====================================

The SRAM inputs need 50 ps of hold at every corner. The SRAM clock pins lead
their pair's input registers by at least 20 ps at FF, and a delay cell on some
of the 2,368 SRAM inputs covers the rest of the hold at FF, counted in the
channel area. The tree balances each SRAM's gate with the gate's delay and the
lead behind it, so the lead is taken at the SRAM's clock pin.

Registers behind a clock gate sit one gate deeper in the tree than the free
registers, and the tree balances both to the same insertion. Hold is
repaired to a margin of 5 ps on top of the 8 ps hold uncertainty, with the
kit's delay cells (``HB1xp67`` to ``HB4xp67``) allowed for hold repair alone.
The scan chains are stitched again along the leaves of the built tree, so
that most scan links join two flops on one leaf, and hold is repaired once more
on the extracted wires of the routed layout.

5 Resets
========

The resets are ``core_rst_n``, ``ring_rst_n`` and ``fwd_rst_n0`` to
``fwd_rst_n3``. Each is asserted asynchronously and released through a reset
synchronizer in each domain that it clears. The ASAP7 scan flops have no
asynchronous reset, so every register except the reset synchronizers takes its
reset synchronously. The two sides of each crossing are reset together: the
core reset also clears the ring node and every FIFO write side, and the ring
reset also clears the core side of the ring crossing. The Interface, section
12, gives what each reset alone does and its minimum length.

The core side of the ring crossing (the request synchronizer, the request-seen,
busy and acknowledge toggle registers, and the gate on the access) is the one
exception to the asynchronous assertion. Its reset comes from a synchronizer
that ``ring_rst_n`` and ``core_rst_n`` preset asynchronously and two
``core_clk`` edges release, followed by two more ``core_clk`` stages. It is
therefore asserted and released at ``core_clk`` edges, and an access is
carried out whole or dropped whole. The ring node clears its request toggle
one ``ring_clk`` cycle after its own reset is asserted, when the core side is
already in reset, so the change starts no access. This holds for any ``core_clk`` period
below 3 ns, because the core side is in reset by the third ``core_clk`` edge
after the pin falls, and the toggle clears no earlier than one ``ring_clk``
period (10 ns) after it. The minimum of 4 ``ring_clk`` cycles on
``ring_rst_n`` keeps the core side in reset until the cleared toggle has
crossed.

6 Test
======

Every register is a scan flop except the reset synchronizers. Each pod has four
chains and the top four of its own, so the top has ``scan_in[19:0]`` and
``scan_out[19:0]``, with ``scan_en`` and ``test_mode``. In each chain the
falling-edge flops come first, because they capture half a cycle before the
rising-edge flops, and no chain ends on a synchronizer's first stage. The clock
gates are the ASAP7 integrated gate with its test enable on ``scan_en``. Clock
gates, clock muxes, synchronizers and the SRAM are instantiated only through the
wrappers ``ribble_clock_gate``, ``ribble_clock_mux``, ``ribble_sync``,
``ribble_reset_sync`` and ``ribble_sram_256x64``.

7 Floorplan
===========

The outline is a 2:1 rectangle with the pods in a row along the south edge and
the SRAM field behind them. The first floorplan is given in the table below, in
micrometres.

================ ============= ================================================
Item             Size          Place
================ ============= ================================================
Die              360 x 180
Pod k            80 x 62       x = 5 + 90k, abutting the south edge
SRAM rows        2 x 42 high   y = 72 to 114 and 124 to 166
Bank pair        43.44 wide    two SRAMs (16.72 wide) facing a 10 um channel
Pod k's pairs    2 per row     4k and 4k+1 south, 4k+2 and 4k+3 north, inside
                               pod k's 90 um column
================ ============= ================================================

Two pairs take 2 x 43.44 = 86.88 um of a 90 um column. The left SRAM of a pair
is mirrored (FN), so that both pin edges face the channel. Macro positions are
computed from the SRAM's LEF by query. The channels keep a halo of 0.5 um at
most, and the floorplan script places tap cells in every channel and gap row,
since the stock tap step skips rows shorter than 14 um. The pod outline is
sized at 58% utilization from its first synthesis, and the die follows at an
aspect of 2:1.

7.1 Pins
--------

The pod's lane pins lie on its south edge in the front end's lane order, with
``fwd_clk`` in the middle. All other pod pins lie on its north edge. The pods
abut the die's south edge, so the top's lane pins lie on the pods' lane pins and
the top adds no wire to a lane. The top's pins are placed by interface, as the
table below gives.

=================================== ===========================================
Pins                                Edge
=================================== ===========================================
``podk_lane``, ``fwd_clkk``,        south, inside pod k's span
``fwd_rst_nk``
``core_clk``, ``core_rst_n``,       north, centre
``up_*``
``seq_hit``, ``seq_mark``           north, above each pod
``ring_in_*``, ``ring_clk``,        west
``ring_rst_n``, ``scan_clk``,
``test_mode``, ``scan_en``,
``scan_in``
``ring_out_*``, ``scan_out``        east
=================================== ===========================================

8 Power
=======

Pods route up to M6 and the top up to M7. M8 and M9 carry the top's power mesh,
which reaches the pods' M6 straps through M7 and the SRAMs' M4 pins through M5.
The static IR drop limit of 3% per rail is shared as 0.5% in the pod and 2.5% in
the top, because the drops add. The SRAM rows draw 96 mW (3 mW for each SRAM)
over about 30,000 um2, about 3.2 W/mm2. The top's grid is fed from an M9 bump
array of at most 40 um pitch, which covers the SRAM rows and the pods, because
the pods' current flows through the top's mesh too. The bump positions are
given to the drop analysis as its sources.

The drop analysis counts each SRAM at 3 mW whatever its activity, the
assumption above. The SRAMs' own Liberty charges 1.345 pJ for each clock edge,
whether ``ce_in`` is high or not, and 128.9 uW of leakage (4.1 mW for 32). At
sustained capture with every state stored, each pod writes 1.6 states per
forwarded period of 1.25 ns, about 1.5 writes per core cycle, so about six of
the 32 SRAMs are clocked in an average cycle. The power targets of the clock
gating are given in the table below, at TT in the windows of the workload run.

=================================== ================ ================
Item                                Capture window   Idle window
=================================== ================ ================
SRAMs, Liberty power                24 mW at most    4.5 mW at most
Top's own cells                     11.7 mW at most  3.6 mW at most
Pod                                 5.30 mW at most  1.37 mW at most
=================================== ================ ================

The pod's limits are its power before clock gating of its idle registers.

9 Size and Libraries
====================

The plan estimated 20,000 cells for each pod and 16,000 for the top at
``N_TERMS`` = 12. The pod is sized by ``N_TERMS``, 8 to 16 accepted. The first
synthesis of the pod gave 9,448 cells at 8 terms, 11,403 at 12 and 13,310 at
16 (runs/synthesis.rst), so ``N_TERMS`` is set to 16, the value nearest the
estimate, and the hit bus to the trigger sequencer is 4 x 2 x 18 = 144 bits
wide. No logic is added to reach the estimate. LVT cells are the
base and SLVT cells are at most 25% of the cells at each level. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

10 Speed Grades
===============

Ribble-SCE comes in two speed grades, which differ only in the period of
``core_clk``. The grades are given in the table below with the sign-off
configurations that judge each.

============ ========= =========== =========== ======================================
Grade        Period    Setup       Hold        Sign-off configurations
                       uncertainty uncertainty
============ ========= =========== =========== ======================================
1,062.5 MHz  941.2 ps  28.2 ps     8 ps        ``ribble_pod``, ``ribble_sce``
1,250 MHz    800.0 ps  24.0 ps     8 ps        ``ribble_pod_1250``, ``ribble_sce_1250``
============ ========= =========== =========== ======================================

Every other clock, port budget as a share of the period, outline, cell
ceiling, drop limit and target is the same in both grades. One layout of each
level is built with the constraints at 800 ps and is signed off at both
grades, each time with that grade's limits and with the constraints at that
grade's period. The constraints read the period from the Tcl variable
``core_period_ps``, or else from the environment variable ``CORE_PERIOD_PS``,
and accept 941.2 and 800.0 only. The setup uncertainty and every port budget
are shares of the period and follow it.

The cycle timing at the ports is the same in both grades, and the testbench
checks it at either period. A mark or a forced trigger meets its pair in P5,
three cycles after the pair's hits, so no register may be added from the FIFO
to P2 or between P2 and the merge of the mark in P5. A register there would
make the mark meet the previous pair, and the trigger would land two states
early. A cycle may be added only after the merge, between P5 and the SRAM
write, which would raise the latency from FIFO output to SRAM write from 6
cycles to 7, the limit. The storage qualifier and tagger keep their one-cycle
loop.

10.1 Core Path Budget
---------------------

The budget of a path between two registers of the core domain is the period
less the setup uncertainty, as the table below gives in ps.

============================== =========== =========
Item                           1,062.5 MHz 1,250 MHz
============================== =========== =========
Period                         941.2       800.0
Setup uncertainty, 3%          28.2        24.0
Path budget                    913.0       776.0
============================== =========== =========

The faster grade takes 137.0 ps from every core path. Release 1.2's layouts
had 64.7 ps of setup slack in the pod, 98.7 ps at the top and 85.4 ps in the
flat timing at 1,062.5 MHz (run C5), each less than 137.0 ps, so the layout
is built from the RTL at 800 ps. Every budget is a share of the period and the
crossing bound is the same in both grades, so a path that meets its budget at
800 ps also meets it at 941.2 ps.

10.2 Port Budgets
-----------------

An input delay of x% of the period leaves the level (97 - x)% of the period
from the port to its first register, and an output delay of y% leaves it
(97 - y)% from its last register to the port, once the 3% setup uncertainty is
taken. Every delay counts from the mean arrival of ``core_clk`` at the level's
registers. The budgets of both levels are given in the table below, in ps.

===== ============================== ==== ===== ===== =========== =========
Level Ports                          Dir  Delay Kept  1,062.5 MHz 1,250 MHz
===== ============================== ==== ===== ===== =========== =========
pod   ``cfg_wr``, ``cfg_addr``,      in   70%   27%   254.1       216.0
      ``cfg_wdata``, ``cfg_arm``,
      ``cfg_run``
pod   ``cfg_rdata``                  out  70%   27%   254.1       216.0
pod   ``hit``                        out  75%   22%   207.1       176.0
pod   ``rec_valid``, ``rec_data``    out  75%   22%   207.1       176.0
top   ``seq_mark``                   in   50%   47%   442.4       376.0
top   ``seq_hit``                    out  55%   42%   395.3       336.0
top   ``up_tready``                  in   40%   57%   536.5       456.0
top   ``up_tdata``, ``up_tvalid``,   out  45%   52%   489.4       416.0
      ``up_tlast``
===== ============================== ==== ===== ===== =========== =========

The configuration bus is registered in the top and again at the pod's north
edge, so the top keeps 70% of the period (658.8 and 560.0 ps) from its
registers to the pod's pins. The write bus leaves the top 75% (705.9 and
600.0 ps) from the pod's ``rec_*`` pins to the P5 registers. The ring ports
take 40% of the 10 ns ring period in each direction and keep 5,700 ps, and
the probe lanes are stated in ps (section 4.2), so neither depends on the
grade. In mode shift every port is timed against ``scan_clk``, which is the
same in both grades.

10.3 Term-Hit Path
------------------

The hits leave the pod's P2 registers without a further register and cross
the top to ``seq_hit``, where the trigger sequencer takes 55% of the period.
The period is shared along the path as the table below gives, in ps.

================================== ===== =========== =========
Part                               Share 1,062.5 MHz 1,250 MHz
================================== ===== =========== =========
Setup uncertainty                  3%    28.2        24.0
Pod, P2 registers to ``hit`` pins  22%   207.1       176.0
Top, ``hit`` pins to ``seq_hit``   20%   188.2       160.0
Trigger sequencer                  55%   517.7       440.0
Whole period                       100%  941.2       800.0
================================== ===== =========== =========

The pod's own sign-off holds its part to 22%. The top's sign-off times the
whole path from the P2 registers through the pod's timing view against 42% of
the period, so whatever the pod leaves of its share goes to the top.

10.4 Crossing Bound
-------------------

Every crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of 800 ps in both grades. The layout is built to this
bound, and it lies inside the crossing limit of each grade, 0.94 ns at
1,062.5 MHz and 0.8 ns at 1,250 MHz. A bound of one period would be 941.2 ps
at 1,062.5 MHz, above that grade's limit of 0.94 ns, and the sign-off's check
of the constraints would fail there. Release 1.2 bounded the crossings to
940 ps, so every crossing now has 140 ps less.

10.5 Synchronizer Settling Time
-------------------------------

The settling time of a synchronizer is the time that a metastable stage has to
resolve before the next stage takes its value. With two stages it is one period
less the flop's clock-to-Q and setup, and with three stages two periods less
twice the clock-to-Q and setup. The stages are the kit's scan flop
``SDFHx1_ASAP7_75t_L``. Its Liberty at the slow corner (SS, 0.63 V, 100 C),
with a slew of 40 ps on the clock and on the data and a load of 2.88 fF, gives
a clock-to-Q of 77.5 ps (the larger of rise and fall) and a setup of 25.0 ps
(the largest of its data setup arcs), 102.5 ps together. The plain
``DFFHQNx1_ASAP7_75t_L`` gives 75.9 and 11.4 ps at the same point, so the scan
flop's values are the tighter. The settling times are given in the table
below, in ps.

=========================================== ====== ============ =========== =========
Synchronizer                                Stages Clock        1,062.5 MHz 1,250 MHz
=========================================== ====== ============ =========== =========
FIFO write pointer (Gray), pod              3      ``core_clk`` 1,677.4     1,395.0
write-side reset status, toggles and        2      ``core_clk`` 838.7       697.5
started flag, pod
request toggle of the ring node, top        2      ``core_clk`` 838.7       697.5
FIFO read pointer (Gray), pod               2      ``fwd_clk``  1,147.5     1,147.5
acknowledge toggle of the ring node, top    2      ``ring_clk`` 9,897.5     9,897.5
=========================================== ====== ============ =========== =========

The write pointer keeps one stage more than the write side's reset status in
both grades, so that a pointer from a new forwarded reset never reaches the
read side ahead of the status that hides it (section 2.4).

10.6 Static Drop
----------------

The static drop shares are the same in both grades, 0.5% in the pod and 2.5%
at the top. In release 1.2 the pod's drop at capture was 0.398% at
1,062.5 MHz (run C5). The dynamic power of the core domain rises with the
clock, by about 18% from 1,062.5 to 1,250 MHz, so about 0.47% was expected in
the pod at 1,250 MHz. Measured at that grade's activity, release 1.2's pod
dropped 0.586% and the first pod laid out at 800 ps 0.620%, at a row of
output buffers under the north edge, 4 um from the nearest M6 strap. Release
2.0's pod grid has M6 straps at a 5.12 um pitch, with a pair under that row,
and M5 straps at 2.7 um, and drops 0.193% at 1,062.5 MHz and 0.195% at
1,250 MHz. The top drops 0.726% and 0.829% (run C7), because the drop
analysis counts each SRAM at 3 mW at any clock.

10.7 Limits Independent of the Grade
------------------------------------

The clock tree budgets of section 4.3 are given in ps and are the same in both
grades, so the skew takes a larger share of the shorter period. The SRAM clock
lead of at least 20 ps at FF is kept for the hold of the SRAM inputs. Hold,
lane skew, the forwarded and ring trees and scan shift do not depend on the
core period, and the layout must meet them as before. At 1,250 MHz the core
side reads 2.5 Gstate/s against the 1.6 Gstate/s that a pod delivers, and the
round trip of the FIFO's pointers is shorter than at 1,062.5 MHz, so the
16-entry FIFO of section 1.2 still covers it.

11 Spare Cells
==============

Both levels hold spare cells in their base layers, so that a logic fix of
about one register and ten gates in any region can be made in the metal and
via layers alone. The cells are grouped. Every group has the mix given in the
table below, of LVT cells at x1, the drive that the logic cells of both levels
use most. The buffer is BUFx2, since the library has no weaker one.

============ ============ ======= ==================
Function     Cell         Count   Inputs tied to
============ ============ ======= ==================
Inverter     INVx1        4       tie-low
NAND2        NAND2x1      3       tie-high
NOR2         NOR2x1       3       tie-low
AOI22        AOI22x1      2       tie-high
OAI21        OAI21x1      2       tie-low
XOR2         XOR2x1       1       tie-low
Buffer       BUFx2        2       tie-low
Scan flop    SDFHx1       2       D on tie-low
Tie low      TIELOx1      1
Tie high     TIEHIx1      1
============ ============ ======= ==================

A group holds 21 cells in 2.36 um2. Gate outputs are left unconnected, and
gates, tie cells and the tie nets are dont_touch, so repair neither removes
nor resizes them. The spare flops are not dont_touch, because the tree
builder cannot clock a fixed sink. Each has SE on ``scan_en``, SI and QN in a
scan chain, and CLK on a leaf of the ungated tree of its domain, so a fix uses
a flop without touching a tree or a chain. The flop has QN only, so a fix
that needs true polarity takes an inverter of the same group.

11.1 Domains and Places
-----------------------

The groups are inserted after global placement and before the scan chains
are stitched, then legalized and set FIRM. Their places are computed from the
placed registers of each domain by a greedy cover, in which each new group
stands where it reaches the most registers not yet within the cover radius.
The radius is 15 um in the pod and 25 um at the top, below the reach of
20 and 30 um that the final layout must keep, because repair and
legalization move registers after the insertion. The domains and counts are
given in the table below.

========== ========= ======= ============================================
Level      Domain    Groups  Places
========== ========= ======= ============================================
Pod        core_clk  19      over the whole core
Pod        fwd_clk   2       beside the FIFO's write pointer and beside
                             the write side's reset synchronizer
Top        core_clk  37      pair channels, the bands south of, between
                             and north of the SRAM rows
Top        ring_clk  5       along the band that holds the ring node's
                             registers
========== ========= ======= ============================================

No spare flop stands in the pod's capture row, which is fixed with gates
only, and the group beside the reset synchronizer starts one row above it.
The fwd_clk flops share the clock net of the write pointer before the tree
is built. At the top no spare flop hangs on a net that ends at a pod's
``core_clk`` pin, since those nets arrive about 250 ps before the top's
registers. The tree builder puts most spare flops on a leaf with registers
of their domain and the others on leaves of spare flops alone. Either leaf
drives registers only and is balanced with the level's registers, and the
insertion and skew figures of section 4.3 count every spare flop as a sink.

11.2 Reach and Size
-------------------

The reach is the Manhattan distance from a register's centre to the centre of
the nearest group with flops of its domain. It is read on the final layout of
each level in run C14, as given in the table below. The pod's layout is
release 2.1's, so its figures are also those of run C9.

========== ========= ========= ========= ========== =======================
Level      Domain    Registers Limit     Farthest   Registers beyond
========== ========= ========= ========= ========== =======================
Pod        core_clk  3,293     20 um     16.2 um    none
Pod        fwd_clk   26        20 um     8.0 um     none
Top        core_clk  5,161     30 um     26.8 um    none
Top        ring_clk  102       30 um     24.3 um    none
========== ========= ========= ========= ========== =======================

The FIFO's 1,120 entry registers and the 68 capture registers of the capture
row belong to fwd_clk too, and they miss the reach. One or two write-side
groups of fwd_clk cannot reach the entry registers and the capture registers,
which spread over the pod's width, and the capture row is fixed with gates
only. On the final layout 693 of the 1,188 are farther than 20 um, the
farthest at 38.6 um, and the spare check fails on them. A fix of the FIFO's
data side that needs a register must use a new base layer.

The spare cells' count and area in run C14 are given in the table below.

========== ====== ===== ========== =========== ============ ===========
Level      Groups Cells Area (um2) Share of    Spare flops  of which
                                   cell area   as sinks     domains
========== ====== ===== ========== =========== ============ ===========
Pod        21     441   49.6       1.7%        42           38 core, 4 fwd
Top        42     882   99.2       2.2%        84           74 core, 10 ring
========== ====== ===== ========== =========== ============ ===========

11.3 Fixes Through a Spare Gate
-------------------------------

A fix that puts one spare gate into a path adds the gate, the wire to the group
and back, and the load of that wire on the path's driver. The cost of a NAND2x1
in a group d um away is given in the table below, derived from the SS Liberty
with the wire of the placement estimates (32.3 ohm/um, 0.173 fF/um), an INVx1
driver at 20 ps input slew and a NAND2x1 input as the load
(``scripts/spare_cost.py``).

====== ========== ========= ========= =========
d      Driver     NAND2x1   Wires     Total
====== ========== ========= ========= =========
10 um  11.3 ps    31.3 ps   1.2 ps    43.7 ps
20 um  18.0 ps    44.3 ps   3.5 ps    65.8 ps
30 um  24.6 ps    57.8 ps   6.9 ps    89.3 ps
====== ========== ========= ========= =========

On M2's resistance (46.2 ohm/um) the totals are 45.6 ps at 10 um and 96.6 ps
at 30 um. The table below gives, for each path group of ``make path-groups``,
its worst setup slack at SS in the flat timing of the clean run C14 at both
grades, and the group distances at which a one-gate fix on that path still
fits into the slack.

.. Generated by scripts/spare_cost.py --path-groups from the flat path group
   reports at SS in mode func of both grades of run C14

============================= =========== ============= ========= =============
Path group                    1,062.5 MHz Fits at       1,250 MHz Fits at
============================= =========== ============= ========= =============
up_tready to upload registers +83.0 ps    10, 20 um     +2.6 ps   none
P2 hits to seq_hit            +93.7 ps    10, 20, 30 um +34.4 ps  none
P4 write bus to P5 registers  +155.9 ps   10, 20, 30 um +19.0 ps  none
Clock gates, top              +98.9 ps    10, 20, 30 um +53.0 ps  10 um
Clock gates, pods             +339.6 ps   10, 20, 30 um +202.7 ps 10, 20, 30 um
Into SRAM pins                +201.0 ps   10, 20, 30 um +64.0 ps  10 um
ring_clk to core_clk          +45.6 ps    10 um         +45.6 ps  10 um
core_clk to ring_clk          +496.8 ps   10, 20, 30 um +496.8 ps 10, 20, 30 um
P3 thresholds                 +221.7 ps   10, 20, 30 um +84.7 ps  10, 20 um
P3 skip count and decision    +173.5 ps   10, 20, 30 um +36.5 ps  none
P1 term compare               +216.2 ps   10, 20, 30 um +79.2 ps  10, 20 um
Acquisition sequence          +111.3 ps   10, 20, 30 um +44.9 ps  10 um
Upload control                +201.6 ps   10, 20, 30 um +64.6 ps  10 um
Ring requests into read data  +209.3 ps   10, 20, 30 um +72.4 ps  10, 20 um
Reset synchronizer outputs    +195.5 ps   10, 20, 30 um +58.5 ps  10 um
Pod FIFO crossings            +351.9 ps   10, 20, 30 um +351.9 ps 10, 20, 30 um
Scan ports, static            +294.8 ps   10, 20, 30 um +294.8 ps 10, 20, 30 um
Resets                        +354.5 ps   10, 20, 30 um +354.5 ps 10, 20, 30 um
============================= =========== ============= ========= =============

At 1,062.5 MHz a one-gate fix fits at 30 um in every group but
``up_tready`` (20 um) and the ring-to-core crossing (10 um), whose bound of
800 ps is the same in both grades. At 1,250 MHz it fits at 20 um in the P3
thresholds, the P1 term compare and the ring requests into the read data, at
10 um in the top's clock gates, into the SRAM pins, on the ring-to-core
crossing, in the acquisition sequence, the upload control and behind the
reset synchronizers, and in none of the tight groups (``up_tready``, the
term-hit outputs, the write bus into P5 and the P3 skip count). A fix there at
1,250 MHz must shorten the path elsewhere or is made for the 1,062.5 MHz grade
only. The worst path of a group sets its
figure, so other paths of the group may have more room.

12 Release 2.2: Metal-Only ECO
==============================

Release 2.2 adds two read-only register fields to release 2.1's routed top
``ribble_sce`` by a change of the metal and via layers alone, using the spare
cells of section 11. The pods, the ports and the ID are unchanged, and dies of
release 2.1 and release 2.2 can share one set of base layers. Release 2.3
holds the same fields in its RTL and lays the top out anew (section 13), so
the ECO of this section belongs to release 2.2 alone.

12.1 Function
-------------

From release 2.2, bit 4 of each POD_STATE register is MARKED, and the top
register at 0x0004 is REVISION, which reads 1. The Ribble-SCE Interface gives
their behaviour, MARKED in section 9.5 and both registers in section 11.2.
The signals that release 2.2 adds to the RTL are given in the table below.

===================== ==================== ===================================
Signal                Module               Function
===================== ==================== ===================================
``mark_taken``        acquisition, per pod ``armed && !stop &&
                                           (acquisition_mark[0] ||
                                           (acquisition_mark[1] &&
                                           !trigger_slot0))``
``marked``            acquisition, per pod set by ``mark_taken``, cleared by
                                           ``reset``, ``arm`` and
                                           ``config_clear``
``select_revision``   register file        ``access_address == 16'h0004``
``top_read_data[4]``  register file        ``marked[status_pod]`` in a read
                                           of POD_STATE
``top_read_data[0]``  register file        1 in a read of REVISION
===================== ==================== ===================================

``mark_taken`` is built from the terms of the trigger merge in P5 (section
3.2). ``acquisition_mark`` is the mark after the gating of pairs that entered
P1 before the ARM, so those marks are left out. ``trigger_slot0`` is the
merge's own choice of slot 0, which leaves out a slot-1 mark when slot 0 holds
a record and takes a pending forced trigger. A mark in P5 in the cycle in
which ``stop`` is high is left out as well, although the merge still writes
its trigger record and sets ``triggered``. Otherwise a mark on an empty or
skipped slot counts too, because it makes the pending trigger.

``marked`` is cleared by the same terms as ``triggered``. It is clocked by the
free ``core_clk``, not by the acquisition's gated clock, and cleared
synchronously, because it takes the place of a spare flop, which hangs on a
leaf of the ungated tree and has no reset. The new read data join the
existing select of the register file, so ``access_rdata`` takes them in the
cycle of the access, as it does for every other top register. No write
decode is added, so a write to 0x0004 has no effect.

12.2 Spare Cells Used
---------------------

The ECO takes 56 cells from six ``core_clk`` groups of the top and adds,
removes, moves or resizes no cell, fill included. Each pod's MARKED is the
spare flop of the group nearest its acquisition slice, and eight gates of the
same group form its next state from the slice's registers, with the set
term as

    set = armed & !stop & run_delay[5] & (mark[0] | (mark[1] & !(p5_valid[0] & pending)))

and the next state ``!clear & (MARKED | set)``, where ``clear`` is the slice's
existing term of reset, ARM and CONFIG clear. Inside ``set``, ``armed`` and
``run_delay[5]`` make ``trigger_slot0`` equal to ``p5_valid[0] & (pending |
mark[0])``, so the term equals ``mark_taken`` of section 12.1 in every state.
A group beside the read mux of bit 4 holds the select of four by address bits
5 and 4, the POD_STATE register-0 decode and the join, a NOR2 and an inverter
into the POD_STATE leg of the read value ahead of the read enable and the
reset. A group beside the read mux of bit 0 holds the REVISION decode, which
is qualified by the read enable because it joins after it. The table lists
the groups.

========================= ====== ==========================================
Group                     Cells  Use
========================= ====== ==========================================
``spare_core_clk_g03``    9      MARKED of pod 0
``spare_core_clk_g19``    9      MARKED of pod 1
``spare_core_clk_g34``    9      MARKED of pod 2
``spare_core_clk_g05``    9      MARKED of pod 3
``spare_core_clk_g07``    12     read select and join of bit 4, join of bit 0
``spare_core_clk_g18``    8      REVISION decode
========================= ====== ==========================================

The MARKED nets run 51 to 93 um to their read gates, within the 120 um over
which a spare buffer would be taken, so no buffer is used. Gate inputs that
a used gate leaves unused stay on their tie nets.

12.3 Timing
-----------

Before the structure was chosen, release 2.1's worst slack into
``access_rdata[4]`` and ``access_rdata[0]`` was +130.0 ps and +121.6 ps at SS
from the ring node's frame under the 800 ps crossing bound, the same at both
grades. At the ECO's global route, with estimates on every net, the joins cost
63 ps (bit 4) and 41.5 ps (bit 0) and leave +52.1 ps and +63.1 ps at 800 ps.
Each join is two gates about 10 um from its mux, and the bit-4 join costs more
than the 43.7 ps of one gate at 10 um in section 11.3 and less than the
65.8 ps of one at 20 um. An XOR2 join, tried first, cost 75 ps and 86 ps. The new
load on the inverted output of pod 0's ``state[1]`` slows release 2.1's path
from it into an SRAM write-data pin by 7.6 ps. Every new path has at least
+30 ps of hold at FF. On the routed layout the flat setup margin is +18.3 ps
at both grades, on the crossing from address bit 4 into ``access_rdata[2]``,
and flat hold +0.9 ps (run C11; the development build gave the same figures).

12.4 Masks
----------

Release 2.2 changes M1 to M4 and the vias V1 to V3 alone. Every unchanged net
is held through the ECO's detailed route, the 120 changed or tapped nets are
routed on M4 and below, and the 16 tapped nets with wiring above M4 keep it
and gain a branch from their driver. ``make check-masks`` compares the merged
GDS of release 2.2 with release 2.1's layer by layer and fails where any other
layer, a placement or a pod's cell differs.

13 Release 2.3: Three Faults of the Top Mended
==============================================

Release 2.3 is release 2.2's function with three faults of the top's RTL
mended, laid out anew from its RTL with the floorplan, grid, pins, pin order,
outline and spare groups of section 11. The pods are release 2.1's, unchanged
in RTL and layout, and the ports, the ID and REVISION (1) are those of release
2.2. The three mends are the following.

* ARM clears each acquisition's delayed copy of ``cfg_run``, and a record in
  P4 is accepted only from a pair that sampled ``cfg_run`` high, so the first
  pair is the one whose hits are on ``seq_hit`` in A + 5 also when the ARM
  comes in one of the three cycles after a post-trigger stop (section 3.2).
* The ring node drops a byte on entry while it holds or sends a frame, so a
  byte that arrives while bytes 5 to 7 leave is discarded (section 3.4).
* The core side of the ring crossing is reset at ``core_clk`` edges, and the
  node clears its request toggle one ring cycle after its own reset, so an
  access is carried out whole or not at all (section 5).

No asynchronously asserted reset reaches, through logic or a clock gate's
enable, a register that it does not clear, anywhere in the block. To keep to
this, each acquisition's store indices, which have no reset, take a clock
gate of their own that only an accepted record opens. Two kinds of register
are allowed by the rule: one that takes a constant at the second edge in
reset, because every reset lasts at least four cycles of its clock, and the
first stage of a wrapped synchronizer, which samples its input by design.

