# =============================================================================
#  top_tree.tcl : port buffers and repair behind the trees
# =============================================================================

set scripts [file dirname [info script]]
source $scripts/top_modes.tcl
source $scripts/scan_restitch.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Port buffers
# -----------------------------------------------------------------------------

# Ports that reach logic straight get one buffer beside the pin, kept
# through repair. The lane, forwarded clock and reset nets keep their
# dont_touch and stay bare wires into the pods.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net isDoNotTouch]} {
        continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 0
        }
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
        set buffered 0
    }
    if {$buffered} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {double(min(max([$box xCenter], [$core xMin]), [$core xMax])) / $dbu}]
    set y [expr {double(min(max([$box yCenter], [$core yMin]), [$core yMax])) / $dbu}]
    set name [$bterm getName]
    set stem [regsub -all {[][]} $name _]
    set cell $::env(PORT_BUFFER)
    if {$name in $::env(CLOCK_PORTS)} {
        set cell $::env(CLOCK_PORT_BUFFER)
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_ports $name] \
                        -location [list $x $y] -buffer_name port_buffer_$stem -net_name port_net_$stem]
    } else {
        set buffer [insert_buffer -buffer_cell $cell -net [$net getName] \
                        -location [list $x $y] -buffer_name port_buffer_$stem -net_name port_net_$stem]
    }
    set_dont_touch $buffer
    incr port_buffers

    # Repair buffered the scan clock's long wire to the core mux anew at
    # every stage, which moved the core tree in mode shift after the ring
    # tree had been matched to it, so the wire is kept as it is here.
    if {$name in $::env(CLOCK_PORTS)} {
        [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setDoNotTouch 1
    }
}
utl::info FLW 965 "Port buffers: $port_buffers added."

# -----------------------------------------------------------------------------
#  Constraints of both modes
# -----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
# that the trees are built.
top_read_modes
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Ring tree matched to the core tree in mode shift
# -----------------------------------------------------------------------------

# In mode shift scan_clk drives both trees, and the chains and the ring's
# crossings become paths of one clock. The ring tree is about 300 ps shorter
# than the core tree, which left 300 ps of hold to repair, so buffers are
# put after the ring mux until the means of the two trees meet.
source $scripts/top_clock_nets.tcl

# Mean late arrival of scan_clk over the registers of one tree
proc tree_arrival {registers} {
    set total 0.0
    foreach pin $registers {
        set total [expr {$total + [lindex [clock_arrival $pin scan_clk shift_slow] 1]}]
    }
    return [expr {$total / [llength $registers]}]
}

# Every step-th register clock pin behind a tree's root net
proc tree_registers {root step} {
    set found {}
    set queue [list $root]
    set index 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $master]} {
                if {[incr index] % $step == 0} {
                    lappend found [$inst getName]/[[$iterm getMTerm] getName]
                }
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                lappend queue [[$inst findITerm $output] getNet]
            }
        }
    }
    return $found
}

proc mux_root {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set inside 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                set inside 1
            }
        }
        if {!$inside} {
            return $net
        }
    }
    utl::error FLW 968 "No mux output matches $pattern."
}

# The scan clock's wire from its pin to the core mux is a signal net in
# mode func, which placement estimates price at the platform's signal
# resistance, 2.7 times that of M6. Priced so, the core tree read 108 ps
# later in mode shift than on the routed top, so the trees are matched with
# signal wires priced as M6.
set_wire_rc -signal -layer M6
estimate_parasitics -placement
set_mode shift
set core_registers [tree_registers [mux_root $::env(CORE_CLOCK_MUX)] 25]
set ring_registers [tree_registers [mux_root $::env(RING_CLOCK_MUX)] 1]
set core_mean [tree_arrival $core_registers]
set ring_mean [tree_arrival $ring_registers]
utl::info FLW 969 [format "Shift clock: core tree %.1f ps, ring tree %.1f ps at the slow corner" \
                       $core_mean $ring_mean]
