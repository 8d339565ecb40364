# =============================================================================
#  scan_swap.tcl : replace plain flops by their scan twins
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet $::env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    utl::error FLW 910 "No net $::env(SCAN_ENABLE) to drive the scan enables."
}

# -----------------------------------------------------------------------------
#  Swap
# -----------------------------------------------------------------------------

# The scan twin has two pins more, which swapMaster refuses, so each flop is
# rebuilt under its own name with D, CLK and QN on their old nets. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "No scan twin for $master."
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 912 "Scan swap: $swapped flops replaced by their scan twins."
