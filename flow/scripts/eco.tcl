source [file dirname [info script]]/open_design.tcl
set ::clock_tree_built 1

# the routed database of the round before (A0 for the first), its parasitics at both
# corners, then the B0 constraints, whose port delays follow the clock arrivals and so
# come after the parasitics
read_db $::env(ECO_START_DB)
read_spef -corner ss $::env(ECO_START_SPEF)
read_spef -corner ff $::env(ECO_START_SPEF)
read_constraints $::env(FUNC_SDC)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_BUILD)
set report_dir $eco_dir/reports
file mkdir $report_dir

# frozen cells
# the clock tree and the SRAMs keep their cells, sizes and places, so every cell on a
# clock net and every macro is dont_touch and stays out of repair
set frozen 0
set clock_tree_cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
    incr frozen
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] == "CLOCK" } {
      $inst setDoNotTouch 1
      incr frozen
      incr clock_tree_cells
      break
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setDoNotTouch 1
  }
}
puts "eco: $frozen frozen cells, $clock_tree_cells of them on the clock tree"

# start figures
# each fix is judged by the setup slack of what it touches, and the merge loop and the
# SRAM read paths are reported as groups
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
set merge_registers [get_cells -filter "ref_name =~ *DF*" {u_row_table.m_* u_col_table.m_* u_clu_table.m_*}]

proc group_slack { args } {
  set paths [find_timing_paths -path_delay max -scenes ss {*}$args]
  if { [llength $paths] == 0 } {
    utl::error FLW 90 "no path for the group $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_groups { label } {
  global merge_registers srams report_dir
  set merge [group_slack -from $merge_registers -to $merge_registers]
  set sram_read [group_slack -from $srams]
  set sram_write [group_slack -to $srams]
  set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "eco %s: merge loop %.1f ps, SRAM read %.1f ps, SRAM address and write %.1f ps, worst setup %.1f ps, worst hold %.1f ps" \
    $label $merge $sram_read $sram_write $worst_setup $worst_hold]
  puts $line
  set out [open $report_dir/groups.rpt a]
  puts $out $line
  close $out
}

file delete $report_dir/groups.rpt
report_groups "start"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/start.drv.rpt
report_checks -path_delay min -scenes ff -group_path_count 50 -endpoint_path_count 1 -slack_max 5 -digits 1 \
  > $report_dir/start.hold.rpt

# the cells as they are in A0, to count what changes
set start_cells [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  lassign [$inst getLocation] x y
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# data nets over a transition at any corner
proc slow_nets { limit } {
  set found {}
  foreach net [get_nets *] {
    if { [[sta::sta_to_db_net $net] getSigType] == "CLOCK" } {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $limit } {
      lappend found [list [get_full_name $net] $worst]
    }
  }
  return $found
}

# fillers out, and the global route of A0 taken up again for incremental routing
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y]
  }
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# names from odb hold brackets, which the timer would read as wildcards
proc escaped { name } {
  return [string map {[ \[ ] \]} $name]
}

# a net's setup slack is that of the worst path through its driver
proc net_setup_slack { net_name } {
  set driver [get_pins -quiet -of_objects [get_nets [escaped $net_name]] -filter "direction == output"]
  if { [llength $driver] == 0 } {
    return "-"
  }
  set paths [find_timing_paths -path_delay max -scenes ss -through $driver]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}

# transition
# in the first round, nets over 140 ps at SS or FF are fixed at their cause, which leaves
# 20 ps for rerouted wires and for the load that a new buffer puts on the old driver.
# The second round takes what is still over 130 ps on the routed result of the first, and
# the third what the second's routing left over 150 ps. A net of a large driver (x12 and up)
# with four or more loads gets its slew from the wire: its loads are cut in halves along the
# longer side until each group spans at most 60 um, and every group
# but the one nearest the driver gets a buffer at its centre. Loads that all fit in one
# group are halved once, since there the load itself is the cause (31 loads within 60 um
# kept 172 ps in signoff-8's B0). Any other net gets a buffer beside its driver, which is
# then left with a short wire.
set slew_target $::env(ECO_SLEW_TARGET)
set group_span 60.0
set fixes {}
set fix_index 0

