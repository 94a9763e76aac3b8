source [file dirname [info script]]/open_design.tcl
open_stage $::env(SYNTH_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu { microns } {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap { value grid } {
  return [expr {$grid * round($value / $grid)}]
}

# netlist area
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "fakeregfile_128x64" } {
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# tie cells, one per tied pin after repair_tie_fanout
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match TIE* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set extra_ties [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
      set cell_area [expr {$cell_area + $extra_ties * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set macro_area [expr {[llength $srams] * $sram_width * $sram_height}]
if { [llength $srams] != 9 } {
  utl::error FLW 1 "expected 9 SRAMs, found [llength $srams]"
}

# outline
# the derivative's outline comes from its first synthesis by A0's rule (54% starting utilization,
# a 1.6:1 core, a height of whole eight-row groups) and is frozen here, so that a later RTL or
# flow change cannot move the die
set core_width 115.290
set core_height 71.28
set margin 2.16
set site_width 0.054
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# starting utilization against the planned 54%, with taps at 0.8% of the core as in A0
set tap_share 0.008
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height) + $tap_share}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.2f um, die %.1f um2, starting utilization %.2f%% (planned 54%%)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($core_x1 + $margin) * ($core_y1 + $margin)}] [expr {100.0 * $start_utilization}]]

# table columns, as wide as A0's
set halo 1.08
set channel [snap [expr {14.0 + 2 * $halo}] $site_width]
set table_width [expr {2 * $sram_width + $channel}]

# the strips share the rest as in A0
set west_share 0.58
set strips [expr {$core_width - 3 * $table_width}]
set west_width [snap [expr {$west_share * $strips}] $site_width]
set east_x0 [expr {$core_x0 + $west_width + 3 * $table_width}]

puts [format "strips: west %.2f um, tables 3 x %.2f um, east %.2f um" \
  $west_width $table_width [expr {$core_x1 - $east_x0}]]
if { $strips < 10 } {
  utl::error FLW 2 "no room for the west and east strips"
}

# SRAMs, pins facing the channel
# ways 0 and 1 face each other at the north edge, and way 2 stands at the south edge under one of
# them, facing the same channel. The quarter of the column without an SRAM holds table logic and lies
# next to the strip that needs the area: the row table's at the west beside the ingress, the cluster
# table's at the east beside the formatter and the register pins. The column table's way 2 backs onto
# the row table's, so the two abut.
set table_order {u_row_table u_col_table u_clu_table}
set south_side {u_row_table east u_col_table west u_clu_table west}
foreach inst $srams {
  set name [$inst getName]
  if { ![regexp {(u_row_table|u_col_table|u_clu_table)\.u_way\\?\[([0-2])} $name -> table way] } {
    utl::error FLW 3 "SRAM $name has no table and way in its name"
  }
  set table_x [expr {$core_x0 + $west_width + [lsearch $table_order $table] * $table_width}]
  switch $way {
    0 { set side west }
    1 { set side east }
    2 { set side [dict get $south_side $table] }
  }
  if { $side == "west" } {
    set x $table_x
    set orient MY
  } else {
    set x [expr {$table_x + $sram_width + $channel}]
    set orient R0
  }
  if { $way < 2 } {
    set y [expr {$core_y1 - $sram_height}]
  } else {
    set y $core_y0
  }
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set sram_sides $name $side
  dict set table_columns $table [list $table_x [expr {$table_x + $table_width}]]
}

# macro legality
# the manufacturing grid of the kit is the database unit, so the grid that can be missed
# is the M4 track grid, on which every SRAM pin has to lie for the router to reach it
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set m4_rows [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_rows $y 1
}
set illegal 0
foreach inst $srams {
  set name [$inst getName]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "$name lies outside the core"
    incr illegal
  }
  switch [$inst getOrient] {
    R0 { set allowed 1 }
    MY { set allowed [$master getSymmetryY] }
    MX { set allowed [$master getSymmetryX] }
    R180 { set allowed [expr {[$master getSymmetryX] && [$master getSymmetryY]}] }
    default { set allowed [$master getSymmetryR90] }
  }
  if { !$allowed } {
    puts "$name is [$inst getOrient], which its LEF does not allow"
    incr illegal
  }
  regexp {(u_row_table|u_col_table|u_clu_table)\.u_way} $name -> table
  set pin_edge [expr {[dict get $sram_sides $name] == "west" ? [$box xMax] : [$box xMin]}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if { ![dict exists $m4_rows $pin_y] } {
      puts "$name/[[$iterm getMTerm] getName] is off the M4 tracks at y = [expr {$pin_y / double($dbu)}] um"
      incr illegal
      break
    }
    if { abs(([$pin xMin] + [$pin xMax]) / 2 - $pin_edge) > [to_dbu 1.0] } {
      puts "$name/[[$iterm getMTerm] getName] does not face the channel of $table"
      incr illegal
      break
    }
  }
  foreach other [lrange $srams [expr {[lsearch $srams $inst] + 1}] end] {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "$name overlaps [$other getName]"
      incr illegal
    }
  }
}
if { $illegal > 0 } {
  utl::error FLW 4 "$illegal illegal SRAM placements"
}

