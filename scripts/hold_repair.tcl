# =============================================================================
#  hold_repair.tcl : hold repair cells by the kind of end they serve
# =============================================================================

set stage   [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "6_final"}]
set results [expr {[info exists ::env(HOLD_RESULTS)] ? $::env(HOLD_RESULTS) : $::env(RESULTS_DIR)}]
set output  $::env(REPORTS_DIR)/hold_repair_$stage.txt

set database [file join $results $stage.odb]
if {![file readable $database]} {
    puts "Hold repair: cannot read $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "Hold repair: no block in $database"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Netlist walk
# -----------------------------------------------------------------------------

# The repair names its cells hold*. Other buffers on the way, such as port
# buffers and the repair's own rebuffering, are passed through.
proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc passes_through {inst} {
    expr {[is_hold $inst] || [string match {BUF*} [[$inst getMaster] getName]]
          || [string match {HB*} [[$inst getMaster] getName]]}
}

proc signal_pins {inst direction} {
    set pins {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$pin getIoType] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Both the SRAM and the pod are blocks, and only the pod's pins are ports
proc is_sram {inst} {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64"}
}

proc is_pod {inst} {
    expr {[[$inst getMaster] isBlock] && ![is_sram $inst]}
}

proc end_kind {pin} {
    set inst [$pin getInst]
    if {[is_sram $inst]} {
        return sram
    }
    if {[is_pod $inst]} {
        return port
    }
    if {[string match SDF* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "SI"} {
        return scan
    }
    return other
}

# Kinds of the ends that the output of inst reaches through buffers
proc load_kinds {inst visited} {
    upvar $visited seen
    if {[info exists seen([$inst getName])]} {
        error "loop of buffers through [$inst getName]"
    }
    set seen([$inst getName]) 1

    set outputs [signal_pins $inst OUTPUT]
    if {[llength $outputs] != 1} {
        error "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] outputs"
    }
    set net [[lindex $outputs 0] getNet]
    if {$net eq "NULL"} {
        error "output of [$inst getName] is not connected"
    }

    set kinds {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} {
            continue
        }
        set load [$pin getInst]
        if {[passes_through $load]} {
            lappend kinds {*}[load_kinds $load seen]
        } else {
            lappend kinds [end_kind $pin]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {OUTPUT INOUT}} {
            lappend kinds port
        }
    }
    if {$kinds eq {}} {
        error "net [$net getName] after [$inst getName] has no load"
    }
    return $kinds
}

# Kind of the start that drives inst through buffers: port or cell
proc driver_kind {inst visited} {
    upvar $visited seen
    if {[info exists seen([$inst getName])]} {
        error "loop of buffers through [$inst getName]"
    }
    set seen([$inst getName]) 1

    set inputs [signal_pins $inst INPUT]
    if {[llength $inputs] != 1} {
        error "[$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
        error "input of [$inst getName] is not connected"
    }

    set drivers {}
    set source  {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            lappend drivers [pin_name $pin]
            set source [$pin getInst]
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] in {INPUT INOUT}} {
            lappend drivers [$port getName]
        }
    }
    if {[llength $drivers] != 1} {
        error "net [$net getName] before [$inst getName] has [llength $drivers] drivers: $drivers"
    }

    if {$source eq {} || [is_pod $source]} {
        return port
    }
    if {[passes_through $source]} {
        return [driver_kind $source seen]
    }
    return cell
}

# -----------------------------------------------------------------------------
#  Classification
# -----------------------------------------------------------------------------

# A chain that touches a port is counted there whatever else it feeds.
# Otherwise the first kind in the order sram, scan, other that the loads
# reach decides, and a cell whose loads are of more than one kind is also
# counted as mixed.
set kinds {scan sram port other}
set order {sram scan other}
foreach kind $kinds {
    set count($kind) 0
    set mixed($kind) 0
    set area($kind)  0.0
}
set failed 0

foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    if {[catch {
        array unset forward
        array unset backward
        set ends  [lsort -unique [load_kinds $inst forward]]
        set start [driver_kind $inst backward]
    } message]} {
        puts "Hold repair: cannot classify [$inst getName]: $message"
        incr failed
        continue
    }

    if {$start eq "port" || "port" in $ends} {
        set kind port
    } else {
        foreach kind $order {
            if {$kind in $ends} {
                break
            }
        }
    }
    incr count($kind)
    if {[llength $ends] > 1} {
        incr mixed($kind)
    }
    set master [$inst getMaster]
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
#  Report
# -----------------------------------------------------------------------------

set labels {scan "Scan input (SI)" sram "SRAM input" port "Port" other "Other"}
set total       0
set total_mixed 0
set total_area  0.0
set file [open $output w]
puts $file "Hold repair cells of [$block getName] in $database"
puts $file ""
puts $file [format "%-16s %8s %8s %12s" kind cells mixed "area (um2)"]
foreach kind $kinds {
    puts $file [format "%-16s %8d %8d %12.2f" [dict get $labels $kind] $count($kind) $mixed($kind) $area($kind)]
    incr total $count($kind)
    incr total_mixed $mixed($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
puts $file [format "%-16s %8d %8d %12.2f" Total $total $total_mixed $total_area]
puts $file ""
set summary [format "Hold repair %s: %d cells, %.2f um2, %d not classified" $stage $total $total_area $failed]
puts $file $summary
close $file

puts [exec cat $output]
puts "Report: $output"

if {$failed > 0} {
    exit 1
}

# A stage after the tree without any hold cell means a wrong name or stage
if {$total == 0 && [regexp {^([4-6])_} $stage]} {
    puts "Hold repair: no hold cells in $stage, which lies after the clock tree"
    exit 1
}
