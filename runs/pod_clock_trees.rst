..
   ===========================================================================
   pod_clock_trees.rst : pod clock trees and the shift clock into the write side
   ===========================================================================

Clock Trees of the Pod
######################

The pod has two trees. The core tree runs from the ``core_clk`` pin at the
north edge centre to 3,282 registers and their clock gates, and the forwarded
tree runs from the ``fwd_clk`` pin at the south edge centre through the
write-side clock mux to the 68 capture flops, the toggles, the write pointer
and the 16 FIFO entries behind their clock gates (1,214 registers). Both were
built on the placed pod at ``N_TERMS`` = 16 and measured at the clock pin of
every register, late values at SS with placement parasitics, by the same
script as ``make clocks-pod``.

1 Tree Settings
===============

The tree builder was run once with its own settings and once with a skew
limit of 40 ps, a ``BUFx24`` root, buffers only (``BUFx4`` to ``BUFx16f``) and
clock wires estimated on M5. The results are given in the table below.

=================== ============== ========= ============== =========
Tree                core_clk (ps)  core skew fwd_clk (ps)   fwd skew
=================== ============== ========= ============== =========
builder's own       152 to 171     19        212 to 226     14
limited, buffers    178 to 194     16        257 to 271     15
=================== ============== ========= ============== =========

The builder's own tree is 25 to 40 ps faster, and both meet the 50 ps of skew
planned in a pod and the 350 ps of forwarded insertion (Ribble-SCE
Specification, sections 4.2 and 4.3). The limited tree was kept for three
reasons. Without a skew limit the builder may spend skew on timing, and the
limit holds it to that budget. The lane delay chains copy a buffer
type of the tree, which has no inverters in it. The strong root keeps the
trunk edge sharp, so that the latency moves little with the final wires.

2 Shift Clock Into the Forwarded Tree
=====================================

In mode shift the write-side mux selects ``core_clk``. The tree builder took
the two mux inputs that carry ``core_clk`` for sinks of the core tree and fed
them from a leaf 174 ps down the tree, so the forwarded tree started from
there. The worst shift path in the timing report showed the consequence:

.. code-block:: text

   174.3 ^ clkbuf_leaf_52_core_clk/Y (BUFx6f_ASAP7_75t_L)
   218.4 ^ u_front.u_capture.u_clock_mux._03_/Y (OA222x2_ASAP7_75t_SL)
   368.4 ^ u_front.u_capture.rise_q[32]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The write side was then clocked 190 ps after the core registers in mode
shift. ``scan_en`` is timed against the mean register arrival, so its hold
check failed at 2,653 scan enables of the write side, and the links of the
scan chains between the two domains failed too. The hook after the tree now
moves these mux inputs to the root net at the ``core_clk`` pin, through one
``BUFx12f`` beside the pin, and keeps that buffer out of repair.

A second fault added to the count. The SDC measures the mean arrival in every
scene of its mode, and the shift scenes were defined only after the shift
constraints had been read, so the shift port delays had no reference pin at
all. The scenes are now defined first. The failing hold ends before repair,
with both faults and with both mended, are given in the table below. These
counts and the path above were taken at ``N_TERMS`` = 12.

=============== ==================== =============
Scene           Both faults          Mended
=============== ==================== =============
shift, SS       2,798 (2,653 SE)     97 (30 SE)
shift, FF       2,380 (2,181 SE)     195 (30 SE)
=============== ==================== =============

In mode shift the registers then saw the scan clock from 175 to 252 ps at SS.
The 30 scan enables that still fail before repair lie on the write side and
take one hold buffer each.

3 Not Checked Here
==================

The insertion that the top sees at the pod's clock pins comes from the timing
views and was not compared with a flat timing of the top.
