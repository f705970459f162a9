# Macro placement and keep-out
source flow/load.tcl
read_db $build_dir/2_floorplan.odb
source $build_dir/2_floorplan_outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find a macro by its master and the name of its wrapper instance
proc find_macro {block master_pattern wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp "(^|\\.)$wrapper\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master_pattern in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}]
}

# Place a macro with its lower left corner at core offsets (x, y), snapped up
# to the site and row grid so that rows and blockages line up with it.
proc place_at {inst x y orientation} {
  global core_x core_y site_width_um row_height_um
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$core_x + ceil($x / $site_width_um - 1.0e-6) * $site_width_um}]
  set y [expr {$core_y + ceil($y / $row_height_um - 1.0e-6) * $row_height_um}]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-3s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# top and bottom edges in core offsets
proc top_of {inst} {
  global core_y
  return [expr {[[$inst getBBox] yMax] / double([[$inst getBlock] getDbUnitsPerMicron]) - $core_y}]
}
proc bottom_of {inst} {
  global core_y
  return [expr {[[$inst getBBox] yMin] / double([[$inst getBlock] getDbUnitsPerMicron]) - $core_y}]
}

# The FFT banks lie in two rows along the south edge, flush with the east
# edge, their pins facing each other across the FFT channel: fft0 and fft2
# in the south row turned MX, fft1 and fft3 above them in R0, so each pair
# faces itself across the west or east half of the channel.
set fft0 [find_macro $block RM_IHPSG13_1P_64x64* u_fft0]
set fft1 [find_macro $block RM_IHPSG13_1P_64x64* u_fft1]
set fft2 [find_macro $block RM_IHPSG13_1P_64x64* u_fft2]
set fft3 [find_macro $block RM_IHPSG13_1P_64x64* u_fft3]
set bank_width [macro_width $fft0]
set bank_height [macro_height $fft0]
set row_gap_um [expr {2 * $macro_halo_um}]
set east_x [expr {floor(($core_side - $bank_width) / $site_width_um) * $site_width_um}]
set rows_x [expr {floor(($east_x - $row_gap_um - $bank_width) / $site_width_um) * $site_width_um}]
place_at $fft0 $rows_x 0 MX
place_at $fft2 $east_x 0 MX
set fft_channel [list $rows_x [top_of $fft0] $core_side [expr {[top_of $fft0] + $fft_channel_um}]]
place_at $fft1 $rows_x [lindex $fft_channel 3] R0
place_at $fft3 $east_x [lindex $fft_channel 3] R0

# The estimate banks face each other across the equalizer channel over the
# west half, est0 back to back on fft1, so that the combiner reads both
# antennas' weights from either side of it.
set est0 [find_macro $block RM_IHPSG13_1P_64x64* u_est0]
set est1 [find_macro $block RM_IHPSG13_1P_64x64* u_est1]
place_at $est0 $rows_x [expr {[top_of $fft1] + $row_gap_um}] MX

# output FIFO on the east edge, back to back on fft3, pins facing north to
# the host port and west to the equalizer
set out [find_macro $block RM_IHPSG13_2P_256x32* u_out]
place_at $out [expr {floor(($core_side - [macro_width $out]) / $site_width_um) * $site_width_um}] [expr {[top_of $fft3] + $row_gap_um}] MX

# Capture memories on the west edge beside the equalizer channel, facing
# each other across the capture logic. They are wider than the strip west
# of the bank rows, so each overlaps the banks' x range: a full gap of
# cap_gap_um lies between cap0 and est0's top edge, and between cap1 and
# est1's bottom edge, so that the nets from the west strip into the
# equalizer channel pass a throat wider than the halos (run 23's 21.5 um
# slot at the est0 and cap0 corner held all its routing violations).
set cap0 [find_macro $block RM_IHPSG13_1P_256x32* u_cap0]
set cap1 [find_macro $block RM_IHPSG13_1P_256x32* u_cap1]
set cap_y [expr {[top_of $est0] + $cap_gap_um}]
place_at $cap0 0 $cap_y MX
set cap_channel [list 0 [top_of $cap0] [macro_width $cap0] [expr {[top_of $cap0] + $cap_channel_um}]]
place_at $cap1 0 [lindex $cap_channel 3] R0

# est1 faces est0 across the equalizer channel: at least
# equalizer_channel_um, and a full gap above cap1 where it overlaps est1's
# x range.
set est1_y [expr {[top_of $est0] + $equalizer_channel_um}]
if {[macro_width $cap1] > $rows_x} {
  set est1_y [expr {max($est1_y, [top_of $cap1] + $cap_gap_um)}]
}
set equalizer_channel [list $rows_x [top_of $est0] [expr {$rows_x + $bank_width}] $est1_y]
place_at $est1 $rows_x $est1_y R0
if {[bottom_of $est1] - [top_of $cap1] < $cap_gap_um - 1.0e-6 && [macro_width $cap1] > $rows_x} {
  fail "cap1 lies [format %.2f [expr {[bottom_of $est1] - [top_of $cap1]}]] um below est1, less than $cap_gap_um um"
}
puts [format "equalizer channel %.2f um, capture channel %.2f um, cap gap %.2f um" \
  [expr {[bottom_of $est1] - [top_of $est0]}] [expr {[bottom_of $cap1] - [top_of $cap0]}] [expr {[bottom_of $cap0] - [top_of $est0]}]]
set channels [list $fft_channel $equalizer_channel $cap_channel]
set column_top [top_of $est1]

# pin edges must be a channel apart
foreach channel $channels {
  if {[lindex $channel 3] - [lindex $channel 1] < $macro_channel_um - 1.0e-6} {
    fail "channel $channel is narrower than $macro_channel_um um"
  }
}

# keep-out in the northeast corner
set keepout_side [expr {$core_side * $keepout_fraction}]
set keepout_low [expr {$core_side - $keepout_side}]
if {$column_top > $keepout_low - $macro_channel_um} {
  fail "the macros reach $column_top um, into the keep-out at $keepout_low um"
}
if {$rows_x < 0} {
  fail "the FFT rows do not fit in the core"
}

# convert core offsets to database units
proc to_dbu {values} {
  global core_x core_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $values x1 y1 x2 y2
  return [list [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}] \
    [expr {round(($core_x + $x2) * $dbu)}] [expr {round(($core_y + $y2) * $dbu)}]]
}

# keep-out: no cells and no routing below TopMetal1
set keepout [to_dbu [list $keepout_low $keepout_low $core_side $core_side]]
set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer_name $keepout_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}$keepout
}
puts "keep-out [format %.1f $keepout_side] um square at core offset ([format %.1f $keepout_low], [format %.1f $keepout_low])"

# Halos around every macro are hard, so no cell sits against a macro edge.
set halo [expr {round($macro_halo_um * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The capture channel takes its data registers but no more than half its
# area, to avoid congestion at the channel ends.
set channel_blockage [odb::dbBlockage_create $block {*}[to_dbu $cap_channel]]
$channel_blockage setMaxDensity 50.0

# rows: cut under macros, halos and the keep-out
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# Shorten the rows that enter the keep-out, so that no rail reaches into it.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites_left [expr {($keepout_x1 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites_left > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites_left $site_width
  }
}

# check legality
source flow/macro_check.tcl

write_db $build_dir/3_macros.odb
