# =============================================================================
#  eco_round.tcl : one round of the functional ECO on the routed top
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_modes.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]

set reports $::env(ECO_REPORTS)
file mkdir $reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
top_read_modes

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Timing summary
# -----------------------------------------------------------------------------

proc eco_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc eco_timing {label} {
    set file [open $::env(ECO_REPORTS)/timing_$label.txt w]
    puts $file [format "%-12s %10s %10s" scene setup_wns hold_wns]
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
        set line [format "%-12s %10.1f %10.1f" $scene [eco_slack $scene max] [eco_slack $scene min]]
        puts $file $line
        puts "eco $label: $line"
    }
    set_mode func
    close $file
}

# -----------------------------------------------------------------------------
#  Start
# -----------------------------------------------------------------------------

# Release 1.1's extraction at SS and FF serves the slow and the fast scene of
# both modes.
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    set spef [expr {[string match *fast $scene] ? $::env(ECO_SPEF_FAST) : $::env(ECO_SPEF_SLOW)}]
    read_spef -corner $scene $spef
}
eco_timing start

# Masters, places and connections of the start, to find what the round touches
array set start_master {}
array set start_place {}
array set start_status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_master($name) [[$inst getMaster] getName]
    set start_place($name) [$inst getLocation]
    set start_status($name) [$inst getPlacementStatus]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
    set start_pins([$net getName]) [net_pins $net]
}

# Fill cells leave room for the new gates, and those that stay clear of them
# come back after routing under their own names.
set start_fill {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
        lappend start_fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $start_fill] fill cells lifted"
global_route -start_incremental

# -----------------------------------------------------------------------------
#  Netlist edits
# -----------------------------------------------------------------------------

source $::env(ECO_EDITS)

# Each new gate starts at the middle of the cells that it connects to, and the
# legalizer then moves it to the nearest free sites.
proc eco_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            lassign [$other_inst getLocation] other_x other_y
            incr x $other_x
            incr y $other_y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $eco_added {
        set middle [eco_middle $inst]
        if {[llength $middle]} {
            $inst setLocation {*}$middle
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $eco_added {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
}

# Every start cell is locked, so legalization moves only the new gates and
# the repair's buffers.
foreach inst [$block getInsts] {
    if {[info exists start_status([$inst getName])]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement

# -----------------------------------------------------------------------------
#  Repair
# -----------------------------------------------------------------------------

# The new nets get estimates from their placement, the others keep the
# start's extraction. Sizing keeps each footprint, so that a locked cell
# never grows over its neighbours.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
eco_timing edited

# SLVT cells only where setup needs them
set_dont_use *_ASAP7_75t_SL
repair_design -match_cell_footprint
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_gate_cloning
set_dont_use *_ASAP7_75t_SL
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
eco_timing repaired

# -----------------------------------------------------------------------------
#  Routing
# -----------------------------------------------------------------------------

# Every start cell keeps its place and status.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_status($name)]} {
        $inst setPlacementStatus $start_status($name)
    }
}

# A net whose pins changed, or that reaches a cell that was added, resized or
# moved, loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set reroute [expr {![info exists start_pins($name)] || $start_pins($name) ne [net_pins $net]}]
    if {!$reroute} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![info exists start_master($inst_name)]
                || $start_master($inst_name) ne [[$inst getMaster] getName]
                || $start_place($inst_name) ne [$inst getLocation]} {
                set reroute 1
                break
            }
        }
    }
    if {$reroute} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set file [open $reports/rerouted_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file
puts "eco: [llength $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
eco_timing global_route

# The clock nets' wiring is held through the detailed route, which runs in a
# session of its own on a DEF in which those nets are special.
write_guides $reports/route.guide
write_def $reports/placed.def

# -----------------------------------------------------------------------------
#  Cells added, removed, resized and moved
# -----------------------------------------------------------------------------

set added {}
set resized {}
set moved {}
array set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    set present($name) 1
    if {![info exists start_master($name)]} {
        lappend added "$name $master"
    } elseif {$start_master($name) ne $master} {
        lappend resized "$name $start_master($name) $master"
    } elseif {$start_place($name) ne [$inst getLocation]} {
        lappend moved "$name $start_place($name) [$inst getLocation]"
    }
}
set removed {}
foreach name [array names start_master] {
    if {![info exists present($name)] && ![string match FILLER* $start_master($name)]
        && ![string match DECAP* $start_master($name)]} {
        lappend removed "$name $start_master($name)"
    }
}
set file [open $reports/cells.txt w]
puts $file "added [llength $added] removed [llength $removed] resized [llength $resized] moved [llength $moved] rerouted [llength $touched]"
foreach {kind items} [list added $added removed $removed resized $resized moved $moved] {
    foreach item [lsort $items] {
        puts $file "$kind $item"
    }
}
close $file
puts "eco: added [llength $added] removed [llength $removed] resized [llength $resized] moved [llength $moved] rerouted [llength $touched]"

# Fill cells to restore, and the new cells that they must stay clear of
set file [open $reports/fill.txt w]
foreach fill $start_fill {
    puts $file $fill
}
close $file
set file [open $reports/added_boxes.txt w]
foreach inst [$block getInsts] {
    if {![info exists start_status([$inst getName])]} {
        set box [$inst getBBox]
        puts $file [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $file
