source [file dirname [info script]]/open_design.tcl
set ir_drop_db $build_dir/detail_place.odb
if { [info exists ::env(IR_DROP_DB)] } {
  set ir_drop_db $::env(IR_DROP_DB)
}
open_stage $ir_drop_db
estimate_parasitics -placement

# the platform's RC table stops at M7 and the solver refuses M8 and M9 without a
# resistance (PSM-0021), so they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SRAM power in mW, that of 800 MHz unless the build sets another
set sram_power 2.5
if { [info exists ::env(SRAM_POWER_MW)] } {
  set sram_power $::env(SRAM_POWER_MW)
}

foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_128x64" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power * 1e-3}] -corner ss
  }
}

# propagated activity sums up through the popcount's XOR trees to several toggles
# a cycle and 0.2 mW on single cells, so every signal gets 0.2 toggles a cycle
set_power_activity -global -activity 0.2 -duty 0.5

report_power -scene ss
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -source_type FULL \
    -voltage_file $report_dir/ir_drop.$net.csv
}
