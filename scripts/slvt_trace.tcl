# =============================================================================
#  slvt_trace.tcl : SLVT cells of the top by stage, path and place
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] .. flow scripts top_modes.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set output [setting SLVT_DIR ""]
if {$output eq ""} {
    puts "SLVT trace: SLVT_DIR names no folder"
    exit 1
}
set stages  [setting SLVT_STAGES "2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_2_route 6_final"]
set timed   [setting SLVT_TIMED_STAGE 6_final]
set scene   [setting SLVT_SCENE slow]
set steps   [setting SLVT_SWAP_STEPS "100 50 20 10 0"]
file mkdir $output

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc is_physical {master} {
    expr {[string match TAPCELL* $master] || [string match FILLER* $master]
          || [string match DECAP* $master]}
}

proc is_slvt {master} {
    string match *_SL $master
}

# Logic cells of the block with master, area and centre in um
proc write_cells {stage path} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set file  [open $path w]
    puts $file "name\tmaster\tarea\tx\ty"
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[$master isBlock] || [is_physical $name]} {
            continue
        }
        set box [$inst getBBox]
        puts $file [format "%s\t%s\t%.6f\t%.3f\t%.3f" [$inst getName] $name \
                        [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] \
                        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr cells
        if {[is_slvt $name]} {
            incr slvt
        }
    }
    close $file
    puts "SLVT trace: $stage has $slvt SLVT cells of $cells"
}

proc slvt_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[is_slvt $name] && ![is_physical $name]} {
            incr count
        }
    }
    return $count
}

