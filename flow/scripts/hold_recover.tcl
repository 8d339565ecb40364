# =============================================================================
#  hold_recover.tcl : spare hold cells off setup-critical paths
# =============================================================================

# Hold cells inserted after the tree can lie on paths that later need the
# time for setup, such as the ring-to-core crossings, which the shift mode's
# hold repair pads and whose bound is 800 ps. A hold cell on a path within
# the setup margin is removed where the worst hold slack through it, less its
# own delay on that path, still leaves the hold margin in every scene.

proc hold_cell_delay {path name} {
    set in ""
    set out ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        if {[get_full_name [get_cells -of_objects $pin]] eq $name} {
            if {[get_property $pin direction] eq "input"} {
                set in [get_property $point arrival]
            } else {
                set out [get_property $point arrival]
            }
        }
    }
    if {$in eq "" || $out eq ""} {
        return ""
    }
    return [expr {$out - $in}]
}

proc ::hold_recover {setup_near hold_margin pattern} {
    set start [clock seconds]
    set near [find_timing_paths -path_delay max -scenes [get_scenes] -slack_max $setup_near \
                  -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set candidates {}
    foreach path $near {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match $pattern [get_property $cell ref_name]]} {
                dict set candidates [get_full_name $cell] 1
            }
        }
    }

    set removed {}
    foreach name [dict keys $candidates] {
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set paths [find_timing_paths -path_delay min -scenes [get_scenes] -through $output \
                       -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set delay [hold_cell_delay $path $name]
        if {$delay eq "" || $slack - $delay < $hold_margin} {
            continue
        }
        remove_buffers [list $name]
        lappend removed $name
    }
    utl::info FLW 986 "Hold cell recovery: [dict size $candidates] hold cells on [llength $near] ends\
                       within $setup_near ps of setup, [llength $removed] removed,\
                       [expr {[clock seconds] - $start}] s."
    return $removed
}
