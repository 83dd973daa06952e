# Last slew and capacitance misses of the routed level, mended by the size of
# their drivers (a level's stage after flow/common/eco.tcl, before final)
#
# The ECO's passes buffer a net that is over a limit, and each buffer is
# placed and routed on estimates. On a net that the global route had taken
# round slice 3 the passes added a buffer each time without bringing the
# slew under the limit: after six passes the zone SRAM's wmask0[3] read
# 0.825 ns from a buf_6, a miss in run 022's sign-off, where the same routed
# wires read 0.673 ns from a buf_8 and 0.496 ns from a buf_12. Here the
# wires stay: a miss whose driver is a buffer on a signal net gets that
# buffer resized to upsize_buffer, and only the nets on the resized cells are
# routed again. Clock nets are left to the tree, and a miss that this cannot
# mend is named in the log for sign-off to judge.
source flow/common/util.tcl
source flow/common/timing.tcl
source flow/common/eco_resize.tcl
source flow/common/eco_buffers.tcl

set eco_in 12_eco
if {![info exists upsize_buffer]} {
  set upsize_buffer sky130_fd_sc_hd__buf_16
}

eco_read_extracted upsize $eco_in
report_corners "upsize input, routed, extracted"

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $upsize_buffer]
if {$master eq "NULL"} {
  error "upsize: no master $upsize_buffer"
}

# Drivers of the nets with a pin over a limit
set drivers {}
foreach check {-max_slew -max_capacitance} {
  foreach name [eco_violators $check] {
    set pin [eco_pin $name]
    if {$pin eq ""} {
      puts "upsize: $name is a port, left"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      error "upsize: no net on $name"
    }
    set db_net [sta::sta_to_db_net $net]
    set driver NULL
    foreach iterm [$db_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "upsize: [$db_net getName] ($name) has no cell driving it, left"
      continue
    }
    dict set drivers [[$driver getInst] getName] [list [$db_net getName] $name]
  }
}

# The router follows the changes from here.
global_route -start_incremental
set resized {}
dict for {inst_name entry} $drivers {
  lassign $entry net_name pin_name
  set inst [$block findInst $inst_name]
  set cell [[$inst getMaster] getName]
  if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
    puts "upsize: clock net $net_name ($pin_name) is over a limit, left to the tree"
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__(clk)?buf_(\d+)$} $cell -> - drive] || $cell eq $upsize_buffer} {
    puts "upsize: $net_name ($pin_name) is driven by $inst_name, a $cell, left"
    continue
  }
  if {$drive >= 16} {
    puts "upsize: $net_name ($pin_name) is driven by $inst_name, a $cell, left"
    continue
  }
  replace_cell [get_cells $inst_name] $upsize_buffer
  puts "upsize: $inst_name from $cell to $upsize_buffer, for $pin_name on $net_name"
  lappend resized $inst
}

if {![llength $resized]} {
  puts "upsize: 0 cells resized"
  global_route -end_incremental
  write_db $build/$stage.odb
  exit
}

# New sizes on the extracted wires, before the wires move
report_check_types -max_slew -max_capacitance -violators

# Only the resized cells move; the fill goes and comes back.
eco_reroute upsize $resized
estimate_parasitics -placement
report_corners "upsize, placement parasitics"
write_db $build/$stage.odb
