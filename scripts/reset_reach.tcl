# =============================================================================
#  reset_reach.tcl : flat gate netlist for the reset reach check
# =============================================================================

set top    $::env(RESET_REACH_TOP)
set files  $::env(RESET_REACH_FILES)
set output $::env(RESET_REACH_JSON)

# Kit cells, as black boxes with their pin directions
set cells [file join [file dirname $output] kit_cells.v]
set handle [open $cells w]
puts $handle "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);"
puts $handle "endmodule"
puts $handle "module fakeram_256x64 (input clk, input ce_in, input we_in, input \[7:0\] addr_in,"
puts $handle "  input \[63:0\] wd_in, output \[63:0\] rd_out);"
puts $handle "endmodule"
close $handle

yosys read_verilog -lib $cells

# Elaboration
yosys read_slang -j 2 --top $top {*}$files
yosys hierarchy -top $top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_clean

# Gates
# The flops stay word-level, so that each keeps the name of the variable it
# holds. No opt_merge runs, since it would fold the pods' equal reset
# synchronizers into one.
yosys techmap {t:$*dff*} {t:$*latch*} {t:$*ff} %u %u %n
yosys opt_expr
yosys opt_clean

yosys write_json $output