proc load_spread { loads } {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc halve_loads { loads } {
  lassign [load_spread $loads] width height
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc split_loads { loads limit } {
  global dbu
  lassign [load_spread $loads] width height
  if { [llength $loads] < 2 || ($width + $height) / double($dbu) <= $limit } {
    return [list $loads]
  }
  lassign [halve_loads $loads] low high
  return [concat [split_loads $low $limit] [split_loads $high $limit]]
}

proc add_buffer { cell pins x y } {
  global fix_index dbu
  incr fix_index
  insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_$fix_index -net_name eco_slew_${fix_index}_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

foreach item [slow_nets $slew_target] {
  lassign $item net_name slew
  set before [net_setup_slack $net_name]
  set net [get_nets [escaped $net_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set loads {}
  set frozen_loads 0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    if { [[[sta::sta_to_db_pin $load] getInst] isDoNotTouch] } {
      incr frozen_loads
    } else {
      lappend loads $load
    }
  }

  # a net into a clock gate alone is left as it is below 160 ps, since the gate is frozen
  if { [llength $loads] == 0 } {
    if { $slew > 160.0 } {
      utl::error FLW 94 "$net_name is over 160 ps and drives only frozen cells"
    }
    lappend fixes [list slew $net_name {} "left alone, $frozen_loads frozen loads" [format %.1f $slew] $before]
    continue
  }
  set master [get_property [get_cells -of_objects $driver] ref_name]
  lassign [pin_location $driver] driver_x driver_y
  set strength 0
  regexp {x([0-9]+)} $master -> strength
  if { $strength >= 12 && [llength $loads] >= 4 } {
    set placed {}
    foreach load $loads {
      lassign [pin_location $load] x y
      lappend placed [list $load $x $y]
    }
    set groups [split_loads $placed $group_span]
    if { [llength $groups] == 1 } {
      set groups [halve_loads $placed]
    }
    set nearest ""
    set nearest_distance ""
    foreach group $groups {
      foreach load $group {
        set distance [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
        if { $nearest_distance == "" || $distance < $nearest_distance } {
          set nearest_distance $distance
          set nearest $group
        }
      }
    }
    set buffers {}
    foreach group $groups {
      if { $group == $nearest } {
        continue
      }
      set pins {}
      set x_sum 0
      set y_sum 0
      foreach load $group {
        lappend pins [lindex $load 0]
        set x_sum [expr {$x_sum + [lindex $load 1]}]
        set y_sum [expr {$y_sum + [lindex $load 2]}]
      }
      lappend buffers [add_buffer BUFx12f_ASAP7_75t_L $pins \
        [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    }
    set kind "split into [llength $groups] groups of [llength $loads] loads"
  } else {
    set buffers [list [add_buffer BUFx12f_ASAP7_75t_L $loads $driver_x $driver_y]]
    set kind "buffer at the driver, [llength $loads] loads"
  }
  lappend fixes [list transition $net_name $buffers $kind [format %.1f $slew] $before]
}
puts "eco: [llength $fixes] nets over $slew_target ps buffered with [expr {$fix_index}] buffers"

# setup, where the build asks for it
# the 1 GHz grade has no revision after it, so its last setup misses are mended here, by resizing
# and threshold-voltage swaps only, which keep every wire but those of the changed cells
# the extracted parasitics stay, and the platform's wire values only let repair judge its moves
if { [info exists ::env(ECO_SETUP_MARGIN)] } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
}

# hold
# hold is repaired at both corners against the 10 ps of uncertainty, with 3 ps to spare
# for the difference between this session's parasitics and the sign-off extraction
# a search frees the paths of the one before, so the endpoints are listed first
set hold_short {}
foreach path [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 10000 -endpoint_path_count 1] {
  lappend hold_short [list [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]]
}
set hold_before [dict create]
foreach item $hold_short {
  lassign $item endpoint slack
  set setup_paths [find_timing_paths -path_delay max -scenes ss -to [get_pins [escaped $endpoint]]]
  set setup [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "-"}]
  dict set hold_before $endpoint [list $slack $setup]
}
puts "eco: [dict size $hold_before] endpoints under 3 ps of hold slack"
repair_timing -hold -hold_margin 3 -verbose

# what changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_cells $name] } {
    lappend added $inst
  } elseif { [lindex [dict get $start_cells $name] 0] != [[$inst getMaster] getName] } {
    lappend resized $inst
  }
}
puts "eco: [llength $added] cells added, [llength $resized] resized"

# legalization
# every start cell but the resized ones is locked, so only new and resized cells move.
# A new buffer may go up to 20 um from where it was put, since a centre of loads can
# fall on an SRAM. A resized cell that moves more than 2 um stops the stage.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $added $inst] < 0 && [lsearch -exact $resized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 20
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved {}
foreach inst $resized {
  lassign [dict get $start_cells [$inst getName]] master x y
  lassign [$inst getLocation] new_x new_y
  if { $new_x != $x || $new_y != $y } {
    lappend moved $inst
  }
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if { $distance > 2.0 } {
    utl::error FLW 91 "[$inst getName] moved by $distance um"
  }
}

# routing
# the nets of every new, resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set own_nets [dict size $touched]

# the detailed router leaves routed nets alone in its first passes, so A0 wires on M1 and
# M2 over a new cell would stand against its pins for three passes, and each pass visits
# the whole block: such nets are routed again from the start as well
set new_boxes {}
foreach inst [concat $added $resized $moved] {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps_box { x0 y0 x1 y1 boxes } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0 } {
      return 1
    }
  }
  return 0
}

proc low_wire_over { wire boxes } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == 12 } {
      break
    }
    if { $opcode in {0 1 2} } {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif { $opcode in {4 5} } {
      lassign [$decoder getPoint] x y
      if { $layer in {M1 M2} } {
        if { $previous == {} } {
          set previous [list $x $y]
        }
        lassign $previous px py
        if { [overlaps_box [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}] $boxes] } {
          return 1
        }
      }
      set previous [list $x $y]
    }
  }
  return 0
}

