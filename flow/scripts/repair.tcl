source [file dirname [info script]]/open_design.tcl
open_stage $build_dir/scan_stitch.odb

estimate_parasitics -placement

# placement buffered scan_en (1,855 loads) as a chain of 19 buffers, too slow for
# its 625 ps input budget, so all buffers go and gain buffering builds trees instead
remove_buffers
buffer_ports

# repair at SS and FF, with both corners loaded
# A0's data nets are held to 150 ps, under the 160 ps that the next sign-off revision sets
repair_design -buffer_gain 4.0 -slew_margin $::repair_slew_margin -verbose
# a build may ask placement to leave setup slack for what the tree and routing take
if { [info exists ::env(PLACE_SETUP_MARGIN)] } {
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  repair_timing -setup -repair_tns 100 -verbose
}

# timing repair can insert a large buffer that drives a net over the limit again
if { $::repair_design_last } {
  repair_design -slew_margin $::repair_slew_margin -verbose
}

estimate_parasitics -placement
report_stage repair

connect_supplies -floorplanning

save_stage repair
