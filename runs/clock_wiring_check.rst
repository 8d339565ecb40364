..
   ===========================================================================
   clock_wiring_check.rst : the ECO's clock wiring check on good and bad DEFs
   ===========================================================================

Clock Wiring Check of the ECO
#############################

Release 1.2 routes the forced-trigger nets into release 1.1's routed top, and
the router may move wires that are already there, the core clock trunk among
them. ``scripts/check_clock_wiring.py`` compares the top's DEF before the ECO
(start) with the DEF after it (eco). It fails, with exit status 1, when the
wiring of a clock net differs or when a clock net is missing or added. It also
fails when it cannot read a DEF in full. Each differing net is named with its
first differing shapes. The runs below were made at commit d2b0640 on release
1.1's routed top, ``build/ribble_sce/results/asap7/ribble_sce/base/6_final.def``
(54.7 MB, 1,042,061 lines, sha256 ``a90f850a2d5eb09a...``).

1 What Is Compared
==================

The wiring of each clock net is compared as a multiset of shapes, so the
order of the shapes does not matter. Each shape is one of the following:

* a wire segment: status (ROUTED, FIXED, COVER, NOSHIELD), layer, MASK,
  TAPER, TAPERRULE or STYLE, and both ends with their extension values, the
  ends sorted;
* a via: status, name, orientation, MASK and point;
* a RECT as an absolute box;
* a VIRTUAL step;
* a lone point.

A net in SPECIALNETS is compared with its width, SHAPE, STYLE, RECT,
POLYGON and VIA. The options NONDEFAULTRULE, SHIELDNET, VPIN and SUBNET
count as wiring. The point syntax is resolved exactly: ``*`` takes the
previous coordinate, RECT is relative to the previous point, and a path
that goes on after a via goes on in the via's other layer. The via and
non-default rule definitions in VIAS and NONDEFAULTRULES that clock nets
use are compared too.

Each clock net's connections are compared as well, along with its other
options (USE, SOURCE, WEIGHT, PROPERTY). A change to the connections is
reported, and fails the check only when ``--fail-on-connections`` is given.
A change to the options is only reported. A clock net
found in only one DEF fails, unless ``--allow-new NET`` names it. No nets
are expected to need that.

Every statement of COMPONENTS, PINS, VIAS, NONDEFAULTRULES, SPECIALNETS and
NETS must end with its ``;``, and each section must close and hold the count
that its header declares. The file must hold its END DESIGN line. Every net's
connections must read, since they decide which nets are clock nets. A clock
net's statement must read in full: an unknown option, via, layer or point
fails the check. Signal nets are read up to their options only. The report
(``--report``) repeats the terminal's lines, then lists every clock net
compared with the rules that found it and its number of shapes and
connections.

2 Clock Nets
============

The clock nets are those found in either DEF by any of these rules:

use
   marked ``+ USE CLOCK`` in NETS or SPECIALNETS, or joined to a port marked
   so in PINS.

pin
   joined to a clock pin of a cell. That is a LEF pin with ``USE CLOCK``, the
   ``CLK`` pins of the kit's flops, latches and ICGs. The SRAM's LEF and the
   pod's LEF mark no pin as clock (``clk``, ``core_clk`` and ``fwd_clk`` are
   ``USE SIGNAL``), so for such a macro, and for a cell that is in no LEF,
   pins are taken by name (``--clock-pin-names``, default
   ``(?i)^(?:.*_)?clk\d*$``).

port
   joined to a port with such a name. The top's seven clock ports are
   ``USE SIGNAL`` in PINS.

tree
   joined to a clock net through a cell of one input and one output
   (buffer or inverter), in either direction, repeated until no new net is
   found.

Release 1.1's DEF marks 792 nets ``USE CLOCK``. The rules find 793 clock
nets: use 792, pin 504, port 7, tree 1 (a net may be found by more than
one rule). With the USE marks ignored, the
other three rules alone find the same 793 nets. The one net without a mark
is ``port_net_scan_clk13461``, which runs from the scan clock's port buffer
to the two clock muxes, and the tree rule finds it. By kind, the 793 are:

* 651 ``clknet_*`` nets. Among them are the 32 SRAM clock nets and the four
  nets to the pods' ``core_clk``.
* 121 ICG output nets.
* The seven clock port nets: ``core_clk``, ``ring_clk``, ``scan_clk`` and
  ``fwd_clk0`` to ``fwd_clk3``. The four ``fwd_clk`` nets have no wire
  because their pins lie on the pod pins.
* 11 ``ring_delay_net*`` nets.
* The two tree roots ``_08074_`` (output of the core clock mux) and
  ``_11411_`` (end of the ring delay chain).
* ``port_net_scan_clk13461``.

Together these nets hold 43,469 shapes (19,595 segments, 20,527 vias,
2,966 RECTs and 381 NONDEFAULTRULE options) and 6,881 connections. They use
6 vias and one non-default rule.

3 Runs on the Real DEF
======================

Each run compares the real DEF (start) with itself or with a copy in
``build/h_clockwire/`` that has one edit. ``build/h_clockwire/make_cases.py``
writes the copies. Each run used one thread. Wall time and peak memory are
from ``/usr/bin/time``.

=== ====================== ==================================================== ==== ========
Run Eco DEF                Edit                                                 Exit Time (s)
=== ====================== ==================================================== ==== ========
a   the start DEF itself   none                                                 0    9.3
b   ``moved_segment.def``  ``clknet_2_0_0__08074_`` (core trunk), M6 segment    1    10.2
                           at line 534442 moved one M6 track (64 DBU) north
