# DEF for the stream-out
source flow/settings.tcl

set odb_file $build_dir/final.odb
if {[info exists ::env(GDS_ODB)]} {
  set odb_file $::env(GDS_ODB)
}
set def_file $build_dir/final.def
if {[info exists ::env(GDS_DEF)]} {
  set def_file $::env(GDS_DEF)
}

puts "reading $odb_file"
read_db $odb_file
puts "writing $def_file"
write_def $def_file
