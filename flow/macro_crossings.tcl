# Strong drivers for nets that cross a macro north to south
# Over an SRAM only TopMetal1 runs north to south. The resizer buffers a net
# along its straight Steiner tree and leaves its repeater beyond the macro,
# and the router then takes the net round the macro: in run 26 an
# sg13g2_a221oi_1 in the FFT channel reached its repeater north of fft1 and
# est0 through 714 ohm and 177 fF of wire for 234 um between the pins, at
# 3.5 ns of slew, and set the worst setup path (-1.19 ns at est1_wdata).
# The loads of a net that lie on the other side of a macro from its driver,
# both within the macro's east-west extent, get a strong buffer at the
# driver, so that the weak cell drives short wires and the buffer the long
# one. Nets driven by a buffer or inverter of strength 4 or more keep their
# driver.

# pin location in microns: a macro's pin, or a standard cell's centre
proc crossing_pin_xy {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  }
  return [centre $inst]
}

# Put a buffer of the given master at the driver of every such net, and
# return the number of buffers.
proc drive_macro_crossings {buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  if {[llength $macros] == 0} {
    fail "macro crossings: no macro in the design"
  }
  set crossing_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    if {[$net getBTermCount] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isPad] || [$driver getInst] eq "NULL"} continue
    if {[regexp {^sg13g2_(buf_(4|8|16)|inv_(4|8|16)|tie|antenna)} $name]} continue
    if {[[$driver getInst] isDoNotTouch]} continue
    lassign [crossing_pin_xy $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [crossing_pin_xy $iterm] load_x load_y
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$driver_x <= $x0 || $driver_x >= $x1 || $load_x <= $x0 || $load_x >= $x1} continue
        if {($driver_y < $y0 && $load_y > $y1) || ($load_y < $y0 && $driver_y > $y1)} {
          lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
          break
        }
      }
    }
    if {[llength $far] > 0} {
      lappend crossing_nets [list $far $driver_x $driver_y]
    }
  }
  set count 0
  foreach entry $crossing_nets {
    lassign $entry far x y
    incr ::macro_crossing_buffers
    insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $far] -location [list $x $y] \
      -buffer_name macro_crossing_$::macro_crossing_buffers -net_name macro_crossing_net_$::macro_crossing_buffers
    incr count
  }
  puts "macro crossings: $count nets driven by $buffer_master at their drivers"
  return $count
}

if {![info exists ::macro_crossing_buffers]} {
  set ::macro_crossing_buffers 0
}
