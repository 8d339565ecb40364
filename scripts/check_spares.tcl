# =============================================================================
#  check_spares.tcl : spare groups, ties, chains, clocks and reach
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow scripts pod_lane_timing.tcl]

set stage  [expr {[info exists ::env(SPARE_STAGE)] ? $::env(SPARE_STAGE) : "6_final"}]
set design $::env(DESIGN_NAME)
set output $::env(REPORTS_DIR)/spare_check_$stage.txt
file mkdir $::env(REPORTS_DIR)
set report [open $output w]
set faults {}

proc say {text} {
    puts $text
    puts $::report $text
}

proc count_of {count word} {
    return "$count $word[expr {$count == 1 ? "" : "s"}]"
}

proc fault {text} {
    lappend ::faults $text
    say "FAIL $text"
}

# A check that cannot run is a failed check, with the reason as its verdict.
proc give_up {text} {
    fault $text
    say "Spare check of $::design at $::stage: FAIL, cannot run"
    close $::report
    exit 1
}

# -----------------------------------------------------------------------------
#  Settings
# -----------------------------------------------------------------------------

if {$stage ni {3_place 6_final}} {
    give_up "stage $stage is neither 3_place nor 6_final"
}
foreach name {SPARE_DOMAINS SPARE_REACH SCAN_ENABLE SCAN_IN SCAN_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        give_up "$name is not set"
    }
}
set reach $::env(SPARE_REACH)
if {![string is double -strict $reach] || $reach <= 0} {
    give_up "SPARE_REACH is not a distance: $reach"
}

# Domain roots, a port name or an instance pattern each
set roots [dict create]
foreach entry $::env(SPARE_DOMAINS) {
    if {![regexp {^([A-Za-z]\w*):(\S+)$} $entry -> domain root]} {
        give_up "SPARE_DOMAINS entry not read: $entry"
    }
    dict set roots $domain $root
}

# Registers whose reach is reported apart, as domain:pattern. They fail
# the reach like every other register.
set apart [dict create]
if {[info exists ::env(SPARE_REACH_EXEMPT)]} {
    foreach entry $::env(SPARE_REACH_EXEMPT) {
        if {![regexp {^([A-Za-z]\w*):(\S+)$} $entry -> domain pattern]} {
            give_up "SPARE_REACH_EXEMPT entry not read: $entry"
        }
        if {![dict exists $roots $domain]} {
            give_up "SPARE_REACH_EXEMPT names $domain, which SPARE_DOMAINS lacks"
        }
        dict lappend apart $domain $pattern
    }
}

# Group count bounds, as domain:least:most
set bounds [dict create]
if {[info exists ::env(SPARE_GROUP_COUNT)]} {
    foreach entry $::env(SPARE_GROUP_COUNT) {
        if {![regexp {^([A-Za-z]\w*):(\d+):(\d+)$} $entry -> domain least most]} {
            give_up "SPARE_GROUP_COUNT entry not read: $entry"
        }
        if {![dict exists $roots $domain]} {
            give_up "SPARE_GROUP_COUNT names $domain, which SPARE_DOMAINS lacks"
        }
        dict set bounds $domain [list $least $most]
    }
}

set capture_patterns [expr {[info exists ::env(SPARE_CAPTURE_ROW)] ? $::env(SPARE_CAPTURE_ROW) : {}}]
set pods [expr {[info exists ::env(POD_INSTANCES)] ? $::env(POD_INSTANCES) : {}}]
set pod_pin [expr {[info exists ::env(POD_CLOCK_PIN)] ? $::env(POD_CLOCK_PIN) : "core_clk"}]