c   ``changed_via.def``    ``clknet_0_core_clk``, ``VIA23`` at line 534391      1    12.0
                           replaced by the DEF's ``VIA23_1_3_36_36``
d   ``truncated.def``      cut after line 534388, inside ``clknet_0_core_clk``  1    3.7
d2  ``damaged_line.def``   line 534387 of ``clknet_0_core_clk`` without a ``)`` 1    9.2
e   ``rewritten_same.def`` ``clknet_0_core_clk``'s 15 wiring lines in reverse   0    9.0
                           order, one segment written from its other end
f   ``moved_signal.def``   signal net ``_00003_``, one M4 segment moved         0    12.0
=== ====================== ==================================================== ==== ========

Excerpts of the lines printed by each run are given below. Runs a, e and f
print the same count lines, and the count lines of b, c and d2 are left out.

.. code-block:: text

   a: clock nets in start: 793 (use 792, pin 504, port 7, tree 1)
      clock nets in either: 793, of which not marked USE CLOCK: 1 (port_net_scan_clk13461)
      clock nets compared: 793
      shapes compared: 43469 in start, 43469 in eco
      nets differing: 0
      CLOCK WIRING PASS: 793 clock nets, 43469 shapes alike (9.0 s)
   b: DIFF clknet_2_0_0__08074_: wiring differs: 1 shapes only in start, 1 only in eco
        start line 534442: WIRE ROUTED M6 ( 116880 88208 ) ( 156240 88208 )    [NEW M6 ( 116880 88208 ) ( 156240 * )]
        eco   line 534442: WIRE ROUTED M6 ( 116880 88272 ) ( 156240 88272 )    [NEW M6 ( 116880 88272 ) ( 156240 * )]
      nets differing: 1
      CLOCK WIRING FAIL: 1 of 793 clock nets or definitions differ (9.9 s)
   c: DIFF clknet_0_core_clk: wiring differs: 1 shapes only in start, 1 only in eco
        start line 534391: VIA ROUTED VIA23 ( 179325 179631 )    [NEW M2 ( 179325 179631 ) VIA23]
        eco   line 534391: VIA ROUTED VIA23_1_3_36_36 ( 179325 179631 )    [NEW M2 ( 179325 179631 ) VIA23_1_3_36_36]
      nets differing: 1
      CLOCK WIRING FAIL: 1 of 793 clock nets or definitions differ (11.7 s)
   d: ERROR build/h_clockwire/truncated.def: no END DESIGN, the file is cut short
      CLOCK WIRING FAIL: a DEF cannot be read (3.5 s)
   d2: DIFF clknet_0_core_clk: cannot read: build/h_clockwire/damaged_line.def: line 534387:
        net clknet_0_core_clk: '(' in a point in 'NEW M2 ( 179325 179631 ( 179861 * )'
      CLOCK WIRING FAIL: 1 of 793 clock nets or definitions differ (8.8 s)

Each run that read both DEFs took 9.0 to 12.0 s of wall time, with a peak
of 287 to 319 MB. For each DEF, the statements and net headers take about
2.9 s, the clock rules 0.2 s, and the wiring of the 793 clock nets 0.7 s.

4 Small Cases
=============

``build/h_clockwire/syntax_cases.py`` writes 29 pairs of small DEFs around one
ICG, one buffer and three flops, and runs the check on each. All 29 end with
the expected exit status. They cover the following:

* Same wiring in other syntax (pass): reordered shapes; segments written
  from the other end; ``( x * )`` against explicit points; extension values;
  MASK; RECT with its corners swapped; VIRTUAL; a path that goes on through
  a via against the same path written as separate NEW lines.
* Each change fails: extension, MASK, RECT, VIRTUAL point, layer after a
  via, TAPER removed, NONDEFAULTRULE removed, the rule's definition, a VIAS
  definition, via orientation, FIXED to ROUTED, a special net's width.
* Nets: a missing clock net fails, and an added one fails unless it is
  given with ``--allow-new``. A removed connection is reported and fails
  only with ``--fail-on-connections``. A changed USE is reported, and a
  moved signal net passes.
* Unreadable input fails: an unknown option, an unknown via, a wrong NETS
  count, a net named twice, a lost ``;``, a lost END NETS, a file cut short.

The small DEFs use no USE CLOCK mark, so the pin, port and tree rules find
all three of their clock nets.

5 Command for the Make Rule
===========================

``flow/`` and the Makefile are not changed. A rule in ``flow/eco.mk`` would run
the check after ``eco-finish`` with the command below. ``ECO_LEFS`` is
``flow/eco.mk``'s list (``KIT_LEF``, the SRAM LEF and the pod's LEF). The
technology LEF must be added to it, because it defines the layers and the
``VIA12`` to ``VIA89`` vias. Without it the check fails.

.. code-block:: make

   python3 scripts/check_clock_wiring.py \
     --start $(ECO_START)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
     --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(ECO_LEFS) \
     --report $(ECO_ROUND)/clock_wiring.txt

6 Limits
========

* Segments are compared as written. A wire that the ECO writes as two
  collinear pieces, where the start wrote one, counts as a difference. The
  check then fails where it might have passed, so the error is on the safe
  side.
* The wiring of signal nets and the geometry of the PINS section are not
  read. A damaged line inside a signal net's wiring passes if the
  statement still ends with its ``;``.
