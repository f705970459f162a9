# Clock tree trial: gated tree roots next to their gates
set pulled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  lassign [centre $inst] gate_x gate_y
  lassign [centre $root] root_x root_y
  if {abs($gate_x - $root_x) + abs($gate_y - $root_y) < 30.0} continue
  $root setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  incr pulled
}
puts "gated tree roots pulled to their gates: $pulled"
