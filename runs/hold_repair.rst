..
   ===========================================================================
   hold_repair.rst : causes of hold repair and the levers against them
   ===========================================================================

Hold Repair
###########

Release 1.0 carried 2,055 hold cells in each pod and 7,399 in the top, 15% of
the block's placed cells. The baseline (``release_1_0_baseline.rst``) counts
them by the kind of end they serve with ``scripts/hold_repair.tcl``: 1,938 of
the pod's and 5,463 of the top's serve scan inputs, and 929 of the top's serve
SRAM inputs. This record follows the count through the clock gating of release
1.1 and through each lever, after the clock trees (``4_cts``) and at global
route (``5_1_grt``), before detailed routing.

1 Causes
========

Three causes were read from the paths of release 1.0.

* Scan links. A scan input is fed straight from the previous flop's ``QN``,
  whose clock-to-output at FF (28.8 ps at the smallest load) is little more
  than the SI hold time (up to 12.7 ps), the 8 ps of hold uncertainty and the
  5 ps repair margin together. A link between two flops on one leaf of the
  tree met hold without help, and a link between two leaves needed a cell in
  about half the cases. In the pod's final layout 1,412 of the 1,423 buffered
  links joined two leaves, and the chains, stitched by location before the
  tree existed, crossed leaves at 3,289 of their 4,496 links.
* Padding. The router's hold repair pads ends that already meet the margin.
  At the top's global route it found 3 failing ends and added 4,681 cells, and
  hold WNS went from 1.9 to 13.5 ps.
* SRAM inputs. The SRAM's 50 ps hold at every corner meets a clock lead of
  about 20 ps at FF, and the buffers that repair can use give 13 ps each at
  FF, so an SRAM input took about three.

Inputs with a 0 ps hold budget, such as ``up_tready`` and ``seq_mark``, are a
few dozen ends and were left to repair.

2 Levers
========

Each lever was judged by the count after the tree and at global route. The
gated layout of release 1.1, with the SRAM clock gates and the idle clock
gates, is the starting point, since every new gate moves registers to a later
branch and a path from an ungated register into them needs more hold delay.

* Restitch (``flow/scripts/scan_restitch.tcl``). Once the trees are built,
  each chain is stitched again leaf by leaf, nearest leaf first and nearest
  flop first, keeping its members, its first and last flop and the
  falling-edge flops first. The stitch record ``4_scan_chains.txt`` replaces
  the placement's for the scan shift check of the final netlist.
* Hold cells (``flow/scripts/hold_cells.tcl``). The flow's repair runs setup
  first, then hold with ``HB1xp67`` to ``HB4xp67`` freed from the list of cells
  not to use. ``HB4xp67`` gives 34 ps at FF for the area of one ``BUFx4``.
* Misses only. Hold repair pads only the ends that miss the margin, a repair
  option of the router (``tools/README.rst``). The margin of 5 ps and the
  8 ps uncertainty are unchanged.
* Routed repair. Padded to the margin alone, hold lost up to 7 ps in
  detailed routing, and a first sign-off read -1.8 ps at a ``seq_mark``
  input. Hold is therefore repaired once more on the extracted wires of the
  routed layout, to the same margin, ahead of the filler cells
  (``tools/routed_hold.tcl``). It added 2 cells at the top.

The counts are given in the tables below, each variant in a build of its
own (``make THREADS=3 BUILD=DIR grt-pod`` or ``make THREADS=4 BUILD=DIR
grt-top``, with ``SCAN_RESTITCH=0``, ``HOLD_CELLS=`` and
``HOLD_REPAIR_OPTIONS=`` on the command line for the levers left out, then
``make hold-repair-pod`` or ``hold-repair-top`` with ``HOLD_STAGE``). The top's
variants read the pod's views of the main build, laid out with all levers.
The kinds are counted at global route, and the area is that of the hold cells
at global route in um2. The routed repair runs after detailed routing and is
not in these counts.

=============================== ======= ======= ======= ======= ======== ======== =========
Pod, levers                     Scan    SRAM    Port    Other   4_cts    5_1_grt  Area
=============================== ======= ======= ======= ======= ======== ======== =========
Release 1.0 (run C1)            1,938   0       7       110     1,837    2,055    164.42
Gated, no lever                 1,785   0       8       102     1,670    1,895    146.05
Restitch                        316     0       15      148     282      479      40.58
Restitch, hold cells            332     0       2       122     206      456      29.19
All levers                      134     0       1       48      173      183      13.25
=============================== ======= ======= ======= ======= ======== ======== =========

=============================== ======= ======= ======= ======= ======== ======== =========
Top, levers                     Scan    SRAM    Port    Other   4_cts    5_1_grt  Area
=============================== ======= ======= ======= ======= ======== ======== =========
Release 1.0 (run C1)            5,463   929     127     880     2,967    7,399    605.76
Gated, no lever                 6,745   2,076   81      1,289   7,192    10,191   840.38
Restitch                        3,328   2,545   81      1,333   4,288    7,287    638.74
Restitch, hold cells            4,852   292     48      2,162   2,626    7,354    480.98
All levers                      278     236     24      986     1,213    1,524    128.29
=============================== ======= ======= ======= ======= ======== ======== =========

3 Reading the Counts
====================

The gating alone raised the top's count from 7,399 to 10,191. Its scan links
now also join a register behind a new gate to a free one, and the SRAM inputs
went from 929 to 2,076 cells, since the SRAM gates' spread of arrivals left
some pins with a smaller lead. The pod's gating changed little.

The restitch took most scan cells off the pod at once (1,785 to 316). At the
top it halved them after the tree but less at global route, where the
padding of ends that already met the margin took the count back up. The hold
cells replaced the buffers at the SRAM inputs (2,545 to 292 cells), since one
``HB4xp67`` gives the delay of about three buffers, and cut the area by a
quarter, but padding again added cells at global route. Repairing only the
ends that miss the margin removed the padding, and with it 5,830 of the top's
cells at global route.

The kind Other holds the ends behind the new gates and the functional paths
into the pairs' registers. It grew with the gating (880 to 1,289 at the top)
and is the largest kind left (986).

4 Not Checked
=============

The variants stop at global route, so their effect on the routed hold slack
was not measured. Each variant is one placement draw, at a fixed thread
count, and no variant was repeated.
