# ============================================================================
# top_floorplan.tcl : ribble_sce pods, SRAM field, taps and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# Rounds a coordinate to the nearest multiple of pitch, both in microns.
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Pitch shared by the tracks of the given layers, in microns.
proc common_pitch {layers} {
  set tech [ord::get_db_tech]
  set step 1
  foreach name $layers {
    set pitch [[$tech findLayer $name] getPitch]
    set a $step
    set b $pitch
    while {$b != 0} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set step [expr {$step / $a * $pitch}]
  }
  return [expr {$step / double([$tech getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Pods along the south edge
# ----------------------------------------------------------------------------

set pod_count 4
set pod_master [[$block findInst u_pod0] getMaster]
set pod_w [expr {[$pod_master getWidth] / double($dbu)}]
set pod_h [expr {[$pod_master getHeight] / double($dbu)}]
set column_w [expr {$die_w / $pod_count}]
set pod_gap  [expr {$column_w - $pod_w}]

# The pods sit on a grid common to the M5 and M7 tracks, so the pins on
# their north edges stay on the top's routing tracks.
set pod_step [common_pitch {M5 M7}]

# The core starts one row above the die edge, to keep the lowest rail inside
# the die, so the pods are placed through the database rather than by
# place_macro, which holds macros to the core.
set pod_x {}
for {set k 0} {$k < $pod_count} {incr k} {
  set x [snap [expr {$die_x + $pod_gap / 2.0 + $k * $column_w}] $pod_step]
  lappend pod_x $x
  set pod [$block findInst u_pod$k]
  $pod setOrient R0
  $pod setLocation [expr {round($x * $dbu)}] [expr {round($die_y * $dbu)}]
  $pod setPlacementStatus FIRM
}
puts [format "Pods: %.3f x %.3f um at x = %.3f %.3f %.3f %.3f" $pod_w $pod_h {*}$pod_x]

# ----------------------------------------------------------------------------
# SRAM field
# ----------------------------------------------------------------------------

# Pair p holds SRAM 2p (west, mirrored) and 2p+1 (east) with their pin edges
# facing a channel. Pod k owns pairs 4k, 4k+1 in the south row and 4k+2,
# 4k+3 in the north row, all inside its column.
set pair_channel 10.0
set row_gap      10.0

set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend sram_insts $inst
  }
}
if {[llength $sram_insts] != 32} {
  utl::error FLW 101 "Expected 32 SRAMs, found [llength $sram_insts]."
}
set sram_master [[lindex $sram_insts 0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
set pair_w [expr {2 * $sram_w + $pair_channel}]
set pair_margin [expr {($column_w - 2 * $pair_w) / 4.0}]
if {$pair_margin < 0} {
  utl::error FLW 102 "Two pairs of [format %.3f $pair_w] um do not fit a [format %.3f $column_w] um column."
}

# SRAM pins are on M4, so the rows start on an M4 track.
set row_step [common_pitch {M4}]
set row_y [list \
  [snap [expr {$die_y + $pod_h + $row_gap}] $row_step] \
  [snap [expr {$die_y + $pod_h + 2 * $row_gap + $sram_h}] $row_step]]
set field_top [expr {[lindex $row_y 1] + $sram_h}]
if {$field_top > $die_y + $die_h} {
  utl::error FLW 103 "The SRAM field ends at [format %.3f $field_top] um, above the die."
}

set channels {}
foreach inst $sram_insts {
  set name [$inst getName]
  if {![regexp {pair\\?\[(\d+)\\?\].*(even|odd)} $name -> pair side]} {
    utl::error FLW 104 "Cannot tell the pair and side of SRAM $name."
  }
  set pod  [expr {$pair / 4}]
  set row  [expr {($pair % 4) / 2}]
  set slot [expr {$pair % 2}]
  set pair_x [expr {$die_x + $pod * $column_w + $pair_margin + $slot * $column_w / 2.0}]
  set y [lindex $row_y $row]
  if {$side eq "even"} {
    place_macro -macro_name $name -location [list $pair_x $y] -orientation MY -exact
  } else {
    set x [expr {$pair_x + $sram_w + $pair_channel}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    dict set channels $pair [list [expr {$pair_x + $sram_w}] $y $x [expr {$y + $sram_h}]]
  }
  $inst setPlacementStatus FIRM
}
puts [format "SRAM rows at y = %.3f and %.3f, pair margin %.3f um" {*}$row_y $pair_margin]
foreach pair [lsort -integer [dict keys $channels]] {
  puts [format "Pair %2d channel: %.3f %.3f %.3f %.3f" $pair {*}[dict get $channels $pair]]
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

# Row pieces narrower than row_min_width (the slivers between pairs) are
# dropped rather than tapped.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set row_min_width 2.0
set tap_distance 25
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y \
  -row_min_width $row_min_width

# Stock tap insertion leaves short rows beside macros without a tap. Every
# row that still has none gets one at each end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set location [$inst getLocation]
    dict set tapped [lindex $location 1] [lindex $location 0] 1
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict keys [dict get $tapped [$box yMin]]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} {
    continue
  }
  set ends [list [$box xMin] [expr {[$box xMax] - [$tap_master getWidth]}]]
  foreach x [lsort -unique -integer $ends] {
    set tap [odb::dbInst_create $block $tap_master "TAP_ROW_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "Taps added to untapped rows: $added"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Lane pins: each top port takes the shape of the pod pin that it drives, so
# the lanes need no wire at the top. Their nets are marked untouchable, or
# port buffering and repair would put cells between the two pins and spend
# the lanes' whole setup budget.
set lane_pins 0
for {set k 0} {$k < $pod_count} {incr k} {
  set pod [$block findInst u_pod$k]
  lassign [$pod getLocation] origin_x origin_y
  foreach iterm [$pod getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape yMin] != 0} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set cx [expr {($origin_x + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}]
        set cy [expr {($origin_y + ([$shape yMin] + [$shape yMax]) / 2.0) / $dbu}]
        set size [list [expr {[$shape dx] / double($dbu)}] [expr {[$shape dy] / double($dbu)}]]
        place_pin -pin_name [[lindex [$net getBTerms] 0] getName] \
          -layer $layer -location [list $cx $cy] -pin_size $size
        $net setDoNotTouch 1
        incr lane_pins
      }
    }
  }
}
puts "Lane pins placed on the pods' pins: $lane_pins"

# Names of the top's ports that match a pattern, in bit order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}\$" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Core clock at the centre of the north edge, its reset beside it, and the
# upload stream around them
set centre [expr {$die_x + $die_w / 2.0}]
set centre_half 12.0
set north_y [expr {$die_y + $die_h}]
set_io_pin_constraint -pin_names {core_clk core_rst_n} -group -order \
  -region top:[expr {$centre - 1.0}]-[expr {$centre + 1.0}]
set_io_pin_constraint -pin_names [ports_matching {up_t.*}] -group \
  -region top:[expr {$centre - $centre_half}]-[expr {$centre + $centre_half}]

# Sequencer ports above each pod's own column, clear of the centre group.
# Each pod owns an equal share of seq_hit and seq_mark, in bit order.
set hit_bits  [expr {[llength [ports_matching {seq_hit.*}]] / $pod_count}]
set mark_bits [expr {[llength [ports_matching {seq_mark.*}]] / $pod_count}]
for {set k 0} {$k < $pod_count} {incr k} {
  set low  [lindex $pod_x $k]
  set high [expr {$low + $pod_w}]
  if {$high > $centre - $centre_half && $low < $centre} {
    set high [expr {$centre - $centre_half}]
  }
  if {$low < $centre + $centre_half && $high > $centre} {
    set low [expr {$centre + $centre_half}]
  }
  set names {}
  for {set bit [expr {$hit_bits * $k}]} {$bit < $hit_bits * ($k + 1)} {incr bit} {
    lappend names "seq_hit\[$bit\]"
  }
  for {set bit [expr {$mark_bits * $k}]} {$bit < $mark_bits * ($k + 1)} {incr bit} {
    lappend names "seq_mark\[$bit\]"
  }
  set_io_pin_constraint -pin_names $names -group -order -region top:$low-$high
}

# Ring, scan and test on the west and east edges, above the pods
set side_low  [expr {$die_y + $pod_h + 1.0}]
set side_high [expr {$north_y - 1.0}]
set west_ports [concat \
  [ports_matching {ring_in_.*}] ring_clk ring_rst_n \
  scan_clk test_mode scan_en [ports_matching {scan_in.*}]]
set east_ports [concat [ports_matching {ring_out_.*}] [ports_matching {scan_out.*}]]
set_io_pin_constraint -pin_names $west_ports -region left:$side_low-$side_high
set_io_pin_constraint -pin_names $east_ports -region right:$side_low-$side_high

# The north edge pins go on M7, because on M5 they stood between the ends
# of the core's M5 straps and ten wires into them broke M4 and M5 spacing.
place_pins \
  -hor_layers M6 \
  -ver_layers M7 \
  -corner_avoidance 2 \
  -exclude bottom:*

# The placement stage runs its own pin step, which keeps only fixed pins.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach a $macros {
  set box_a [$a getBBox]
  if {[$box_a xMin] < [$die xMin] || [$box_a yMin] < [$die yMin] ||
      [$box_a xMax] > [$die xMax] || [$box_a yMax] > [$die yMax]} {
    puts "Macro [$a getName] leaves the die"
    incr faults
  }
  foreach b $macros {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    set box_b [$b getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
        [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      puts "Macros [$a getName] and [$b getName] overlap"
      incr faults
    }
  }
}
if {$faults > 0} {
  utl::error FLW 105 "$faults macro placement faults."
}
puts "Macros placed: [llength $macros], inside the die, no overlap"
