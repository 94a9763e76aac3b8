set failures 0
set checks 0

proc fail { message } {
  incr ::failures
  puts "FAIL: $message"
}

proc check { condition message } {
  incr ::checks
  if { ![uplevel 1 [list expr $condition]] } {
    fail $message
  }
}

proc abort { message } {
  puts "FAIL: $message"
  puts "check-floorplan: cannot run"
  exit 1
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc area { master } {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# inputs
foreach name {CHECK_DB FLOW_BUILD FLOW_CONFIG} {
  if { ![info exists ::env($name)] } {
    abort "$name is not set"
  }
}
set floorplan_db $::env(FLOW_BUILD)/floorplan.odb
foreach path [list $::env(CHECK_DB) $floorplan_db $::env(FLOW_CONFIG)] {
  if { ![file readable $path] } {
    abort "cannot read $path"
  }
}
if { [catch { read_db $::env(CHECK_DB) } message] } {
  abort "cannot load $::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  abort "$::env(CHECK_DB) holds no block"
}
puts "check-floorplan: $::env(CHECK_DB)"

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

# outline and start utilization
set start [odb::dbDatabase_create]
if { [catch { odb::read_db $start $floorplan_db } message] } {
  abort "cannot load $floorplan_db: $message"
}
set start_area 0.0
foreach inst [[[$start getChip] getBlock] getInsts] {
  set start_area [expr {$start_area + [area [$inst getMaster]]}]
}
set start_utilization [expr {100 * $start_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "outline: core %.2f x %.2f um, aspect %.3f, utilization at the start %.2f%%" \
  $core_width $core_height $aspect $start_utilization]
# the 1 GHz grade keeps A0's outline with more cells in it, so its plan gives another start
set planned_utilization 54.0
if { [info exists ::env(START_UTILIZATION)] } {
  set planned_utilization $::env(START_UTILIZATION)
}
check {abs($start_utilization - $planned_utilization) <= 0.5} "utilization at the start is $start_utilization%, not $planned_utilization%"
check {abs($aspect - 1.6) <= 0.05} "core aspect is $aspect, not 1.6"

# placed utilization and threshold voltages
set placed_area 0.0
set cells 0
set slvt 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fillers of the final stage take no part in utilization
  if { [$master getType] == "CORE_SPACER" } {
    incr fillers
    continue
  }
  set placed_area [expr {$placed_area + [area $master]}]
  if { [$master isBlock] || [$master getType] == "CORE_WELLTAP" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
  if { ![$inst isPlaced] } {
    fail "[$inst getName] is not placed"
  }
}
set utilization [expr {100 * $placed_area / ($core_width * $core_height)}]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "placed: %d cells and %d fillers, utilization %.2f%% without fillers, SLVT %.1f%% of cells" $cells $fillers $utilization $slvt_share]
check {$utilization <= 70.0} "utilization $utilization% leaves too little room for the clock tree and hold buffers"
check {$slvt_share <= 25.0} "SLVT share $slvt_share% is over 25%"

# SRAM columns
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    lappend srams $inst
  }
}
# A0 and the grade have four ways of a table, the three-way derivative three
set ways 4
if { [info exists ::env(FLOORPLAN_WAYS)] } {
  set ways $::env(FLOORPLAN_WAYS)
}
set sram_count [expr {3 * $ways}]
check {[llength $srams] == $sram_count} "[llength $srams] SRAMs instead of $sram_count"

