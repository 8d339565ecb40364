..
   ===========================================================================
   interface.rst : ports, registers and behaviour seen at the boundary
   ===========================================================================

Ribble-SCE Interface
####################

This document gives what is seen at the ports and registers of the two levels
of Ribble-SCE, the top ``ribble_sce`` and the pod partition ``ribble_pod``. It
is complete enough to verify the design from. The architecture, pipeline and
floorplan are in the Ribble-SCE Specification.

1 Conventions
=============

All registers are 32 bits wide and addressed in 32-bit words. Reserved bits
read as 0 and are ignored on write. A bit named "sticky" stays set until 1 is
written to it. Cycle counts are in ``core_clk`` cycles unless another clock is
named, and the period of ``core_clk`` depends on the speed grade (section 15).
The parameter ``N_TERMS`` is the number of pattern terms in each pod (16 in
this build, 8 to 16 accepted). ``H = N_TERMS + 2`` is the number of
terms of one state, pattern terms first, then range term 0 and range term 1.

2 Top Ports
===========

The top's ports are listed in the table below. ``k`` is the pod index, 0 to 3.

====================== ====== ======== ==========================================
Port                   Dir    Clock    Function
====================== ====== ======== ==========================================
``podk_lane[33:0]``    in     fwd_clkk Probe lanes of pod k, both edges
``fwd_clkk``           in     --       Forwarded clock of pod k
``fwd_rst_nk``         in     async    Reset of pod k's forwarded domain, low
``core_clk``           in     --       Core clock, 1,062.5 or 1,250 MHz (section 15)
``core_rst_n``         in     async    Core reset, low
``seq_hit[143:0]``     out    core     Term hits to the trigger sequencer
``seq_mark[7:0]``      in     core     Trigger marks, bit 2k+s for slot s of pod k
``up_tdata[63:0]``     out    core     Upload stream data (one record)
``up_tvalid``          out    core     Upload stream valid
``up_tlast``           out    core     Last record of an upload
``up_tready``          in     core     Upload stream ready
``ring_clk``           in     --       Configuration ring clock, 100 MHz
``ring_rst_n``         in     async    Ring reset, low
``ring_in_valid``      in     ring     Ring byte valid, from the previous node
``ring_in_data[7:0]``  in     ring     Ring byte
``ring_out_valid``     out    ring     Ring byte valid, to the next node
``ring_out_data[7:0]`` out    ring     Ring byte
``scan_clk``           in     --       Scan shift clock, 100 MHz
``test_mode``          in     static   Selects ``scan_clk`` into every tree
``scan_en``            in     scan     Scan shift enable
``scan_in[19:0]``      in     scan     Scan chain inputs
``scan_out[19:0]``     out    scan     Scan chain outputs
====================== ====== ======== ==========================================

``seq_hit[36k+35:36k]`` carries pod k's ``hit[35:0]``. Chains ``4k`` to
``4k+3`` run through pod k, and chains 16 to 19 through the top's own logic.

3 Pod Ports
===========

The pod's ports are listed in the table below. The first three lie on the
south edge in the front end's lane order, with ``fwd_clk`` in the middle; all
others lie on the north edge.

====================== ====== ======== ==========================================
Port                   Dir    Clock    Function
====================== ====== ======== ==========================================
``lane[33:0]``         in     fwd_clk  Probe lanes, 32 data and 2 qualifiers
``fwd_clk``            in     --       Forwarded clock
``fwd_rst_n``          in     async    Forwarded-domain reset, low
``core_clk``           in     --       Core clock (``scan_clk`` in mode shift)
``core_rst_n``         in     async    Core reset, low, unsynchronized
``cfg_wr``             in     core     Configuration write strobe
``cfg_addr[7:0]``      in     core     Configuration register address
``cfg_wdata[31:0]``    in     core     Configuration write data
``cfg_rdata[31:0]``    out    core     Configuration read data
``cfg_arm``            in     core     Start of an acquisition, one cycle
``cfg_run``            in     core     Acquisition running
``hit[35:0]``          out    core     Term hits, slot 0 in [17:0], slot 1 in [35:18]
``rec_valid[1:0]``     out    core     Record valid, one bit per slot
``rec_data[127:0]``    out    core     Records, slot 0 in [63:0], slot 1 in [127:64]
``test_mode``          in     static   Selects ``core_clk`` into the forwarded tree
``scan_en``            in     scan     Scan shift enable
``scan_in[3:0]``       in     scan     Scan chain inputs
``scan_out[3:0]``      out    scan     Scan chain outputs
====================== ====== ======== ==========================================

