..
   ===========================================================================
   top_lane_ends.rst : the 136 lane ends at the top and the pod's view
   ===========================================================================

Lane Ends at the Top
####################

Every placement of the top reported the 136 lane ends 143 ps short, while
the pod's own lane check passes within 23 ps. The lanes are bare wires from
the top's pins to the pod's lane pins, so their slack at the top comes from
the setup and hold arcs of the pod's timing view alone. The path of the worst
end was read on the placed top at SS, once with ideal clocks, as the placement
stage times it, and once with the clocks propagated, as every stage after the
tree and the sign-off time it.

1 The Two Paths
===============

The capture side of the worst end (``pod0_lane[27]`` into a falling-edge
capture flop of pod 0, setup at SS) is given for both cases in the table
below, in ps. The data arrives at 406.9 in both.

=========================== ================ ================
Term                        Ideal clocks     Propagated
=========================== ================ ================
capture edge                625.0            625.0
clock network delay         -213.8           +6.5
setup uncertainty           -37.5            -37.5
view's setup arc            -109.5           -103.8
required time               264.2            490.2
slack                       -142.8           +83.3
=========================== ================ ================

With ideal clocks the timer takes the registers inside a block to be clocked
at the ideal edge, so it subtracts the view's ``min_clock_tree_path`` of the
``fwd_clk`` pin (213.8 ps for a falling edge at zero slew) from the capture
edge. The lane arcs of the view, however, are stated against the pin and
already hold the pod's forwarded insertion, because the lane delay chains
match it. The insertion is therefore counted twice. With propagated clocks
the timer uses the arrival at the pin, where the arcs belong, and no
subtraction is made.

2 Cause
=======

The view is right and the top's analysis at placement is at fault. The lanes
fail only where the top's clocks are ideal, which is the placement stage. The
view's arcs agree with the pod's own lane check. The setup arc of 104 to
110 ps holds the lane's skew (up to 25 ps), the capture flop's setup and the
pod's 5% derates on its data path and forwarded tree.

3 Result on the Routed Top
==========================

From the clock tree on, every lane end passes. The slacks of the routed top
with extracted parasitics are given in the table below, in ps, as the worst
and best of the 136 ends.

=============== ============ ============
Check           Worst        Best
=============== ============ ============
setup, SS       83.2         96.7
setup, FF       143.5        151.7
hold, SS        133.1        146.0
hold, FF        166.6        175.5
=============== ============ ============

4 Proposed Change
=================

No change to the view writer is needed for the sign-off. To stop the placement
stage from reporting and chasing these ends, the top can propagate
``fwd_clk0`` to ``fwd_clk3`` from placement on, since they reach the pods
over bare wires and get no tree at the top. The view writer could
instead leave the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs off
``fwd_clk``, because no tree at the top is balanced against them and the lane
arcs already hold that insertion.
