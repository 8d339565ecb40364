..
   ===========================================================================
   pod_lane_delay.rst : lane delay chains matched to the forwarded tree
   ===========================================================================

Lane Delay Chains
#################

Each lane drives its two capture flops through an input buffer and the reset
gate, about 45 ps at SS, while the forwarded tree reaches the same flops
after about 250 ps. The lanes are timed against ideal edges at the pins, so
the data must be delayed by the tree's latency, and that delay must follow
the tree from SS to FF. After the tree, the hook places a chain of ``BUFx4``
(one of the tree's buffer types) behind each lane pin, keeps it out of
repair, and sizes it from the measured skew, which is the data delay from the
lane pin to D less the clock latency from the ``fwd_clk`` pin to CLK. The
limit is 60 ps either way for every lane, edge and corner (Ribble-SCE
Specification, section 4.2).

1 First Sizing
==============

The first version filled three quarters of each gap at a guessed stage delay
of 18 ps and then topped the chains up from the slow corner alone. A stage
gave 31 ps, so the first fill already overshot and the top-up had nothing to
add. The report of that run (``N_TERMS`` = 12) read, for the worst lane:

.. code-block:: text

   lane       edge  buffers   before slow_late fast_late slow_early fast_early
   lane[8]    rise        9   -220.9     59.2      7.5     39.3    18.9

The rows of lanes 0 to 8 that were kept from that run lay 29 to 59 ps late at
SS and within 10 ps at FF, because the chain speeds up more than the tree at
the fast corner.

2 Sizing at Both Corners
========================

The chains are now filled to half the gap, and each lane's own stage delay
is measured at SS and at FF. The top-up then takes the count that keeps the
larger of the two skews smallest. Two top-up passes added 102 and 6 buffers,
so 56 lanes got 7 buffers and 12 got 8 (244 in all). The skews of the routed
pod, from extracted parasitics (``make lane-skew-pod``), are given in the table
below with the kept rows of the first sizing at the tree.

=================== ============== ============== ==============
Skew (ps)           SS late        FF late        SS and FF early
=================== ============== ============== ==============
first sizing, tree  +29 to +59     -8 to +9       +6 to +39
routed pod          +3.8 to +24.8  -17.7 to +1.4  -6.0 to +13.5
=================== ============== ============== ==============

The report ends with this line:

.. code-block:: text

   Lane skew: 68 lane edges, worst 24.8 ps, 0 outside +-60.0 ps

3 Check on a Bad Input
======================

``scripts/lane_skew.tcl`` exits with 1 when any lane edge lies outside the
limit or a lane lacks one of its two capture flops. It was run on a copy of
the pod with the tree built and no chains
(``make lane-skew-pod LANE_DB=... LANE_STAGE=tree_without_lane_delay``), and
failed as it should:

.. code-block:: text

   lane[0]   fall       44.9     255.4     -210.5     -183.1     -121.5     -104.5  FAIL
   Lane skew: 68 lane edges, worst -214.6 ps, 68 outside +-60.0 ps

4 Not Checked Here
==================

The chains are matched to the pod's own pins. Any wire that the top adds
between its lane pins and the pod's is outside this check, although the
floorplan places the two on top of each other.