The widths of ``hit`` and ``seq_hit`` are for ``N_TERMS`` = 16. In general
``hit`` is ``2H`` bits wide with slot 0 in ``[H-1:0]``, and ``seq_hit`` is
``8H`` bits wide.

4 Configuration Bus
===================

The top drives ``cfg_wr``, ``cfg_addr``, ``cfg_wdata``, ``cfg_arm`` and
``cfg_run`` from registers, and the pod registers them at its north edge.

* A write is one cycle with ``cfg_wr`` high. The pod register named by
  ``cfg_addr`` takes ``cfg_wdata`` two cycles later.
* ``cfg_rdata`` shows the register that ``cfg_addr`` named two cycles earlier,
  as it stood in the cycle before, so a read named in the cycle of a write
  returns the old value. The top holds ``cfg_addr`` for at least three cycles
  before it samples.
* ``cfg_arm`` is high for one cycle when the top accepts an ARM command for the
  pod. With ``cfg_arm`` at the pins in cycle t, the first pair of the
  acquisition has its hits on ``hit`` in cycle t + 3.
* ``cfg_run`` is high while the pod's acquisition is armed or triggered. A pair
  whose hits are on ``hit`` in cycle c makes records or counts as skipped only
  if ``cfg_run`` was high at the pins in cycle c - 3.
* ``cfg_run`` rises only in a cycle in which ``cfg_arm`` is high. A rise alone
  would resume the skip count with the compare flags of an older
  COUNT_COMPARE.

The pod takes its configuration bus from the third rising ``core_clk`` edge
after ``core_rst_n`` rises.

5 Capture, FIFO and State Validity
==================================

5.1 Capture
-----------

At every rising edge of ``fwd_clk`` the pod samples ``lane`` as the state of
slot 0, and at the following falling edge as the state of slot 1. The two
samples form a pair, which enters the 16-entry FIFO at the next rising edge.
Both samples pass the FIFO unfiltered, with all 34 lanes.

5.2 Validity
------------

The core side decides which states of a pair are valid, after the FIFO and
before P1, from the CAPTURE register. A state is valid when its slot's edge is
enabled by ``EDGES`` and both qualifier conditions hold for that state's own
samples of lanes 32 and 33.

=========== ================= =================================================
Field       Value             State is valid when
=========== ================= =================================================
``EDGES``   0 or 3            both slots
``EDGES``   1                 slot 0 only (rising edge)
``EDGES``   2                 slot 1 only (falling edge)
``QUALn``   0 or 3            always
``QUALn``   1                 lane ``32+n`` of the state is 1
``QUALn``   2                 lane ``32+n`` of the state is 0
=========== ================= =================================================

An invalid state, like an empty slot, raises no hit and no marker, makes no
record and does not count as skipped.

5.3 Held Pair After the Clock Stops
-----------------------------------

A pair reaches the FIFO only at the rising edge that follows it, and the
target may stop its clock at any time. When the forwarded clock has been still
for 16 core cycles or more, the core side fetches the samples that wait in the
capture registers: a whole pair if the clock stopped after a falling edge, or
slot 0 alone if it stopped after a rising edge. It checks again, after the
synchronizer latency, that no edge came in the meantime, and passes the fetched
states into P0 as a pair whose missing slot is empty. When the clock runs
again, the FIFO's later copy of the fetched states is discarded. Every captured
state therefore reaches the core once, whether or not the clock runs on, and
the front end need not add any cycle after a burst. A state reaches P0 at most
about 30 core cycles after the clock's last edge.