# Used spares, as instance, master and use on a line each
set used_list [expr {[info exists ::env(SPARE_USED)] ? [string trim $::env(SPARE_USED)] : ""}]
set used [dict create]
if {$used_list ne ""} {
    if {[catch {open $used_list r} file]} {
        give_up "cannot read SPARE_USED $used_list"
    }
    set number 0
    set unread 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trimright $line "\r"]
        if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
            continue
        }
        set fields [split $line \t]
        lassign $fields name master
        set use [string trim [join [lrange $fields 2 end] " "]]
        if {[llength $fields] < 3 || ![regexp {^\S+$} $name] || ![regexp {^\S+$} $master] || $use eq ""} {
            fault "SPARE_USED line $number not read: $line"
            incr unread
            continue
        }
        if {[dict exists $used $name]} {
            fault "SPARE_USED line $number lists $name again"
            continue
        }
        dict set used $name [list $master $use $number]
    }
    close $file
    if {$unread} {
        give_up "SPARE_USED $used_list has [count_of $unread line] not read"
    }
}

proc is_used {name} {
    return [dict exists $::used $name]
}

# A fault of the rules for unused spares names a spare that is not listed
# as used, once a list is given.
proc unlisted {} {
    return [expr {$::used_list eq "" ? "" : ", used but not listed"}]
}

# -----------------------------------------------------------------------------
#  Database
# -----------------------------------------------------------------------------

