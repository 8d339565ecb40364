# =============================================================================
#  synth.tcl : gatesyn script for the pod and the top
# =============================================================================

set design  $::env(SYNTH_DESIGN)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

# -----------------------------------------------------------------------------
#  Libraries
# -----------------------------------------------------------------------------

# The first file sets the units, so the standard cells come before any macro.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}
set_dont_use $::env(SYNTH_DONT_USE)

# Each constant output gets a tie cell of its own, which the scan stitch
# removes where a chain takes over the port.
set_tie_cells -per_port

# -----------------------------------------------------------------------------
#  Sources
# -----------------------------------------------------------------------------

set rtl_options {}
foreach param $::env(SYNTH_PARAMS) {
    lappend rtl_options -parameter $param
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend rtl_options -blackbox $box
    }
}
read_rtl -top $design {*}$rtl_options $::env(SYNTH_RTL)

# -----------------------------------------------------------------------------
#  Settings
# -----------------------------------------------------------------------------

# Every register of the text keeps its own flop and stores the true value, so
# that scan swap, the RTL register check and eqcheck find it by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# A clock mux kept as its own module stays a plain mux, so that falling-edge
# registers behind it map to DFFLQN rather than to DFFHQN on an inverted
# mux output.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)
}
set_thread_count $::env(SYNTH_THREADS)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# A gate whose enable is constant would otherwise be swept.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# -----------------------------------------------------------------------------
#  Build and reports
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

report_results                      > $out_dir/results.txt
report_cell_usage -flat             > $out_dir/cells.txt
report_estimate -path_count 4       > $out_dir/estimate.txt
report_checks -path_count 20        > $out_dir/timing.txt

write_netlist -flat -paths $out_dir/$design.v
write_register_record -flat $out_dir/registers.tsv
