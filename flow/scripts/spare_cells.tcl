# =============================================================================
#  spare_cells.tcl : spare groups for metal-only changes
# =============================================================================
#
# Sourced after global placement and before the scan chains are stitched.
# Each spare group holds the mix of the design plan's section 11 (four
# inverters, three NAND2, three NOR2, two AOI22, two OAI21, one XOR2, two
# buffers, two scan flops, a tie-low and a tie-high) in LVT cells at the
# drive that the level's logic cells use most.
#
# The groups' places are computed from the placed registers:
#   SPARE_COVER   domains whose registers are covered by a greedy choice of
#                 group centres, each of which reaches the most registers not
#                 yet within SPARE_RADIUS um (Manhattan) of a group
#   SPARE_BESIDE  domain:pattern:count, count groups beside the centroid of
#                 the registers whose names match pattern
#   SPARE_DOMAINS domain:root pairs; a register belongs to the domain whose
#                 root (a port name or an instance pattern) its clock pin
#                 reaches through buffers, inverters and clock gates
#
# Gate inputs are tied through the group's tie cells and gate outputs are
# left unconnected; gates and tie cells are dont_touch. A spare flop has D on
# the tie-low, SE on the scan enable and CLK on the clock net of the
# ungated registers of its domain (for SPARE_BESIDE, of the registers beside
# it), so the tree builder hangs it on a register-level leaf. The scan stitch
# that follows puts SI and QN into a chain. The groups are then legalized
# and their cells set FIRM.
#
# Instances are named spare_<domain>_g<NN>_<kind>, which the spare check and
# the spare-cell map read.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set radius [expr {double($::env(SPARE_RADIUS))}]

# -----------------------------------------------------------------------------
#  Registers and their domains
# -----------------------------------------------------------------------------

proc spare_is_register {master} {
    return [regexp {^(DFF|SDF)} $master]
}

# Root of a clock pin: {root ungated net}, where net is the clock net of the
# register itself before any tree, and root a port name or an instance name.
proc spare_clock_root {net} {
    set ungated 1
    for {set step 0} {$step < 64} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms] > 0} {
                return [list [[lindex $bterms 0] getName] $ungated]
            }
            return [list "" $ungated]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set ungated 0
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $ungated]
        }
        if {$net eq "NULL"} {
            return [list "" $ungated]
        }
    }
    return [list "" $ungated]
}

set ::spare_domain_roots [dict create]
foreach pair $::env(SPARE_DOMAINS) {
    lassign [split $pair :] domain root
    dict set ::spare_domain_roots $domain $root
}

proc spare_domain_of {root} {
    dict for {domain pattern} $::spare_domain_roots {
        if {[string match $pattern $root]} {
            return $domain
        }
    }
    return ""
}

# Per domain: register positions, and a count of the clock nets of its
# ungated registers
set ::spare_registers [dict create]
set ::spare_clock_nets [dict create]
set scan_master_count [dict create]
set drive_count [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|NAND|NOR|AOI|OAI|XOR|XNOR|AND|OR|AO|OA)[0-9]*x([0-9p]+)_} $master -> kind logic_drive]} {
        dict incr drive_count $logic_drive
    }
    if {![spare_is_register $master]} {
        continue
    }
    if {[string match SDFH* $master]} {
        dict incr scan_master_count $master
    }
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
        continue
    }
    lassign [spare_clock_root [$clk getNet]] root ungated
    set domain [spare_domain_of $root]
    if {$domain eq ""} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend ::spare_registers $domain [list [$inst getName] $x $y]
    if {$ungated} {
        dict incr ::spare_clock_nets "$domain [$clk getNet]"
    }
}

# The clock net that most ungated registers of a domain use, or that the
# registers matching a pattern use
proc spare_clock_net {domain {pattern *}} {
    set best ""
    set best_count 0
    set counts [dict create]
    if {$pattern ne "*"} {
        foreach reg [dict get $::spare_registers $domain] {
            if {![string match $pattern [lindex $reg 0]]} {
                continue
            }
            set net [[[[ord::get_db_block] findInst [lindex $reg 0]] findITerm CLK] getNet]
            dict incr counts $net
        }
    } else {
        dict for {key count} $::spare_clock_nets {
            lassign $key d net
            if {$d eq $domain} {
                dict set counts $net $count
            }
        }
    }
    dict for {net count} $counts {
        if {$count > $best_count} {
            set best $net
            set best_count $count
        }
    }
    if {$best eq ""} {
        utl::error FLW 980 "Spare cells: no ungated clock net for domain $domain ($pattern)."
    }
    return $best
}