set table_order {u_row_table u_col_table u_clu_table}
set halo 1.08
foreach inst $srams {
  set name [$inst getName]
  if { ![regexp {(u_row_table|u_col_table|u_clu_table)\.u_way\\?\[([0-3])} $name -> table way] } {
    fail "SRAM $name has no table and way in its name"
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  dict set sram_box $table $way [list $x0 $y0 $x1 $y1]
  set orient [$inst getOrient]
  dict set sram_orient $table $way $orient
  if { $ways == 4 || $way < 2 } {
    set wanted [expr {$way % 2 == 0 ? "MY" : "R0"}]
    check {$orient == $wanted} "$name is $orient, not $wanted"
  }
  check {[$inst getPlacementStatus] == "FIRM" || [$inst getPlacementStatus] == "LOCKED"} \
    "$name is not fixed"
  if { $way < 2 } {
    check {abs($y1 - $core_y1) < 0.001} "$name is not flush with the north core edge"
  } else {
    check {abs($y0 - $core_y0) < 0.001} "$name is not flush with the south core edge"
  }
}

# pairs face a shared channel, tables run west to east, and back-to-back
# neighbours abut or leave room for tapped rows
set previous_east ""
foreach table $table_order {
  if { ![info exists sram_box] || ![dict exists $sram_box $table] } {
    fail "$table has no SRAMs"
    continue
  }
  # with three ways, way 2 stands under way 0 or way 1 and faces the same channel
  if { $ways == 3 && [dict exists $sram_box $table 2] } {
    set south_x0 [lindex [dict get $sram_box $table 2] 0]
    set above ""
    foreach way {0 1} {
      if { [dict exists $sram_box $table $way] && abs([lindex [dict get $sram_box $table $way] 0] - $south_x0) < 0.001 } {
        set above $way
      }
    }
    check {$above != ""} "$table way 2 stands under neither way 0 nor way 1"
    if { $above != "" } {
      set orient [dict get $sram_orient $table 2]
      set wanted [dict get $sram_orient $table $above]
      check {$orient == $wanted} "$table way 2 is $orient, not $wanted like way $above above it"
    }
  }
  foreach {pin_east pin_west} [expr {$ways == 4 ? {0 1 2 3} : {0 1}}] {
    if { ![dict exists $sram_box $table $pin_east] || ![dict exists $sram_box $table $pin_west] } {
      fail "$table lacks way $pin_east or $pin_west"
      continue
    }
    set east_edge [lindex [dict get $sram_box $table $pin_east] 2]
    set west_edge [lindex [dict get $sram_box $table $pin_west] 0]
    check {$west_edge - $east_edge >= 14.0} \
      "$table ways $pin_east and $pin_west leave a channel of [expr {$west_edge - $east_edge}] um"
  }
  set table_west [lindex [dict get $sram_box $table 0] 0]
  if { $previous_east != "" } {
    set gap [expr {$table_west - $previous_east}]
    check {$gap > -0.001} "$table overlaps the table to its west"
    check {abs($gap) < 0.001 || $gap >= 14.0} "$table stands $gap um from its west neighbour"
  }
  set previous_east [lindex [dict get $sram_box $table 1] 2]
}

# keep-out halos
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach sram $srams {
    set keep [$sram getBBox]
    if { $x1 > [microns [$keep xMin]] - $halo + 0.001 && $x0 < [microns [$keep xMax]] + $halo - 0.001 &&
         $y1 > [microns [$keep yMin]] - $halo + 0.001 && $y0 < [microns [$keep yMax]] + $halo - 0.001 } {
      incr intruders
      if { $intruders <= 5 } {
        fail "[$inst getName] lies within the halo of [$sram getName]"
      }
    }
  }
}
check {$intruders == 0} "$intruders cells in SRAM halos"

# pins
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set supply [expr {$net != "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if { $supply } {
        check {$layer == "M9"} "supply pin $name on $layer"
        continue
      }
      check {$layer in {M1 M2 M3 M4 M5 M6 M7}} "signal pin $name on $layer"
      set edges [list west $x east [expr {$die_x1 - $x}] south $y north [expr {$die_y1 - $y}]]
      set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      if { [string match s_axis_* $name] } {
        set wanted west
      } elseif { [string match m_axis_* $name] } {
        set wanted east
      } else {
        set wanted south
      }
      check {$side == $wanted} "pin $name is on the $side edge, not $wanted"
      if { $name == "clk" } {
        check {abs($x - $die_x1 / 2) <= 1.0} "clk enters at x = $x um, away from the middle of the south edge"
      }
      dict incr sides $side
    }
  }
}
puts "pins: $sides"

