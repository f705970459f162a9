# Copy of the placed design with one macro turned and one signal wire drawn
# on Metal2 inside the keep-out
source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $build_dir/7_detail_place.odb
set block [ord::get_db_block]

# turn the first 64x64 macro upside down
foreach inst [$block getInsts] {
  if {[string match {RM_IHPSG13_1P_64x64*} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "turned [$inst getName] to R180"
    break
  }
}
# a Metal2 wire of 20 um, 50 um inside the keep-out's south-west corner
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {[$core xMax] - round(([$core xMax] - [$core xMin]) * $keepout_fraction) + 50 * $dbu}]
set y [expr {[$core yMax] - round(([$core yMax] - [$core yMin]) * $keepout_fraction) + 50 * $dbu}]
set net [lindex [$block getNets] 0]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $dbu}]
$encoder end
puts "drew a Metal2 wire of [$net getName] at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
write_db $build_dir/bad_rotated_macro.odb
