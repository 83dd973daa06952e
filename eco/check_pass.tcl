# ECO 1: the misses of a routed database (ECO_IN) in one mode at one corner
# (MODE, CORNER), timed as sign-off times them: that corner's views and
# extracted parasitics alone, the mode's SDC with the ECO's addition, the
# clocks propagated. Writes BUILD/ECO_IN_check_MODE_CORNER.txt.
source flow/common/util.tcl
set eco_in $::env(ECO_IN)
set mode $::env(MODE)
set corner $::env(CORNER)

read_views [list $corner]
read_db $build/$eco_in.odb
# The extraction writes hierarchical names with "/" as the divider, and the
# new cells, made flat in the released database, are not found under it (their
# nets then read with no wire, STA-1650): read a copy with "|" as the divider,
# under which every name is flat.
set flat_spef [file join [pwd] $build/${eco_in}_${mode}_$corner.flat.spef]
exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $build/${eco_in}_$corner.spef > $flat_spef
sta::set_path_divider |
read_spef $flat_spef
sta::set_path_divider /
file delete $flat_spef
set ::clock_tree_built 1
set files [list constraints/gubbio_mbf_$mode.sdc]
if {$mode eq "func"} {
  lappend files eco/gubbio_mbf_eco1_func.sdc
}
foreach file $files {
  tee -quiet -variable messages [list read_sdc $file]
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    error "check: $file: $line"
  }
}

set out [open $build/${eco_in}_check_${mode}_$corner.txt w]
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $out "setup $setup"
puts $out "hold $hold"
puts [format "eco1: %s %s setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
foreach side {max min} kind {setup_endpoint hold_endpoint} {
  foreach path [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 500 -endpoint_path_count 1] {
    puts $out "$kind [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
}
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
set count 0
foreach {line pin limit actual} [regexp -all -inline -line {^(\S+)\s+(\S+)\s+(\S+)\s+-\S+ \(VIOLATED\)} $violators] {
  puts $out "electrical $pin $limit $actual"
  incr count
}
puts "eco1: $mode $corner $count slew or capacitance misses"
# antenna rule on the routed wires, once, with the first session's corner
if {$mode eq "func" && $corner eq "ss"} {
  set antennas [check_antennas]
  puts $out "antennas $antennas"
  puts "eco1: $antennas antenna violations"
}
if {$count} {
  puts $violators
}
close $out
