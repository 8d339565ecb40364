# =============================================================================
#  vt_recover.tcl : SLVT cells back to LVT where paths allow
# =============================================================================

# Setup repair picks SLVT cells freely and overshoots, so that most SLVT
# cells of a layout sit on paths with over 100 ps to spare. This step takes
# every SLVT logic cell back to its LVT twin, which has the same footprint,
# and returns to SLVT only the cells of the paths that then miss the margin.
# The worst setup slack over every scene is kept at the margin or at its
# value before the step, whichever is lower. Cells on clock nets keep their
# threshold, since the trees were balanced on their delays.

# SLVT logic cells off the clock nets, whose delays the trees are balanced on
proc vt_slvt_cells {} {
    set cells {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ *_SL"] {
        set master [get_property $cell ref_name]
        if {[string match TAPCELL* $master] || [string match FILLER* $master]
            || [string match DECAP* $master]} {
            continue
        }
        set clocked 0
        foreach term [[sta::sta_to_db_inst $cell] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend cells $cell
        }
    }
    return $cells
}

proc vt_worst_setup {} {
    set worst ""
    foreach path [find_timing_paths -path_delay max -scenes [get_scenes] -sort_by_slack \
                      -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc vt_swap {cell master} {
    set inst [sta::sta_to_db_inst $cell]
    set target [[ord::get_db] findMaster $master]
    if {$target eq "NULL"} {
        utl::error FLW 981 "Vt recovery: no master $master for [$inst getName]."
    }
    if {![$inst swapMaster $target]} {
        utl::error FLW 982 "Vt recovery: [$inst getName] does not take $master."
    }
}

proc ::vt_recover {margin {rounds 20}} {
    set start [clock seconds]
    set before [vt_worst_setup]
    set floor [expr {$before eq "" ? $margin : min($margin, $before)}]

    # Every SLVT cell to LVT
    set slvt {}
    foreach cell [vt_slvt_cells] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        dict set slvt $name $master
        vt_swap $cell [regsub {_SL$} $master _L]
    }
    set total [dict size $slvt]

    # SLVT again on the paths that miss, one round at a time
    set restored {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set missing [find_timing_paths -path_delay max -scenes [get_scenes] -slack_max $floor \
                         -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $missing] == 0} {
            break
        }
        set found 0
        foreach path $missing {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $slvt $name] && ![dict exists $restored $name]} {
                    vt_swap [get_cells $name] [dict get $slvt $name]
                    dict set restored $name 1
                    incr found
                }
            }
        }
        utl::info FLW 983 "Vt recovery round $round: [llength $missing] ends under $floor ps,\
                           $found cells back to SLVT."
        if {$found == 0} {
            break
        }
    }

    set after [vt_worst_setup]
    set kept [dict size $restored]
    utl::info FLW 984 "Vt recovery: $total SLVT cells, [expr {$total - $kept}] to LVT, $kept kept,\
                       worst setup $before -> $after ps, margin $margin ps,\
                       [expr {[clock seconds] - $start}] s."
    if {$after ne "" && $after < $floor - 0.05} {
        utl::error FLW 985 "Vt recovery left setup at $after ps, under $floor ps."
    }
}
