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

# capture memories, stacked in the southwest with their pins facing each other
set cap0 [find_macro $block RM_IHPSG13_1P_256x32* u_cap0]
set cap1 [find_macro $block RM_IHPSG13_1P_256x32* u_cap1]
set pair_channel_um 60.0
set cap_width [macro_width $cap0]
set cap_height [macro_height $cap0]
place_at $cap0 0 0 MX
place_at $cap1 0 [expr {$cap_height + $pair_channel_um}] R0

# Centre the column of 64x64 macros, or move it east so that it clears the
# capture memories by one channel.
set fft0 [find_macro $block RM_IHPSG13_1P_64x64* u_fft0]
set column_width [macro_width $fft0]
set column_x [expr {max(($core_side - $column_width) / 2.0, $cap_width + $macro_channel_um)}]

# output FIFO on the south edge, pins facing north
set out [find_macro $block RM_IHPSG13_2P_256x32* u_out]
set out_x [expr {$column_x + ($column_width - [macro_width $out]) / 2.0}]
place_at $out $out_x 0 MX

# top and bottom edges in core offsets
proc top_of {inst} {
  global core_y
  return [expr {[[$inst getBBox] yMax] / double([[$inst getBlock] getDbUnitsPerMicron]) - $core_y}]
}
proc bottom_of {inst} {
  global core_y
  return [expr {[[$inst getBBox] yMin] / double([[$inst getBlock] getDbUnitsPerMicron]) - $core_y}]
}

# Stack the six 64x64 macros above it, every one turned MX so that its pins
# face north into a band of its own. A band is open at both ends and is
# crossed by no other macro's pins, which keeps the FFT lanes and the
# equalizer from routing round the column to reach a channel.
# A band holds only its macro's data registers, so it is kept to 60 um,
# which still leaves about 140 Metal3 and 140 Metal5 tracks at each end for
# the macro's pin nets.
set banks {u_est0 u_est1 u_fft2 u_fft3 u_fft0 u_fft1}
set bank_band_um 60.0
set channels [list [list $column_x [top_of $out] [expr {$column_x + $column_width}] [expr {[top_of $out] + $bank_band_um}]]]
set level [expr {[top_of $out] + $bank_band_um}]
foreach bank $banks {
  set inst [find_macro $block RM_IHPSG13_1P_64x64* $bank]
  place_at $inst $column_x $level MX
  set band_top [expr {[top_of $inst] + $bank_band_um}]
  if {$bank ne [lindex $banks end]} {
    lappend channels [list $column_x [top_of $inst] [expr {$column_x + $column_width}] $band_top]
  }
  set level $band_top
}
set column_top [top_of $inst]

# channel between the capture memories' pin edges
lappend channels [list 0 [top_of $cap0] $cap_width [bottom_of $cap1]]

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
  fail "macro column top $column_top um reaches the keep-out at $keepout_low um"
}
if {$column_x + $column_width > $core_side} {
  fail "macro column does not fit in the core"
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
set cap_channel [lindex $channels end]
set channel_blockage [odb::dbBlockage_create $block {*}[to_dbu $cap_channel]]
$channel_blockage setMaxDensity 50.0

# Close the column bands to global placement, which finds the data registers
# already fixed at their pins. Logic placed there chained from band to band
# across the macros, and only TopMetal1 crosses a macro north to south. The
# blockages stay partial so that the later stages drop them.
foreach channel [lrange $channels 0 end-1] {
  set channel_blockage [odb::dbBlockage_create $block {*}[to_dbu $channel]]
  $channel_blockage setMaxDensity 1.0
}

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