set added 0
while {$core_mean - $ring_mean > 10.0 && $added < 20} {
    set root [mux_root $::env(RING_CLOCK_MUX)]
    set buffer [insert_buffer -buffer_cell $::env(RING_DELAY_CELL) -net [$root getName] \
                    -buffer_name ring_delay -net_name ring_delay_net]
    set_dont_touch $buffer
    incr added
    estimate_parasitics -placement
    set ring_mean [tree_arrival $ring_registers]
}
set_mode func
utl::info FLW 970 [format "Ring tree delay: %d buffers, ring tree now %.1f ps" $added $ring_mean]

# -----------------------------------------------------------------------------
#  Pod clock pins balanced
# -----------------------------------------------------------------------------

# The tree builder can leave one pod's leaf driver a size smaller than the
# others', which clocked that pod 20 ps after them and took the block's skew
# over 100 ps. A pod pin that arrives more than POD_PIN_SKEW ps after the
# earliest gets its driver sized among the tree's buffers to the size that
# brings it nearest to the earliest.
proc pod_pin_arrivals {} {
    set arrivals {}
    foreach inst [get_cells $::env(POD_INSTANCES)] {
        set pin [get_full_name $inst]/$::env(POD_CLOCK_PIN)
        dict set arrivals $pin [lindex [clock_arrival $pin core_clk slow] 1]
    }
    return $arrivals
}

set arrivals [pod_pin_arrivals]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
dict for {pin arrival} $arrivals {
    if {$arrival - $earliest <= $::env(POD_PIN_SKEW)} {
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set best [[$inst getMaster] getName]
    set best_gap [expr {$arrival - $earliest}]
    foreach master $::env(POD_PIN_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set gap [expr {abs([lindex [clock_arrival $pin core_clk slow] 1] - $earliest)}]
        if {$gap < $best_gap} {
            set best $master
            set best_gap $gap
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 971 [format "Pod clock pin %s: %.1f ps after the earliest, driver %s now %s, %.1f ps apart" \
                           $pin [expr {$arrival - $earliest}] [$inst getName] $best $best_gap]
}
detailed_placement

# -----------------------------------------------------------------------------
#  SRAM leads at the fast corner
# -----------------------------------------------------------------------------

# The tree builder can also drive an SRAM's clock gate from a BUFx4 leaf,
# which clocked that SRAM about 15 ps after the others and left it 20 ps of
# lead at FF. An SRAM whose lead at the fast corner is under SRAM_LEAD_FLOOR
# ps gets the driver of its gate sized among the tree's buffers to the size
# with the largest lead.
proc sram_lead {inst} {
    set sram [lindex [clock_arrival [$inst getName]/$::env(SRAM_CLOCK_PIN) core_clk fast] 1]
    set earliest 1e9
    foreach register [sram_input_registers $inst $::env(SRAM_CLOCK_PIN)] {
        set latency [lindex [clock_arrival [$register getName]/CLK core_clk fast] 1]
        set earliest [expr {min($earliest, $latency)}]
    }
    return [expr {$earliest - $sram}]
}

# The buffer that drives the clock gate in front of an SRAM
proc sram_gate_driver {inst} {
    set net [[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [[[$driver findITerm CLK] getNet] getFirstOutput]
        }
        set net [[$driver findITerm A] getNet]
    }
    utl::error FLW 972 "No clock gate in front of SRAM [$inst getName]."
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set lead [sram_lead $inst]
    if {$lead >= $::env(SRAM_LEAD_FLOOR)} {
        continue
    }
    set driver [[sram_gate_driver $inst] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        continue
    }
    set best [[$driver getMaster] getName]
    set best_lead $lead
    foreach master $::env(POD_PIN_BUFFERS) {
        $driver swapMaster [[ord::get_db] findMaster $master]
        set trial [sram_lead $inst]
        if {$trial > $best_lead} {
            set best $master
            set best_lead $trial
        }
    }
    $driver swapMaster [[ord::get_db] findMaster $best]
    utl::info FLW 973 [format "SRAM %s: lead %.1f ps at the fast corner, gate driver %s now %s, lead %.1f ps" \
                           [$inst getName] $lead [$driver getName] $best $best_lead]
}
detailed_placement

# -----------------------------------------------------------------------------
#  Setup and hold in both modes
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
source $scripts/hold_cells.tcl
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
