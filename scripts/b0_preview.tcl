source [file dirname [info script]]/open_corner.tcl

set clock_nets {}
foreach pin [clock_network {clk cfg_clk}] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}

# before the tree, hold is read with ideal clocks, since unbuffered clock nets give nothing to compare
set clocks "propagated clocks"
if { !$::clock_tree_built } {
  unset_propagated_clock [all_clocks]
  set clocks "ideal clocks, no tree"
}

# data nets over 160 ps
set over 0
set nets 0
set worst_net ""
set worst_net_slew 0.0
foreach net [get_nets *] {
  if { [dict exists $clock_nets [get_full_name $net]] } {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  incr nets
  if { $worst > 160.0 } {
    incr over
  }
  if { $worst > $worst_net_slew } {
    set worst_net_slew $worst
    set worst_net [get_full_name $net]
  }
}
set slew_text [format "%d of %d data nets over 160 ps, worst %.1f ps on %s" $over $nets $worst_net_slew $worst_net]

# hold against 10 ps of uncertainty in place of 5
set_clock_uncertainty -hold 10 [all_clocks]
set at_sram 0
set elsewhere 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if { [get_property $path slack] >= 0.0 } {
    continue
  }
  if { [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name] == "fakeregfile_128x64" } {
    incr at_sram
  } else {
    incr elsewhere
  }
}
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

puts [format "b0-preview %s, %s: %s; %d hold endpoints short with 10 ps of uncertainty, %d at SRAM inputs and %d elsewhere, worst hold slack %.1f ps" \
  $session $clocks $slew_text [expr {$at_sram + $elsewhere}] $at_sram $elsewhere $worst_hold]

# a report for A0, and for B0, the 1 GHz grade and the three-way derivative, whose limits these are, a check
if { $revision in {b0 1ghz w3} && ($over > 0 || $at_sram + $elsewhere > 0) } {
  set design [dict get {b0 B0 1ghz "the 1 GHz grade" w3 "the three-way derivative"} $revision]
  puts "b0-preview $session: FAIL, $design misses its transition or hold limit"
  exit 1
}