# with ECO_REROUTE_ALL every data net is routed again, because with A0's wires kept the
# router's third iteration ripped up a scan net inside a window that holds its pin but not the
# pin's access point and stopped (DRT-1231 in B0, run signoff-8, and in the grade, run
# signoff-9), while A0's own routing of the same cells passed. the clock nets keep A0's wires.
# without it only the nets of changed cells, and those whose M1 or M2 wires cross a changed
# cell, lose their wires
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1}]

foreach net [$block getNets] {
  if { [dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] == "NULL" } {
    continue
  }
  if { $reroute_all } {
    dict set touched [$net getName] $net
    continue
  }
  # pins give the net's extent, and a wire strays little beyond them
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if { [llength $xs] == 0 } {
    continue
  }
  set halo [expr {2 * $dbu}]
  if { ![overlaps_box [expr {[tcl::mathfunc::min {*}$xs] - $halo}] [expr {[tcl::mathfunc::min {*}$ys] - $halo}] \
          [expr {[tcl::mathfunc::max {*}$xs] + $halo}] [expr {[tcl::mathfunc::max {*}$ys] + $halo}] $new_boxes] } {
    continue
  }
  if { [low_wire_over [$net getWire] $new_boxes] } {
    dict set touched [$net getName] $net
  }
}

dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again, $own_nets of them on changed cells"
global_route -end_incremental -congestion_report_file $report_dir/eco_global_route.congestion.rpt

