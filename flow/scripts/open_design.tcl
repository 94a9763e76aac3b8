set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

source $platform_dir/liberty_suppressions.tcl

# the fast Liberty has arcs the slow one lacks, and the SRAM view is read once a corner
suppress_message STA 1111
suppress_message STA 1140

# slow and fast corners, three threshold voltages each
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {L R SL} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                   SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT_${tag}_nldm]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# an object that a constraint names and the netlist lacks gives only a warning, so any
# warning while the file is read stops the stage
proc read_constraints { sdc_file } {
  utl::teeStringBegin
  set failed [catch { read_sdc $sdc_file } message]
  set log [utl::teeStringEnd]
  if { $failed } {
    utl::error FLW 30 "reading [file tail $sdc_file] failed: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\]} $log]
  if { $warnings > 0 } {
    utl::error FLW 31 "[file tail $sdc_file] gave $warnings warnings, such as an object it names and the design lacks"
  }
}

proc check_constraints {} {
  if { ![check_setup -verbose] } {
    utl::error FLW 32 "check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# pdngen connects only the cells present then, and odb adds cells without supplies
proc connect_supplies { args } {
  global_connect
  set misses 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set wanted [expr {$type == "POWER" ? "VDD" : "VSS"}]
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getName] != $wanted } {
        incr misses
        if { $misses <= 10 } {
          puts "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if { $misses > 0 } {
    utl::error FLW 33 "$misses supply pins are not on VDD or VSS after global_connect"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# slew margin of repair in percent, 40 unless the build sets another
set ::repair_slew_margin 40
if { [info exists ::env(REPAIR_SLEW_MARGIN)] } {
  set ::repair_slew_margin $::env(REPAIR_SLEW_MARGIN)
}

# a closing slew repair after timing repair, only where the build asks for it
set ::repair_design_last 0
if { [info exists ::env(REPAIR_DESIGN_LAST)] && $::env(REPAIR_DESIGN_LAST) } {
  set ::repair_design_last 1
}

# repair after the tree, at SS and FF with both corners loaded
# A0's data nets are held to 150 ps, under the 160 ps that the next sign-off revision sets,
# and the SRAM inputs to the 10 ps of hold uncertainty that it sets there
proc repair_clocked {} {
  set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
  set_clock_uncertainty -hold 10 [get_pins -of_objects $srams -filter "lib_pin_name =~ *clk"]
  repair_design -slew_margin $::repair_slew_margin -verbose
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  if { $::repair_design_last } {
    repair_design -slew_margin $::repair_slew_margin -verbose
  }
}

proc open_stage { db_file } {
  read_db $db_file
  read_constraints $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

proc save_stage { name } {
  write_db $::env(FLOW_BUILD)/$name.odb
}

proc report_stage { name } {
  set report $::env(FLOW_BUILD)/reports/$name.rpt
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/reports/$name.drv.rpt
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}
