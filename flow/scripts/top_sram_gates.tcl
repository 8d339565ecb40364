# =============================================================================
#  top_sram_gates.tcl : scan flops and SRAM clock gates
# =============================================================================

source [file join [file dirname [info script]] scan_swap.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
#  SRAM clock gates
# -----------------------------------------------------------------------------

# The RTL's gate wrapper is the kit's weakest ICG, which would give the
# SRAM's 25 fF clock pin an edge of about 190 ps. The gate in front of each
# SRAM is swapped for SRAM_GATE_CELL, which the list of cells not to use
# then keeps from being resized.
set gate_master [$db findMaster $::env(SRAM_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 920 "No master $::env(SRAM_GATE_CELL) for the SRAM clock gates."
}

set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set net [[$inst findITerm $::env(SRAM_CLOCK_PIN)] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        utl::error FLW 921 "SRAM [$inst getName] is not clocked by a clock gate."
    }
    if {[llength [$net getITerms]] != 2} {
        utl::error FLW 922 "The clock gate of SRAM [$inst getName] drives other pins too."
    }
    [$driver getInst] swapMaster $gate_master
    incr swapped
}

utl::info FLW 923 "SRAM clock gates: $swapped swapped to $::env(SRAM_GATE_CELL)."
