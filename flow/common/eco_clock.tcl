# Clock balance of the routed level: named buffers of the built clock tree
# resized (a level's stage after its ECO and upsizing, before final)
#
# The tree is built on placement estimates, and the routed tree can miss the
# budgets of the clock tree report (scripts/clock_tree_report.tcl) by a few
# tens of picoseconds where no repair of the flow looks. Here the routed
# wires stay: each entry of the level's list (flow/LEVEL/clock_eco.tcl,
# clock_resize) names a clock pin, how many buffers up the tree from that
# pin, and the clock buffer that the buffer found there becomes. Only the
# nets on the resized cells are routed again. The clock tree report judges
# the result on the final database.
#
# A pin that is missing, a buffer that is not a clock buffer or not on a
# clock net, a route with markers or antenna violations stops the stage.
source flow/common/util.tcl
source flow/common/timing.tcl
source flow/common/eco_resize.tcl

set eco_in [expr {[info exists ::env(INPUT)] ? $::env(INPUT) : "12_eco_upsize"}]
source flow/$level/clock_eco.tcl
if {![info exists clock_resize] || ![llength $clock_resize]} {
  error "clock eco: flow/$level/clock_eco.tcl sets no clock_resize"
}

eco_read_extracted "clock eco" $eco_in
report_corners "clock eco input, routed, extracted"

set block [ord::get_db_block]

# The cell that drives the net on a pin
proc clock_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "clock eco: no pin $pin_name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    error "clock eco: no net on $pin_name"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "clock eco: [llength $drivers] cells drive [get_full_name $net] ($pin_name)"
  }
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "CLOCK"} {
    error "clock eco: [get_full_name $net] ($pin_name) is not a clock net"
  }
  return [get_cells -of_objects [lindex $drivers 0]]
}

# Latest rising arrival of the core clock at a pin at a corner, with the
# SDC's derates: figures for the log only
proc clock_arrival {pin_name corner} {
  global clock_name
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string match "* $clock_name *" $tag] && [string match "*clock prop*" $tag] && [string match "*$corner*" $tag]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    return "none"
  }
  return [format %.3f [expr {[tcl::mathfunc::max {*}$found] * 1e9}]]
}

proc report_clock_pins {label} {
  global clock_report_pins
  sta::worst_slack_cmd max
  foreach pin $clock_report_pins {
    puts "clock eco: $label, $pin: ss [clock_arrival $pin ss] ns, ff [clock_arrival $pin ff] ns"
  }
}

# Buffers to resize
set changes {}
foreach entry $clock_resize {
  lassign $entry pin_name levels master_name
  set cell [clock_driver $pin_name]
  for {set i 0} {$i < $levels} {incr i} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock eco: [get_full_name $cell] has [llength $inputs] inputs, not a buffer"
    }
    set cell [clock_driver [get_full_name [lindex $inputs 0]]]
  }
  set name [get_full_name $cell]
  set from [get_property $cell ref_name]
  if {![regexp {^sky130_fd_sc_hd__clkbuf_\d+$} $from] || ![regexp {^sky130_fd_sc_hd__clkbuf_\d+$} $master_name]} {
    error "clock eco: $name ($pin_name, $levels up) is a $from; only clock buffers are resized, to $master_name"
  }
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    error "clock eco: no master $master_name"
  }
  lappend changes $name $from $master_name $pin_name $levels
}

report_clock_pins "before"

# The router follows the changes from here.
global_route -start_incremental
set resized {}
foreach {name from master_name pin_name levels} $changes {
  replace_cell [get_cells $name] $master_name
  puts "clock eco: $name from $from to $master_name ($levels up from $pin_name)"
  lappend resized [$block findInst $name]
}

# New sizes on the extracted wires, before the wires move
report_clock_pins "resized, on the input's wires"
report_corners "clock eco, resized, on the input's wires"

# Only the resized cells move; the fill goes and comes back.
lassign [eco_reroute "clock eco" $resized] markers antennas
if {$markers || $antennas} {
  error "clock eco: the route after resizing has $markers markers and $antennas antenna violations"
}
estimate_parasitics -placement
report_corners "clock eco, placement parasitics"
write_db $build/$stage.odb