# Worst slack and failing ends of one scene and side
proc scene_state {scene side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set failing [llength [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1]]
    return [list [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $failing]
}

# -----------------------------------------------------------------------------
#  Replay of the repairs after global routing
# -----------------------------------------------------------------------------

# The stage runs both repairs in one session and saves only their result.
# The replay runs its steps on the saved tree stage in memory, with the
# flow's own procedures and settings, and lists the cells after each repair.
# SLVT_REPLAY_DONT_USE bars more cells from both repairs, and
# SLVT_REPLAY_RECOVER adds the power recovery at that percentage.
proc timing_row {file step scene} {
    puts $file [join [list $step [slvt_count] {*}[scene_state $scene max] {*}[scene_state $scene min]] "\t"]
}

if {[setting SLVT_REPLAY 0]} {
    set timing [open $output/timing.tsv w]
    puts $timing "step\tslvt_cells\tsetup_$scene\tfailing_$scene\thold_$scene\thold_failing_$scene"

    load_design 4_cts.odb 4_cts.sdc
    write_cells 4_cts $output/cells_4_cts.tsv
    source $::env(PRE_GLOBAL_ROUTE_TCL)
    pin_access
    global_route -congestion_report_file $output/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
    set_placement_padding -global \
        -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set_dont_use $::env(DONT_USE_CELLS)
    set barred [setting SLVT_REPLAY_DONT_USE ""]
    if {$barred ne ""} {
        set_dont_use $barred
    }
    timing_row $timing global_route $scene

    repair_design_helper
    write_cells 5_0_repair_design $output/cells_5_0_repair_design.tsv
    timing_row $timing repair_design $scene

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $output/congestion_post_repair_design.rpt
    estimate_parasitics -global_routing
    repair_timing_helper
    write_cells 5_1_repair_timing $output/cells_5_1_repair_timing.tsv
    timing_row $timing repair_timing $scene

    set recover [setting SLVT_REPLAY_RECOVER 0]
    if {$recover > 0} {
        # The flow's procedure also reports power, which wants one scene
        repair_timing -recover_power $recover -verbose
        write_cells 5_2_recover_power $output/cells_5_2_recover_power.tsv
        timing_row $timing recover_power $scene
    }
    close $timing
    puts [exec cat $output/timing.tsv]
    exit
}

# -----------------------------------------------------------------------------
#  Cells of each stage
# -----------------------------------------------------------------------------

# One database at a time, because the router keeps one block
set first 1
foreach stage $stages {
    set database $::env(RESULTS_DIR)/$stage.odb
    if {![file readable $database]} {
        puts "SLVT trace: cannot read $database"
        exit 1
    }
    if {!$first} {
        ord::clear
    }
    set first 0
    read_views
    read_db $database
    write_cells $stage $output/cells_$stage.tsv
}

# -----------------------------------------------------------------------------
#  Timed stage
# -----------------------------------------------------------------------------

ord::clear
read_views
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$timed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
top_read_modes

set spef $::env(RESULTS_DIR)/$timed.spef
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
puts "SLVT trace: $timed timed on $source"

# Macros, die and ports for the regions
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set file  [open $output/floorplan.tsv w]
puts $file "kind\tname\tmaster\txmin\tymin\txmax\tymax"
set die [$block getDieArea]
puts $file [format "die\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [$block getName] \
                [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    puts $file [format "macro\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
                    [[$inst getMaster] getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $file [format "port\t%s\t-\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] \
                        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $file

# -----------------------------------------------------------------------------
#  Worst setup path through each SLVT cell
# -----------------------------------------------------------------------------

proc object_name {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    get_full_name $object
}

# Master of the cell that owns a path end, or port
proc end_master {object} {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
        return port
    }
    get_property [get_cells -of_objects $object] ref_name
}

proc clock_name {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    get_name $clock
}

# Worst path through the outputs of a cell, and into the data pins of a
# register, in the given scenes. Empty where the cell is on no timed path.
proc worst_path {cell scenes} {
    set options [list -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$scenes ne ""} {
        lappend options -scenes $scenes
    }
    set paths {}
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs]} {
        lappend paths {*}[find_timing_paths {*}$options -through $outputs]
    }
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
        set data {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend data $pin
            }
        }
        if {[llength $data]} {
            lappend paths {*}[find_timing_paths {*}$options -to $data]
        }
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set slvt_cells {}
foreach cell [get_cells -filter "ref_name =~ *_SL"] {
    if {![is_physical [get_property $cell ref_name]]} {
        lappend slvt_cells $cell
    }
}

set start_time [clock seconds]
set file [open $output/slvt_paths.tsv w]
puts $file [join {name master area x y slack startpoint start_master start_clock endpoint
                  end_master end_clock any_scene_slack} "\t"]
foreach cell $slvt_cells {
    set inst   [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set row [list [$inst getName] [$master getName] \
                 [format %.6f [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]] \
                 [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                 [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]

    set path [worst_path $cell $scene]
    if {$path eq ""} {
        lappend row - - - - - - -
    } else {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        lappend row [format %.1f [get_property $path slack]] \
            [object_name $start] [end_master $start] [clock_name $path startpoint] \
            [object_name $end] [end_master $end] [clock_name $path endpoint]
    }

    # Worst over every scene, shift and fast included
    set any [worst_path $cell ""]
    lappend row [expr {$any eq "" ? "-" : [format %.1f [get_property $any slack]]}]
    puts $file [join $row "\t"]
}
close $file
puts "SLVT trace: [llength $slvt_cells] SLVT cells timed in scene $scene in [expr {[clock seconds] - $start_time}] s"

# -----------------------------------------------------------------------------
#  Swap back to LVT, in memory
# -----------------------------------------------------------------------------

proc slvt_area_share {} {
    set block [ord::get_db_block]
    set area 0.0
    set slvt 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical [$master getName]]} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        set area [expr {$area + $cell_area}]
        if {[is_slvt [$master getName]]} {
            set slvt [expr {$slvt + $cell_area}]
        }
    }
    format %.2f [expr {100.0 * $slvt / $area}]
}

# Each step swaps the SLVT cells whose worst slack in the scene exceeds the
# step's figure, on top of the steps before it; the last swaps them all.
# The twins share the footprint, so the wires and their parasitics stand.
# Nothing is written back, so the saved layout stays as it was.
set slack_of {}
set input [open $output/slvt_paths.tsv r]
gets $input
while {[gets $input line] >= 0} {
    set fields [split $line "\t"]
    dict set slack_of [lindex $fields 0] [lindex $fields 5]
}
close $input

set scenes [lmap item [get_scenes] {get_name $item}]
set file [open $output/swap_back.tsv w]
set header [list step swapped slvt_left slvt_area_share]
foreach item $scenes {
    lappend header setup_$item failing_$item hold_$item hold_failing_$item
}
puts $file [join $header "\t"]

set swapped {}
foreach step [concat baseline $steps all] {
    foreach cell $slvt_cells {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $swapped $name] || $step eq "baseline"} {
            continue
        }
        set slack [dict get $slack_of $name]
        if {$step ne "all" && ($slack eq "-" || $slack <= $step)} {
            continue
        }
        set twin [regsub {_SL$} [get_property $cell ref_name] _L]
        if {![replace_cell $cell $twin]} {
            puts "SLVT trace: cannot swap $name to $twin"
            exit 1
        }
        dict set swapped $name $twin
    }
    set row [list $step [dict size $swapped] [expr {[llength $slvt_cells] - [dict size $swapped]}] \
                 [slvt_area_share]]
    foreach item $scenes {
        lappend row {*}[scene_state $item max] {*}[scene_state $item min]
    }
    puts $file [join $row "\t"]
    puts "SLVT trace: swap step $step: [join $row { }]"
}
close $file

puts "SLVT trace: reports in $output"
