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
repair_timing -setup -repair_tns 100 -verbose

estimate_parasitics -placement
report_stage repair

connect_supplies -floorplanning

save_stage repair
