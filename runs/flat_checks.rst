..
   ===========================================================================
   flat_checks.rst : flat checks of the block and the shift budgets
   ===========================================================================

Flat Checks of the Block
########################

The block's own checks read the top's routed netlist with the pods' routed
netlists linked under their instances, each pod's extraction read with its
instance path, one corner per session (``make flat-checks``). They measure
what the sign-off command does not: timing across the hierarchy, the skew of
all 136 lanes, insertion and skew to every sink, the floorplan rules and the
abutted lane pins.

1 Shift Budgets
===============

The first flat timing, on the top's tree database, failed in mode shift while
each level alone passed:

.. code-block:: text

   mode   corner  setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   shift  slow       -697.8     -69783.0      140        2.2          0.0        0
   shift  fast       -130.2      -4203.0      ...      -41.9      -4436.0      136

The worst setup path ran from ``scan_en`` into the pods' falling-edge capture
flops, which take it half a scan period after the rising edge. The top's shift
budget let ``scan_en`` arrive at 40% of the period, and the top's and the
pod's ``scan_en`` trees then did not fit in the remaining 10%. The pods' views
are written in mode func, so the top's own analysis could not see these paths.
The hold misses were the 136 lane capture flops, whose inputs had a minimum
delay of 0 against a clock that reaches them through the core tree and the
forwarded tree in mode shift. The top's shift inputs now arrive at most 20%
into the scan period and are held 10% past the edge, a tester's usual
figures, and the top was rebuilt from them.

2 Results
=========

The flat figures of the rebuilt top are given in the table below, in ps.

=============================== ============== ============== ========
Check                           SS             FF             Limit
=============================== ============== ============== ========
Setup WNS, func / shift         63.8 / 436.8   143.0 / 670.3  >= 0
Hold WNS, func / shift          18.5 / 18.5    6.5 / 6.5      >= 0
Lane skew, 272 lane edges       22.5           -17.3          +-60
core_clk insertion, every sink  390.6 - 472.5  --             <= 590
core_clk skew, block            82.0           --             <= 100
core_clk skew, worst pod        31.3           --             <= 80
SRAM clock pins                 390.6 - 406.1  --             --
fwd_clk insertion, every pod    255.1 - 267.5  --             <= 350
=============================== ============== ============== ========

The floorplan check passes its 24 items: the core is 26.7% filled by the top's
cells and taps, the fullest pair channel 61.9%, SLVT 4.8% of the top's cells
and 0.1% of the pod's, the gaps between pods 11.7 and 11.9 um, every pin on its
side and in lane order, every left SRAM mirrored. All 144 lane, forwarded
clock and forwarded reset pins of the top lie on their pod pins with no wire,
and each pod pin drives only buffers. The clock check was run at SS only.

3 From a Clean Checkout
=======================

``make THREADS=4 signoff`` was run in a fresh clone with every step but the
two sign-off runs (``SIGNOFF_STEPS`` without ``signoff-run-pod`` and
``signoff-run-top``). It synthesized and laid out both levels from RTL to GDS
and views and passed every check above, the scan shifts, the reset X check,
the latency bench and the unit benches, in 7.5 minutes. The two sign-off runs
were made on the main build (``pod_route.rst``, ``top_route.rst``), whose
layouts came from the same scripts at other thread counts.

4 Abutted Ports on a Bad Input
==============================

The abutted-port check was run once on a copy of the top's routed DEF with
the pin ``pod0_lane[5]`` moved 0.48 um east, and a copy of the pod's routed
netlist whose first cell behind ``lane[5]`` is an AND gate instead of a
buffer:

.. code-block:: text

   make check-abutted-ports TOP_DEF=build/abut/moved.def POD_NETLIST=build/abut/gate.v

   FAIL pod0_lane[5]: top pin on M5 [21.888, 0.0, 21.912, 0.084] does not lie on u_pod0/lane[5]
   FAIL pod0_lane[5]: u_pod0/lane[5] drives [('AND2x2_ASAP7_75t_L', 'lane_delay_lane_5_71389', 'A')], not buffers alone
   FAIL pod1_lane[5]: u_pod1/lane[5] drives [('AND2x2_ASAP7_75t_L', 'lane_delay_lane_5_71389', 'A')], not buffers alone
   FAIL pod2_lane[5]: u_pod2/lane[5] drives [('AND2x2_ASAP7_75t_L', 'lane_delay_lane_5_71389', 'A')], not buffers alone
   FAIL pod3_lane[5]: u_pod3/lane[5] drives [('AND2x2_ASAP7_75t_L', 'lane_delay_lane_5_71389', 'A')], not buffers alone
   abutted ports: 144 checked, 5 faults

It exited with status 2 from make. The copies were made from the routed
files with two one-line edits (``FIXED ( 21420 42 )`` to ``( 21900 42 )`` in
the pin's entry, ``BUFx4_ASAP7_75t_L lane_delay_lane_5_71389`` to
``AND2x2_ASAP7_75t_L``). The same check on the routed files reports 144
checked and 0 faults.

5 Lane Report, Pin Order and Hand-off on Bad Inputs
===================================================

The lane-skew report, the pin-order check and the hand-off checks were each
run once on bad inputs, with the results below. Each run ended with a
non-zero exit status.

=================================================== ==================================================
Bad input                                           Result
=================================================== ==================================================
``make flat-lane-skew LANE_SKEW_LIMIT=10``          260 lane edges outside +-10 ps at SS, 192 at FF
SDC copy with the lanes' ``-max`` at 560 ps         worst setup -72.2 ps at SS, 272 edges negative
pod netlist with lane 5's delay chain bypassed      8 outside +-60 ps, 8 with negative slack at SS
slow report with one row deleted                    271 of 272 lane edges, 1 summary lines
slow report with one figure replaced by ``nan``     unparsed row: ``pod1_lane[5] fall nan``
pod DEF copy with ``lane[20]`` moved one track      3 differences (centre x and both pitches)
pin table with ``fwd_rst_n`` at 41.100 um           ``FAIL fwd_rst_n: centre x 41.052, table 41.100``
pin table cut at ``lane[32]``                       ``lane[33]`` on the south edge, not in the table
top GDS copy with the pod cell's shapes cleared     shapes of its own 0 against 202,863, FAIL
written SDC with the period at 900 ps, a changed    slack read back 216 ps off, ``source`` found,
input delay and a ``source`` line, and an empty     ``ribble_sce.lef`` missing or empty
LEF
=================================================== ==================================================
