# =============================================================================
#  spare_map.tcl : spare cells of a final layout as CSV
# =============================================================================

set stage    [expr {[info exists ::env(SPARE_MAP_STAGE)] ? $::env(SPARE_MAP_STAGE) : "6_final"}]
set database $::env(RESULTS_DIR)/$stage.odb
set output   $::env(REPORTS_DIR)/spare_map_$stage.csv

# A run that stops leaves no map behind.
file delete -force $output
if {![file readable $database]} {
    utl::error FLW 960 "Spare map: no database $database."
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
#  Scan chains
# -----------------------------------------------------------------------------

# The chains are traced from their ports, so that hold cells and buffers
# added after the stitch are passed over and the order is that of the layout.
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set ports {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    lappend ports [expr {$first_port + $k}]
}

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Flops whose SI a net reaches through buffers and inverters, and the scan
# outputs it reaches
proc scan_reach {net} {
    set reached {}
    set frontier [list $net]
    set visited [dict create]
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[regexp "^$::env(SCAN_OUT)\\\[(\\d+)\\\]\$" [$bterm getName] -> port]} {
                lappend reached [list port $port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend reached [list flop $inst]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                set next [$inst findITerm Y]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend frontier [$next getNet]
                }
            }
        }
    }
    return $reached
}

set scan_place [dict create]
set chains [dict create]
foreach port $ports {
    set name "$::env(SCAN_IN)\[$port\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 961 "Spare map: no net on scan input $name."
    }
    set net [$bterm getNet]
    set where $name
    set members {}
    while {1} {
        set reached [scan_reach $net]
        if {[llength $reached] != 1} {
            utl::error FLW 962 "Spare map: chain $port has [llength $reached] successors after $where."
        }
        lassign [lindex $reached 0] kind target
        if {$kind eq "port"} {
            if {$target != $port} {
                utl::error FLW 962 "Spare map: chain $port ends on $::env(SCAN_OUT)\[$target\]."
            }
            break
        }
        set where [$target getName]
        if {[dict exists $scan_place $where]} {
            utl::error FLW 962 "Spare map: $where lies twice on the chains."
        }
        lappend members $where
        dict set scan_place $where [list $port [llength $members]]
        set qn [$target findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            utl::error FLW 962 "Spare map: chain $port ends at $where, which has no QN net."
        }
        set net [$qn getNet]
    }
    dict set chains $port $members
}

# The stitch record of the tree stage, against the trace
set record_file $::env(REPORTS_DIR)/4_scan_chains.txt
if {![file readable $record_file]} {
    set record_note "no stitch record [file tail $record_file] to compare"
} else {
    set record [dict create]
    set current ""
    set stream [open $record_file]
    while {[gets $stream line] >= 0} {
        if {[regexp "^chain \\d+ \\d+ $::env(SCAN_IN)\\\[(\\d+)\\\]" $line -> current]} {
            dict set record $current {}
        } elseif {[regexp {^  (\S+)$} $line -> name] && $current ne ""} {
            dict lappend record $current $name
        }
    }
    close $stream
    set differing {}
    foreach port $ports {
        if {![dict exists $record $port] || [dict get $record $port] ne [dict get $chains $port]} {
            lappend differing $port
        }
    }
    if {[llength $differing]} {
        set record_note "[file tail $record_file] differs from the trace on chains [join $differing {, }]"
    } else {
        set record_note "[file tail $record_file] lists the same order as the trace"
    }
}

# -----------------------------------------------------------------------------
#  Spare cells
# -----------------------------------------------------------------------------

proc spare_function {master} {
    if {[regexp {^(NAND|NOR|XNOR|XOR|AND|OR|AOI|OAI|AO|OA)(\d+)x} $master -> kind inputs]} {
        return $kind$inputs
    }
    foreach {pattern function} {
        ^INVx     inverter
        ^BUFx     buffer
        ^SDF[HL]x {scan flop}
        ^TIELOx   {tie low}
        ^TIEHIx   {tie high}
    } {
        if {[regexp $pattern $master]} {
            return $function
        }
    }
    return ""
}

# DEF names of the database's orientations
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

