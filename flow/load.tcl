# Libraries and views
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

# Stages after the clock tree time both corners, and a view of the fast
# corner reads the fast libraries alone.
if {[info exists ::both_corners] && $::both_corners} {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
} elseif {[info exists ::liberty_corner] && $::liberty_corner eq "fast"} {
  foreach lib $fast_libs {
    read_liberty $lib
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

# Fail the stage on any error that a command only reports.
proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# location of a cell's centre in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

# Keep the resizer off the clock muxes and stagger selects while it places
# and repairs. Gate cloning copied the host clock mux in runs 16 and 18 and
# left the copy's A1 undriven. The tree builder must find them free again.
proc keep_clock_path {keep} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_stagger_[a-z0-9_]+\.u_select$|u_(adc|host)_clock_mux\.u_mux$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] == 0} {
    fail "no clock mux or stagger select found"
  }
  if {$keep} {
    set_dont_touch [get_cells $names]
  } else {
    unset_dont_touch [get_cells $names]
  }
}
