# =============================================================================
#  eco_fill.tcl : fill and database of the routed ECO
# =============================================================================

set reports $::env(ECO_REPORTS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $reports/spliced.def

set block [ord::get_db_block]
set db    [ord::get_db]

# Fill cells of the start
set boxes {}
set file [open $reports/added_boxes.txt]
while {[gets $file line] >= 0} {
    lappend boxes $line
}
close $file

# Each start fill cell that stays clear of the new cells comes back under its
# own name and place, and the gaps left are filled anew.
set restored 0
set total 0
set file [open $reports/fill.txt]
while {[gets $file fill] >= 0} {
    incr total
    lassign $fill name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
        lassign $box box_x box_y box_x_max box_y_max
        if {$x < $box_x_max && $x_max > $box_x && $y < $box_y_max && $y_max > $box_y} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
close $file
puts "eco: $restored of $total fill cells restored"
filler_placement $::env(FILL_CELLS)

# A database read from DEF lacks what the floorplan set up: the supply
# connections, the voltage domain and the resistance of M8 and M9, which the
# flow's final report needs.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