# -----------------------------------------------------------------------------
#  Cells of a group
# -----------------------------------------------------------------------------

# The drive that the level's logic cells use most
set ::spare_drive ""
set most 0
dict for {d count} $drive_count {
    if {$count > $most} {
        set ::spare_drive $d
        set most $count
    }
}

proc spare_drive_value {text} {
    return [expr {double([string map {p .} $text])}]
}

# The LVT cell of a function at the common drive, or the weakest drive above
# it that the library has
proc spare_master {function} {
    set want [spare_drive_value $::spare_drive]
    set best ""
    set best_drive 1e9
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${function}x(\[0-9p\]+)_ASAP7_75t_L\$" $name -> d]} {
                continue
            }
            set value [spare_drive_value $d]
            if {$value >= $want && $value < $best_drive} {
                set best $master
                set best_drive $value
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 981 "Spare cells: no LVT $function at drive $::spare_drive or above."
    }
    return $best
}

# The scan flop that the level's registers use most
set flop_master ""
set most 0
dict for {name count} $scan_master_count {
    if {$count > $most} {
        set flop_master [$db findMaster $name]
        set most $count
    }
}

# kind, function, count, tie of the inputs
set mix {
    inv   INV   4 lo
    nand2 NAND2 3 hi
    nor2  NOR2  3 lo
    aoi22 AOI22 2 hi
    oai21 OAI21 2 lo
    xor2  XOR2  1 lo
    buf   BUF   2 lo
}
set tie_lo_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_hi_master [$db findMaster TIEHIx1_ASAP7_75t_L]

# -----------------------------------------------------------------------------
#  Group centres
# -----------------------------------------------------------------------------

