# =============================================================================
#  ribble_pod.sdc : pod partition constraints, modes func and shift
# =============================================================================

# Times in ps and loads in fF. The mode is the Tcl variable mode, else
# SIGNOFF_MODE, else func.
if {[info exists ::mode]} {
    set sdc_mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} else {
    set sdc_mode func
}
if {$sdc_mode ni {func shift}} {
    error "ribble_pod.sdc: unknown mode $sdc_mode"
}

# =============================================================================
#  Clocks
# =============================================================================

# The core period of the speed grade being timed, in ps: the Tcl variable
# core_period_ps, else CORE_PERIOD_PS in the environment. The grades are
# 941.2 (1,062.5 MHz, the specification's) and 800.0 (1,250 MHz); both
# levels are laid out at 800.0. The setup uncertainty and every port budget
# below are shares of it and follow it.
if {[info exists ::core_period_ps]} {
    set core_period $::core_period_ps
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "ribble_pod.sdc: set core_period_ps or CORE_PERIOD_PS to the grade's core period in ps"
}
if {$core_period ni {941.2 800.0 800}} {
    error "ribble_pod.sdc: core period $core_period ps is neither grade's (941.2 or 800.0)"
}
set fwd_period  1250.0
set scan_period 10000.0
set hold_margin 8.0

# Every crossing and asynchronous input is bounded to 800 ps in both grades:
# the layout is built to it, and it lies inside the crossing bound of each
# grade's limits (0.94 ns and 0.8 ns).
set async_delay 800.0

if {$sdc_mode eq "func"} {

    # Core and forwarded clocks
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name fwd_clk  -period $fwd_period  [get_ports fwd_clk]

    # Lane data is timed against ideal edges at the fwd_clk pin. It gets a
    # virtual clock of its own so that the duty-cycle allowance below never
    # reaches the lanes.
    create_clock -name fwd_clk_pin -period $fwd_period

    set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
    set_clock_uncertainty -setup [expr {0.03 * $fwd_period}]  [get_clocks {fwd_clk fwd_clk_pin}]
    set_clock_uncertainty -hold  $hold_margin                 [get_clocks {core_clk fwd_clk fwd_clk_pin}]

    # Duty cycle of 45 to 55%, so a half-cycle path inside the write side can
    # lose 5% of the period on top of the usual 3%.
    set half_cycle_setup [expr {0.08 * $fwd_period}]
    set_clock_uncertainty -setup $half_cycle_setup -rise_from [get_clocks fwd_clk] -fall_to [get_clocks fwd_clk]
    set_clock_uncertainty -setup $half_cycle_setup -fall_from [get_clocks fwd_clk] -rise_to [get_clocks fwd_clk]

} else {

    # The core_clk port carries the scan clock in mode shift
    create_clock -name scan_clk -period $scan_period [get_ports core_clk]

    set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
    set_clock_uncertainty -hold  $hold_margin                 [get_clocks scan_clk]
}

# =============================================================================
#  Test pins
# =============================================================================

if {$sdc_mode eq "func"} {

    # test_mode is static and low in func, so the forwarded tree takes fwd_clk
    set_case_analysis 0 [get_ports test_mode]

    # The write-side clock mux is mapped with a consensus term, through which
    # core_clk still reaches the forwarded tree although test_mode deselects
    # it. Its inputs that carry core_clk are disabled instead.
    set write_mux [get_cells -quiet u_front.u_capture.u_clock_mux.*]
    foreach pin [get_pins -quiet -of_objects $write_mux -filter "direction == input"] {
        set sources [get_fanin -to $pin -flat -startpoints_only]
        if {"core_clk" in [lmap source $sources {get_full_name $source}]} {
            # core_clk never clocks the write side in func
            set_disable_timing $pin
        }
    }

    # scan_en is static and low in func, so no register shifts
    set_case_analysis 0 [get_ports scan_en]

} else {

    # test_mode is static and high in shift, so the forwarded tree takes core_clk
    set_case_analysis 1 [get_ports test_mode]

    # The forwarded clock is held still while the chains shift
    set_case_analysis 0 [get_ports fwd_clk]
}

# =============================================================================
#  Drivers, loads and derates
# =============================================================================

set driver BUFx4_ASAP7_75t_L

# Timing views are written without a driver on the clock ports, because the
# timing model would add its delay to every arc.
if {[info exists ::env(SDC_VIEWS)]} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell $driver -pin Y $driven
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# =============================================================================
#  Probe lanes
# =============================================================================