set database $::env(RESULTS_DIR)/$stage.odb
set spef     $::env(RESULTS_DIR)/$stage.spef
if {![file readable $database]} {
    give_up "cannot read $database"
}
if {$stage eq "6_final" && ![file readable $spef]} {
    give_up "cannot read $spef"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
if {$stage eq "6_final"} {
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no block in $database"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# -----------------------------------------------------------------------------
#  Netlist walks
# -----------------------------------------------------------------------------

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [master_of $inst]]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF} [master_of $inst]]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Root of a clock net, as {root gated}: the first port or cell behind it
# that is neither a buffer, an inverter nor a clock gate. Roots are cached
# by net, since every register of a leaf asks for the same one.
set root_cache [dict create]
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::root_cache $start]} {
        return [dict get $::root_cache $start]
    }
    set found [list "" 0]
    set gated 0
    for {set step 0} {$step < 64} {incr step} {
        set port [input_port $net]
        if {$port ne ""} {
            set found [list $port $gated]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            set found [list [$inst getName] $gated]
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    dict set ::root_cache $start $found
    return $found
}

proc domain_of_root {root} {
    dict for {domain pattern} $::roots {
        if {$root ne "" && [string match $pattern $root]} {
            return $domain
        }
    }
    return ""
}

# Whether a net carries a port's value through buffers and pairs of
# inverters, which repair uses to rebuffer the scan enable
proc behind_port {net port} {
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        if {[input_port $net] eq $port} {
            return [expr {!$inverted}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [master_of [$driver getInst]]
        if {[regexp {^(INV|CKINV)} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc is_link {inst} {
    return [regexp {^(BUF|HB)} [master_of $inst]]
}

proc is_scan_port {name pattern} {
    return [regexp "^$pattern\(\\\[\\d+\\\]\)?\$" $name]
}

# The chain source of an SI pin through buffers and hold cells: a scan
# input port or the QN of a scan flop, else a description of what is there
proc chain_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return [list none "unconnected"]
        }
        set port [input_port $net]
        if {$port ne ""} {
            if {[is_scan_port $port $::env(SCAN_IN)]} {
                return [list port $port]
            }
            return [list none "port $port"]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none "undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        if {[is_link $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        set pin [[$driver getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "QN"} {
            return [list flop [$inst getName]]
        }
        return [list none "[$inst getName]/$pin"]
    }
    return [list none "a path of over 64 cells"]
}

# The chain sinks of a QN pin through buffers and hold cells: SI pins of
# scan flops and scan output ports
proc chain_sinks {iterm} {
    set sinks {}
    set nets [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [is_scan_port [$bterm getName] $::env(SCAN_OUT)]} {
                lappend sinks [$bterm getName]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set pin [[$load getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend sinks [$inst getName]/SI
            } elseif {[is_link $inst] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
#  Registers by domain
# -----------------------------------------------------------------------------

# name -> {domain x y}, for the registers that are no spares
set registers [dict create]
set register_count [dict create]
set outside {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [is_spare $inst]} {
        continue
    }
    set clock [$inst findITerm CLK]
    set domain ""
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        set domain [domain_of_root [lindex [clock_root [$clock getNet]] 0]]
    }
    if {$domain eq ""} {
        lappend outside [$inst getName]
        continue
    }
    dict set registers [$inst getName] [list $domain {*}[centre $inst]]
    dict incr register_count $domain
}

# -----------------------------------------------------------------------------
#  Spare cells by group
# -----------------------------------------------------------------------------

# kind, count, master
set mix {
    inv   4 INVx1_ASAP7_75t_L
    nand2 3 NAND2x1_ASAP7_75t_L
    nor2  3 NOR2x1_ASAP7_75t_L
    aoi22 2 AOI22x1_ASAP7_75t_L
    oai21 2 OAI21x1_ASAP7_75t_L
    xor2  1 XOR2x1_ASAP7_75t_L
    buf   2 BUFx2_ASAP7_75t_L
    ff    2 SDFHx1_ASAP7_75t_L
    tielo 1 TIELOx1_ASAP7_75t_L
    tiehi 1 TIEHIx1_ASAP7_75t_L
}
set kinds [join [lmap {kind count master} $mix {set kind}] |]

# The cells of a complete group, cell -> master
set expected [dict create]
foreach {kind count master} $mix {
    if {[string match tie* $kind]} {
        dict set expected $kind $master
        continue
    }
    for {set k 0} {$k < $count} {incr k} {
        dict set expected $kind$k $master
    }
}

# "domain number" -> {prefix cells}, with cells as cell -> inst
set groups [dict create]
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {![regexp "^(spare_(\\w+)_g(\\d\\d+))_(($kinds)\\d*)\$" $name -> prefix domain number cell]} {
        fault "$name is no cell of a spare group"
        continue
    }
    set key [list $domain [scan $number %d]]
    if {![dict exists $groups $key]} {
        dict set groups $key [dict create prefix $prefix cells [dict create]]
    }
    dict set groups $key cells $cell $inst
}

say "Spare cells of $design at $stage: $spare_count cells, [format %.1f $spare_area] um2, in [dict size $groups] groups"

# Listed spares
if {$used_list ne ""} {
    set found 0
    foreach name [dict keys $used] {
        if {[$block findInst $name] ne "NULL" && [string match spare_* $name]} {
            incr found
        }
    }
    say "Used spares listed in $used_list: $found of $spare_count, [expr {$spare_count - $found}] unused"
    dict for {name entry} $used {
        lassign $entry master use number
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault "SPARE_USED line $number: no spare $name in $design"
            continue
        }
        if {![regexp "^spare_\\w+_g\\d\\d+_($kinds)\\d*\$" $name]} {
            fault "SPARE_USED line $number: $name is no cell of a spare group"
        }
        if {[master_of $inst] ne $master} {
            fault "SPARE_USED line $number: $name is [master_of $inst], not $master"
        }
        if {![$inst isPlaced]} {
            fault "SPARE_USED line $number: $name is not placed"
        }
        puts $report [format "    used: %-28s %-20s %s" $name $master $use]
    }
}
say ""

# -----------------------------------------------------------------------------
#  Groups
# -----------------------------------------------------------------------------

# Registers whose clock pin is on a net, by name
proc registers_on {net} {
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Rows of the capture registers, by the y of their lower edge
set capture_rows [dict create]
if {[llength $capture_patterns]} {
    foreach inst [$block getInsts] {
        foreach pattern $capture_patterns {
            if {[is_register $inst] && [string match $pattern [$inst getName]]} {
                dict set capture_rows [[$inst getBBox] yMin] 1
            }
        }
    }
    if {![dict size $capture_rows]} {
        give_up "no register matches the capture row patterns $capture_patterns"
    }
    set rows [lsort -integer [dict keys $capture_rows]]
    say "Capture row: [llength $rows] rows at y [join [lmap y $rows {format %.3f [expr {$y / $dbu}]}] {, }] um"
}

# Pods on each net. Before the tree is built one net feeds the pods and
# every register of the domain, so the pods' leaves are checked at 6_final.
set pod_nets [dict create]
foreach pod $pods {
    set inst [$block findInst $pod]
    if {$inst eq "NULL" || [$inst findITerm $pod_pin] eq "NULL"} {
        give_up "no pod $pod with a pin $pod_pin"
    }
    set net [[$inst findITerm $pod_pin] getNet]
    if {$net ne "NULL" && $stage eq "6_final"} {
        dict lappend pod_nets [$net getName] $pod/$pod_pin
    }
}

set flop_clocks [dict create]
set group_places [dict create]
set group_numbers [dict create]
say [format "%-22s %-9s %5s %5s %5s %6s %8s %8s %7s  %s" group domain cells flops used unused x y spread clock]
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key domain number
    set prefix [dict get $groups $key prefix]
    set cells  [dict get $groups $key cells]
    dict lappend group_numbers $domain $number
    if {![dict exists $roots $domain]} {
        fault "$prefix: domain $domain is not in SPARE_DOMAINS"
        continue
    }

    # Mix and masters
    dict for {cell master} $expected {
        if {![dict exists $cells $cell]} {
            fault "$prefix: ${prefix}_$cell missing"
        } elseif {[master_of [dict get $cells $cell]] ne $master} {
            fault "$prefix: ${prefix}_$cell is [master_of [dict get $cells $cell]], not $master"
        }
    }
    dict for {cell inst} $cells {
        if {![dict exists $expected $cell]} {
            fault "$prefix: ${prefix}_$cell is not in the mix"
        }
    }

    # Ties
    set lo_name ${prefix}_lo
    set hi_name ${prefix}_hi
    foreach {cell pin net_name} [list tielo L $lo_name tiehi H $hi_name] {
        if {![dict exists $cells $cell]} {
            continue
        }
        set iterm [[dict get $cells $cell] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
            fault "$prefix: ${prefix}_$cell/$pin does not drive $net_name"
        }
    }

    # A used tie cell may hold pins outside its group
    foreach {net_name tie} [list $lo_name ${prefix}_tielo $hi_name ${prefix}_tiehi] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fault "$prefix: no net $net_name"
            continue
        }
        if {[is_used $tie]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
                fault "$prefix: $net_name also reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName][unlisted]"
            }
        }
        if {[llength [$net getBTerms]]} {
            fault "$prefix: $net_name reaches a port[unlisted]"
        }
    }

    # Gates and ties
    set flops 0
    set free_flops 0
    set used_cells 0
    set xs {}
    set ys {}
    dict for {cell inst} $cells {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        set listed [is_used ${prefix}_$cell]
        incr used_cells $listed
        if {[string match ff* $cell]} {
            incr flops
            incr free_flops [expr {!$listed}]
            continue
        }
        if {![$inst isDoNotTouch]} {
            fault "$prefix: ${prefix}_$cell is not dont_touch"
        }
        if {[string match tie* $cell]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$listed} {
                if {[$iterm isInputSignal] && $net eq "NULL"} {
                    fault "$prefix: input ${prefix}_$cell/$pin of a used spare unconnected"
                }
                continue
            }
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ni [list $lo_name $hi_name]} {
                    set on [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                    fault "$prefix: input ${prefix}_$cell/$pin not tied ($on)[unlisted]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                if {$loads > 0} {
                    fault "$prefix: output ${prefix}_$cell/$pin drives [count_of $loads load] on [$net getName][unlisted]"
                }
            }
        }
    }

    # Flops
    set clock_name "-"
    foreach cell [lsort [dict keys $cells ff*]] {
        set inst [dict get $cells $cell]
        set flop ${prefix}_$cell
        set net [[$inst findITerm D] getNet]
        if {[is_used $flop]} {
            if {$net eq "NULL"} {
                fault "$prefix: $flop/D of a used spare unconnected"
            }
        } elseif {$net eq "NULL" || [$net getName] ne $lo_name} {
            fault "$prefix: $flop/D not on $lo_name[unlisted]"
        }
        if {![behind_port [[$inst findITerm SE] getNet] $::env(SCAN_ENABLE)]} {
            fault "$prefix: $flop/SE not on $::env(SCAN_ENABLE)"
        }

        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            fault "$prefix: $flop/CLK unconnected"
        } else {
            set clock_name [$clock getName]
            lassign [clock_root $clock] root gated
            if {$gated} {
                fault "$prefix: $flop/CLK on [$clock getName], behind a clock gate"
            }
            if {[domain_of_root $root] ne $domain} {
                fault "$prefix: $flop/CLK on [$clock getName] from [expr {$root eq "" ? "no root" : $root}], not the $domain root [dict get $roots $domain]"
            }
            # Before the tree the flop must share the registers' clock net.
            # On the final layout its net must be a register-level leaf. The
            # tree builder gives some spares a leaf of their own, and their
            # arrival is judged against the registers' below.
            if {$stage eq "6_final"} {
                set others {}
                foreach iterm [$clock getITerms] {
                    if {[$iterm isOutputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {![is_register $load] || [[$iterm getMTerm] getName] ne "CLK"} {
                        lappend others [$load getName]/[[$iterm getMTerm] getName]
                    }
                }
                if {[llength $others]} {
                    fault "$prefix: $flop/CLK net [$clock getName] is no register-level leaf, it also drives [join [lrange $others 0 2] {, }]"
                }
            } else {
                set functional 0
                foreach name [registers_on $clock] {
                    if {[dict exists $registers $name] && [lindex [dict get $registers $name] 0] eq $domain} {
                        incr functional
                    }
                }
                if {!$functional} {
                    fault "$prefix: $flop/CLK net [$clock getName] drives no functional $domain register"
                }
            }
            if {[dict exists $pod_nets [$clock getName]]} {
                fault "$prefix: $flop/CLK net [$clock getName] also ends at [join [dict get $pod_nets [$clock getName]] {, }]"
            }
            dict set flop_clocks $flop [list $domain [$clock getName]]
        }

        lassign [chain_source [$inst findITerm SI]] kind source
        if {$kind eq "none" || $source eq $flop} {
            fault "$prefix: $flop/SI from $source, not a chain"
        }
        set sinks [lsearch -all -inline -not -exact [chain_sinks [$inst findITerm QN]] $flop/SI]
        if {![llength $sinks]} {
            fault "$prefix: $flop/QN drives no scan input or scan output"
        }

        if {[dict exists $capture_rows [[$inst getBBox] yMin]]} {
            fault "$prefix: $flop stands in the capture row"
        }
    }

    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set spread 0.0
    foreach cx $xs cy $ys {
        set spread [expr {max($spread, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$free_flops} {
        dict lappend group_places $domain [list $prefix $x $y]
    }
    say [format "%-22s %-9s %5d %5d %5d %6d %8.1f %8.1f %7.1f  %s" $prefix $domain [dict size $cells] $flops \
             $used_cells [expr {[dict size $cells] - $used_cells}] $x $y $spread $clock_name]
}

# -----------------------------------------------------------------------------
#  Groups by domain
# -----------------------------------------------------------------------------

say ""
foreach domain [dict keys $roots] {
    set numbers [expr {[dict exists $group_numbers $domain] ? [lsort -integer [dict get $group_numbers $domain]] : {}}]
    set count [llength $numbers]
    say [format "Domain %-9s %3d groups, %5d registers" $domain $count \
             [expr {[dict exists $register_count $domain] ? [dict get $register_count $domain] : 0}]]
    if {!$count} {
        fault "$domain has no spare group"
        continue
    }
    for {set n 0} {$n <= [lindex $numbers end]} {incr n} {
        if {$n ni $numbers} {
            fault [format "%s: group spare_%s_g%02d missing between g00 and g%02d" $domain $domain $n [lindex $numbers end]]
        }
    }
    if {[dict exists $bounds $domain]} {
        lassign [dict get $bounds $domain] least most
        if {$count < $least || $count > $most} {
            fault "$domain has $count groups, not $least to $most"
        }
    }
}
say "Registers in no domain: [llength $outside]"
foreach name $outside {
    puts $report "    in no domain: $name"
}

# -----------------------------------------------------------------------------
#  Reach
# -----------------------------------------------------------------------------

# Manhattan distance from each register's centre to the nearest centre of
# a group with unused flops of its domain
say ""
if {$used_list eq ""} {
    say "Reach at $stage, limit $reach um from a group centre:"
} else {
    say "Reach of the unused spares at $stage, limit $reach um from the centre of a group with an unused flop:"
}
set beyond [dict create]
set farthest [dict create]
set apart_count [dict create]
set pattern_seen [dict create]
dict for {name entry} $registers {
    lassign $entry domain x y
    set class $domain
    if {[dict exists $apart $domain]} {
        foreach pattern [dict get $apart $domain] {
            if {[string match $pattern $name]} {
                set class "$domain apart"
                dict set pattern_seen "$domain $pattern" 1
                dict incr apart_count $domain
                break
            }
        }
    }
    if {![dict exists $group_places $domain]} {
        continue
    }
    set best 1e9
    foreach place [dict get $group_places $domain] {
        lassign $place prefix gx gy
        set best [expr {min($best, abs($x - $gx) + abs($y - $gy))}]
    }
    if {![dict exists $farthest $class] || $best > [lindex [dict get $farthest $class] 0]} {
        dict set farthest $class [list $best $name]
    }
    if {$best > $reach} {
        dict lappend beyond $class [list $name $best]
    }
}
dict for {domain patterns} $apart {
    foreach pattern $patterns {
        if {![dict exists $pattern_seen "$domain $pattern"]} {
            give_up "SPARE_REACH_EXEMPT $domain:$pattern matches no $domain register"
        }
    }
}
dict for {domain count} $register_count {
    if {[dict exists $group_numbers $domain] && ![dict exists $group_places $domain]} {
        fault "reach $domain: no $domain group has an unused flop"
    }
}
foreach class [lsort [dict keys $farthest]] {
    lassign [dict get $farthest $class] distance name
    set out [expr {[dict exists $beyond $class] ? [llength [dict get $beyond $class]] : 0}]
    set domain [lindex $class 0]
    if {[string match "* apart" $class]} {
        set count [dict get $apart_count $domain]
        say [format "  %-9s apart: %d registers (%s), %d beyond reach, farthest %.1f um at %s" \
                 $domain $count [join [dict get $apart $domain] " "] $out $distance $name]
        if {$out} {
            fault [format "reach %s apart: %d of %s beyond %.1f um of a %s group, farthest %s at %.1f um, a miss of the specification's reach" \
                       $domain $out [count_of $count register] $reach $domain $name $distance]
        }
    } else {
        say [format "  %-9s %d registers, %d beyond reach, farthest %.1f um at %s" $class \
                 [expr {[dict get $register_count $class] - ([dict exists $apart_count $class] ? [dict get $apart_count $class] : 0)}] \
                 $out $distance $name]
        if {$out} {
            fault [format "reach %s: %s beyond %.1f um of a %s group, farthest %s at %.1f um" \
                       $class [count_of $out register] $reach $class $name $distance]
        }
    }
}
foreach class [lsort [dict keys $beyond]] {
    if {![string match "* apart" $class]} {
        foreach entry [lsort -real -decreasing -index 1 [dict get $beyond $class]] {
            puts $report [format "    beyond reach: %-60s %.1f um" {*}$entry]
        }
    }
}

# -----------------------------------------------------------------------------
#  Clock arrivals
# -----------------------------------------------------------------------------

if {$stage eq "6_final"} {
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Plain clocks on the domains' ports in mode func, without derates, as
    # the clock reports measure them
    set_mode spares
    foreach domain [dict keys $roots] {
        if {![llength [get_ports -quiet $domain]]} {
            give_up "no port $domain for the clock of domain $domain"
        }
        create_clock -name $domain -period 1000 [get_ports $domain]
    }
    set_case_analysis 0 [get_ports test_mode]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports [dict keys $roots]]
    set_propagated_clock [all_clocks]

    # The forwarded mux lets core_clk through a consensus term, as in the SDC
    if {[info exists ::env(FORWARDED_MUX)] && [info exists ::env(SHIFT_CLOCK_PORT)]} {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet $::env(FORWARDED_MUX)] -filter "direction == input"] {
            set sources [lmap source [get_fanin -to $pin -flat -startpoints_only] {get_full_name $source}]
            if {$::env(SHIFT_CLOCK_PORT) in $sources} {
                set_disable_timing $pin
            }
        }
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    say ""
    say "Clock arrivals at $stage, late latency in ps from the domain's port, parasitics from [file tail $spef]:"
    say [format "  %-24s %-9s %-6s %9s %9s %9s" flop domain corner arrival minimum maximum]
    foreach domain [dict keys $roots] {
        foreach corner $::env(CORNERS) {
            set functional {}
            set spares [dict create]
            set untimed 0
            foreach pin [all_registers -clock $domain -clock_pins] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                if {![is_register $inst]} {
                    continue
                }
                set name [$inst getName]
                set spare [dict exists $flop_clocks $name]
                if {!$spare && !([dict exists $registers $name] && [lindex [dict get $registers $name] 0] eq $domain)} {
                    continue
                }
                set edge [expr {[regexp {^(SDFL|DFFL)} [master_of $inst]] ? "fall" : "rise"}]
                set data_pin [regsub {/CLK$} [get_full_name $pin] {/D}]
                if {[catch {lindex [flop_clock_latency $data_pin $edge $domain $corner] 1} latency]} {
                    incr untimed
                    continue
                }
                if {$spare} {
                    dict set spares $name $latency
                } else {
                    lappend functional $latency
                }
            }
            if {![llength $functional]} {
                fault "$domain at $corner: no functional register timed"
                continue
            }
            if {$untimed} {
                fault "$domain at $corner: [count_of $untimed register] without an arrival"
            }
            set low  [tcl::mathfunc::min {*}$functional]
            set high [tcl::mathfunc::max {*}$functional]
            say [format "  %-24s %-9s %-6s %9s %9.1f %9.1f   %d registers" functional $domain $corner "" \
                     $low $high [llength $functional]]
            dict for {flop entry} $flop_clocks {
                if {[lindex $entry 0] ne $domain} {
                    continue
                }
                if {![dict exists $spares $flop]} {
                    fault "$flop: no $domain arrival at $corner"
                    continue
                }
                set latency [dict get $spares $flop]
                set verdict [expr {$latency >= $low && $latency <= $high ? "within" : "outside"}]
                say [format "  %-24s %-9s %-6s %9.1f %9.1f %9.1f   %s" $flop $domain $corner $latency $low $high $verdict]
                if {$verdict eq "outside"} {
                    fault [format "%s: %s arrival %.1f ps at %s outside the registers' %.1f to %.1f ps" \
                               $flop $domain $latency $corner $low $high]
                }
            }
        }
    }
}

# -----------------------------------------------------------------------------
#  Verdict
# -----------------------------------------------------------------------------

say ""
if {[llength $faults]} {
    say "Spare check of $design at $stage: FAIL, [count_of [llength $faults] fault]"
} else {
    say "Spare check of $design at $stage: PASS"
}
close $report
puts "Report: $output"
if {[llength $faults]} {
    exit 1
}