5.4 Overflow
------------

The core side reads one pair a cycle whenever the FIFO holds one, so the FIFO
cannot overflow while ``fwd_clk`` stays below the core clock's frequency. If
the write side finds the FIFO full, it drops the pair and sets the LOST flag
of the next pair that it writes. The flag passes to the next record kept in
the acquisition, and ARM clears a loss that no record has taken yet.

6 Terms and Hits
================

6.1 Pattern Terms
-----------------

Pattern term ``j`` compares each channel ``c`` of a valid state against its
configuration bits ``VALUE[c]``, ``MASK[c]``, ``EDGE[c]`` and ``ANY[c]``.

======= ======= ======= ====================================================
MASK    EDGE    ANY     Channel matches when
======= ======= ======= ====================================================
0       x       x       always
1       0       x       the channel equals ``VALUE[c]``
1       1       0       it changed to ``VALUE[c]`` since the previous state
1       1       1       it changed since the previous state
======= ======= ======= ====================================================

The term hits when every channel matches. The previous state is the last valid
state before this one in the order of capture. The pod holds the last valid
state in a register, with a flag that reset and ``cfg_arm`` clear. State 0 of a
pair is compared with that register, and state 1 with state 0 when state 0 is
valid, else with the register. While the flag is clear an edge condition never
matches, so the first state after reset or arming raises no edge hit.

6.2 Range Terms
---------------

Range term ``r`` compares the data channels ``[31:0]`` of a valid state, as an
unsigned number ``d``, with ``LOW`` and ``HIGH``. It hits when
``LOW <= d <= HIGH``, or, with ``OUTSIDE`` set, when that is false.

6.3 Hit Outputs
---------------

The hits of a pair are registered in stage P2 and drive ``hit`` directly. Bit
``i`` of a slot's field is term ``i`` (pattern terms 0 to ``N_TERMS-1``, then
range 0 and range 1). Every hit of an invalid or empty slot is 0. Hits do not
depend on ``cfg_run``: the trigger sequencer sees every state.

7 Storage Qualifier and Tagger
==============================

A valid state of a running acquisition is kept, and makes a record, when any of
the following holds:

* ``STORE_EVERY`` is set.
* A term selected in ``STORE_ANY`` hits.
* ``STORE_ALL`` is not 0 and every term selected in it hits.
* ``COUNT_COMPARE`` is not 0 and the skip count is at least ``COUNT_COMPARE``.
  The record then carries the FORCED flag, unless one of the other rules also
  keeps it.

The skip count is the number of valid states of the acquisition that were not
kept since the last record, saturating at 2^24 - 1. ``cfg_arm`` and reset clear
it. A record's tag is the skip count before its state, and keeping a state sets
the count to 0. Both states of a pair are decided in one cycle: if state 0 is
kept, state 1 sees a count of 0; if state 0 is valid and skipped, state 1 sees
the count plus one.

8 Records
=========

Each record is 64 bits, as given in the table below.

=========== ================================================================
Bits        Field
=========== ================================================================
``[33:0]``  Channels of the state
``[57:34]`` Tag, the valid states skipped before this record
``[58]``    EDGE, 0 for a rising-edge state (slot 0), 1 for falling (slot 1)
``[59]``    LOST, states were lost in the FIFO since the previous record
``[60]``    FORCED, kept only because the skip count reached ``COUNT_COMPARE``
``[61]``    MARKER1, hit of the pattern term that ``MARKER1_TERM`` selects
``[62]``    MARKER0, hit of the pattern term that ``MARKER0_TERM`` selects
``[63]``    TRIGGER, the trigger record of the acquisition
=========== ================================================================

The pod drives the records of a pair on ``rec_data`` with ``rec_valid`` in
stage P4, with TRIGGER at 0. The top sets TRIGGER in stage P5. A pair with two
records always writes slot 0's record first. A pod's records go to its own bank
pairs only.