# Valid from 220 ps before to 220 ps after each edge at the pins, stated
# against the opposite edge of a 50% waveform
if {$sdc_mode eq "func"} {
    set lanes [get_ports lane*]
    set_input_delay -clock fwd_clk_pin -max 405 $lanes
    set_input_delay -clock fwd_clk_pin -min 220 $lanes
    set_input_delay -clock fwd_clk_pin -max 405 $lanes -clock_fall -add_delay
    set_input_delay -clock fwd_clk_pin -min 220 $lanes -clock_fall -add_delay
}

# =============================================================================
#  Configuration bus, hits and write bus
# =============================================================================

# The top registers cfg_* and the pod registers them again at its north edge.
# hit leaves P2 unregistered and must leave the top its wire to seq_hit, and
# rec_* leave the P4 registers beside the pins.
if {$sdc_mode eq "func"} {
    set core_edge [at_mean_arrival core_clk]

    set config_inputs [get_ports {cfg_wr cfg_addr* cfg_wdata* cfg_arm cfg_run}]
    set_input_delay  {*}$core_edge -max [expr {0.70 * $core_period}] $config_inputs
    set_input_delay  {*}$core_edge -min 0                            $config_inputs

    set config_outputs [get_ports cfg_rdata*]
    set_output_delay {*}$core_edge -max [expr {0.70 * $core_period}] $config_outputs
    set_output_delay {*}$core_edge -min 0                            $config_outputs

    set hit_outputs [get_ports hit*]
    set_output_delay {*}$core_edge -max [expr {0.75 * $core_period}] $hit_outputs
    set_output_delay {*}$core_edge -min 0                            $hit_outputs

    set record_outputs [get_ports {rec_valid* rec_data*}]
    set_output_delay {*}$core_edge -max [expr {0.75 * $core_period}] $record_outputs
    set_output_delay {*}$core_edge -min 0                            $record_outputs
}

# =============================================================================
#  Scan ports and shift budgets
# =============================================================================

if {$sdc_mode eq "func"} {

    # Scan data is static in func, with scan_en low. It is bounded like an
    # asynchronous input so that no core or forwarded budget applies. The
    # chains are stitched after placement, and until then the scan ports
    # reach nothing.
    set chain_heads [get_fanout -from [get_ports scan_in*] -flat -endpoints_only]
    if {[llength $chain_heads] > 0} {
        # Static scan data into the chain heads
        set_max_delay $async_delay -ignore_clock_latency -from [get_ports scan_in*]
        # No hold check on static scan data
        set_false_path -hold -from [get_ports scan_in*]
        # Static chain ends
        set_max_delay $async_delay -ignore_clock_latency -to [get_ports scan_out*]
        # No hold check on static scan data
        set_false_path -hold -to [get_ports scan_out*]
    }

} else {

    # Every data port is timed against the scan clock while the chains shift,
    # the lanes and the functional ports included.
    set scan_edge [at_mean_arrival scan_clk]

    set shift_inputs [get_ports {lane* cfg_wr cfg_addr* cfg_wdata* cfg_arm cfg_run scan_en scan_in*}]
    set_input_delay  {*}$scan_edge -max [expr {0.40 * $scan_period}] $shift_inputs
    set_input_delay  {*}$scan_edge -min 0                            $shift_inputs

    set shift_outputs [get_ports {cfg_rdata* hit* rec_valid* rec_data* scan_out*}]
    set_output_delay {*}$scan_edge -max [expr {0.40 * $scan_period}] $shift_outputs
    set_output_delay {*}$scan_edge -min 0                            $shift_outputs
}

# =============================================================================
#  Resets
# =============================================================================

# Both resets are asserted asynchronously and released by reset synchronizers,
# so their paths are bounded to the crossing bound without a removal check.
set_max_delay $async_delay -ignore_clock_latency -from [get_ports {core_rst_n fwd_rst_n}]
# Release is retimed by the reset synchronizers
set_false_path -hold -from [get_ports {core_rst_n fwd_rst_n}]

# =============================================================================
#  Clock domain crossings
# =============================================================================

# Gray pointers, toggles, the write-side reset status and data held behind
# them cross between fwd_clk and core_clk. Each crossing is bounded to the
# crossing bound, and its hold check is dropped because the clocks are
# asynchronous.
if {$sdc_mode eq "func"} {
    # Write pointer, toggles, reset status, FIFO entries and capture row
    set_max_delay $async_delay -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
    # Read pointer back to the write side
    set_max_delay $async_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
    # Asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]
    # Asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]
}
