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

The counts of the top are given in the table below, each variant in a build
of its own with the pod's views of the main build (``make THREADS=4
BUILD=DIR grt-top`` with ``SCAN_RESTITCH=0``, ``HOLD_CELLS=`` and
``HOLD_REPAIR_OPTIONS=`` for the levers left out, then ``make hold-repair-top
HOLD_STAGE=...``). Area is the hold cells' area in um2.

=============================== ======= ======= ======= ======= ======== ========
Top, lever added                Scan    SRAM    Port    Other   4_cts    5_1_grt
=============================== ======= ======= ======= ======= ======== ========
Release 1.0 (run C1)            5,463   929     127     880     2,967    7,399
Gated, no lever                 7,297   2,503   43      965     7,111    10,808
Restitch                        2,765   2,526   41      960     4,223    6,292
Restitch, hold cells            3,786   249     32      1,911   2,563    5,978
All levers                      307     152     22      1,219   1,405    1,700
=============================== ======= ======= ======= ======= ======== ========

The kinds are counted at global route. The area at global route went from
605.8 um2 in release 1.0 and 886.0 um2 gated without levers to 142.2 um2 with
all levers.
