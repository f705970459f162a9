# Clock entry: the ADC and host clock muxes and the stagger select behind
# each stand in the core's edge row next to the clock pad that feeds them,
# so that the tree builder starts those trees at the pad. In run 18 the
# placer put the host clock mux 2.2 mm from its pad, at the centre of its
# loads; clk_host reached the SPI output register 5.78 ns late and spi_miso
# missed its output budget by 0.72 ns.
#
# Sourced by the global placement stage before placing; the cells are left
# FIRM, and the rest of the flow keeps them there.

# cells of one clock entry, in the order of the clock path
proc clock_entry_cells {block patterns} {
  set cells {}
  foreach pattern $patterns {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 0} {
      fail "clock entry: no cell matches $pattern"
    }
    lappend cells {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  }
  return $cells
}

# the pad cell that drives the functional clock input of a clock mux
proc clock_entry_pad {mux} {
  set net [[$mux findITerm A0] getNet]
  if {$net eq "NULL"} {
    fail "clock entry: [$mux getName] A0 is unconnected"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  fail "clock entry: [$mux getName] A0 is not driven by a pad"
}

# Put cells in the row nearest the pad's core edge, starting at the site
# below the pad's centre and stepping east past anything placed. Each cell
# keeps its own width free on either side, since repair upsizes the muxes
# (mux2_1 to mux2_2 in run 19) and the legalizer pads every cell by a site.
proc place_clock_entry {block cells pad} {
  set dbu [$block getDbUnitsPerMicron]
  set pad_box [$pad getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]

  # the row under the pad whose centre lies nearest to it
  set best_row {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pad_x < [$box xMin] || $pad_x >= [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pad_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_row $row
      set best_distance $distance
    }
  }
  if {$best_row eq {}} {
    fail "clock entry: no row under pad [$pad getName]"
  }
  set row_box [$best_row getBBox]
  set site_width [[$best_row getSite] getWidth]
  set origin [lindex [$best_row getOrigin] 0]

  # placed cells in that row
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }

  set x [expr {$origin + (($pad_x - $origin) / $site_width) * $site_width}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span low high
        if {$x < $high + $width && $x + 2 * $width > $low - $width} {
          set x [expr {$origin + (($high + $width - $origin + $site_width - 1) / $site_width) * $site_width}]
          set moved 1
        }
      }
    }
    if {$x + $width > [$row_box xMax]} {
      fail "clock entry: row under pad [$pad getName] is full"
    }
    $inst setOrient [$best_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + 2 * $width}]]
    puts [format "clock entry: %-45s at (%.2f, %.2f) under pad %s" [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [$pad getName]]
    set x [expr {$x + 2 * $width}]
  }
}

set clock_entries {
  {u_host_clock_mux\.u_mux$ u_stagger_g1_host\.g_delay.*u_delay$ u_stagger_g1_host\.u_select$ u_stagger_port_host\.g_delay.*u_delay$ u_stagger_port_host\.u_select$}
  {u_adc_clock_mux\.u_mux$ u_stagger_g1_adc\.g_delay.*u_delay$ u_stagger_g1_adc\.u_select$ u_stagger_port_adc\.g_delay.*u_delay$ u_stagger_port_adc\.u_select$ u_stagger_g3_adc\.g_delay.*u_delay$ u_stagger_g3_adc\.u_select$}
}
foreach patterns $clock_entries {
  set cells [clock_entry_cells $block $patterns]
  place_clock_entry $block $cells [clock_entry_pad [lindex $cells 0]]
}