9 State Store
=============

9.1 Mapping
-----------

The store is 16 bank pairs of two 256 x 64 SRAMs. A record of pod k with store
index ``n`` is written to pair ``base(k) + (n >> 9)``, SRAM ``n[0]`` of that
pair, address ``n[8:1]``. The depth and base of each mode are given in the table
below.

======= ======= ============= ============= ==================================
MODE    Name    Active pods   Depth         base(k)
======= ======= ============= ============= ==================================
0       x1      0, 1, 2, 3    2,048         4k
1       x2      0, 2          4,096         4k
2       x4      0             8,192         0
======= ======= ============= ============= ==================================

An inactive pod's records and marks are ignored, and commands for it are
refused.

9.2 Acquisition Sequence
------------------------

Each pod has the states STOPPED, ARMED and TRIGGERED, and starts STOPPED.

* ARM, accepted only for an active pod that is STOPPED and not being uploaded,
  clears the pod's write index, record count, WRAPPED, TRIGGERED, MARKED (from
  release 2.2) and trigger address, loads the post-trigger count as
  ``min(POST_TRIGGER, depth - 1)``, sends ``cfg_arm`` and enters ARMED. The
  first pair of the acquisition is the pair whose hits are on ``seq_hit`` in
  cycle A + 5, where A is the ARM's access cycle (section 9.5).
* In ARMED and TRIGGERED each record goes to the write index, which then steps
  modulo the depth. The record count saturates at the depth, and WRAPPED is set
  when the index returns to 0. RECORD_COUNT and WRAPPED include a record from
  the second cycle after its P5 cycle, so a read whose access cycle is p + 2
  or later counts a record that is in P5 in cycle p.
* The trigger record is the first record at or after a marked state, or the
  first record after a forced trigger (section 9.4). It carries TRIGGER, its
  store index is latched as the trigger address, and the pod enters
  TRIGGERED. Marks in TRIGGERED or STOPPED are ignored.
* A forced trigger, a write of COMMAND with OP 0 and TRIGGER set, is taken
  only while the pod is ARMED, where it acts as a mark on a skipped state: it
  makes the pod's pending trigger. A forced trigger of a pod that is STOPPED,
  TRIGGERED or inactive has no effect and sets no status bit.
* After the trigger record, the pod stores the post-trigger count of records
  and enters STOPPED at the edge that writes its last record, so an ARM whose
  access cycle is the next cycle is accepted. A later record of the same pair
  is not written.
* STOP acts in the cycle after its access cycle and takes an ARMED or
  TRIGGERED pod to STOPPED at the edge that ends it. A record in P5 in that
  cycle is still written, and the records behind it are dropped. ARM and STOP
  clear a pending trigger, whether a mark or a forced trigger made it, and
  marks on pairs that entered P1 before the ARM are ignored.

9.3 Trigger Marks
-----------------

The trigger sequencer answers each pair with two marks, ``MARK_DELAY`` = 2
cycles after the pair's hits appear on ``seq_hit``: if the hits are on
``seq_hit`` in cycle c, the marks are on ``seq_mark`` in cycle c + 2. A mark on
a state that was not kept, or on an empty slot, makes a pending trigger, which
the next record of the pod takes. A forced trigger makes a pending trigger in
the same way (section 9.4).

9.4 Forced Trigger
------------------

A write of COMMAND with OP 0 and TRIGGER ([4]) set forces a trigger on pod
POD. While the pod is ARMED it makes the pod's pending trigger, as a mark on a
skipped state does: the next record of the pod carries TRIGGER, its store
index is latched as the trigger address, the pod enters TRIGGERED and stores
the post-trigger count. A forced trigger of a pod that is STOPPED, TRIGGERED or
inactive has no effect and sets no status bit, like STOP of a stopped pod. A
write with OP 1 to 3 keeps its meaning whatever TRIGGER holds, and a write with
OP 0 and TRIGGER clear has no effect. The trigger sequencer is not told of a
forced trigger.

