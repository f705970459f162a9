# Hand-off views of one corner
# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set liberty_corner $corner
source flow/load.tcl
read_db $build_dir/final.odb
set block [ord::get_db_block]
set view_dir $build_dir/views
file mkdir $view_dir

# the functional constraints on the built trees
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build_dir/final.spef

# timing view
write_timing_model -library_name acq_chip_$corner -cell_name acq_chip $view_dir/acq_chip_$corner.lib

# The abstract, netlist and constraints do not depend on the corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/acq_chip.lef
  write_verilog $view_dir/acq_chip.v
  write_sdc -no_timestamp $view_dir/acq_chip_func.sdc
  file copy -force $build_dir/final.spef $view_dir/acq_chip.spef
}
