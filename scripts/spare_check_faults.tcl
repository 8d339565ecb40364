# =============================================================================
#  spare_check_faults.tcl : one spare cell fault in a scratch copy
# =============================================================================

set stage  [expr {[info exists ::env(SPARE_FAULT_STAGE)] ? $::env(SPARE_FAULT_STAGE) : "6_final"}]
set fault  $::env(SPARE_FAULT)
set group  $::env(SPARE_FAULT_GROUP)
set folder [file normalize $::env(SPARE_FAULT_DIR)]

# The copy must never replace the build's own database.
if {$folder eq [file normalize $::env(RESULTS_DIR)]} {
    puts "Spare fault: $folder is the build's own results folder"
    exit 1
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        puts "Spare fault: no cell $name"
        exit 1
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare gates, ties and tie nets are dont_touch, which the edits lift
# for their own step and put back, so that only the fault itself shows.
proc edit {objects script} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    uplevel 1 $script
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc move_pin {iterm net} {
    edit [list [$iterm getInst] [$iterm getNet] $net] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Domain of a clock net, by its root behind buffers, inverters and gates
proc clock_domain {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [domain_of [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [domain_of [$inst getName]]
        }
    }
    return ""
}

proc domain_of {root} {
    foreach entry $::env(SPARE_DOMAINS) {
        lassign [split $entry :] domain pattern
        if {[string match $pattern $root]} {
            return $domain
        }
    }
    return ""
}

if {![regexp {^spare_(\w+)_g\d+$} $group -> domain]} {
    puts "Spare fault: $group is no spare group"
    exit 1
}
set tie_low [$block findNet ${group}_lo]

# -----------------------------------------------------------------------------
#  Faults
# -----------------------------------------------------------------------------

switch -- $fault {
    missing_group {
        set nets [lmap name [list ${group}_lo ${group}_hi] {$block findNet $name}]
        foreach net $nets {
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        set count 0
        foreach inst [$block getInsts] {
            if {[string match ${group}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr count
            }
        }
        foreach net $nets {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        if {!$count} {
            puts "Spare fault: no cells of $group"
            exit 1
        }
        set text "$count cells of $group deleted"
    }
    loaded_output {
        set gate [cell ${group}_nand20]
        set net [odb::dbNet_create $block eco_load_net]
        move_pin [$gate findITerm Y] $net
        set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_load]
        [$load findITerm A] connect $net
        $load setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $load setPlacementStatus PLACED
        set text "[$gate getName]/Y drives a new buffer [$load getName]"
    }
    untied_input {
        set gate [cell ${group}_inv1]
        edit [list $gate $tie_low] {
            [$gate findITerm A] disconnect
        }
        set text "[$gate getName]/A disconnected"
    }
    gated_clock {
        set flop [cell ${group}_ff0]
        set here [centre $flop]
        set best ""
        set best_distance inf
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated eq "NULL" || [clock_domain [[$inst findITerm CLK] getNet]] ne $domain} {
                continue
            }
            set d [distance $here [centre $inst]]
            if {$d < $best_distance} {
                set best $gated
                set best_distance $d
            }
        }
        if {$best eq ""} {
            puts "Spare fault: no clock gate of $domain"
            exit 1
        }
        move_pin [$flop findITerm CLK] $best
        set text "[$flop getName]/CLK moved to the gated net [$best getName]"
    }
    gate_level_leaf {
        set flop [cell ${group}_ff0]
        set here [centre $flop]
        set best ""
        set best_distance inf
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [clock_domain $net] ne $domain} {
                continue
            }
            set d [distance $here [centre $inst]]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best eq ""} {
            puts "Spare fault: no clock gate of $domain"
            exit 1
        }
        move_pin [$flop findITerm CLK] $best
        set text "[$flop getName]/CLK moved to [$best getName], which feeds a clock gate"
    }
    out_of_chain {
        set flop [cell ${group}_ff1]
        set source [[$flop findITerm SI] getNet]
        set chain [[$flop findITerm QN] getNet]
        set moved {}
        foreach iterm [$chain getITerms] {
            if {[$iterm getInst] ne $flop} {
                move_pin $iterm $source
                lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        move_pin [$flop findITerm SI] $tie_low
        set text "[$flop getName] bypassed ([join $moved {, }] moved to [$source getName]), SI on [$tie_low getName]"
    }
    out_of_reach {
        # The register of the domain nearest the group, outside the patterns
        # reported apart, goes to the core point farthest from the centres of
        # the domain's groups.
        set apart {}
        if {[info exists ::env(SPARE_REACH_EXEMPT)]} {
            foreach entry $::env(SPARE_REACH_EXEMPT) {
                lassign [split $entry :] d pattern
                if {$d eq $domain} {
                    lappend apart $pattern
                }
            }
        }
        set cells [dict create]
        foreach inst [$block getInsts] {
            if {[regexp "^(spare_${domain}_g\\d+)_" [$inst getName] -> prefix]} {
                dict lappend cells $prefix [centre $inst]
            }
        }
        set places {}
        dict for {prefix points} $cells {
            set xs [lmap point $points {lindex $point 0}]
            set ys [lmap point $points {lindex $point 1}]
            lappend places [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        set here [centre [cell ${group}_ff0]]
        set register ""
        set best_distance inf
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* $name]} {
                continue
            }
            set skip 0
            foreach pattern $apart {
                if {[string match $pattern $name]} {
                    set skip 1
                }
            }
            set clock [$inst findITerm CLK]
            if {$skip || [$clock getNet] eq "NULL" || [clock_domain [$clock getNet]] ne $domain} {
                continue
            }
            set d [distance $here [centre $inst]]
            if {$d < $best_distance} {
                set register $inst
                set best_distance $d
            }
        }
        if {$register eq ""} {
            puts "Spare fault: no register of $domain"
            exit 1
        }
        set core [$block getCoreArea]
        set target ""
        set target_distance 0.0
        for {set x [expr {[$core xMin] / $dbu + 1.0}]} {$x < [$core xMax] / $dbu - 1.0} {set x [expr {$x + 2.0}]} {
            for {set y [expr {[$core yMin] / $dbu + 1.0}]} {$y < [$core yMax] / $dbu - 1.0} {set y [expr {$y + 2.0}]} {
                set nearest inf
                foreach place $places {
                    set nearest [expr {min($nearest, [distance [list $x $y] $place])}]
                }
                if {$nearest > $target_distance} {
                    set target [list $x $y]
                    set target_distance $nearest
                }
            }
        }
        set row [lindex [$block getRows] 0]
        set site [[$row getSite] getWidth]
        set height [[$row getSite] getHeight]
        set x [expr {int(round([lindex $target 0] * $dbu / $site)) * $site}]
        set y [expr {[$core yMin] + int(round(([lindex $target 1] * $dbu - [$core yMin]) / $height)) * $height}]
        $register setPlacementStatus PLACED
        $register setLocation $x $y
        set text [format "%s moved to (%.1f, %.1f), %.1f um from the nearest %s group centre" \
                      [$register getName] {*}[centre $register] $target_distance $domain]
    }
    used {
        # The group's first NAND2 taken into use as by a metal-only change,
        # with input A moved from the tie-high net to the QN net of the
        # nearest register and its output loaded by a new buffer
        set gate [cell ${group}_nand20]
        set here [centre $gate]
        set best ""
        set best_distance inf
        foreach inst [$block getInsts] {
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set d [distance $here [centre $inst]]
            if {$d < $best_distance} {
                set best [$output getNet]
                set best_distance $d
                set source [$inst getName]
            }
        }
        if {$best eq ""} {
            puts "Spare fault: no register with a QN net"
            exit 1
        }
        move_pin [$gate findITerm A] $best
        set net [odb::dbNet_create $block eco_used_net]
        move_pin [$gate findITerm Y] $net
        set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_used_load]
        [$load findITerm A] connect $net
        $load setLocation [[$gate getBBox] xMin] [[$gate getBBox] yMin]
        $load setPlacementStatus PLACED
        set text "[$gate getName]/A moved to [$best getName] (QN of $source), Y drives a new buffer [$load getName]"
    }
    pod_pin_net {
        set flop [cell ${group}_ff0]
        set here [centre $flop]
        set best ""
        set best_distance inf
        foreach pod $::env(POD_INSTANCES) {
            set net [[[cell $pod] findITerm $::env(POD_CLOCK_PIN)] getNet]
            set d [distance $here [centre [cell $pod]]]
            if {$net ne "NULL" && $d < $best_distance} {
                set best $net
                set best_distance $d
                set best_pod $pod
            }
        }
        move_pin [$flop findITerm CLK] $best
        set text "[$flop getName]/CLK moved to [$best getName], the net of $best_pod/$::env(POD_CLOCK_PIN)"
    }
    default {
        puts "Spare fault: unknown fault $fault"
        exit 1
    }
}

# -----------------------------------------------------------------------------
#  Scratch copy
# -----------------------------------------------------------------------------

file mkdir $folder
write_db $folder/$stage.odb
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    file copy -force $spef $folder/$stage.spef
}
puts "Spare fault $fault in $folder/$stage.odb: $text"
