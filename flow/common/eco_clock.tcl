# Clock balance of the routed level: named buffers of the built clock tree
# resized (a level's stage after its ECO and upsizing, before final)
#
# The tree is built on placement estimates, and the routed tree can miss the
# budgets of the clock tree report (scripts/clock_tree_report.tcl) by a few
# tens of picoseconds where no repair of the flow looks. Here the routed
# wires stay: each entry of the level's list (flow/LEVEL/clock_eco.tcl,
# clock_resize) names a clock pin, how many buffers up the tree from that
# pin, and the clock buffer or delay cell that the cell found there
# becomes. Only the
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
  # a clock buffer becomes another clock buffer, a delay cell another delay
  # cell
  set families {{^sky130_fd_sc_hd__clkbuf_\d+$} {^sky130_fd_sc_hd__clkdlybuf4s\d+_1$}}
  set same 0
  foreach family $families {
    if {[regexp $family $from] && [regexp $family $master_name]} {
      set same 1
    }
  }
  if {!$same} {
    error "clock eco: $name ($pin_name, $levels up) is a $from; only clock buffers and delay cells are resized, to one of their own kind, not to $master_name"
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

# A level may also split named clock nets (clock_split: net, clock buffer,
# x and y in um): the buffer goes in at that point, after the net's driver,
# so that the router takes each half on its own, and both halves are routed
# again. insert_buffer legalizes the buffer and needs the legalizer set up,
# so the fill goes first and a legalization with every cell locked runs
# ahead of it.
set split {}
if {[info exists clock_split] && [llength $clock_split]} {
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach entry $clock_split {
    lassign $entry net_name master_name x y
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "clock eco: $net_name is not a clock net"
    }
    if {![regexp {^sky130_fd_sc_hd__clkbuf_\d+$} $master_name]} {
      error "clock eco: $net_name would be split by a $master_name; only clock buffers split clock nets"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      }
    }
    if {[llength $driver] != 1} {
      error "clock eco: $net_name has [llength $driver] cell drivers"
    }
    set driver [lindex $driver 0]
    insert_buffer -buffer_cell $master_name -net [get_nets $net_name] -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split_net
    # the new buffer drives what the net drove, and the driver's net now
    # reaches the new buffer alone
    set inner [$driver getNet]
    set new {}
    foreach iterm [$inner getITerms] {
      if {[$iterm getInst] ne [$driver getInst]} {
        lappend new [$iterm getInst]
      }
    }
    if {[llength $new] != 1 || [[[lindex $new 0] getMaster] getName] ne $master_name} {
      error "clock eco: $net_name was not split by one new $master_name"
    }
    set buffer [lindex $new 0]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "clock eco: $net_name split by [$buffer getName] ($master_name) at $x $y"
    lappend resized $buffer
    lappend split $buffer
  }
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