# the detailed router keeps the wires of routed nets through its first iterations and
# routes the nets without wires, so A0's wiring stays wherever the ECO did not touch it.
# with wires kept it can stop with DRT-1231 on a pin whose access point lies outside the
# window that rips up its net (B0's second round, signoff-11), so that net's wires are
# taken off too and the router runs again, at most three times
set route_attempts 0
while { 1 } {
  incr route_attempts
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report_dir/eco_detail_route.drc.rpt \
    -output_maze $report_dir/eco_detail_route.maze.log -drc_report_iter_step 5 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $route_attempts > 3 || ![regexp {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log -> inst_name pin_name] } {
    error $message
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $inst_name]
  }
  if { $inst == "NULL" } {
    utl::error FLW 95 "DRT-1231 names $inst_name, which the design lacks"
  }
  set net [[$inst findITerm $pin_name] getNet]
  puts "eco: DRT-1231 on $inst_name/$pin_name, wires of [$net getName] taken off, routing again"
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
# the router ends without an error whatever violations are left
set drc_file [open $report_dir/eco_detail_route.drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
if { $drc_count > 0 } {
  utl::error FLW 96 "detailed routing left $drc_count violations ($report_dir/eco_detail_route.drc.rpt)"
}
set antenna_nets [check_antennas -report_file $report_dir/eco_detail_route.antenna.rpt]
if { $antenna_nets > 0 } {
  utl::error FLW 92 "$antenna_nets nets break antenna rules"
}
if { ![design_is_routed] } {
  utl::error FLW 93 "the design has unrouted nets"
}

# fillers back, after routing as in A0
# the filler placer names each filler by its row and site, so a gap that the ECO left
# alone gets back the fillers of A0 under their A0 names
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
connect_supplies

set kept 0
foreach filler $fillers {
  lassign $filler name master_name x y
  set inst [$block findInst $name]
  if { $inst != "NULL" && [[$inst getMaster] getName] == $master_name && [lrange [$inst getLocation] 0 1] == [list $x $y] } {
    incr kept
  }
}
puts "eco: $kept of [llength $fillers] A0 fillers kept with their names and places"

# an instance that shares its name with a net makes the written netlist unreadable
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] != "NULL" } {
    $inst rename [$inst getName]_cell
  }
}

# extraction drops the router's patches, so the database and DEF are written first
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef -corner ss $eco_dir/final.spef
read_spef -corner ff $eco_dir/final.spef

# B0 figures
report_groups "end"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $report_dir/end.drv.rpt
set over [slow_nets 160.0]
puts "eco: [llength $over] data nets over 160 ps at either corner after the ECO"

# each fix with its slew and setup slack in A0 and B0
proc worst_slew { net_names } {
  set worst 0.0
  foreach name $net_names {
    foreach pin [get_pins -quiet -of_objects [get_nets [escaped $name]]] {
      set slew [get_property $pin slew_max]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return [format %.1f $worst]
}

set out [open $report_dir/fixes.rpt w]
puts $out [format "%-10s %-36s %-42s %9s %9s %9s %9s" fix "net or endpoint" kind "start (ps)" "end (ps)" "setup start" "setup end"]
foreach fix $fixes {
  lassign $fix cause net_name buffers kind figure before
  set nets [list $net_name]
  foreach buffer $buffers {
    foreach iterm [[$block findInst $buffer] getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  puts $out [format "%-10s %-36s %-42s %9s %9s %9s %9s" slew $net_name $kind $figure [worst_slew $nets] \
    $before [net_setup_slack $net_name]]
}
dict for {endpoint figures} $hold_before {
  lassign $figures hold setup
  set pin [get_pins [escaped $endpoint]]
  set hold_paths [find_timing_paths -path_delay min -to $pin]
  set hold_after [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "-"}]
  set setup_paths [find_timing_paths -path_delay max -scenes ss -to $pin]
  set setup_after [expr {[llength $setup_paths] ? [format %.1f [get_property [lindex $setup_paths 0] slack]] : "-"}]
  puts $out [format "%-10s %-36s %-42s %9s %9s %9s %9s" hold $endpoint "hold slack" $hold $hold_after $setup $setup_after]
}
close $out

# budget
set start_count [dict size $start_cells]
set budget [format "eco round budget: %d instances at the start without fillers, %d added (%.2f%%), %d resized and %d moved (%.2f%%)" \
  $start_count [llength $added] [expr {100.0 * [llength $added] / $start_count}] \
  [llength $resized] [llength $moved] [expr {100.0 * ([llength $resized] + [llength $moved]) / $start_count}]]
puts $budget
set out [open $report_dir/budget.rpt w]
puts $out $budget
close $out
