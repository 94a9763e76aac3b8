source [file dirname [info script]]/open_corner.tcl

# endpoint groups that each exception's reason names, by launch and capture
set groups {
  {cfg_clk} {clk} {
    {request synchronizer, first stage}     {^u_regs\.u_request_sync\.stage1}
    {thresholds, decoder bits, aggressor}   {^u_regs\.(threshold_(row|col|clu)|decoder_bits|aggressor)\[}
    {pending seeds}                         {^u_regs\.pending_(row|col|clu)\[}
    {event counters}                        {^u_regs\.event_counter\[[0-9]+\]\.value\[}
    {seed and drain status flags}           {^u_regs\.(seeds_pending|switch_blocked|record_seen)[$]}
    {read holding register}                 {^u_regs\.rdata_hold\[}
    {drain sequencer}                       {^u_format\.drain_(busy|clear|set|table|tables|way)[$\[]}
  }
  {clk} {cfg_clk} {
    {acknowledge synchronizer, first stage} {^u_cfg_port\.u_ack_sync\.stage1}
    {cfg_rdata}                             {^u_cfg_port\.cfg_rdata\[}
  }
  {cfg_rst_n rst_n} {} {
    {reset synchronizers, first stages}     {^u_(cfg_)?reset_sync\.stage1}
  }
}

# rst_n also holds the event valid port low, but not in shift, where it is held at 1
if { $mode == "func" } {
  set merged {}
  foreach {group_from group_to list} $groups {
    if { $group_from == {cfg_rst_n rst_n} } {
      lappend list {event valid port} {^m_axis_tvalid$}
    }
    lappend merged $group_from $group_to $list
  }
  set groups $merged
}

# the 1 GHz grade adds registers of its own to the groups, from a list that only it reads
if { $revision == "1ghz" } {
  set grade_list [file dirname [info script]]/exception_groups_1ghz.tcl
  if { [info exists ::env(EXCEPTION_GROUPS)] } {
    set grade_list $::env(EXCEPTION_GROUPS)
  }
  if { ![file readable $grade_list] } {
    puts "FAIL: cannot read $grade_list"
    exit 2
  }
  source $grade_list
  foreach {grade_from grade_to grade_named} $grade_groups {
    set merged {}
    set found 0
    foreach {group_from group_to list} $groups {
      if { $group_from == $grade_from && $group_to == $grade_to } {
        lappend list {*}$grade_named
        set found 1
      }
      lappend merged $group_from $group_to $list
    }
    if { !$found } {
      lappend merged $grade_from $grade_to $grade_named
    }
    set groups $merged
  }
}

# registers that the reasons name as the only launch points of a crossing
set launches {
  {cfg_clk} {clk}     {^u_cfg_port\.(xreq|we_hold|addr_hold\[[0-9]+\]|wdata_hold\[[0-9]+\])[$]}
  {clk} {cfg_clk}     {^u_regs\.(ack|rdata_hold\[[0-9]+\])[$]}
}

set path_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set exception_commands [concat $path_commands set_case_analysis set_clock_groups set_disable_timing \
  set_logic_zero set_logic_one set_logic_dc]
set label "exception-endpoints [file tail $check_db] $corner $mode"

proc fail { message } {
  puts "FAIL: $::label: $message"
  exit 2
}

proc names { objects } {
  set found {}
  foreach object $objects {
    if { [catch { get_full_name $object } name] } {
      set name [get_name $object]
    }
    lappend found $name
  }
  return [lsort $found]
}

proc endpoints { side filter } {
  set pins {}
  foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 100000000 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $end endpoint]] 1
  }
  return [dict keys $pins]
}

proc exception_words { args } {
  return $args
}

# exceptions, one command a line
# the else branch of the test of SCAN_EN_FREE holds what only the flow reads, which sign-off never sees
set exceptions {}
set line_number 0
set scan_en_test 0
set flow_only 0
set file [open $sdc_file]
foreach line [split [read $file] "\n"] {
  incr line_number
  set text [string trim $line]
  if { [regexp {^if .*SCAN_EN_FREE} $text] } {
    set scan_en_test 1
  } elseif { $scan_en_test && $text == "\} else \{" } {
    set flow_only 1
  } elseif { $text == "\}" } {
    set scan_en_test 0
    set flow_only 0
  }
  if { ![regexp {^(set_\w+)} $text -> command] || $command ni $exception_commands } {
    continue
  }
  if { $flow_only } {
    puts "$label: line $line_number, $text: flow only, where SCAN_EN_FREE leaves scan_en free, not read by sign-off"
    continue
  }
  if { ![info complete $text] || [string index $text end] == "\\" } {
    fail "line $line_number of [file tail $sdc_file] continues on the next line, which this script does not read"
  }
  lappend exceptions $line_number $command $text
}
close $file
if { [llength $exceptions] == 0 } {
  fail "no exception found in [file tail $sdc_file]"
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[names [get_property $clock sources]]
}

set excepted 0
set distinct {}
foreach {line_number command text} $exceptions {
  set words [uplevel #0 [regsub {^set_\w+} $text exception_words]]
  set title "line $line_number, $text"

  # constants, measured as the endpoints timed with and without them
  if { $command == "set_case_analysis" } {
    set object [lindex $words end]
    set with [llength [endpoints min_max {}]]
    unset_case_analysis $object
    set without [llength [endpoints min_max {}]]
    uplevel #0 $text
    if { [llength [endpoints min_max {}]] != $with } {
      fail "$title is not restored"
    }
    puts "$label: $title: $with endpoints timed, $without without it, not a path exception"
    continue
  }
  if { $command ni $::path_commands } {
    fail "$title is of a kind that this script does not measure"
  }

  # path exceptions
  set filter {}
  set onward {}
  set from {}
  set to {}
  for { set at 0 } { $at < [llength $words] } { incr at } {
    set word [lindex $words $at]
    if { [regexp {^-(rise_|fall_)?(from|to|through)$} $word -> transition way] } {
      set objects [lindex $words [incr at]]
      lappend filter $word $objects
      if { $way == "from" } {
        set from [names $objects]
      } else {
        lappend onward $word $objects
      }
      if { $way == "to" } {
        set to [names $objects]
      }
    } elseif { $word in {-comment -name} } {
      incr at
    }
  }
  set hold [expr {"-hold" in $words || $command == "set_min_delay"}]
  set side [expr {$hold ? "min" : "max"}]
  set now [endpoints $side $filter]

  # a cut leaves no path to count, so it is lifted for the count and then read again
  if { $command == "set_false_path" } {
    if { [llength $now] > 0 } {
      fail "$title leaves [llength $now] endpoints timed"
    }
    set setup_hold [expr {$hold ? "-hold" : ("-setup" in $words ? "-setup" : "")}]
    unset_path_exceptions {*}$setup_hold {*}$filter
    set now [endpoints $side $filter]
    uplevel #0 $text
    if { [llength [endpoints $side $filter]] > 0 } {
      fail "$title is not restored"
    }
  } elseif { $command in {set_max_delay set_min_delay} } {
    foreach end [find_timing_paths -path_delay $side {*}$filter -group_path_count 100000000 -endpoint_path_count 1] {
      if { ![$end is_path_delay] } {
        fail "$title: [get_full_name [get_property $end endpoint]] is not timed by the bound"
      }
    }
  }
  if { [llength $now] == 0 } {
    fail "$title matches no endpoint"
  }

  # every endpoint in a named group
  set named {}
  foreach {group_from group_to list} $groups {
    if { $group_from == $from && $group_to == $to } {
      set named $list
    }
  }
  if { [llength $named] == 0 } {
    fail "$title has no endpoint groups in this script"
  }
  set rows {}
  foreach {group pattern} $named {
    dict set rows $group 0
  }
  foreach pin $now {
    set found 0
    foreach {group pattern} $named {
      if { [regexp $pattern $pin] } {
        dict incr rows $group
        set found 1
        break
      }
    }
    if { !$found } {
      fail "$title reaches $pin, which is in no group that its reason names"
    }
    dict set distinct $pin 1
  }
  puts "$label: $title: [llength $now] endpoints"
  dict for {group number} $rows {
    if { $number == 0 } {
      fail "$title reaches no register of the group $group"
    }
    puts [format "%s:     %-40s %4d" $label $group $number]
  }
  incr excepted [llength $now]

  # launch points of a crossing, none but those its reason names
  foreach {launch_from launch_to pattern} $launches {
    if { $launch_from != $from || $launch_to != $to } {
      continue
    }
    set others {}
    foreach cell [all_registers -clock [lindex $from 0] -cells] {
      if { ![regexp $pattern [get_full_name $cell]] } {
        lappend others $cell
      }
    }
    set stray 0
    if { [llength $others] > 0 } {
      set stray [llength [endpoints max [list -from $others {*}$onward]]]
    }
    foreach port [all_inputs] {
      if { [get_full_name $port] in $clock_ports } {
        continue
      }
      foreach end [find_timing_paths -path_delay max -from $port {*}$onward -group_path_count 100000000 -endpoint_path_count 1] {
        set clock [get_property $end startpoint_clock]
        if { $clock ni {NULL {}} && [get_name $clock] == [lindex $from 0] } {
          incr stray
        }
      }
    }
    if { $stray > 0 } {
      fail "$title: $stray endpoints are reached from registers or ports that its reason does not name"
    }
  }
}

puts "$label: $excepted endpoints under [expr {[llength $exceptions] / 3}] exceptions, [dict size $distinct] distinct"
