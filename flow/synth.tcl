# Synthesis
yosys -import
source flow/settings.tcl
package require json

# read the design list
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
set design_file [open $design_json]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]
set rtl_files [dict get $design files]
set define_args {}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
  foreach define [dict get $design defines] {
    lappend define_args -D $define
  }
}

# read kit cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -lib $lib
}
set cell_lib [lindex $slow_libs 0]

# elaborate
read_slang --top $top {*}$define_args {*}$rtl_files
hierarchy -check -top $top

# keep every pad, signal pads with unread outputs too
setattr -set keep 1 t:sg13g2_IOPad*

# Keep the scan ports of the core: nothing reads scan_in and scan_out is
# tied low until the chains are stitched after placement.
setattr -set keep 1 w:u_core.scan_in w:u_core.scan_out

# map register arrays to flip-flops
# Map each array that is written here, word by word under its own name:
# the memory passes of synth would share and widen its words under the
# name of the first. ROMs have no write port and stay for synth.
yosys proc
memory_collect
memory_map {t:$mem_v2} {r:WR_PORTS>0} %i

# Keep every register apart until it is mapped. opt_merge would merge
# registers with the same next state, and the RTL comparison needs a
# partner for each register of the RTL.
setattr -set keep 1 {t:$*dff*}

# generic synthesis, flat
# Map adders as Kogge-Stone prefix trees and multipliers as Booth arrays,
# because the equalizer meets the period at the slow corner only with
# parallel-prefix carries. Skip the generic ABC pass of synth, which remaps
# the prefix trees for area before the delay mapping below sees them: on a
# registered 32-bit adder it left 4.04 ns of slack against 5.61 ns without it.
# The steps of synth are written out so that wreduce leaves the registers
# alone, since it folds equal sign bits of a register into one.
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
fsm
opt
wreduce * {t:$*dff*} %d
peepopt
opt_clean
booth
alumacc
share
opt
memory -nomap
opt_clean
techmap -map +/techmap.v -map +/choices/kogge-stone.v

# Leave the FFT lanes' carry-save sum registers out of the gate-level opt
# passes. The top bit is constant, which opt finds only in the bit-blasted
# Booth rows, and the RTL comparison cannot prove it.
set logic_cells {* w:*.u_lane.partial_sum %ci1 t:$_*DFF* %i %d}
opt -fast -full {*}$logic_cells
memory_map
opt -full {*}$logic_cells
techmap
opt -fast {*}$logic_cells

# name each flip-flop after its register
yosys rename -wire t:*DFF*
opt -purge {*}$logic_cells

# map flip-flops and logic
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args

# let opt remove the unread flip-flops
setattr -unset keep t:sg13g2_df*
opt
setundef -zero

# The area script maps for delay at the given period and gives faster logic
# on this kit than the speed script.
set constraint_file [open $build_dir/abc.constr w]
puts $constraint_file "set_driving_cell sg13g2_buf_4"
puts $constraint_file "set_load 6.0"
close $constraint_file
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use_args \
  -constr $build_dir/abc.constr -D [expr {round($core_period_ns * 1000)}]

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean

# check and write
tee -o $build_dir/1_synth_check.txt check -assert -mapped
tee -o $build_dir/1_synth_stat.txt stat -liberty $cell_lib
tee -q -o $build_dir/1_synth_stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
