set level $::env(HANDOFF_LEVEL)
source flow/$level/setup.tcl
source flow/lib/route.tcl
set out $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)

read_timing_corners
open_stage final
read_spef $build_dir/final.spef

# the port budgets count from the register nearest the mean clock arrival on these wires.
# write_sdc names that register as the reference pin, so the written file runs without
# the helper that the source constraints take from sign-off
read_constraints_after_tree

file mkdir $out
set path $out/${level}_$mode.sdc
write_sdc $path

# the drivers are written with the slow library's name, which a timer at another corner
# lacks, so the library is dropped and the cell found in whichever is loaded
set stream [open $path r]
set text [read $stream]
close $stream
set stream [open $path w]
puts $stream "# $level, mode $mode (SDC_MODE=$mode)"
puts -nonewline $stream [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $stream
