# =============================================================================
#  top_clock_nets.tcl : SRAM input registers and clock arrivals
# =============================================================================

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Register behind an input pin, through buffers and inverters, or NULL
proc register_behind {iterm} {
    for {set step 0} {$step < 16} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return NULL
        }
        set iterm [$inst findITerm A]
    }
    return NULL
}

# Registers that drive the data, address and enable pins of an SRAM
proc sram_input_registers {sram clock_pin} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $clock_pin} {
            continue
        }
        set register [register_behind $iterm]
        if {$register ne "NULL"} {
            dict set registers [$register getName] $register
        }
    }
    return [dict values $registers]
}

# Early and late arrival of a clock's rising edge at a pin in one scene
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta::find_pin $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising $clock arrival at $pin in $scene"
    }
    return [list $early $late]
}
