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