set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Greedy cover: candidate centres lie on a grid of `step` um where a register
# stands within half a step, and each round takes the candidate that reaches
# the most registers not yet reached.
proc spare_cover {points radius step} {
    set bins [dict create]
    foreach point $points {
        lassign $point name x y
        dict lappend bins "[expr {int(floor($x / $step))}] [expr {int(floor($y / $step))}]" $point
    }
    # Candidates: the centre of every occupied bin
    set candidates {}
    dict for {key members} $bins {
        lassign $key bx by
        lappend candidates [list [expr {($bx + 0.5) * $step}] [expr {($by + 0.5) * $step}]]
    }
    # Registers reached by each candidate
    set reach [dict create]
    set span [expr {int(ceil($radius / $step)) + 1}]
    set index 0
    foreach candidate $candidates {
        lassign $candidate cx cy
        set bx0 [expr {int(floor($cx / $step))}]
        set by0 [expr {int(floor($cy / $step))}]
        set list {}
        for {set bx [expr {$bx0 - $span}]} {$bx <= $bx0 + $span} {incr bx} {
            for {set by [expr {$by0 - $span}]} {$by <= $by0 + $span} {incr by} {
                if {![dict exists $bins "$bx $by"]} {
                    continue
                }
                foreach point [dict get $bins "$bx $by"] {
                    lassign $point name x y
                    if {abs($x - $cx) + abs($y - $cy) <= $radius} {
                        lappend list $name
                    }
                }
            }
        }
        dict set reach $index $list
        incr index
    }
    set open [dict create]
    foreach point $points {
        dict set open [lindex $point 0] 1
    }
    set centres {}
    while {[dict size $open] > 0} {
        set best -1
        set best_count 0
        dict for {index list} $reach {
            set count 0
            foreach name $list {
                if {[dict exists $open $name]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $index
                set best_count $count
            }
        }
        if {$best < 0} {
            break
        }
        foreach name [dict get $reach $best] {
            dict unset open $name
        }
        lappend centres [lindex $candidates $best]
        dict unset reach $best
    }
    return $centres
}

# Each group: {domain centre_x centre_y clock_net}
set groups {}
foreach domain $::env(SPARE_COVER) {
    if {![dict exists $::spare_registers $domain]} {
        utl::error FLW 982 "Spare cells: no registers in domain $domain."
    }
    set net [spare_clock_net $domain]
    foreach centre [spare_cover [dict get $::spare_registers $domain] $radius 2.0] {
        lappend groups [list $domain {*}$centre $net]
    }
}
if {[info exists ::env(SPARE_BESIDE)]} {
    foreach entry $::env(SPARE_BESIDE) {
        lassign [split $entry :] domain pattern count
        set xs {}
        set ys {}
        foreach reg [dict get $::spare_registers $domain] {
            if {[string match $pattern [lindex $reg 0]]} {
                lappend xs [lindex $reg 1]
                lappend ys [lindex $reg 2]
            }
        }
        if {[llength $xs] == 0} {
            utl::error FLW 983 "Spare cells: no registers of $domain match $pattern."
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set net [spare_clock_net $domain $pattern]
        # Side by side in x, towards the core's centre
        set toward [expr {$cx > ($core_x0 + $core_x1) / 2 ? -1 : 1}]
        for {set k 0} {$k < $count} {incr k} {
            lappend groups [list $domain [expr {$cx + $toward * 4.0 * $k}] $cy $net]
        }
    }
}

# -----------------------------------------------------------------------------
#  Insertion
# -----------------------------------------------------------------------------

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    utl::error FLW 984 "Spare cells: no net $::env(SCAN_ENABLE)."
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

proc spare_clamp {value low high} {
    return [expr {max($low, min($high, $value))}]
}

# The capture row holds no spare flop: every group starts a row above the
# highest capture register.
set keepout_top $core_y0
if {[info exists ::env(SPARE_KEEPOUT)]} {
    foreach inst [$block getInsts] {
        foreach pattern $::env(SPARE_KEEPOUT) {
            if {[string match $pattern [$inst getName]]} {
                set top [expr {double([[$inst getBBox] yMax]) / $dbu + $row_height}]
                set keepout_top [expr {max($keepout_top, $top)}]
            }
        }
    }
}

set spares {}
set numbers [dict create]
foreach group $groups {
    lassign $group domain cx cy clock_net
    dict incr numbers $domain
    set number [dict get $numbers $domain]
    set prefix [format "spare_%s_g%02d" $domain [expr {$number - 1}]]

    set lo_net [odb::dbNet_create $block ${prefix}_lo]
    set hi_net [odb::dbNet_create $block ${prefix}_hi]
    set cells {}
    set tie_lo [odb::dbInst_create $block $tie_lo_master ${prefix}_tielo]
    [$tie_lo findITerm L] connect $lo_net
    set tie_hi [odb::dbInst_create $block $tie_hi_master ${prefix}_tiehi]
    [$tie_hi findITerm H] connect $hi_net
    lappend cells $tie_lo $tie_hi

    foreach {kind function count tie} $mix {
        set master [spare_master $function]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}$k]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$tie eq "hi" ? $hi_net : $lo_net}]
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    for {set k 0} {$k < 2} {incr k} {
        set flop [odb::dbInst_create $block $flop_master ${prefix}_ff$k]
        [$flop findITerm D]   connect $lo_net
        [$flop findITerm SE]  connect $scan_enable
        [$flop findITerm CLK] connect $clock_net
        lappend cells $flop
    }
    $lo_net setDoNotTouch 1
    $hi_net setDoNotTouch 1

    # A compact block of three rows around the centre, which the legalizer
    # then fits among the placed cells, kept above the capture row
    set rows 3
    set x [spare_clamp [expr {$cx - 2.0}] $core_x0 [expr {$core_x1 - 5.0}]]
    set y [spare_clamp [expr {$cy - $row_height}] $core_y0 [expr {$core_y1 - 3 * $row_height}]]
    if {$keepout_top > $core_y0 && $y < $keepout_top} {
        set y $keepout_top
    }
    set row 0
    set offsets [lrepeat $rows 0.0]
    foreach inst $cells {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set px [expr {$x + [lindex $offsets $row]}]
        set py [expr {$core_y0 + round(($y - $core_y0) / $row_height + $row) * $row_height}]
        $inst setLocation [expr {int(round($px / $site_width) * round($site_width * $dbu))}] \
                          [expr {int(round($py * $dbu))}]
        $inst setPlacementStatus PLACED
        lset offsets $row [expr {[lindex $offsets $row] + $width}]
        set row [expr {($row + 1) % $rows}]
        lappend spares $inst
    }
    utl::info FLW 985 [format "Spare group %s at (%.1f, %.1f), clock %s" \
                           $prefix $cx $cy [$clock_net getName]]
}

# -----------------------------------------------------------------------------
#  Legalize and fix
# -----------------------------------------------------------------------------

global_connect
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

set area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
utl::info FLW 986 [format "Spare cells: %d groups, %d cells, %.1f um2, drive x%s, radius %.0f um" \
                       [llength $groups] [llength $spares] $area $::spare_drive $radius]