The reach at the ports is counted from E0, the rising ``ring_clk`` edge at
which ``ring_in_valid`` is high with the last byte (byte 7) of the COMMAND
write frame addressed to this node. The pending trigger is set at a rising
``core_clk`` edge later than E0 + 2 ``ring_clk`` periods + 2 ``core_clk``
periods and no later than E0 + 2 ``ring_clk`` periods + 4 ``core_clk``
periods. With ``ring_clk`` at 10 ns that is 23.25 to 25.25 core cycles after
E0 with ``core_clk`` at 941.2 ps, and 27 to 29 core cycles with ``core_clk``
at 800 ps. The last core period of the window allows for the resolution of
the request synchronizer in silicon: in zero-delay simulation the pending
trigger is set at the third rising ``core_clk`` edge after E0 + 2
``ring_clk`` periods. The trigger record is the first record of the pod that
stands in stage P5 in the core cycle after that edge or later, that is the
first record kept after the window, or the record of a marked state if one
comes first. The Specification, section 3.5, gives the
derivation.

Release 1.1 lacks the forced trigger. There bit 4 of COMMAND is reserved, and
a write with OP 0 has no effect whatever bit 4 holds. Release 1.2 added the
command by an ECO on release 1.1's routed top, and release 2.0 carries it in
its RTL (Specification, section 3.5). All three releases read the same ID.

9.5 Marked Trigger
------------------

From release 2.2, MARKED (bit 4 of POD_STATE k, section 11.2) shows whether a
mark of the trigger sequencer made pod k's trigger. It is set in every core
cycle in which the pod is ARMED, no STOP acts on it, and a mark on the pair in
P5 makes the pending trigger or selects the trigger record. Such a mark is a
mark of slot 0, or a mark of slot 1 when slot 0 does not take the trigger.
Marks count only after the gating of section 9.2, so a mark on a pair that
entered P1 before the ARM never sets MARKED, and neither does a mark in
STOPPED or TRIGGERED or a mark of an inactive pod. A forced trigger does not
set it. When a forced trigger is pending and slot 0 of the pair holds a
record, slot 0 takes the trigger, and a mark of slot 1 alone is ignored by the
merge and leaves MARKED at 0.

MARKED is cleared by the core reset, by an accepted ARM of pod k and by an
accepted CONFIG write. It is held through STOP, an upload and the trigger
record, and a refused ARM or CONFIG write leaves it unchanged.

A mark that selects a trigger record on the pair in P5 in the core cycle in
which STOP acts still writes that record with TRIGGER and sets TRIGGERED, but
it does not set MARKED. TRIGGERED 1 with MARKED 0 in a stopped pod is
therefore not always a forced trigger.

The readings of POD_STATE k that tell the source of the trigger are given in
the table below.

=========== ========= ====== ===================================================
STATE       TRIGGERED MARKED Meaning
=========== ========= ====== ===================================================
ARMED       0         0      no mark taken yet, though a forced trigger may be
                             pending
ARMED       0         1      a mark waits for its trigger record
TRIGGERED   1         1      trigger of the sequencer
TRIGGERED   1         0      forced trigger alone
STOPPED     1         1      trigger of the sequencer
STOPPED     1         0      forced trigger alone, or a mark on the pair in P5
                             in the cycle in which STOP acted
STOPPED     0         1      STOP acted after a mark and before its record
STOPPED     0         0      no trigger
=========== ========= ====== ===================================================

A forced trigger that is pending beside a mark that sets MARKED gives the same
trigger record as the mark alone, so MARKED 1 with TRIGGERED 1 is read as a
trigger of the sequencer whether or not a trigger was also forced.

