# Antenna diodes at the SRAM pins
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long wire that ends on an SRAM input, or on a gate that an SRAM output
# drives. Each such net gets a diode beside the pin that the wire ends on.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue

    # protect the SRAM input itself, or every gate on the SRAM output
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      lassign [$target getAvgXY] found x y
      if {!$found} {
        set box [[$target getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set diode [odb::dbInst_create $block $diode_master "sram_diode_$diode_count"]
      incr diode_count
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
  }
}
puts "antenna diodes at SRAM pins $diode_count"
global_connect
