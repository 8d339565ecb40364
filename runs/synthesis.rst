..
   ===========================================================================
   synthesis.rst : first synthesis of the pod and the choice of N_TERMS
   ===========================================================================

First Synthesis of the Pod
##########################

The pod was synthesized at the 941 ps clock with the ASAP7 SS libraries, LVT
first and SLVT allowed, registers kept under their own names, and flops
limited to those with scan twins. The same make target (``make synth-pod``) was
run with ``N_TERMS`` set from 8 to 16, each in its own build folder, on the RTL
of the first complete pod.

The cell counts are given in the table below.

======== ======= ========= ===========
N_TERMS  Cells   Registers Area (um2)
======== ======= ========= ===========
8        9,448   3,361     1,621
10       10,458  3,645     1,786
12       11,403  3,929     1,944
14       12,368  4,213     2,107
16       13,310  4,497     2,268
======== ======= ========= ===========

Each further pattern term costs about 480 cells and 142 registers (136
configuration bits and the registered hits of two slots). The plan's estimate
of 20,000 cells per pod lies above every accepted value, so ``N_TERMS`` is set
to 16, the nearest. No logic is added to reach the estimate. The hit bus to the
trigger sequencer follows as 4 x 2 x (16 + 2) = 144 bits.

At 12 terms the mix was 3,929 flops (35 of them on the falling edge), 133
clock gates, 2,018 buffers and inverters and 5,317 other cells, with 3.8% SLVT.
Cell area grows by the scan flops and by the clock tree, hold repair and
timing repair of the later stages, so the outline is sized from the scan-swapped
area at 58% utilization.
