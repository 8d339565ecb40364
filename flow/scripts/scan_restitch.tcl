# =============================================================================
#  scan_restitch.tcl : scan chains restitched along the clock tree leaves
# =============================================================================

# A scan link between two flops on one leaf of the tree meets hold at FF
# without help, while a link between two leaves needs a hold cell in about
# half the cases. The chains stitched by location after placement crossed
# leaves at most links, so once the trees are built each chain is stitched
# again leaf by leaf. Members, the falling-edge flops first, and the first
# and last flop of each chain stay as they were.

if {!$::env(SCAN_RESTITCH)} {
    utl::info FLW 935 "Scan restitch: left out, the chains stay as stitched after placement."
    file copy -force [file join $::env(REPORTS_DIR) 3_scan_chains.txt] \
        [file join $::env(REPORTS_DIR) 4_scan_chains.txt]
    return
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
#  Chains as stitched after placement
# -----------------------------------------------------------------------------

set record_in [file join $::env(REPORTS_DIR) 3_scan_chains.txt]
if {![file exists $record_in]} {
    utl::error FLW 930 "No stitch record $record_in to restitch."
}
set chains {}
set stream [open $record_in]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> index length scan_in scan_out]} {
        lappend chains [list $index $length $scan_in $scan_out {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 931 "Flop $name of the stitch record is not in the design."
        }
        set last [lindex $chains end]
        lset chains end 4 [concat [lindex $last 4] [list $inst]]
    } else {
        utl::error FLW 932 "Unread line in $record_in: $line"
    }
}
close $stream

# -----------------------------------------------------------------------------
#  Order along the leaves
# -----------------------------------------------------------------------------

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest neighbour from a point through a set of flops
proc walk {flops from} {
    set order {}
    set left $flops
    while {[llength $left]} {
        set best 0
        set best_distance inf
        for {set i 0} {$i < [llength $left]} {incr i} {
            set d [distance $from [location [lindex $left $i]]]
            if {$d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        set inst [lindex $left $best]
        lappend order $inst
        set from [location $inst]
        set left [lreplace $left $best $best]
    }
    return $order
}

# Leaf by leaf, each time to the leaf with the flop nearest the last one
proc leaf_order {flops from} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    while {[dict size $leaves]} {
        set best {}
        set best_distance inf
        dict for {leaf members} $leaves {
            foreach inst $members {
                set d [distance $from [location $inst]]
                if {$d < $best_distance} {
                    set best $leaf
                    set best_distance $d
                }
            }
        }
        set part [walk [dict get $leaves $best] $from]
        lappend order {*}$part
        set from [location [lindex $part end]]
        dict unset leaves $best
    }
    return $order
}

# -----------------------------------------------------------------------------
#  Stitch
# -----------------------------------------------------------------------------

proc is_link_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

set record_out [open [file join $::env(REPORTS_DIR) 4_scan_chains.txt] w]
set crossings_before 0
set crossings_after 0
foreach chain $chains {
    lassign $chain index length scan_in scan_out members
    if {[llength $members] != $length} {
        utl::error FLW 933 "Chain $index lists [llength $members] flops for $length."
    }
    set first [lindex $members 0]
    set last  [lindex $members end]
    set falling {}
    set rising  {}
    foreach inst [lrange $members 1 end-1] {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [list $first]
    set from [location $first]
    foreach part [list $falling $rising] {
        if {[llength $part]} {
            set part [leaf_order $part $from]
            lappend order {*}$part
            set from [location [lindex $part end]]
        }
    }
    lappend order $last

    # Each SI is taken off its net, with any buffer that then drives nothing,
    # and put on the previous flop's QN.
    set source [[$first findITerm SI] getNet]
    for {set i 1} {$i < [llength $order]} {incr i} {
        set inst [lindex $order $i]
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set driver [lindex [$old getITerms] 0]
            set cell [$driver getInst]
            if {![is_link_cell $cell]} {
                break
            }
            set next [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $old
            set old $next
        }
        $si connect [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    }

    for {set i 1} {$i < [llength $members]} {incr i} {
        set a [[[lindex $members [expr {$i - 1}]] findITerm CLK] getNet]
        set b [[[lindex $members $i] findITerm CLK] getNet]
        incr crossings_before [expr {$a ne $b}]
        set a [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
        set b [[[lindex $order $i] findITerm CLK] getNet]
        incr crossings_after [expr {$a ne $b}]
    }

    puts $record_out "chain $index $length $scan_in $scan_out"
    foreach inst $order {
        puts $record_out "  [$inst getName]"
    }
}
close $record_out

utl::info FLW 934 "Scan restitch: links between tree leaves $crossings_before before, $crossings_after after."
