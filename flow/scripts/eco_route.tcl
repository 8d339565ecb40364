# =============================================================================
#  eco_route.tcl : detailed route of the ECO's nets alone
# =============================================================================

# Every other net is special in this DEF, so the router takes its wiring as
# obstacles and never moves it. The nets without wiring and the branches of
# tapped nets are routed along the round's global routes, on M4 and below.
set reports $::env(ECO_REPORTS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $reports/held.def
read_guides $reports/held.guide
set_thread_count $::env(NUM_CORES)

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(ECO_TOP_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1 -no_timing

write_def $reports/routed.def
