# =============================================================================
#  scan_stitch.tcl : scan chains stitched by location
# =============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# The top's own chains follow the pods' chains on the scan ports.
set first_port 0
if {[info exists ::env(SCAN_FIRST_PORT)]} {
    set first_port $::env(SCAN_FIRST_PORT)
}

# -----------------------------------------------------------------------------
#  Scan flops
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> edge]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double([$box yCenter]) / $dbu}]
    lappend flops [list $inst $x $y $edge]
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 920 "Only $count scan flops for $chains chains."
}

# -----------------------------------------------------------------------------
#  Chain order
# -----------------------------------------------------------------------------

# Each chain takes one vertical strip of equal flop count, west to east.
# Inside a strip the flops run in bands from south to north, alternating
# direction, so the chain leaves near its scan_out pin on the north edge.
# A band is four rows high.
set band 1.08

proc serpentine {members band} {
    set rows [dict create]
    foreach flop $members {
        dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -real -index 1 [dict get $rows $row]]
        if {!$east} {
            set line [lreverse $line]
        }
        lappend order {*}$line
        set east [expr {!$east}]
    }
    return $order
}

# Falling-edge flops capture half a cycle ahead of the rising ones, so each
# chain shifts through all of its falling-edge flops first.
set by_x [lsort -real -index 1 $flops]
set chain_order {}
for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last  [expr {($k + 1) * $count / $chains - 1}]
    set falling {}
    set rising  {}
    foreach flop [lrange $by_x $first $last] {
        if {[lindex $flop 3] eq "L"} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    set order [concat [serpentine $falling $band] [serpentine $rising $band]]

    # Move the last flop that is no synchronizer's first stage to the end.
    set end [expr {[llength $order] - 1}]
    for {set i $end} {$i >= 0} {incr i -1} {
        if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $i 0] getName]]} {
            break
        }
    }
    if {$i < 0} {
        utl::error FLW 921 "Chain $k holds only synchronizer first stages."
    }
    if {$i != $end} {
        set keep [lindex $order $i]
        set order [concat [lreplace $order $i $i] [list $keep]]
    }
    lappend chain_order $order
}

# -----------------------------------------------------------------------------
#  Ports
# -----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The scan input net, past an input buffer that the flow may have added.
proc scan_input_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
    return $net
}

# The pin that the RTL's constant drives on the way to a scan output, found
# by walking back through single-load buffers to the tie cell.
proc scan_output_sink {block name} {
    set bterm [$block findBTerm $name]
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $sink $net]
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {![is_buffer $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return [list $sink $net]
        }
        set sink $input
        set net [$input getNet]
    }
}

proc remove_if_unused {net} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# -----------------------------------------------------------------------------
#  Stitch
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set k 0} {$k < $chains} {incr k} {
    set order [lindex $chain_order $k]
    set port [expr {$first_port + $k}]
    set previous [scan_input_net $block "$::env(SCAN_IN)\[$port\]"]
    puts $report "chain $k [llength $order] $::env(SCAN_IN)\[$port\] $::env(SCAN_OUT)\[$port\]"
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        puts $report "  [$inst getName]"

        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${k}_[$inst getName]"]
            $qn connect $previous
        }
    }

    lassign [scan_output_sink $block "$::env(SCAN_OUT)\[$port\]"] sink old
    $sink disconnect
    $sink connect $previous
    remove_if_unused $old
}
close $report

# The exceptions on the scan ports were dropped from the flow's SDC while the
# ports drove nothing, so the source is read again now that they do.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

utl::info FLW 922 "Scan stitch: $count flops in $chains chains."