A ring access is carried out in one core cycle, which ends at a rising
``core_clk`` edge in the window that section 9.4 gives for the pending
trigger. The window is counted from the E0 of the access's own frame, the
edge that takes its byte 7. A read of POD_STATE returns the fields as they
stand in that cycle. If a mark is on ``seq_mark`` in core cycle m, it acts on
the pair in P5 in cycle m + 1, and MARKED is set at the edge that ends cycle
m + 1. A read whose access cycle is m + 2 or later shows the mark, and a read
whose access cycle is m + 1 does not. Except in the cycle in which STOP acts,
a mark that selects the trigger record sets TRIGGERED and MARKED at the same
edge, so no read shows one without the other for that record.

Releases 2.1 and earlier read 0 in bit 4 of POD_STATE.

10 Upload
=========

UPLOAD of pod k is accepted when no upload runs, pod k is active and STOPPED,
and its RECORD_COUNT is not 0. Else it is refused with UPLOAD_REFUSED and sends
no beat. An accepted upload latches the pod, its base, the start index
(the write index if WRAPPED, else 0) and the length (the record count), and
sends the records oldest first, one per beat, with ``up_tlast`` on the last.
It keeps to AXI4-Stream: ``up_tdata`` and ``up_tlast`` hold while ``up_tvalid``
is high and ``up_tready`` low. An upload runs through the cycle of its last
transfer. While an upload runs, ARM of its pod and any write of CONFIG are
refused. A record is never read and written in one cycle, because the upload
reads only a stopped pod's pairs.

11 Configuration Ring
=====================

11.1 Frames
-----------

The ring carries frames of eight bytes, one byte per ``ring_clk`` cycle in
which ``ring_in_valid`` is high. Gaps between bytes are allowed. The bytes are
given in the table below.

====== =======================================================================
Byte   Content
====== =======================================================================
0      Node address; this block answers ``RING_ADDRESS`` (0x5C)
1      Bit 0: 1 for a write, 0 for a read. Bits 1 to 6 are ignored and
       returned unchanged. Bit 7: done, set by the node
2, 3   Register address, high byte first
4 - 7  Data, most significant byte first
====== =======================================================================

The node receives a whole frame before it sends anything. A frame for another
address, or one whose done bit is already set, leaves unchanged. A frame for this node is carried out in the core
domain, then leaves with bit 7 of byte 1 set and, for a read, the register's
value in bytes 4 to 7. The eight bytes leave on eight consecutive cycles with
``ring_out_valid`` high. The ring master keeps one frame in flight: bytes that
arrive while the node holds a frame are discarded.

11.2 Top Registers
------------------

The top's registers are listed in the table below.

======== =============== ==== ===============================================
Address  Name            Acc  Fields
======== =============== ==== ===============================================
0x0000   ID              ro   0x52534345
0x0001   CONFIG          rw   [1:0] MODE (3 is refused, with CONFIG_REFUSED)
0x0002   COMMAND         wo   reads 0, [1:0] POD, [3:2] OP: 1 ARM, 2 STOP,
                              3 UPLOAD, [4] TRIGGER: with OP 0, forced trigger
                              (from release 1.2, section 9.4)
0x0003   STATUS          rw   [0] UPLOAD_BUSY (ro), [4] UPLOAD_REFUSED,
                              [5] ARM_REFUSED, [6] CONFIG_REFUSED
                              (bits 4 to 6 sticky)
0x0004   REVISION        ro   1 (from release 2.2)
0x0100+  POD_STATE       ro   [1:0] STATE (0 STOPPED, 1 ARMED, 2 TRIGGERED),
0x10k                         [2] WRAPPED, [3] TRIGGERED,
                              [4] MARKED (from release 2.2, section 9.5)
0x0101+  TRIGGER_ADDRESS ro   [12:0] store index of the trigger record
0x10k
0x0102+  RECORD_COUNT    ro   [13:0] records held, at most the depth
0x10k
0x0103+  POST_TRIGGER    rw   [12:0] records stored after the trigger record
0x10k
0x1000+  pod registers   rw   pod k's register ``a`` (section 11.3)
0x100k+a
======== =============== ==== ===============================================

