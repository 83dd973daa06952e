# ECO 1: read_spef for the ECO's database, sourced ahead of a shared script
# (eco/abstract.tcl, eco/final.tcl, eco/forwarded_liberty.tcl, and
# scripts/ir_split.tcl by its IR_PRELUDE input).
#
# The new cells are made flat in the released database, whose cells keep the
# synthesized module hierarchy. Under "/" as the divider their names in the
# extracted SPEF are not found (STA-1648 and STA-1650), and their nets then
# read with no wire: run 025's abstract, hand-off Liberty, final report and IR
# split each warned over 1,000 times. This read_spef reads a copy of the file
# with "|" as its divider, under which every name is flat and found, as
# eco/check_pass.tcl does; a name that is still not found stops the script.
rename read_spef eco1_tool_read_spef
proc read_spef {args} {
  set file [lindex $args end]
  set copy [file join [file dirname $file] [file rootname [file tail $file]].flat_names.[pid].spef]
  exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $file > $copy
  sta::set_path_divider |
  set status [catch {tee -quiet -variable messages [list eco1_tool_read_spef {*}[lrange $args 0 end-1] $copy]} result]
  sta::set_path_divider /
  file delete $copy
  if {$status} {
    error "eco1 read_spef $file: $result"
  }
  if {[regexp -line {^.*STA-16(48|50).*$} $messages line]} {
    error "eco1 read_spef $file: a name is not found: $line"
  }
  puts "eco1: read $file with flat names"
}
