# One repair pass of ECO 1 on a routed database (ECO_IN) into ECO_OUT, for
# the misses that eco/check_pass.tcl found in each mode at each corner
source flow/common/util.tcl
source flow/common/timing.tcl
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)

read_views
read_db $build/$eco_in.odb
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# half way from a driver to the mean of all its net's loads, in microns
proc half_way {inst net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  return [list [ord::dbu_to_microns [expr {($x + $sum_x / max($count, 1)) / 2}]] \
    [ord::dbu_to_microns [expr {($y + $sum_y / max($count, 1)) / 2}]]]
}

# the misses that the four check sessions found
set electrical_pins [dict create]
set hold_endpoints [dict create]
set setup_misses 0
foreach mode {func shift} {
  foreach corner {ss ff} {
    set file [open $build/${eco_in}_check_${mode}_$corner.txt]
    foreach line [split [read $file] "\n"] {
      switch -- [lindex $line 0] {
        electrical {
          lassign $line kind pin limit actual
          set ratio [expr {$actual / $limit}]
          if {![dict exists $electrical_pins $pin] || $ratio > [dict get $electrical_pins $pin]} {
            dict set electrical_pins $pin $ratio
          }
        }
        hold_endpoint {
          set pin [lindex $line 1]
          set slack [lindex $line 2]
          if {![dict exists $hold_endpoints $pin] || $slack < [dict get $hold_endpoints $pin]} {
            dict set hold_endpoints $pin $slack
          }
        }
        setup_endpoint {
          incr setup_misses
          puts "eco1: setup miss at [lindex $line 1], [lindex $line 2] ns, in $mode at $corner"
        }
      }
    }
    close $file
  }
}
puts "eco1: [dict size $electrical_pins] slew or capacitance pins, [dict size $hold_endpoints] hold endpoints, $setup_misses setup endpoints miss"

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
# Names as the timer gives them, without the database's escapes: the new
# registers were taken for released cells by their escaped names in the
# first starts of run 025, and got buffers where a larger drive would do.
foreach name [split [string trim [read [open $build/new_cells.txt]]] "\n"] {
  dict set new_cells [string map {\\ {}} $name] 1
}
proc is_new {name} {
  global new_cells
  set name [string map {\\ {}} $name]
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
# each net by its worst ratio of slew or load to the limit
set nets [dict create]
dict for {pin ratio} $electrical_pins {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  set name [get_full_name $net]
  if {![dict exists $nets $name] || $ratio > [dict get $nets $name]} {
    dict set nets $name $ratio
  }
}
dict for {net_name ratio} $nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    puts "eco1: $net_name has no driving pin, left"
    incr unresolved
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  # A new driver goes up one drive step for a small miss and up to three for
  # a large one; at its largest it gets a buffer half way to its loads.
  if {[is_new $inst_name]} {
    set master [get_property $inst ref_name]
    set next $master
    set steps [expr {$ratio <= 1.5 ? 1 : ($ratio <= 3.0 ? 2 : 3)}]
    for {set step 0} {$step < $steps} {incr step} {
      set larger_master [larger $next]
      if {$larger_master eq ""} break
      set next $larger_master
    }
    if {$next ne $master} {
      replace_cell $inst $next
      puts [format "eco1: %s from %s to %s, for %s at %.2f times its limit" $inst_name $master $next $net_name $ratio]
      continue
    }
    lassign [half_way $inst $net] x y
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_8 -location [list $x $y] \
      -buffer_name eco1_buffer -net_name eco1_buffer_net
    puts [format "eco1: buf_8 on %s, half way from %s at its largest" $net_name $inst_name]
    continue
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
  # A released net that misses with no new load on it (its neighbours'
  # wires changed) gets a buffer half way from its driver to its loads.
  if {![llength $loads]} {
    lassign [half_way $inst $net] x y
    insert_buffer -net $net -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
      -buffer_name eco1_buffer -net_name eco1_buffer_net
    puts [format "eco1: buf_4 on released %s, half way from its driver, at %.2f times its limit" $net_name $ratio]
    continue
  }
  # half way from the driver to the new loads, so that neither wire is long
  lassign [[sta::sta_to_db_inst $inst] getLocation] dx dy
  set x [ord::dbu_to_microns [expr {($dx + $sum_x / [llength $loads]) / 2}]]
  set y [ord::dbu_to_microns [expr {($dy + $sum_y / [llength $loads]) / 2}]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
    -buffer_name eco1_buffer -net_name eco1_buffer_net
  puts "eco1: buf_4 half way before [llength $loads] new loads of $net_name"
}

# Hold: a delay cell in front of each endpoint that misses
dict for {pin_name slack} $hold_endpoints {
  set pin [get_pins $pin_name]
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco1_hold -net_name eco1_hold_net
  puts [format "eco1: dlygate4sd3_1 before %s, hold %.3f ns" $pin_name $slack]
}
if {$setup_misses} {
  puts "eco1: setup misses, which the ECO does not repair"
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
# The level's own antenna rounds, with released cells locked
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  remove_fill
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  incr rounds
}
set markers 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "route: $markers router markers, [check_antennas] antenna violations after $rounds antenna rounds"
write_db $build/$eco_out.odb
