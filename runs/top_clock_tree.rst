..
   ===========================================================================
   top_clock_tree.rst : core and ring trees of the top
   ===========================================================================

Clock Trees of the Top
######################

The core tree of the top runs from the core clock mux under the ``core_clk``
pin at the north edge centre to 5,155 registers and their 70 clock gates, the
32 SRAM clock pins and the ``core_clk`` pins of the four pods. The ring tree
runs from the ring clock mux on the west edge to 101 registers. The tree
builder was run with its skew limit, a ``BUFx24`` root and buffers from
``BUFx4`` to ``BUFx16f``, as in the pod. The figures below come from ``make
clocks-top`` (late latency from the pin, no derates, ``CLOCK_STAGE=4_cts``
with placement parasitics unless stated). A pod's sinks are its pin arrival
plus the pod's own insertion of 152 to 184 ps at SS (90 to 111 at FF).

1 Core Clock Mux
================

Global placement had pulled the core clock mux to the north-west corner,
beside ``scan_clk`` and ``test_mode``. The first tree therefore ran from the
``core_clk`` pin 160 um west to the mux and back across the die, and its
root buffer was reached 185 ps after the pin. The hook ahead of the tree now
moves both cells of the mux under the ``core_clk`` pin and keeps them there,
which brought the root to 124 ps.

2 SRAM Clock Pins
=================

The builder puts the SRAMs and the pods on one macro tree. The first runs
took the SRAM clock pins off the net before the tree and hung each one back
on a tree net near its own input registers. This failed twice. Where no near
net was early enough, the pins went on nets up to 400 um away, and one
``BUFx12f`` then took 187 ps to drive its branch. Where only near nets were
allowed, most SRAMs had none early enough.

The builder balances a macro clock pin by the insertion that the macro's
view states, as it does for the pods. The tree step now reads a copy of the
SRAM's view that states ``SRAM_LEAD`` ps of insertion on ``clk``, so each
SRAM stays on the tree and is clocked that much ahead of its registers at
SS. Timing with propagated clocks reads no insertion at a macro's pin, and
the later steps read the kit's view again. The runs are given in the table
below, in ps. Skew is over every sink of the block, pods included.

=============================== =========== =========== =========== =========
Run                             Insertion   Skew, SS    Skew, FF    SRAM lead
                                at SS                               at FF
=============================== =========== =========== =========== =========
pins hung back, mux in corner   703.6       277.5       228.0       -125.5
pins hung back, mux moved       636.5       481.3       340.3       -160.2
view 40 ps, skew limit 40       459.6       84.9        57.3        18.0
view 46 ps, skew limit 40       443.8       74.4        46.6        12.1
view 46 ps, skew limit 30       461.7       69.7        45.3        16.9
view 56 ps, skew limit 30       455.6       89.1        57.0        21.7
view 56 ps, routed              435.5       90.3        56.0        18.3
view 62 ps, routed              475.8       85.0        53.3        26.2
=============================== =========== =========== =========== =========

The lead at FF comes out at about half the stated insertion, and routing took
3 ps of it, so 62 ps is kept. The skew limit of 30 ps on the registers leaves
the SRAM lead and the pods inside the block's 100 ps.

3 Ring Tree in Mode Shift
=========================

In mode shift ``scan_clk`` feeds both trees, so the scan links and the
ring's crossings become paths of one clock. The ring tree reached its
registers 297 ps before the core tree, and hold repair after the tree began
at -297.4 ps (``u_ring_node.read_hold[5]/SI``) and stopped at -48.9 ps after
2,500 buffers. The hook now puts ``BUFx4`` buffers after the ring mux until
the means of the two trees meet in mode shift at SS.

The first match read the core tree through the scan clock's 165 um wire
from the west edge to the core mux. That wire is a signal net in mode func,
priced at the platform's signal resistance, and was buffered anew by every
repair. On the routed top the core tree in mode shift then came out 19 to
128 ps earlier than at the tree, and the ring lagged by up to 128 ps. The
wire is now kept as the port buffer leaves it, and the trees are matched
with signal wires priced as M6. The means of the routed top, from a script
of the same kind, are given in the table below, in ps.

=================== ============ ============
Tree in mode shift  SS           FF
=================== ============ ============
core, 515 sampled   500.1        311.9
ring, 101           516.4        313.4
=================== ============ ============

4 Not Checked Here
==================

The insertion of a pod is taken from the pod's own report, not from flat
timing of both levels. The shift match was measured with the SDC's derates,
by a script that is not part of the flow.
