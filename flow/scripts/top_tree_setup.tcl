# =============================================================================
#  top_tree_setup.tcl : clock wires, SRAM insertion and the core mux
# =============================================================================

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# -----------------------------------------------------------------------------
#  SRAM insertion
# -----------------------------------------------------------------------------

# The tree builder balances every macro clock pin by the insertion of its
# view. The SRAM's own view has none, so a copy that states SRAM_LEAD ps is
# read for this step, and the SRAMs are clocked about that much ahead of
# their registers at SS. Later steps read the kit's view again.
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env(SRAM_TREE_LIB)
}

# -----------------------------------------------------------------------------
#  Core clock mux beside its pin
# -----------------------------------------------------------------------------

# Global placement pulls the mux towards scan_clk on the west edge, which
# put the root of the core tree in the die's corner. The mux is moved under
# the core_clk pin at the north edge centre and kept there.
set block [ord::get_db_block]
set pin   [[$block findBTerm $::env(CORE_CLOCK_PORT)] getBBox]
set row_y [expr {[[$block getCoreArea] yMax] - 2 * 270}]
set x     [$pin xCenter]
set mux_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(CORE_CLOCK_MUX) [$inst getName]]} {
        $inst setLocation $x $row_y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        lappend mux_cells [$inst getName]
    }
}
detailed_placement
foreach name $mux_cells {
    set_dont_touch [get_cells $name]
}
utl::info FLW 966 "Core clock mux cells under the $::env(CORE_CLOCK_PORT) pin: [llength $mux_cells]"
