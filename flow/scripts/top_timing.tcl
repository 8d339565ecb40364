# =============================================================================
#  top_timing.tcl : top timing in both modes at both corners
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_modes.tcl]

set stage   [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]
set reports $::env(REPORTS_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

top_read_modes

set spef $::env(RESULTS_DIR)/$stage.spef
# One extraction serves every scene. Read per corner, it would leave the
# shift scenes without wires.
if {[file exists $spef]} {
    read_spef $spef
    set source "extracted ([file tail $spef])"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
    set source "placement"
}

# -----------------------------------------------------------------------------
#  Slack by scene
# -----------------------------------------------------------------------------

# Worst slack and the sum and count of the failing ends of one scene
proc scene_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                   -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list "" 0.0 0]
    }
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

set file [open $reports/timing_$stage.txt w]
puts $file "Timing of $stage.odb, parasitics from $source, times in ps"
puts $file ""
puts $file [format "%-12s %10s %10s %8s %10s %10s %8s" scene setup_wns setup_tns failing \
                hold_wns hold_tns failing]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    lassign [scene_slack $scene max] setup_worst setup_total setup_failing
    lassign [scene_slack $scene min] hold_worst hold_total hold_failing
    set line [format "%-12s %10.1f %10.1f %8d %10.1f %10.1f %8d" $scene \
                  $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
    puts $file $line
    puts $line
}

# -----------------------------------------------------------------------------
#  Worst paths
# -----------------------------------------------------------------------------

puts $file ""
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    if {[string match shift* $scene]} {
        set_mode shift
    } else {
        set_mode func
    }
    foreach side {max min} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $scene \
                                          -group_path_count 1 -format full_clock_expanded -digits 1]
        puts $file $text
    }
}
set_mode func

# -----------------------------------------------------------------------------
#  SRAM inputs
# -----------------------------------------------------------------------------

# Worst hold slack over the data, address and enable pins of all SRAMs
puts $file ""
puts $file [format "%-12s %14s %8s" scene sram_hold_wns failing]
set sram_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $::env(SRAM_MASTER)"] \
                   -filter "direction == input"]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
    set worst ""
    set failing 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -to $sram_pins \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            incr failing
        }
    }
    set line [format "%-12s %14.1f %8d" $scene $worst $failing]
    puts $file $line
    puts $line
}
set_mode func

# -----------------------------------------------------------------------------
#  Size
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set size [format "Cells %d (taps and fill left out), area %.1f um2, %.1f%% of the core, SLVT %.1f%% of the area" \
              $cells $area [expr {100.0 * $area / $core_area}] [expr {100.0 * $slvt_area / $area}]]
puts $file $size
puts $size
close $file
puts "Report: $reports/timing_$stage.txt"
