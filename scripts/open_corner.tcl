foreach name {CHECK_DB CHECK_CORNER CHECK_MODE CHECK_WORK PLATFORM_DIR} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 2
  }
}
set check_db $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
# B0, the 1 GHz grade and the three-way derivative are checked against their own constraints,
# 10 ps of hold uncertainty and 160 ps of transition
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "a0"}]
set sdc_stems {a0 whinchat_fbd b0 whinchat_fbd_b0 1ghz whinchat_fbd_1ghz w3 whinchat_fbd_w3}
if { ![dict exists $sdc_stems $revision] } {
  puts "FAIL: revision $revision is unknown"
  exit 2
}
set sdc_stem [dict get $sdc_stems $revision]
set sdc_file [file dirname [info script]]/../constraints/${sdc_stem}_$mode.sdc
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
if { $corner ni {SS TT FF} || $mode ni {func shift} } {
  puts "FAIL: corner $corner or mode $mode is unknown"
  exit 2
}
foreach path [list $check_db $sdc_file] {
  if { ![file readable $path] } {
    puts "FAIL: cannot read $path"
    exit 2
  }
}
file mkdir $::env(CHECK_WORK)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140

# one corner a session, three threshold voltages
foreach vt {L R SL} {
  foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
                 SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT_${corner}_nldm]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $check_db
set block [ord::get_db_block]

# parasitics come before the constraints, whose port delays follow the clock arrivals
# routed databases are extracted, placed ones estimated, with clock wires on M5 as the flow has them
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # the platform has one set of extraction rules, so a database is extracted once for all corners
  set spef $::env(CHECK_WORK)/[file rootname [file tail $check_db]].spef
  if { ![file exists $spef] || [file mtime $spef] < [file mtime $check_db] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# every driver with a load has parasitics
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found [0-9]+ (partially )?unannotated drivers\.$} $line] || [string trim $line] == "" } {
    continue
  }
  set pin [get_pins -quiet [string trim $line]]
  if { $pin == "" } {
    puts "FAIL: unparsed line of the parasitics report: $line"
    exit 2
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    incr bare
  }
}
if { $bare > 0 } {
  puts "FAIL: $bare driven nets have no parasitics"
  exit 2
}

# a tree is built once clk reaches a buffer or an inverter, and the constraints then count
# port delays from the mean clock arrival
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]] } {
    set ::clock_tree_built 1
  }
}
read_sdc $sdc_file

# a placed database without a tree is timed with ideal clocks, as the flow times it there, since
# one unbuffered clock net to every register would give nanoseconds of false skew
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# pins of the clock network, traced from the clock ports through buffers, inverters and clock gates
proc clock_network { ports } {
  set pins {}
  set nets {}
  foreach port $ports {
    lappend nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin is_port] } {
        continue
      }
      lappend pins $pin
      if { [get_property $pin direction] != "input" } {
        continue
      }
      if { [passes_clock $pin] } {
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $pins
}

proc passes_clock { pin } {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[regexp {^(BUF|INV|CKINV|HB)} $master] ||
                ([string match ICG* $master] && [get_property $pin lib_pin_name] == "CLK")}]
}

set session "[file tail $check_db] $corner $mode, $parasitics"
set report_stem $::env(CHECK_WORK)/[file rootname [file tail $check_db]]_${corner}_$mode
