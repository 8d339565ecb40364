# =============================================================================
#  eco_spares.tcl : MARKED and REVISION wired from spare cells
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] top_modes.tcl]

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
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Timing summary
# -----------------------------------------------------------------------------

proc eco_slack {scene side {through {}}} {
    set options [list -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {[llength $through]} {
        lappend options -through $through
    }
    if {[catch {find_timing_paths {*}$options} paths] || ![llength $paths]} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc eco_timing {label} {
    set file [open $::env(ECO_REPORTS)/timing_$label.txt w]
    puts $file [format "%-12s %10s %10s" scene setup_wns hold_wns]
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set_mode [expr {[string match shift* $scene] ? "shift" : "func"}]
        set line [format "%-12s %10s %10s" $scene [eco_slack $scene max] [eco_slack $scene min]]
        puts $file $line
        puts "eco $label: $line"
    }
    set_mode func
    close $file
}

eco_timing start

# Slack into the two joined read bits, and their worst paths
proc eco_ends {label} {
    set file [open $::env(ECO_REPORTS)/read_bits_$label.txt w]
    foreach bit {4 0} {
        set pin [get_pins "u_registers.access_rdata\\\[$bit\\\]*/D"]
        foreach {scene side} {slow max fast min} {
            set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1]
            set slack [get_property [lindex $paths 0] slack]
            puts $file [format "access_rdata\[%d\] %-5s %s %8.1f" $bit $scene $side $slack]
            puts "eco $label: access_rdata\[$bit\] $scene $side [format %.1f $slack]"
        }
        report_checks -to $pin -path_delay max -scenes slow -fields {cap slew fanout} -format full_clock_expanded \
            > $::env(ECO_REPORTS)/read_bit${bit}_$label.rpt
    }
    close $file
}

# The worst ends of a scene, with their startpoints
proc eco_worst {label scene side} {
    set file [open $::env(ECO_REPORTS)/worst_${label}_$scene.txt w]
    foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                      -group_path_count 40 -endpoint_path_count 1] {
        puts $file [format "%8.1f  %s -> %s" [get_property $path slack] \
                        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $file
}

eco_ends start
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    eco_timing start_global_route
    eco_ends start_global_route
    eco_worst start_global_route slow max
    eco_worst start_global_route fast min
    read_spef $::env(ECO_SPEF)
}

# -----------------------------------------------------------------------------
#  Start of the round
# -----------------------------------------------------------------------------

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

array set start_master {}
array set start_place {}
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [$inst getLocation]
}
array set start_pins {}
foreach net [$block getNets] {
    set start_pins([$net getName]) [net_pins $net]
}

global_route -start_incremental

# -----------------------------------------------------------------------------
#  Spare map and candidate nets
# -----------------------------------------------------------------------------

# Map rows: instance, cell, function, group, x_ll, y_ll, x_centre, y_centre, ...
set spares [dict create]
set file [open $::env(ECO_MAP)]
while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match instance,* $line] || $line eq ""} {
        continue
    }
    lassign [split $line ,] name cell function group x_ll y_ll x y
    if {![string match spare_core_clk_* $group]} {
        continue
    }
    dict lappend spares $group [list $name $function $x $y]
}
close $file
puts "eco: [dict size $spares] core_clk spare groups in the map"

source $::env(ECO_NETS)
set used {}
set tie_nets [dict create]

