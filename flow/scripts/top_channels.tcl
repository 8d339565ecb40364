# ============================================================================
# top_channels.tcl : cell use of each bank-pair channel
# ============================================================================

set stage  [expr {[info exists ::env(CHANNEL_STAGE)] ? $::env(CHANNEL_STAGE) : "3_place"}]
set report $::env(REPORTS_DIR)/${stage}_channels.rpt
read_db $::env(RESULTS_DIR)/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Channels between the SRAMs of each pair
# ----------------------------------------------------------------------------

set sides    {}
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  if {![regexp {pair\\?\[(\d+)\\?\].*(even|odd)} [$inst getName] -> pair side]} {
    utl::error FLW 111 "Cannot tell the pair and side of SRAM [$inst getName]."
  }
  dict set sides $pair $side [$inst getBBox]
}
foreach pair [lsort -integer [dict keys $sides]] {
  set even [dict get $sides $pair even]
  set odd  [dict get $sides $pair odd]
  dict set channels $pair [list [$even xMax] [$even yMin] [$odd xMin] [$odd yMax]]
}

# Area of the overlap of two boxes given as {x0 y0 x1 y1}, in database units.
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# ----------------------------------------------------------------------------
# Row and cell area
# ----------------------------------------------------------------------------

set row_area  {}
set cell_area {}
set tap_area  {}
foreach pair [dict keys $channels] {
  dict set row_area  $pair 0.0
  dict set cell_area $pair 0.0
  dict set tap_area  $pair 0.0
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict for {pair channel} $channels {
    dict set row_area $pair [expr {[dict get $row_area $pair] + [overlap $row_box $channel]}]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set inst_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set key [expr {[$master getType] eq "CORE_WELLTAP" ? "tap" : "cell"}]
  dict for {pair channel} $channels {
    set area [overlap $inst_box $channel]
    if {$area == 0.0} {
      continue
    }
    if {$key eq "tap"} {
      dict set tap_area $pair [expr {[dict get $tap_area $pair] + $area}]
    } else {
      dict set cell_area $pair [expr {[dict get $cell_area $pair] + $area}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set square [expr {double($dbu) * $dbu}]
set lines {}
lappend lines [format "%-5s %8s %10s %10s %10s %8s" pair width_um rows_um2 taps_um2 cells_um2 util_pct]
foreach pair [lsort -integer [dict keys $channels]] {
  set channel [dict get $channels $pair]
  set width [expr {([lindex $channel 2] - [lindex $channel 0]) / double($dbu)}]
  set rows  [expr {[dict get $row_area $pair] / $square}]
  set taps  [expr {[dict get $tap_area $pair] / $square}]
  set cells [expr {[dict get $cell_area $pair] / $square}]
  set free  [expr {$rows - $taps}]
  set util  [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]
  lappend lines [format "%-5d %8.3f %10.1f %10.1f %10.1f %8.1f" $pair $width $rows $taps $cells $util]
}
set file [open $report w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
puts "Wrote $report"
