# =============================================================================
#  ribble_sce.sdc : top level constraints, modes func and shift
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
    error "ribble_sce.sdc: unknown mode $sdc_mode"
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
    error "ribble_sce.sdc: set core_period_ps or CORE_PERIOD_PS to the grade's core period in ps"
}
if {$core_period ni {941.2 800.0 800}} {
    error "ribble_sce.sdc: core period $core_period ps is neither grade's (941.2 or 800.0)"
}
set fwd_period  1250.0
set ring_period 10000.0
set scan_period 10000.0
set hold_margin 8.0

# Every crossing and asynchronous input is bounded to 800 ps in both grades:
# the layout is built to it, and it lies inside the crossing bound of each
# grade's limits (0.94 ns and 0.8 ns).
set async_delay 800.0

set fwd_clocks {fwd_clk0 fwd_clk1 fwd_clk2 fwd_clk3}

if {$sdc_mode eq "func"} {

    # Core, forwarded and ring clocks
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    foreach clock $fwd_clocks {
        create_clock -name $clock -period $fwd_period [get_ports $clock]
    }
    create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

    set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
    set_clock_uncertainty -setup [expr {0.03 * $fwd_period}]  [get_clocks $fwd_clocks]
    set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
    set_clock_uncertainty -hold  $hold_margin                 [all_clocks]

} else {

    # Scan clock into the core and ring trees
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

    set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk]
    set_clock_uncertainty -hold  $hold_margin                 [get_clocks scan_clk]
}

# =============================================================================
#  Test pins
# =============================================================================

if {$sdc_mode eq "func"} {

    # test_mode is static and low in func, so the trees take core_clk and ring_clk
    set_case_analysis 0 [get_ports test_mode]

    # scan_en is static and low in func, so no register shifts
    set_case_analysis 0 [get_ports scan_en]

    # The scan clock is held still in func
    set_case_analysis 0 [get_ports scan_clk]

} else {

    # test_mode is static and high in shift, so every tree takes scan_clk
    set_case_analysis 1 [get_ports test_mode]

    # The functional clocks are held still while the chains shift
    set_case_analysis 0 [get_ports [concat core_clk ring_clk $fwd_clocks]]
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

# The SRAM has a typical view only, so its own delays are derated by 10%
set sram [get_lib_cells -quiet */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

source /opt/signoff/sdc.tcl

# =============================================================================
#  Probe lanes
# =============================================================================

# Valid from 220 ps before to 220 ps after each edge at the pins, stated
# against the opposite edge of a 50% waveform. The lanes run straight into the
# pods, which time them against their own fwd_clk pins.
if {$sdc_mode eq "func"} {
    foreach pod {0 1 2 3} {
        set lanes [get_ports pod${pod}_lane*]
        set_input_delay -clock fwd_clk$pod -max 405 $lanes
        set_input_delay -clock fwd_clk$pod -min 220 $lanes
        set_input_delay -clock fwd_clk$pod -max 405 $lanes -clock_fall -add_delay
        set_input_delay -clock fwd_clk$pod -min 220 $lanes -clock_fall -add_delay
    }
}

# =============================================================================
#  Trigger sequencer and upload stream
# =============================================================================

# Budgets count from the mean arrival of core_clk at the registers
if {$sdc_mode eq "func"} {
    set core_edge [at_mean_arrival core_clk]

    set_input_delay  {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports seq_mark*]
    set_input_delay  {*}$core_edge -min 0                            [get_ports seq_mark*]
    set_output_delay {*}$core_edge -max [expr {0.55 * $core_period}] [get_ports seq_hit*]
    set_output_delay {*}$core_edge -min 0                            [get_ports seq_hit*]

    set_input_delay  {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports up_tready]
    set_input_delay  {*}$core_edge -min 0                            [get_ports up_tready]
    set upload_outputs [get_ports {up_tdata* up_tvalid up_tlast}]
    set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $upload_outputs
    set_output_delay {*}$core_edge -min 0                            $upload_outputs
}

# =============================================================================
#  Configuration ring
# =============================================================================

if {$sdc_mode eq "func"} {
    set ring_edge [at_mean_arrival ring_clk]

    set ring_inputs [get_ports ring_in_*]
    set_input_delay  {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_inputs
    set_input_delay  {*}$ring_edge -min 0                            $ring_inputs

    set ring_outputs [get_ports ring_out_*]
    set_output_delay {*}$ring_edge -max [expr {0.40 * $ring_period}] $ring_outputs
    set_output_delay {*}$ring_edge -min 0                            $ring_outputs
}

# =============================================================================
#  Scan ports and shift budgets
# =============================================================================

if {$sdc_mode eq "func"} {

    # Scan data is static in func, with scan_en low. It is bounded like an
    # asynchronous input so that no core or ring budget applies. The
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

    # The tester launches shift inputs at most 20% into the scan period and
    # holds them 10% past the edge. The falling-edge capture flops of the
    # pods take scan_en half a period after the rising edge, which leaves no
    # room for the top's and the pod's scan_en trees after a 40% budget.
    set shift_inputs [get_ports {pod*_lane* seq_mark* up_tready ring_in_* scan_en scan_in*}]
    set_input_delay  {*}$scan_edge -max [expr {0.20 * $scan_period}] $shift_inputs
    set_input_delay  {*}$scan_edge -min [expr {0.10 * $scan_period}] $shift_inputs

    set shift_outputs [get_ports {seq_hit* up_tdata* up_tvalid up_tlast ring_out_* scan_out*}]
    set_output_delay {*}$scan_edge -max [expr {0.40 * $scan_period}] $shift_outputs
    set_output_delay {*}$scan_edge -min 0                            $shift_outputs
}

# =============================================================================
#  Resets
# =============================================================================

# The core and ring resets are asserted asynchronously and released by the
# reset synchronizers of each domain, so their paths take the crossing bound
# of 800 ps without a removal check.
set_max_delay $async_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Release is retimed by the reset synchronizers
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The pods synchronize their own resets. The wire to each pod's reset pins
# gets the same bound, with no removal check at the pin.
set pod_reset_pins [get_pins {u_pod*/core_rst_n u_pod*/fwd_rst_n}]
set_max_delay $async_delay -ignore_clock_latency -to $pod_reset_pins
# Release is retimed inside the pods
set_false_path -hold -to $pod_reset_pins

# =============================================================================
#  Clock domain crossings
# =============================================================================

# The ring node hands a request toggle with held address, data and write bit
# to the core, and the core returns an acknowledge toggle with held read data.
# Each crossing is bounded to the crossing bound, and its hold check is dropped
# because the clocks are asynchronous.
if {$sdc_mode eq "func"} {
    # Request toggle and held request
    set_max_delay $async_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Acknowledge toggle and held read data
    set_max_delay $async_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # Asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Asynchronous clocks, no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
