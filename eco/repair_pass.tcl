# One repair pass of ECO 1 on a routed database (ECO_IN, with its extracted
# ECO_IN_ss.spef and ECO_IN_ff.spef) into ECO_OUT. A pass that finds no miss
# says so and changes nothing.
source flow/common/util.tcl
source flow/common/timing.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

read_views
read_db $build/$eco_in.odb
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set ::clock_tree_built 1
read_spef -corner ss $build/${eco_in}_ss.spef
read_spef -corner ff $build/${eco_in}_ff.spef
read_constraints
report_corners "routed, extracted"

# Misses on the extracted level, at no margin
set setup [worst_slack -max]
set hold [worst_slack -min]
tee -quiet -variable violators {report_check_types -max_slew -max_capacitance -violators}
set electrical [regexp -all -line {\(VIOLATED\)} $violators]
puts [format "eco1: worst setup %.3f ns, worst hold %.3f ns, %d slew or capacitance misses" $setup $hold $electrical]
if {$setup >= 0.0 && $hold >= 0.0 && $electrical == 0} {
  puts "eco1: no miss"
  exit
}
puts $violators

proc remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
remove_fill

global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Released cells stay as they are: only new cells are resized, and buffers
# go on the nets. A released net that misses because new loads joined it
# gets a buffer in front of those loads.
set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set new_cells [dict create]
foreach name [split [string trim [read [open $build/new_cells.txt]]] "\n"] {
  dict set new_cells $name 1
}
proc is_new {name} {
  global new_cells
  return [expr {[dict exists $new_cells $name] || [string match eco1_* $name]}]
}

# the next drive strength of a cell's own family
proc larger {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach next {1 2 4 8 12 16} {
    if {$next > $size && [get_lib_cells -quiet */${family}_$next] ne ""} {
      return ${family}_$next
    }
  }
  return ""
}

set unresolved 0
set nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
    lappend nets [get_full_name $net]
  }
}
foreach net_name $nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco1: $net_name has no driving pin, left"
    incr unresolved
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  if {[is_new $inst_name]} {
    set master [get_property $inst ref_name]
    set next [larger $master]
    if {$next ne ""} {
      replace_cell $inst $next
      puts "eco1: $inst_name from $master to $next, for $net_name"
      continue
    }
  }
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    if {[is_new [get_full_name $load]] && ![string match ANTENNA* [get_full_name $load]]} {
      lappend loads $pin
      lassign [[sta::sta_to_db_inst $load] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $loads] || [is_new $inst_name]} {
    puts "eco1: $net_name misses with no new load to part from it, left"
    incr unresolved
    continue
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name eco1_buffer -net_name eco1_buffer_net
  puts "eco1: buf_4 before [llength $loads] new loads of $net_name"
}

# Hold: a delay cell in front of each endpoint that misses
if {$hold < 0.0} {
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco1_hold -net_name eco1_hold_net
    puts [format "eco1: dlygate4sd3_1 before %s, hold %.3f ns" [get_full_name $pin] $slack]
  }
}
if {$setup < 0.0} {
  puts [format "eco1: setup %.3f ns, which the ECO does not repair" $setup]
  incr unresolved
}
if {$unresolved} {
  puts "eco1: $unresolved misses left unrepaired"
}

# Changed cells: new buffers and resized new cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] || [dict get $released $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [lsearch -exact $changed $inst] < 0
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco1: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement
set drc_report [report_file ${eco_out}_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers router markers, [check_antennas] antenna violations"
write_db $build/$eco_out.odb
