# =============================================================================
#  flat_estimate.tcl : netlist and estimated parasitics of an unrouted top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(FLAT_STAGE)
set output $::env(FLAT_DIR)/ribble_sce_$stage

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Global routes where the stage has them, else the placement
if {[grt::have_routes]} {
    estimate_parasitics -global_routing -spef_file $output.spef
} else {
    estimate_parasitics -placement -spef_file $output.spef
}
write_verilog $output.v
puts "Netlist $output.v, parasitics $output.spef"