# routing layers
set config [read [open $::env(FLOW_CONFIG)]]
check {[regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*=\s*M7\s*$} $config]} \
  "MAX_ROUTING_LAYER is not M7 in the flow settings"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  # each segment and via of the routed wire gives the layer it is on
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { [[$decoder getLayer] getName] in {M8 M9} } {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "$high_wires signal wire shapes on M8 or M9"
set sram_master [[lindex $srams 0] getMaster]
set blocked {}
foreach obstruction [$sram_master getObstructions] {
  lappend blocked [[$obstruction getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4} {
  check {$layer in $blocked} "the SRAM does not block $layer, so signals may cross it below M5"
}

# synthesis settings
foreach {pattern message} {
  {^\s*export\s+CORNER\s*=\s*WC\s*$}                   "synthesis does not use the slow corner"
  {^\s*export\s+ADDER_MAP_FILE\s*=\s*$}                "the adder map is not emptied"
  {^\s*export\s+SYNTH_ARGS\s*=\s*-noabc\s*$}           "SYNTH_ARGS is not -noabc"
  {^\s*export\s+ASAP7_USE_VT\s*=\s*LVT RVT SLVT\s*$}   "threshold voltages are not LVT RVT SLVT"
} {
  check {[regexp -line $pattern $config]} $message
}
check {[info exists ::env(ORFS_DONT_USE)] && [lsearch -exact $::env(ORFS_DONT_USE) DFFHQx4*] >= 0} \
  "DFFHQx4 is not in the synthesis DONT_USE_CELLS"

# clock gates
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match ICG* $master_name] } {
    incr gates
    check {[string match ICGx1_* $master_name]} "[$inst getName] is $master_name, not ICGx1"
    set test_net [[$inst findITerm SE] getNet]
    check {$test_net != "NULL"} "[$inst getName] has no test enable"
  }
}
check {$gates > 0} "no clock gate found"

# scan chains, traced from scan_in[k] over SI and QN and any buffer to scan_out[k]
proc next_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master_name] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        lappend loads {*}[next_loads $out]
      }
    } elseif { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] == "SI" } {
      lappend loads $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

proc clock_port { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "none"
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      set inst [$candidate getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match ICG* $master_name] } {
        return [clock_port [$inst findITerm CLK]]
      }
      if { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
        return [clock_port [$inst findITerm A]]
      }
      return "gate $master_name"
    }
  }
  return "none"
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    incr scan_flops
  } elseif { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
    fail "[$inst getName] is $master_name, not a scan flop"
  }
}

set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  set end ""
  while { 1 } {
    set loads [next_loads $net]
    set flops [lsearch -all -inline -not -regexp $loads {^scan_out}]
    set ports [lsearch -all -inline -regexp $loads {^scan_out}]
    if { [llength $flops] + [llength $ports] != 1 } {
      fail "chain $chain forks or breaks after $length flops, at [$net getName]"
      break
    }
    if { [llength $ports] == 1 } {
      set end [lindex $ports 0]
      break
    }
    set inst [lindex $flops 0]
    if { [dict exists $visited [$inst getName]] } {
      fail "chain $chain meets [$inst getName] a second time"
      break
    }
    dict set visited [$inst getName] $chain
    lappend domains [clock_port [$inst findITerm CLK]]
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      fail "chain $chain stops at $last"
      break
    }
  }
  set domains [lsort -unique $domains]
  puts "scan chain $chain: $length flops, domain $domains, ends at $end"
  check {$end == "scan_out\[$chain\]"} "chain $chain ends at '$end', not scan_out\[$chain\]"
  check {[llength $domains] == 1 && [lindex $domains 0] in {clk cfg_clk}} \
    "chain $chain is clocked from $domains"
  check {![regexp {sync\.stage1(\$|$)} $last]} "chain $chain ends on synchronizer stage $last"
}
check {[dict size $visited] == $scan_flops} \
  "[dict size $visited] of $scan_flops scan flops are on a chain"

if { $failures > 0 } {
  puts "check-floorplan: FAIL ($failures of $checks checks)"
  exit 1
}
puts "check-floorplan: PASS ($checks checks)"
exit 0
