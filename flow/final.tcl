# Final database, views and routed timing
set both_corners 1
source flow/load.tcl
read_db $build_dir/11_eco.odb
set block [ord::get_db_block]

# Rename every net that shares its name with an instance, which a Verilog
# reader rejects. The split clock inverters of run 18 named both alike.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    set name [$net getName]
    $net rename ${name}_net
    puts "renamed net $name"
  }
}

# Write the database ahead of extraction, which drops the router's
# patches.
write_db $build_dir/final.odb

# netlist without cells that carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [regexp {^(bondpad_|sg13g2_Filler|sg13g2_Corner|sg13g2_fill_|sg13g2_decap_)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# parasitics from the routed wires
source flow/mode.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final.spef
dict for {corner corner_spef} [corner_spefs $build_dir/final.spef] {
  read_spef -corner $corner $corner_spef
}
report_corners "routed, extracted"

# functional timing reports by corner; signoff times every mode
foreach corner {slow fast} {
  sta::redirect_file_begin $build_dir/final_timing_$corner.txt
  puts "func, $corner corner, extracted parasitics"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
  sta::redirect_file_end
}

# picture of the routed design
save_image -resolution 2.0 $build_dir/routed.png
