# Wire parasitics by corner
# The platform's per-unit resistance and capacitance of each layer are the
# kit's nominal figures. Each timing corner takes them with its capacitance
# scaled as sign-off scales its extraction (corner_capacitance_scale in the
# settings). A stage with one corner reads the slow libraries and takes the
# slow factor.
proc platform_rc_calls {} {
  set channel [open $::platform_dir/setRC.tcl]
  set calls {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      lappend calls [list $command $arguments]
    }
  }
  close $channel
  if {[llength $calls] == 0} {
    fail "no set_layer_rc or set_wire_rc in $::platform_dir/setRC.tcl"
  }
  return $calls
}

proc apply_corner_rc {} {
  set corners {}
  foreach scene [sta::scenes] {
    lappend corners $scene
  }
  foreach call [platform_rc_calls] {
    lassign $call command arguments
    foreach corner $corners {
      set scale_corner $corner
      if {[llength $corners] == 1} {
        set scale_corner slow
      }
      if {![dict exists $::corner_capacitance_scale $scale_corner]} {
        fail "no capacitance scale for the corner $corner"
      }
      set scale [dict get $::corner_capacitance_scale $scale_corner]
      set scaled {}
      set next_is_capacitance 0
      foreach word $arguments {
        if {$next_is_capacitance} {
          set word [expr {$word * $scale}]
          set next_is_capacitance 0
        } elseif {$word eq "-capacitance"} {
          set next_is_capacitance 1
        }
        lappend scaled $word
      }
      if {[llength $corners] == 1} {
        $command {*}$scaled
      } else {
        $command {*}$scaled -corner $corner
      }
    }
  }
  puts "wire capacitance scaled for [join $corners {, }] ([llength [platform_rc_calls]] platform settings)"
}

# Copy a SPEF of nominal extraction for each corner, with its capacitance
# unit scaled, and return the corner's file names by corner.
proc corner_spefs {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set files [dict create]
  foreach corner {slow fast} {
    set scale [dict get $::corner_capacitance_scale $corner]
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
      fail "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    set name [file rootname $spef]_$corner.spef
    set channel [open $name w]
    puts -nonewline $channel $scaled
    close $channel
    dict set files $corner $name
  }
  return $files
}

apply_corner_rc
