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
