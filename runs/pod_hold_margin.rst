..
   ===========================================================================
   pod_hold_margin.rst : hold margin of the pod's repair and its buffer count
   ===========================================================================

Hold Margin of the Pod
######################

Repair after the tree and after global routing works on four scenes at once:
func and shift, each at SS and FF. A first run with a hold margin of 15 ps
stopped at the router's buffer cap after 2,659 hold buffers (``N_TERMS`` =
12), with ends still short of the margin, and took the pod from 63% to 69%
of the core.

1 Cause
=======

The hold slack of every end was counted before repair, at several margins.
The counts at FF are given in the table below (``N_TERMS`` = 12, placement
parasitics, after the shift clock was mended).

=========== ======= ======= ======= =======
Scene, FF   < 0     < 5     < 10    < 15
=========== ======= ======= ======= =======
func        97      1,125   1,659   2,464
shift       195     1,223   1,757   2,571
=========== ======= ======= ======= =======

At SS fewer than 240 ends lie under 15 ps in either mode. Almost all the ends
between 0 and 15 ps at FF are scan inputs (``SI``) fed straight from the
previous flop's ``QN``, whose clock-to-output at FF is about as short as the
hold time and the 8 ps of hold uncertainty together. Each of these needs one
buffer per 5 to 7 ps of margin.

2 Fix
=====

The margin is 5 ps, the amount by which flat timing of a top has read hold
inside a block worse than the block alone. The hold uncertainty of the SDC
already covers the tree. The counts of the two runs are given in the table
below.

================ ============ =================== ======================
Margin           Hold buffers Hold buffers at the Ends short of the
                 after tree   global route        margin after repair
================ ============ =================== ======================
15 ps, ``N=12``  2,659 (cap)  not run             some (cap reached)
5 ps, ``N=12``   1,846        214                 none
5 ps, ``N=16``   1,675        236                 none
================ ============ =================== ======================

3 Not Checked Here
==================

The margin was not checked against a flat timing of the top with the routed
pods, which only the top's own run can give.
