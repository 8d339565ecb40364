# =============================================================================
#  pod_tree.tcl : lane matching and repair behind the clock trees
# =============================================================================

set scripts [file dirname [info script]]
source $scripts/pod_modes.tcl
source $scripts/scan_restitch.tcl

# -----------------------------------------------------------------------------
#  Shift clock into the forwarded tree
# -----------------------------------------------------------------------------

# The tree builder takes the write-side mux inputs that carry core_clk for
# sinks of the core tree and feeds them from a leaf. In mode shift the
# forwarded tree would then start 170 ps late, so these pins are fed from
# the root net instead, through one buffer beside the core_clk pin that
# keeps the long wire off the root.

# The port behind a net, through buffers only, or an empty string
proc port_behind {net} {
    for {set step 0} {$step < 32} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set port     $::env(SHIFT_CLOCK_PORT)
set bterm    [$block findBTerm $port]
set root_net [$bterm getNet]
set moved    {}
foreach inst [$block getInsts] {
    if {![string match $::env(FORWARDED_MUX) [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $root_net} {
            continue
        }
        if {[port_behind $net] eq $port} {
            $iterm disconnect
            $iterm connect $root_net
            lappend moved [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

if {[llength $moved] > 0} {
    set x [expr {double([[$bterm getBBox] xCenter]) / $dbu}]
    set y [expr {double([[$block getCoreArea] yMax]) / $dbu - 1.0}]
    set buffer [insert_buffer -buffer_cell $::env(SHIFT_CLOCK_BUFFER) -load_pins $moved \
                    -location [list $x $y] -buffer_name shift_clock_buffer -net_name shift_clock_net]
    set_dont_touch $buffer
}
utl::info FLW 941 "Shift clock: [llength $moved] mux inputs moved to the $port root."

# -----------------------------------------------------------------------------
#  Port buffers
# -----------------------------------------------------------------------------

# Some ports reach logic straight: the scan ports, stitched after the port
# buffers went in, test_mode, which case analysis holds, and fwd_rst_n.
# Each gets one buffer beside its pin, kept through repair.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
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
    set x [expr {double([$box xCenter]) / $dbu}]
    set y [expr {double(min(max([$box yCenter], [$core yMin]), [$core yMax])) / $dbu}]
    set name [$bterm getName]
    set stem [regsub -all {[][]} $name _]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins [get_ports $name] \
                        -location [list $x $y] -buffer_name port_buffer_$stem -net_name port_net_$stem]
    } else {
        set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
                        -location [list $x $y] -buffer_name port_buffer_$stem -net_name port_net_$stem]
    }
    set_dont_touch $buffer
    incr port_buffers
}
utl::info FLW 942 "Port buffers: $port_buffers added."

# -----------------------------------------------------------------------------
#  Constraints of both modes
# -----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only now
# that the trees are built, so both modes are read again.
pod_read_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Lane delay chains
# -----------------------------------------------------------------------------

source $scripts/pod_lane_delay.tcl

# -----------------------------------------------------------------------------
#  Setup and hold in both modes
# -----------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source $scripts/hold_cells.tcl
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
