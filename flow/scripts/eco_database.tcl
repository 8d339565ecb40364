# =============================================================================
#  eco_database.tcl : database of the spliced ECO layout
# =============================================================================

set reports $::env(ECO_REPORTS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $reports/spliced.def

# A database read from DEF lacks what the floorplan set up: the supply
# connections, the voltage domain and the resistance of M8 and M9, which the
# flow's final report needs. Fill cells come with the DEF, unmoved.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_placement -verbose

# DEF carries no dont_touch. Spare gates and tie cells keep it, used or not,
# and so do the tie nets; spare flops stay free for the tree builder.
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr marked
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_(lo|hi)$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "eco: $marked spare gates and tie cells set dont_touch"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