proc group_centre {group} {
    set x 0.0
    set y 0.0
    set cells [dict get $::spares $group]
    foreach cell $cells {
        set x [expr {$x + [lindex $cell 2]}]
        set y [expr {$y + [lindex $cell 3]}]
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc free_count {group function} {
    set count 0
    foreach cell [dict get $::spares $group] {
        if {[lindex $cell 1] eq $function && [lsearch -exact -index 0 $::used [lindex $cell 0]] < 0} {
            incr count
        }
    }
    return $count
}

# The nearest group to a point in um with the given free cells
proc nearest_group {x y needs} {
    set best ""
    set best_distance 1e9
    dict for {group cells} $::spares {
        set fits 1
        dict for {function count} $needs {
            if {[free_count $group $function] < $count} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        lassign [group_centre $group] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no spare group near ($x, $y) with $needs free"
    }
    return $best
}

proc take {group function use} {
    foreach cell [dict get $::spares $group] {
        lassign $cell name cell_function
        if {$cell_function eq $function && [lsearch -exact -index 0 $::used $name] < 0} {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: spare $name of the map is not in the database"
            }
            lappend ::used [list $name [[$inst getMaster] getName] $use]
            $inst setDoNotTouch 0
            foreach tie {lo hi} {
                set net [$::block findNet ${group}_$tie]
                if {$net ne "NULL"} {
                    $net setDoNotTouch 0
                    dict set ::tie_nets [$net getName] $net
                }
            }
            return $inst
        }
    }
    error "eco: no free $function in $group"
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# The candidate net of a signal in the wanted polarity whose driver lies
# nearest to the point. Nets with at least ECO_NET_SLACK ps of setup slack at
# SS in release 2.1 come first, since a new load slows every path through
# the net.
proc net_slack {net} {
    set slack [eco_slack slow max [get_pins -of_objects [get_nets [$net getName]]]]
    return [expr {$slack eq "" ? 1e9 : $slack}]
}

proc signal_net {signal polarity x y} {
    if {![dict exists $::eco_candidates $signal]} {
        error "eco: signal $signal has no candidate"
    }
    set choices {}
    foreach candidate [dict get $::eco_candidates $signal] {
        lassign $candidate net_name candidate_polarity driver top_layer
        if {$candidate_polarity ne $polarity || $driver eq "-"} {
            continue
        }
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            error "eco: net $net_name of $signal is not in the database"
        }
        lassign [inst_centre [find_inst $driver]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {![info exists ::start_slack($net_name)]} {
            set ::start_slack($net_name) [net_slack $net]
        }
        set slow [expr {$::start_slack($net_name) < $::env(ECO_NET_SLACK)}]
        set high [expr {$top_layer > 4}]
        lappend choices [list $slow $high $distance $net]
    }
    if {![llength $choices]} {
        error "eco: signal $signal has no $polarity net"
    }
    set best [lindex [lsort -integer -index 0 [lsort -real -index 2 $choices]] 0]
    return [lindex $best 3]
}

# -----------------------------------------------------------------------------
#  Edits
# -----------------------------------------------------------------------------

set new_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    lappend ::new_nets $name
    return $net
}

# Inputs of a used gate leave their tie net for a functional net, and its
# output drives a new net. Inputs not named stay on their tie.
proc wire_gate {inst inputs output} {
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    set net [new_net $output]
    [$inst findITerm [expr {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L" ? "QN" : "Y"}]] connect $net
    return $net
}

proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        $iterm disconnect
        $iterm connect $to
    }
}

# MARKED of each pod: a spare flop next to the pod's acquisition slice, set by
# a mark that makes the pending trigger or selects the trigger record, and
# cleared by the slice's reset, ARM and CONFIG-clear term.
#   set = armed & !stop & run_delay[5] & (mark[0] | (mark[1] & !(p5_valid[0] & pending)))
#   D   = !clear & (MARKED | set)
set marked_nets {}
set marked_flops {}
foreach pod {0 1 2 3} {
    set slice "g_acquisition\[$pod\].u_acquisition"
    set x 0.0
    set y 0.0
    set registers [list state\[0\]\$_SDFFE_PP0P_ mark\[0\]\$_SDFF_PP0_ mark\[1\]\$_SDFF_PP0_ \
                       pending\$_SDFFE_PP0P_ run_delay\[5\]\$_SDFF_PP0_ p5_valid\[0\]\$_SDFF_PP0_]
    foreach register $registers {
        lassign [inst_centre [find_inst $slice.$register]] register_x register_y
        set x [expr {$x + $register_x / [llength $registers]}]
        set y [expr {$y + $register_y / [llength $registers]}]
    }
    set group [nearest_group $x $y {scan\ flop 1 NOR2 3 OAI21 2 NAND2 2 inverter 1}]
    lassign [group_centre $group] gx gy
    puts "eco: pod $pod slice at ([format %.1f $x], [format %.1f $y]) um, group $group"

    set flop [take $group "scan flop" "MARKED of pod $pod"]
    set marked [[$flop findITerm QN] getNet]
    lappend marked_nets $marked
    lappend marked_flops $flop

    set valid_pending [wire_gate [take $group NOR2 "MARKED $pod: p5_valid\[0\] & pending"] \
        [list A [signal_net valid0_$pod inverted $gx $gy] B [signal_net pending_$pod inverted $gx $gy]] \
        eco_valid_pending_$pod]
    set taken [wire_gate [take $group OAI21 "MARKED $pod: mark taken"] \
        [list A1 [signal_net mark1_$pod inverted $gx $gy] A2 $valid_pending B [signal_net mark0_$pod inverted $gx $gy]] \
        eco_mark_taken_$pod]
    set armed_run [wire_gate [take $group NOR2 "MARKED $pod: state\[0\] & run_delay\[5\]"] \
        [list A [signal_net state0_$pod inverted $gx $gy] B [signal_net run_$pod inverted $gx $gy]] \
        eco_armed_run_$pod]
    set not_taken [wire_gate [take $group NAND2 "MARKED $pod: not taken"] \
        [list A $taken B $armed_run] eco_not_taken_$pod]
    set held [wire_gate [take $group NAND2 "MARKED $pod: state\[1\] | stop"] \
        [list A [signal_net state1_$pod inverted $gx $gy] B [signal_net stop_$pod inverted $gx $gy]] \
        eco_triggered_or_stop_$pod]
    set kept [wire_gate [take $group OAI21 "MARKED $pod: MARKED | set"] \
        [list A1 $not_taken A2 $held B $marked] eco_marked_or_set_$pod]
    set kept_low [wire_gate [take $group inverter "MARKED $pod: !(MARKED | set)"] \
        [list A $kept] eco_marked_or_set_low_$pod]
    set next [wire_gate [take $group NOR2 "MARKED $pod: next state"] \
        [list A [signal_net clear_$pod true $gx $gy] B $kept_low] eco_marked_next_$pod]

    set data [$flop findITerm D]
    $data disconnect
    $data connect $next
}

# Read of bit 4: MARKED of the addressed pod joins the POD_STATE leg of the
# read value, ahead of the read enable and the reset of access_rdata[4]. The
# spare mix has no OR gate, so the join is a NOR2 and an inverter.
proc read_mux {bit} {
    set net [[[find_inst "u_registers.access_rdata\[$bit\]\$_SDFFE_PP0P_"] findITerm D] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: access_rdata\[$bit\] has no driven D"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc is_candidate {net signal} {
    foreach candidate [dict get $::eco_candidates $signal] {
        if {[lindex $candidate 0] eq [$net getName] && [lindex $candidate 1] eq "true"} {
            return 1
        }
    }
    return 0
}

set mux4 [read_mux 4]
if {![string match AO32x* [[$mux4 getMaster] getName]]
    || ![is_candidate [[$mux4 findITerm B1] getNet] read_enable]} {
    error "eco: access_rdata\[4\] is not driven by read_enable & data through an AO32"
}
set data4 [[$mux4 findITerm B2] getNet]
lassign [inst_centre $mux4] x y
set group [nearest_group $x $y {AOI22 2 NAND2 3 OAI21 2 NOR2 2 inverter 1}]
lassign [group_centre $group] gx gy
puts "eco: read mux of bit 4 at ([format %.1f $x], [format %.1f $y]) um, group $group"

set address4 [signal_net address4 true $gx $gy]
set address4_low [signal_net address4 inverted $gx $gy]
set address5 [signal_net address5 true $gx $gy]
set address5_low [signal_net address5 inverted $gx $gy]
set read_gates [dict create]
foreach {pair first second} {01 0 1 23 2 3} {
    dict set read_gates $pair [take $group AOI22 "POD_STATE read: MARKED of pods $first and $second"]
}
set pods01 [wire_gate [dict get $read_gates 01] [list A1 [lindex $marked_nets 0] A2 $address4_low \
    B1 [lindex $marked_nets 1] B2 $address4] eco_marked_pods01]
set pods23 [wire_gate [dict get $read_gates 23] [list A1 [lindex $marked_nets 2] A2 $address4_low \
    B1 [lindex $marked_nets 3] B2 $address4] eco_marked_pods23]
set select01 [wire_gate [take $group NAND2 "POD_STATE read: pods 0 and 1"] \
    [list A $pods01 B $address5_low] eco_marked_select01]
set select23 [wire_gate [take $group NAND2 "POD_STATE read: pods 2 and 3"] \
    [list A $pods23 B $address5] eco_marked_select23]
set marked_read [wire_gate [take $group NAND2 "POD_STATE read: MARKED of the addressed pod"] \
    [list A $select01 B $select23] eco_marked_read]
set register0 [wire_gate [take $group OAI21 "POD_STATE read: register 0 decode"] \
    [list A1 [signal_net pod_status true $gx $gy] B [signal_net low_zero true $gx $gy]] eco_pod_state_low]
set marked_wait [wire_gate [take $group OAI21 "POD_STATE read: not in a pod read"] \
    [list A1 $marked_read B [signal_net wait_one inverted $gx $gy]] eco_marked_wait_low]
set marked_bit [wire_gate [take $group NOR2 "POD_STATE read: bit 4 term"] \
    [list A $register0 B $marked_wait] eco_marked_bit]
set join4_low [wire_gate [take $group NOR2 "POD_STATE read: join into bit 4"] [list A $data4 B $marked_bit] \
    eco_read_data4_low]
[$mux4 findITerm B2] disconnect
wire_gate [take $group inverter "POD_STATE read: join into bit 4, inverted"] [list A $join4_low] eco_read_data4
[$mux4 findITerm B2] connect [$block findNet eco_read_data4]

# REVISION: address 0x0004 reads 1 in bit 0. The term is qualified by the read
# enable, since it joins after the read value's select.
set mux0 [read_mux 0]
if {![string match AO332x* [[$mux0 getMaster] getName]]
    || ![is_candidate [[$mux0 findITerm A1] getNet] read_enable]} {
    error "eco: access_rdata\[0\] is not driven by read_enable & data through an AO332"
}
set data0 [[$mux0 findITerm Y] getNet]
lassign [inst_centre $mux0] x y
set group [nearest_group $x $y {NOR2 3 NAND2 3 OAI21 1 AOI22 1}]
lassign [group_centre $group] gx gy
puts "eco: read mux of bit 0 at ([format %.1f $x], [format %.1f $y]) um, group $group"

set high76 [wire_gate [take $group NOR2 "REVISION: address\[7:6\] zero"] \
    [list A [signal_net address7 true $gx $gy] B [signal_net address6 true $gx $gy]] eco_revision_zero76]
set high53 [wire_gate [take $group NOR2 "REVISION: address\[5:3\] zero"] \
    [list A [signal_net address3 true $gx $gy] B [signal_net pod_high true $gx $gy]] eco_revision_zero53]
set middle [wire_gate [take $group NAND2 "REVISION: address\[7:3\] not zero"] \
    [list A $high76 B $high53] eco_revision_middle]
set outer [wire_gate [take $group NAND2 "REVISION: address\[15:8\] and \[1:0\] zero"] \
    [list A [signal_net high_zero true $gx $gy] B [signal_net low_zero true $gx $gy]] eco_revision_outer_low]
set bit2 [wire_gate [take $group NAND2 "REVISION: address\[2\], not in a pod read"] \
    [list A [signal_net address2 true $gx $gy] B [signal_net wait_one inverted $gx $gy]] eco_revision_bit2_low]
set selected [wire_gate [take $group NOR2 "REVISION: address 0x0004"] \
    [list A $outer B $bit2] eco_revision_selected]
set enabled [wire_gate [take $group OAI21 "REVISION: read enable"] \
    [list A1 $selected B [signal_net read_enable true $gx $gy]] eco_revision_enabled_low]
set revision [wire_gate [take $group AOI22 "REVISION: bit 0 term"] \
    [list A1 $enabled B1 $middle] eco_revision_bit]
# The join takes a NOR2 and an inverter of the group nearest to the read
# mux, since each group has one XOR2 and bit 4 took that group's.
lassign [inst_centre $mux0] x y
set group [nearest_group $x $y {NOR2 1 inverter 1}]
puts "eco: join of bit 0 in group $group"
set joined0 [new_net eco_read_data0]
move_loads $data0 $joined0
set join0_low [wire_gate [take $group NOR2 "REVISION: join into bit 0"] [list A $data0 B $revision] \
    eco_read_data0_low]
set inverter [take $group inverter "REVISION: join into bit 0, inverted"]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $join0_low
[$inverter findITerm Y] connect $joined0

# -----------------------------------------------------------------------------
#  Buffers on the long MARKED nets
# -----------------------------------------------------------------------------

# A MARKED net longer than ECO_BUFFER_REACH um to its read gate takes spare
# buffers of the groups along the way, one each ECO_BUFFER_REACH um.
set reach $::env(ECO_BUFFER_REACH)
foreach pod {0 1 2 3} marked $marked_nets flop $marked_flops {
    lassign [inst_centre $flop] x0 y0
    set gate [dict get $read_gates [lindex {01 01 23 23} $pod]]
    lassign [inst_centre $gate] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $reach)) - 1}]
    puts "eco: MARKED of pod $pod runs [format %.1f $length] um to its read gate, $count buffers"
    set pin [expr {$pod % 2 ? "B1" : "A1"}]
    set net $marked
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set group [nearest_group [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] \
                       {buffer 1}]
        set net [wire_gate [take $group buffer "MARKED of pod $pod: buffer $index"] [list A $net] \
                     eco_marked_buffered_${pod}_$index]
    }
    if {$count > 0} {
        set iterm [$gate findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

foreach entry $used {
    [$block findInst [lindex $entry 0]] setDoNotTouch 1
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
#  Nets to route
# -----------------------------------------------------------------------------

# A net that lost a pin loses its wiring and is routed anew. A net that only
# gained pins keeps its wiring, and only a branch from its driver to the new
# pins is routed, so that its wiring above M4 stays as it is.
set rerouted {}
set taps {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [net_pins $net]
    if {![info exists start_pins($name)]} {
        lappend rerouted $name
        continue
    }
    if {$start_pins($name) eq $pins} {
        continue
    }
    set lost 0
    foreach pin $start_pins($name) {
        if {[lsearch -exact -sorted $pins $pin] < 0} {
            set lost 1
        }
    }
    if {$lost || [$net getWire] eq "NULL"} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    } else {
        set added {}
        foreach pin $pins {
            if {[lsearch -exact -sorted $start_pins($name) $pin] < 0} {
                lappend added $pin
            }
        }
        set driver [$net getFirstOutput]
        lappend taps [list $name "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $added]
    }
}

set file [open $reports/rerouted_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
set file [open $reports/tapped_nets.txt w]
foreach tap $taps {
    puts $file $tap
}
close $file
puts "eco: [llength $rerouted] nets routed anew, [llength $taps] nets tapped"

set file [open $reports/used_spares.txt w]
puts $file "# Spare cells used by the release 2.2 ECO, written by flow/scripts/eco_spares.tcl"
foreach entry $used {
    puts $file [join $entry \t]
}
close $file
puts "eco: [llength $used] spare cells used"

global_route -end_incremental -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
eco_timing global_route
eco_ends global_route
eco_worst global_route slow max
eco_worst global_route fast min
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    > $reports/worst_global_route.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/worst_hold_global_route.rpt

# Worst slack through every new net
set file [open $reports/new_paths.txt w]
puts $file [format "%-34s %10s %10s" net setup_slow hold_fast]
foreach name [lsort $new_nets] {
    set pins [get_pins -of_objects [get_nets $name]]
    puts $file [format "%-34s %10s %10s" $name [eco_slack slow max $pins] [eco_slack fast min $pins]]
}
close $file

write_guides $reports/route.guide
write_def $reports/placed.def

# -----------------------------------------------------------------------------
#  Cells added, removed, resized and moved
# -----------------------------------------------------------------------------

set counts [dict create added 0 removed 0 resized 0 moved 0]
set file [open $reports/cells.txt w]
array set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set present($name) 1
    if {![info exists start_master($name)]} {
        dict incr counts added
        puts $file "added $name"
    } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
        dict incr counts resized
        puts $file "resized $name"
    } elseif {$start_place($name) ne [$inst getLocation]} {
        dict incr counts moved
        puts $file "moved $name"
    }
}
foreach name [array names start_master] {
    if {![info exists present($name)]} {
        dict incr counts removed
        puts $file "removed $name"
    }
}
puts $file "total [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved"
close $file
puts "eco: cells $counts"