A write of CONFIG is accepted only while every pod is STOPPED and no upload
runs, else it is refused with CONFIG_REFUSED. An accepted write discards the
stored records: it clears every pod's record count, WRAPPED, TRIGGERED,
MARKED (from release 2.2) and trigger address, so an upload is refused until
the next capture. A refused command or write changes nothing else. Reads of
unused addresses return 0.

From release 2.2, REVISION reads 1, and writes to it have no effect. Release
2.1 and every earlier release read 0 at 0x0004, an unused address there. The
ID is the same in every release. Release 2.2 changes only the metal and via
layers of release 2.1, so dies of both releases can share one set of base
layers, and REVISION is the register that tells them apart. Release 2.3 has
base layers of its own and also reads 1, so REVISION does not tell it from
release 2.2.

11.3 Pod Registers
------------------

Each pod's registers are listed in the table below, by their ``cfg_addr``.
All reset to 0. Configuration is written while the pod is STOPPED; a write
while it runs takes effect on the following pairs in an order that is not
specified.

========== =============== ==================================================
Address    Name            Fields
========== =============== ==================================================
8j + 0     TERMj_VALUE_LO  VALUE[31:0] of pattern term j
8j + 1     TERMj_VALUE_HI  [1:0] VALUE[33:32]
8j + 2     TERMj_MASK_LO   MASK[31:0]
8j + 3     TERMj_MASK_HI   [1:0] MASK[33:32]
8j + 4     TERMj_EDGE_LO   EDGE[31:0]
8j + 5     TERMj_EDGE_HI   [1:0] EDGE[33:32]
8j + 6     TERMj_ANY_LO    ANY[31:0]
8j + 7     TERMj_ANY_HI    [1:0] ANY[33:32]
0x80       RANGE0_LOW      LOW of range term 0
0x81       RANGE0_HIGH     HIGH of range term 0
0x82       RANGE0_CONTROL  [0] OUTSIDE
0x84       RANGE1_LOW      LOW of range term 1
0x85       RANGE1_HIGH     HIGH of range term 1
0x86       RANGE1_CONTROL  [0] OUTSIDE
0x88       CAPTURE         [1:0] EDGES, [3:2] QUAL0, [5:4] QUAL1
0x89       STORE_ANY       [H-1:0] terms, [31] STORE_EVERY
0x8A       STORE_ALL       [H-1:0] terms
0x8B       COUNT_COMPARE   [23:0], 0 is off
0x8C       MARKERS         [3:0] MARKER0_TERM, [4] MARKER0_ENABLE,
                           [11:8] MARKER1_TERM, [12] MARKER1_ENABLE
0x8F       POD_ID          ro, [7:0] N_TERMS
========== =============== ==================================================

Term registers of ``j >= N_TERMS`` and unused addresses read 0 and ignore
writes. A marker whose term index is ``N_TERMS`` or more, or whose enable is 0,
is always 0.

12 Resets
=========

Each reset is asserted asynchronously and released through a reset
synchronizer in each clock domain that it clears. The one exception is the core
side of the ring crossing, whose reset is asserted and released at ``core_clk``
edges (Specification, section 5). Every port ignores transfers while the logic
behind it is in reset. The reset of each input and its minimum length are given
in the table below.

================ =========================== =================================
Reset            Clears                      Minimum length
================ =========================== =================================
``core_rst_n``   all core-domain logic of     4 ``core_clk`` and
                 top and pods, the ring node  4 ``ring_clk`` cycles
                 and every FIFO write side
``ring_rst_n``   the ring node and the core   4 ``ring_clk`` cycles
                 side of its crossing
``fwd_rst_nk``   pod k's capture registers    4 ``fwd_clkk`` cycles while
                 and FIFO write side          the clock runs, and at least
                                              4 ``core_clk`` cycles
================ =========================== =================================

* ``core_rst_n`` alone sets every register, pod register and acquisition to its
  reset value. A frame held in the ring node is discarded. The FIFO write sides
  are held in reset with the read sides, so no stale pair reaches the core.
