..
   ===========================================================================
   top_place.rst : first placements of the top and the RTL they changed
   ===========================================================================

Placement of the Top
####################

The top was placed four times on the floorplan of the specification, with the
routed pod's abstract and slow timing view as its four blocks, ``N_TERMS`` =
16, at SS with 5% derates and 3% setup uncertainty, ideal clocks and placement
parasitics (``make THREADS=4 place-top``). The worst paths of each run were
read from ``3_detailed_place.rpt``.

1 Write Bus Select
==================

The first run missed by 204 ps. The ten worst ends all ran from pod 1's
``rec_valid[0]`` to ``p5_data_odd`` of pairs 0 to 3 and 6, which pod 1 never
writes in any mode. Each pair chose its records by a registered owner number
(``even_data[owner]``), so synthesis built a four-way select and wired every
pod's write bus to every pair. Each pair now selects among its only possible
sources (its column's pod, pod 2 in the east half for x2, pod 0), chosen by
two registered bits that the mode sets.

2 Accept Into the Data Selects
==============================

The second run was worse, because the repaired select exposed the next path:

.. code-block:: text

   Startpoint: g_acquisition[0].u_acquisition.state[1]$_SDFFE_PP0P_
   Endpoint:   u_store.g_pair[14].u_pair.p5_data_odd[22]$_DFF_P_
    58.6 ^ state[1]/QN (SDFHx1)   ...   19 loads, 16 BUFx2 slew buffers
   -377.49 slack (VIOLATED)

The data selects of every pair used the record accept, which is the pod's
valid bit gated by the acquisition state, so the state register drove about
2,000 select pins across the SRAM field. The selects now use the pod's P4
valid register, which is equal to the accept whenever a record is written, and
the state gates only the 32 write enables.

3 Setup Repair at Placement
===========================

The third run's worst core path (-105 ps) was the trigger merge from pod 0's
mark register to pair 15's write enable, through a chain of ``BUFx2`` slew
buffers that the stock placement stage inserts for wire length alone. A setup
repair after the resize step (``top_place_repair.tcl``) buffers such wires for
timing, and detailed placement legalizes the result.

4 Results
=========

The figures of the four runs are given in the table below. TNS counts every
clock, the lane ends included.

===== ======================= ============ ============ ============== ===========
Run   Change                  core_clk WNS TNS          Lane ends      Design area
===== ======================= ============ ============ ============== ===========
1     first placement         -204 ps      -16.4 ns     -128 ps        not read
2     pair sources            -377 ps      -23.8 ns     -143 ps        45,855 um2
3     data selects            -105 ps      -18.9 ns     -143 ps        45,855 um2
4     setup repair            +7.2 ps      -18.7 ns     -143 ps        45,855 um2
===== ======================= ============ ============ ============== ===========

The 136 lane ends remain. Each is a bare wire from a top pin to the pod's lane
pin, and its slack comes only from the pod's timing view, whose setup arc on a
lane is 109.5 ps with the forwarded clock at -213.8 ps of network delay. The
pod's own lane check on its routed layout (``make lane-skew-pod``) finds every
lane within 23 ps of its clock at SS and FF, with positive setup and hold, so
the view does not yet carry the pod's lane timing to the top. That is open,
together with the top's clock tree, routing and sign-off. The design area
counts the top's own cells, the 32 SRAMs and the four pods' outlines, 71% of
the core.

The 143 ps come from the ideal clocks of the placement stage, as Lane Ends at
the Top, section 1, shows, and every lane end passes once the clocks are
propagated.