# half of each channel beside the SRAMs stays free for the hold buffers of their inputs
dict for {table span} $table_columns {
  lassign $span x0 x1
  set channel_x0 [expr {$x0 + $sram_width + $halo}]
  set channel_x1 [expr {$x0 + $sram_width + $channel - $halo}]
  foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $sram_height}] \
                       [expr {$core_y1 - $sram_height}] $core_y1] {
    create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1] -max_density 50
  }
}

# pins
set die_width [expr {$core_x1 + $margin}]

proc south_pin { name x } {
  set track [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
  place_pin -pin_name $name -layer M5 -location [list $track 0.5] -pin_size {0.024 1.0} \
    -force_to_die_boundary
}

proc edge_pins { names x y0 y1 } {
  set pitch [expr {0.048 * floor(($y1 - $y0) / [llength $names] / 0.048)}]
  set y [expr {$y0 + (($y1 - $y0) - $pitch * ([llength $names] - 1)) / 2}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $name -layer M4 -location [list $x $track] -pin_size {0.24 0.024} \
      -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
}

# stream buses over the full core height in bit order
edge_pins [port_names s_axis_*] 0 $core_y0 $core_y1
edge_pins [port_names m_axis_*] $die_width $core_y0 $core_y1

set middle [expr {$die_width / 2}]
south_pin clk $middle
south_pin scan_en [expr {$middle - 0.96}]
south_pin rst_n [expr {$middle + 0.96}]

# scan pins of the clk chains, a pair for each seventh of the width
set slice [expr {$core_width / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
  set slice_x [expr {$core_x0 + ($chain + 0.5) * $slice}]
  south_pin "scan_in\[$chain\]" [expr {$slice_x - $slice / 4}]
  south_pin "scan_out\[$chain\]" [expr {$slice_x + $slice / 4}]
}

# register port and the cfg_clk chain under the east strip and the cluster table's free quarter
# the east strip alone is too narrow for their 88 pins at two M5 tracks apart
set register_x0 [expr {$east_x0 - $table_width + $sram_width + $channel}]
set register_pins [port_names {cfg_* scan_in[7] scan_out[7]}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$register_x0 + 1}] [expr {$core_x1 - 1}]] \
  -pin_names $register_pins

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# taps and keep-out halos
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# tie cells next to their loads
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  lassign [split $tie /] cell port
  if { [llength [get_cells -quiet -filter "ref_name == $cell" *]] > 0 } {
    set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$port
  }
}

# utilization
set fill_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set fill_area [expr {$fill_area + $area}]
  if { [$master getType] == "CORE_WELLTAP" } {
    set tap_area [expr {$tap_area + $area}]
  }
}
puts [format "utilization: %.2f%% (taps %.2f%% of the core)" \
  [expr {100 * $fill_area / ($core_width * $core_height)}] \
  [expr {100 * $tap_area / ($core_width * $core_height)}]]

# constraints of both modes name only what the netlist has, and func leaves nothing unconstrained
check_constraints
read_constraints $::env(SHIFT_SDC)

save_stage floorplan
