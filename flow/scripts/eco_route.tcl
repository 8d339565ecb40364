# =============================================================================
#  eco_route.tcl : detailed route of the ECO with clock wiring held
# =============================================================================

# The DEF carries the clock nets as special nets, whose wires the router
# takes as obstacles and never moves. Only the nets without wiring are routed,
# along the guides of the round's incremental global route.
set reports $::env(ECO_REPORTS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $reports/held.def
read_guides $reports/held.guide

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/route_drc.rpt -verbose 1 -no_timing

write_def $reports/routed.def
