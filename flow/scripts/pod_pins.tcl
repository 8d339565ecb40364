# =============================================================================
#  pod_pins.tcl : pod pin placement on the south and north edges
# =============================================================================

# -----------------------------------------------------------------------------
#  Ports by group
# -----------------------------------------------------------------------------

# Groups run west to east. Each edge has one centre pin, and the groups
# before it lie west of it.
set south_west   {lane_low}
set south_centre fwd_clk
set south_east   {fwd_rst_n lane_high}

set north_west   {scan_in scan_en test_mode core_rst_n cfg_wr cfg_arm cfg_run
                  cfg_addr cfg_wdata cfg_rdata hit}
set north_centre core_clk
set north_east   {rec_valid rec_data scan_out}

set block [ord::get_db_block]
set bits [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend bits $base [list $index $name]
    } else {
        dict lappend bits $name [list 0 $name]
    }
}

# Lanes below the middle index lie west of the forwarded clock.
set lanes [lsort -integer -index 0 [dict get $bits lane]]
set half [expr {[llength $lanes] / 2}]
dict set bits lane_low  [lrange $lanes 0 [expr {$half - 1}]]
dict set bits lane_high [lrange $lanes $half end]
dict unset bits lane

proc group_pins {bits groups} {
    set names {}
    foreach group $groups {
        foreach entry [lsort -integer -index 0 [dict get $bits $group]] {
            lappend names [lindex $entry 1]
        }
    }
    return $names
}

set placed [concat $south_west $south_east $north_west $north_east \
                [list $south_centre $north_centre]]
foreach group [dict keys $bits] {
    if {$group ni $placed} {
        utl::error FLW 901 "Port group $group has no edge in the pin plan."
    }
}

# -----------------------------------------------------------------------------
#  Pitch
# -----------------------------------------------------------------------------

set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set track [expr {double([$layer getPitchX]) / $dbu}]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set margin [expr {double([$core xMin]) / $dbu}]
set centre [expr {round($width / 2.0 / $track) * $track}]

# The pitch is the widest whole number of tracks at which the larger half of
# each edge still fits inside the core.
proc edge_pitch {west east half track} {
    set most [expr {max([llength $west], [llength $east]) + 1}]
    return [expr {floor($half / $most / $track) * $track}]
}

# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------

proc place_edge {west centre east y pitch mid layer} {
    set count [llength $west]
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {$mid - ($count - $i) * $pitch}]
        place_pin -pin_name [lindex $west $i] -layer $layer -location [list $x $y] \
            -force_to_die_boundary
    }
    place_pin -pin_name $centre -layer $layer -location [list $mid $y] -force_to_die_boundary
    set i 1
    foreach name $east {
        set x [expr {$mid + $i * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

set half [expr {$width / 2.0 - $margin}]

set west  [group_pins $bits $south_west]
set east  [group_pins $bits $south_east]
set pitch [edge_pitch $west $east $half $track]
utl::info FLW 902 "South pins at [format %.3f $pitch] um pitch."
place_edge $west $south_centre $east 0.0 $pitch $centre $::env(PIN_LAYER)

set west  [group_pins $bits $north_west]
set east  [group_pins $bits $north_east]
set pitch [edge_pitch $west $east $half $track]
utl::info FLW 903 "North pins at [format %.3f $pitch] um pitch."
place_edge $west $north_centre $east $height $pitch $centre $::env(PIN_LAYER)