proc csv_field {text} {
    if {[regexp {[",]} $text]} {
        return "\"[string map {\" \"\"} $text]\""
    }
    return $text
}

proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# Spares that a metal-only change has used, from the list that it wrote:
# instance, master and use, a line each
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    set list [open $::env(SPARE_USED)]
    while {[gets $list line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 3} {
            utl::error FLW 965 "Spare map: used-spare line not read: $line"
        }
        dict set used [lindex $fields 0] [lindex $fields 2]
    }
    close $list
}

set rows {}
set groups [dict create]
set left [dict create]
set functions [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^(spare_(.+)_g\d+)_[a-z0-9]+$} $name -> group domain]} {
        utl::error FLW 963 "Spare map: $name does not read as spare_<domain>_g<NN>_<kind>."
    }
    set master [[$inst getMaster] getName]
    set function [spare_function $master]
    if {$function eq ""} {
        utl::error FLW 963 "Spare map: $name is a $master, which is no spare cell."
    }
    set box [$inst getBBox]
    set place [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]

    set clock_net ""
    set clock_domain ""
    set chain ""
    set position ""
    set tie_net ""
    if {$function eq "scan flop"} {
        set clock_net [net_name [$inst findITerm CLK]]
        if {$clock_net eq ""} {
            utl::error FLW 964 "Spare map: spare flop $name has no clock net."
        }
        if {![dict exists $scan_place $name]} {
            utl::error FLW 964 "Spare map: spare flop $name lies on no scan chain."
        }
        set clock_domain $domain
        lassign [dict get $scan_place $name] chain position
        incr flop_count
    } else {
        # A gate's inputs, or the output of a tie cell
        set tie_pins [expr {[string match "tie *" $function] ? "isOutputSignal" : "isInputSignal"}]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm $tie_pins]} {
                lappend nets [net_name $iterm]
            }
        }
        set tie_net [join [lsort -unique $nets] " "]
    }

    set row [list $name $master $function $group {*}[lmap value $place {format %.3f $value}] \
                 [dict get $orientations [$inst getOrient]] $clock_net $clock_domain \
                 $chain $position $tie_net]
    if {[dict size $used]} {
        lappend row [expr {[dict exists $used $name] ? [dict get $used $name] : ""}]
    }
    lappend rows $row
    dict incr groups $group
    if {![dict exists $used $name] && ![string match "tie *" $function]} {
        dict set left $group $function [expr {[dict exists $left $group $function] ? [dict get $left $group $function] + 1 : 1}]
    }
    dict incr functions $function
}
if {![llength $rows]} {
    utl::error FLW 963 "Spare map: no spare cells in $database."
}
dict for {name use} $used {
    if {[lsearch -exact -index 0 $rows $name] < 0} {
        utl::error FLW 965 "Spare map: used spare $name is not in $database."
    }
}

# -----------------------------------------------------------------------------
#  Map
# -----------------------------------------------------------------------------

set design [$block getName]
set temporary $output.part
set file [open $temporary w]
puts $file "# Spare cells of $design, written by scripts/spare_map.tcl"
puts $file "# Level: $design"
puts $file "# Database: $database"
puts $file "# Places in um: x_ll and y_ll are the lower-left corner of the cell, x_centre and y_centre\
            the centre of its box. Orientations are those of DEF."
puts $file "# Scan flops: clock_net is the net at CLK, scan_chain n runs from $::env(SCAN_IN)\[n\] to\
            $::env(SCAN_OUT)\[n\], and scan_position counts from 1 at $::env(SCAN_IN)\[n\]."
puts $file "# Gates: tie_net is the net at their inputs. Tie cells: tie_net is the net they drive."
puts $file "# Chains as traced from their ports: [join [lmap port $ports {
                format "%s\[%d\] %d flops" $::env(SCAN_IN) $port [llength [dict get $chains $port]]}] {, }]"
if {[dict size $used]} {
    puts $file "# Used: the use of each spare that a metal-only change took ($::env(SPARE_USED)), empty for\
                an unused one. The lines at the end give the gates and flops left in each group."
}
puts $file "instance,cell,function,group,x_ll,y_ll,x_centre,y_centre,orientation,clock_net,clock_domain,scan_chain,scan_position,tie_net[expr {[dict size $used] ? ",used" : ""}]"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $file [join [lmap field $row {csv_field $field}] ,]
}
if {[dict size $used]} {
    foreach group [lsort -dictionary [dict keys $groups]] {
        set counts {}
        if {![dict exists $left $group]} {
            puts $file "# Left in $group: none"
            continue
        }
        foreach function [lsort [dict keys [dict get $left $group]]] {
            lappend counts "$function [dict get $left $group $function]"
        }
        puts $file "# Left in $group: [join $counts {, }]"
    }
}
close $file
file rename -force $temporary $output

puts [format "Spare map of %s from %s.odb: %d groups, %d cells, %d scan flops" \
          $design $stage [dict size $groups] [llength $rows] $flop_count]
puts [format "%-12s %6s" function cells]
foreach function [lsort [dict keys $functions]] {
    puts [format "%-12s %6d" $function [dict get $functions $function]]
}
puts "Scan chains: $record_note"
puts "Map: $output"
