# endpoint groups of the 1 GHz grade's own registers, by launch and capture clocks as in the
# exception report, each a group name and a pattern of endpoint pins
# a pattern under the name of one of A0's groups (event counters, drain sequencer) counts into that group
# synthesis names one of the grade's drain_table flops from the wire at the top that it drives
set grade_groups {
  {cfg_clk} {clk} {
    {event counters}                        {^u_regs\.event_counter\[[0-9]+\]\.(low_ones|all_ones)[$]}
    {drain sequencer}                       {^u_format\.drain_last[$]}
    {drain sequencer}                       {^drain_table\[[0-9]+\][$]}
  }
}
