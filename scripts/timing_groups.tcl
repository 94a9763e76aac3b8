# worst path of each timing group of the 1 GHz grade's plan (Budgets at 1.0 ns), a report and
# not one of the checks: one corner loaded, extracted parasitics, propagated clocks
# CHECK_DB, CHECK_SPEF, CHECK_SDC, CHECK_CORNER (SS, TT or FF), CHECK_DELAY (max for setup, min for hold)
# a group without any path fails the session, since it means that a register was renamed
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
set corner $::env(CHECK_CORNER)
set delay $::env(CHECK_DELAY)
if { $delay ni {max min} } {
  puts "timing-groups: FAIL, CHECK_DELAY must be max or min, not '$delay'"
  exit 1
}
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                 SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT_${corner}_nldm]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# every pattern must match, since an empty -from or -to would widen a group to the whole design
set empty {}
proc matching { kind pattern } {
  set found [$kind -quiet $pattern]
  if { [llength $found] == 0 } { lappend ::empty "$kind $pattern" }
  return $found
}
set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
if { [llength $srams] != 12 } { lappend empty "[llength $srams] of 12 SRAMs" }
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set m_regs [matching get_cells {u_*_table.m_*}]
set x_regs [matching get_cells {u_index.x_* u_*_table.x_*}]
set i1_regs [matching get_cells u_ingress.i1_*]
set k_regs [matching get_cells u_index.k_*]
set groups [list \
  k_stage      [list -from $i1_regs -to $k_regs] \
  x_flags      [list -from $k_regs -to $x_regs] \
  sram_address [list -to $sram_inputs] \
  sram_to_m    [list -from $srams -to $m_regs] \
  merge_loop   [list -from $m_regs -to $m_regs] \
  x_to_m       [list -from $x_regs -to $m_regs] \
  i0_to_i1     [list -from [matching get_cells i0_*] -to $i1_regs] \
  counters     [list -to [matching get_cells u_regs.*counter*]] \
  reset_copies [list -from [matching get_cells *reset_copy*]] \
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
  puts "timing-groups $corner: FAIL, nothing matches [join $empty {, }]"
  exit 1
}

set label "timing-groups $corner [expr {$delay == "max" ? "setup" : "hold"}]"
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
  exit 1
}
puts "$label: [expr {[llength $groups] / 2}] groups reported"
