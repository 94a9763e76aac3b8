source [file dirname [info script]]/open_design.tcl
open_stage $build_dir/detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the platform estimates clock wires at 51 ohm/um, and the tree is routed on M4 to M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins off the register tree
# the tree builder would put the SRAMs on a macro tree of their own and clock them
# about 150 ps early, so they get a branch of their own after the tree is built
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend srams $inst
  }
}
foreach inst $srams {
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# register tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# leaf buffers beside their registers
# the tree builder leaves a leaf buffer at its branch point, up to 40 um from registers
# that placement moved away from the rest of their gate's group, and the routed wire then
# gave 62 ps of clock slew at TT against sign-off's 60 (route-3), so each leaf buffer
# moves to the centre of its registers, and a leaf whose registers spread over more
# than 24 um is split in two along its longer side
proc centroid { iterms } {
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  return [list [expr {round($x_sum / [llength $iterms])}] [expr {round($y_sum / [llength $iterms])}]]
}

set split_leaves 0
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver "NULL"
  set sinks {}
  set dummies {}
  set branches 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend sinks $iterm
    } elseif { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
    } else {
      incr branches
    }
  }
  if { $driver == "NULL" || $branches > 0 || [llength $sinks] < 2 ||
       ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffer [$driver getInst]
  set places [lmap iterm $sinks { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { $width + $height <= 24 * $dbu } {
    set place [centroid $sinks]
  } else {
    set ordered [lmap place [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places] { lindex $place 0 }]
    set half [expr {[llength $ordered] / 2}]
    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    [$twin findITerm A] connect [[$buffer findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$buffer getName]_split_net]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach iterm [lrange $ordered $half end] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}[centroid [lrange $ordered $half end]]
    $twin setPlacementStatus PLACED
    set place [centroid [lrange $ordered 0 [expr {$half - 1}]]]
    incr split_leaves
  }

  # the dummy loads of the balancing go with their buffer
  foreach inst [list $buffer {*}$dummies] {
    $inst setLocation {*}$place
  }
  incr moved_leaves
}
puts "leaf buffers: $moved_leaves moved to their registers, $split_leaves of them split in two"

# a level of buffers on wide branches
# in the derivative the registers behind one gate lie on both sides of the stacked SRAM
# columns, so once the leaves have moved a net that drives them can reach across the core
# (172 ps at a leaf buffer input in signoff-8). such a net gets a buffer at the centre of
# each group of its loads that spans at most CTS_BRANCH_SPAN um, every group alike, so that
# each load keeps the same number of buffers from the root. dummy loads stay on the net.
proc halve_places { places } {
  set xs [lmap place $places { lindex $place 1 }]
  set ys [lmap place $places { lindex $place 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $places]
  set half [expr {[llength $sorted] / 2}]
  return [list [expr {$width + $height}] [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc group_places { places limit } {
  lassign [halve_places $places] spread low high
  if { [llength $places] < 2 || $spread <= $limit } {
    return [list $places]
  }
  return [concat [group_places $low $limit] [group_places $high $limit]]
}

if { [info exists ::env(CTS_BRANCH_SPAN)] } {
  set branch_limit [expr {$::env(CTS_BRANCH_SPAN) * $dbu}]
  set wide {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver "NULL"
    set places {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [string match clkload* [$inst getName]] } {
        continue
      } elseif { [string match BUF* [[$inst getMaster] getName]] } {
        lappend places [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
      } else {
        incr others
      }
    }
    if { $driver == "NULL" || $others > 0 || [llength $places] < 2 } {
      continue
    }
    if { [lindex [halve_places $places] 0] > $branch_limit } {
      lappend wide [list $net $driver $places]
    }
  }
  set branch_buffers 0
  foreach item $wide {
    lassign $item net driver places
    set index 0
    foreach group [group_places $places $branch_limit] {
      incr index
      set name [[$driver getInst] getName]_branch$index
      set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
      [$buffer findITerm A] connect $net
      set group_net [odb::dbNet_create $block ${name}_net]
      $group_net setSigType CLOCK
      [$buffer findITerm Y] connect $group_net
      set iterms [lmap place $group { lindex $place 0 }]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation {*}[centroid $iterms]
      $buffer setPlacementStatus PLACED
      incr branch_buffers
    }
  }
  puts "branch buffers: [llength $wide] nets wider than $::env(CTS_BRANCH_SPAN) um, $branch_buffers buffers"
}

# SRAM branch
# each SRAM gets a BUFx12 beside its clock pins, since its two pins load 50 fF, each
# table a BUFx12 in its channel, and the branch a root beside the clk pin.
# where the build asks for trunks, each table buffer is driven by a BUFx12 on the south
# edge below it, so the root net runs along the edge and each trunk goes straight up. the
# derivative's table buffers stand 56 um above the root, and its one root net to all three
# was routed to 166 um and gave 121 ps at SS
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set halo 1.08

proc add_buffer { name input_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master ${name}_cell]
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  return $output_net
}

set clock_net [[$block findBTerm clk] getNet]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_net [add_buffer sram_clock_root $clock_net \
  [expr {[$clock_pin xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu) + 1.0}]]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]

foreach table {u_row_table u_col_table u_clu_table} {
  set leaves {}
  foreach inst $srams {
    if { [string match $table.* [$inst getName]] } {
      lappend leaves $inst
    }
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $leaves {
    set box [$inst getBBox]
    lassign [[$inst findITerm rclk] getAvgXY] -> pin_x pin_y
    if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
      set x [expr {[$box xMax] / double($dbu) + $halo + 0.5}]
    } else {
      set x [expr {[$box xMin] / double($dbu) - $halo - 0.5 - $buffer_width}]
    }
    set y [expr {$pin_y / double($dbu)}]
    dict set leaf_places $inst [list $x $y]
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $leaves]
  set table_input $root_net
  if { [info exists ::env(CTS_SRAM_TRUNKS)] && $::env(CTS_SRAM_TRUNKS) } {
    set table_input [add_buffer ${table}_sram_trunk $root_net [expr {$x_sum / $count}] [expr {[$core yMin] / double($dbu) + 1.0}]]
  }
  set table_net [add_buffer ${table}_sram_clock $table_input [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
  foreach inst $leaves {
    lassign [dict get $leaf_places $inst] x y
    regexp {u_way\\?\[([0-3])} [$inst getName] -> way
    set leaf_net [add_buffer ${table}_way${way}_sram_clock $table_net $x $y]
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] connect $leaf_net
    }
  }
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

# lead of the SRAM clock over the mean register clock at one corner
# the capture clock of a setup check is the early one, 5% faster than the mean, which
# lies midway between early and late
proc sram_clock_lead { corner } {
  set register_mean [mean_clock_arrival clk $corner]
  set sum 0.0
  set count 0
  foreach inst $::srams {
    foreach pin {raddr_in[0] waddr_in[0]} {
      set path_end [find_timing_paths -to [sta::find_pin [$inst getName]/$pin] -path_delay max -scenes $corner]
      set sum [expr {$sum + [sta::time_sta_ui [$path_end target_clk_delay]] / 0.95}]
      incr count
    }
  }
  return [expr {$register_mean - $sum / $count}]
}

# a BUFx12 ahead of the branch root delays the branch by about 25 ps at SS, and each
# further pad goes ahead of the one before
set lead [sram_clock_lead ss]
puts [format "SRAM clock lead: %.1f ps at SS" $lead]
set pads 0
set head [$block findInst sram_clock_root_cell]
while { $lead > 75.0 } {
  incr pads
  lassign [$head getLocation] x y
  set pad_net [add_buffer sram_clock_pad$pads $clock_net [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.54}]]
  [$head findITerm A] connect $pad_net
  set head [$block findInst sram_clock_pad${pads}_cell]
  if { $pads > 6 } {
    utl::error FLW 41 [format "the SRAM clock still leads the registers by %.1f ps at SS after %d pad buffers" $lead $pads]
  }
  estimate_parasitics -placement
  set lead [sram_clock_lead ss]
  puts [format "SRAM clock lead: %.1f ps at SS after %d pad buffers" $lead $pads]
}
if { $lead < 45.0 } {
  utl::error FLW 40 [format "the SRAM clock leads the registers by only %.1f ps at SS" $lead]
}

repair_clocked

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts [format "SRAM clock lead: %.1f ps at SS, %.1f ps at FF" [sram_clock_lead ss] [sram_clock_lead ff]]
report_stage cts
report_clock_skew -scenes ss > $report_dir/cts.skew.rpt
report_clock_skew -scenes ff >> $report_dir/cts.skew.rpt
report_checks -path_delay min -scenes ff -to [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] \
  -group_path_count 5 -digits 1 >> $report_dir/cts.rpt

check_constraints
connect_supplies

save_stage cts