* ``ring_rst_n`` alone discards the frame that the node holds. A register
  access that has already reached the core domain completes there; one that
  has not is dropped. Configuration and acquisitions are unchanged.
* ``fwd_rst_nk`` alone empties pod k's FIFO and clears its capture registers.
  The read side holds the FIFO empty until the write side has left reset, so
  the pairs of the FIFO are discarded. Core logic, records in flight and the
  acquisition state are unchanged.
* A forwarded clock may run or be stopped during its reset. In either case
  the write side captures from the third rising edge of ``fwd_clkk`` after
  both its resets (``fwd_rst_nk`` and ``core_rst_n``) have ended, and the
  states of earlier edges are dropped.

A ring byte or an upload ``up_tready`` may come in the next cycle of its clock
after a reset ends, and is accepted normally.

13 Where Requests Meet
======================

The outcome wherever two requests can meet on one resource is given in the
table below.

================================= =============================================
Requests that meet                Outcome
================================= =============================================
ARM of the pod being uploaded     refused (ARM_REFUSED), upload goes on
CONFIG write during an upload     refused (CONFIG_REFUSED)
CONFIG write while a pod runs     refused (CONFIG_REFUSED)
UPLOAD while an upload runs       refused (UPLOAD_REFUSED)
UPLOAD of an armed, triggered,    refused (UPLOAD_REFUSED), no beat
inactive or empty pod
ARM of a running or inactive pod  refused (ARM_REFUSED)
STOP of a stopped pod             no effect
Forced trigger of a stopped,      no effect, no status bit
triggered or inactive pod
Forced trigger and a mark on one  one trigger record, the first record at or
pair                              after either
Forced trigger while a trigger    no change
is pending
Forced trigger in the cycle in    no effect; the post-trigger count is
which the pod's trigger record    unchanged
is written
ARM, STOP and forced trigger      never in one core cycle: they come in
                                  separate ring frames
Trigger record and post-trigger   the trigger record is stored; with a
count 0 in one pair               post-trigger count of 0 the later record of
                                  the pair is not
Two records of one pair           slot 0's record takes the lower store index,
                                  in the other SRAM of the pair
Upload read and capture write     never on one SRAM: the upload reads only a
                                  stopped pod's pairs
Mark that selects the trigger     the record is written with TRIGGER and
record, and STOP, in one cycle    TRIGGERED is set, but MARKED stays 0
(from release 2.2)
Forced trigger pending, slot 0    slot 0 takes the trigger, the mark is
kept and a mark of slot 1 only    ignored and MARKED stays 0
(from release 2.2)
Read of POD_STATE and a mark in   the read returns MARKED as it was before the
P5 in the access cycle (from      mark, and the next read shows the mark
release 2.2)
================================= =============================================

14 Test Mode
============

With ``test_mode`` high, ``scan_clk`` clocks every register of the core and
ring domains, and each pod clocks its forwarded domain from its ``core_clk``
port. With ``scan_en`` high every register but the reset synchronizers shifts
along its chain. ``test_mode`` and ``scan_en`` are 0 in mode func.

15 Speed Grades
===============

The block comes in two speed grades, which differ only in the period of
``core_clk``. Every other clock and the cycle timing at the ports are the same
in both grades. A figure that mixes clocks, such as the reach of a forced
trigger in core cycles (section 9.4), is given for each grade. The
constraints that the chip's timing reads for each grade are the hand-off SDC
files given in the table below, one for each mode and corner.

============ ============ ================================================
Grade        ``core_clk`` Hand-off constraints
============ ============ ================================================
1,062.5 MHz  941.2 ps     ``ribble_sce_1062_MODE_CORNER.sdc``
1,250 MHz    800.0 ps     ``ribble_sce_1250_MODE_CORNER.sdc``
============ ============ ================================================

``MODE`` is ``func`` or ``shift``, and ``CORNER`` is ``slow``, ``typical`` or
``fast``. Each file is read with the timing views of its own corner. The port
budgets are shares of the period in both grades, and the Specification,
section 10, gives them in ps.
