# Netlist of a layout database for the shift simulation
set odb_file $::env(SCAN_ODB)
set netlist_file $::env(SCAN_NETLIST)
puts "scan_shift: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]

# Leave out cells with no logic: core fill, decap, antenna diodes, well taps,
# end caps, pad fillers, corners and bond pads.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT PAD_SPACER COVER COVER_BUMP}
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $physical_types [$master getType]] >= 0 || [regexp {^sg13g2_(fill|decap|antenna)} $name]} {
    dict incr removed $name
  }
}
dict for {name count} $removed {
  puts "scan_shift: leaving out $count $name"
}

puts "scan_shift: writing $netlist_file"
write_verilog -remove_cells [dict keys $removed] $netlist_file
