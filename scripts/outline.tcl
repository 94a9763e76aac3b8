source [file dirname [info script]]/open_database.tcl

foreach name {OUTLINE_DIE OUTLINE_CORE} {
  if { ![info exists ::env($name)] || [llength $::env($name)] != 4 } {
    puts "outline $database: FAIL, $name does not give four numbers"
    exit 2
  }
}

proc box_microns { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

# die and core boxes within a database unit of the wanted ones
set failures 0
set result {}
foreach {label box wanted} [list die [$block getDieArea] $::env(OUTLINE_DIE) core [$block getCoreArea] $::env(OUTLINE_CORE)] {
  set found [box_microns $box]
  lappend result "$label ([join $found {, }]) um"
  foreach value $found expected $wanted {
    if { abs($value - $expected) > 0.0005 } {
      incr failures
    }
  }
  if { $failures > 0 && ![info exists failed_box] } {
    set failed_box "$label is ([join $found {, }]) um, not ([join $wanted {, }])"
  }
}

if { $failures > 0 } {
  puts "outline $database: FAIL, $failed_box"
  exit 1
}
puts "outline $database: PASS, [join $result {, }]"
