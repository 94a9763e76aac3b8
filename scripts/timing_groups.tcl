# worst path of each timing group, a report and not one of the checks: setup at SS, hold at FF and both
# at TT, on the database opened by open_corner.tcl (one corner, extracted parasitics or the placement
# estimate, propagated clocks). The groups are those of the 1 GHz grade's plan (Budgets at 1.0 ns), and for
# A0, B0 and the three-way derivative the same groups without stage K and the reset copies, which only
# the grade has. A pattern that matches nothing, or a group without a path, fails the session.
source [file dirname [info script]]/open_corner.tcl
set delays [dict get {SS max TT {max min} FF min} $corner]

# every pattern must match, since an empty -from or -to would widen a group to the whole design
set empty {}
proc matching { kind pattern } {
  set found [$kind -quiet $pattern]
  if { [llength $found] == 0 } { lappend ::empty "$kind $pattern" }
  return $found
}
set sram_count [expr {$revision == "w3" ? 9 : 12}]
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if { [llength $srams] != $sram_count } { lappend empty "[llength $srams] of $sram_count SRAMs" }
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set m_regs [matching get_cells {u_*_table.m_*}]
set x_regs [matching get_cells {u_index.x_* u_*_table.x_*}]
set i1_regs [matching get_cells u_ingress.i1_*]
if { $revision == "1ghz" } {
  set k_regs [matching get_cells u_index.k_*]
  set front [list \
    k_stage      [list -from $i1_regs -to $k_regs] \
    x_flags      [list -from $k_regs -to $x_regs] \
    reset_copies [list -from [matching get_cells *reset_copy*]]]
} else {
  set front [list x_flags [list -from $i1_regs -to $x_regs]]
}
set groups [list {*}$front \
  sram_address [list -to $sram_inputs] \
  sram_to_m    [list -from $srams -to $m_regs] \
  merge_loop   [list -from $m_regs -to $m_regs] \
  x_to_m       [list -from $x_regs -to $m_regs] \
  i0_to_i1     [list -from [matching get_cells i0_*] -to $i1_regs] \
  counters     [list -to [matching get_cells u_regs.*counter*]] \
  reset_sync   [list -from [matching get_cells u_reset_sync.*]] \
  s_axis_in    [list -from [matching get_ports s_axis*]] \
  m_axis_out   [list -to [matching get_ports m_axis*]] \
  cfg_to_clk   [list -from [matching get_clocks cfg_clk] -to [matching get_clocks clk]] \
  clk_to_cfg   [list -from [matching get_clocks clk] -to [matching get_clocks cfg_clk]] \
  m_to_c       [list -from $m_regs -to [matching get_cells {u_*_table.c_*}]] \
  to_format    [list -to [matching get_cells u_format.*]] \
  to_regs      [list -to [matching get_cells u_regs.*]] \
  ]
if { [llength $empty] > 0 } {
  puts "timing-groups $session: FAIL, nothing matches [join $empty {, }]"
  exit 1
}

set failed 0
foreach delay $delays {
  set label "timing-groups $session, [expr {$delay == "max" ? "setup" : "hold"}]"
  set missing 0
  # the crossings are bounded by set_max_delay and set_false_path -hold in the constraints
  set setup_only {cfg_to_clk clk_to_cfg}
  foreach {name arguments} $groups {
    if { $delay == "min" && $name in $setup_only } {
      puts [format "%s %-13s no hold check (clock crossing)" $label $name]
      continue
    }
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts [format "%s %-13s no path" $label $name]
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "%s %-13s %8.1f ps  %s -> %s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  # the worst of the path groups of the constraints (each clock, and the max-delay crossings)
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    if { $worst == {} || [get_property $path slack] < [get_property $worst slack] } { set worst $path }
  }
  puts [format "%s overall       %8.1f ps  %s -> %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if { $missing > 0 } {
    puts "$label: FAIL, $missing of [expr {[llength $groups] / 2}] groups without a path"
    set failed 1
  }
}
if { $failed } {
  exit 1
}
puts "timing-groups $session: [expr {[llength $groups] / 2}] groups reported for each of [join $delays { and }]"
