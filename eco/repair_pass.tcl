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

# Released cells stay as they are: only new cells are resized, and buffers
# go on the nets.
set block [ord::get_db_block]
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set new_cells [split [string trim [read [open $build/new_cells.txt]]] "\n"]
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $new_cells [$inst getName]] < 0 && [[$inst getMaster] getType] eq "CORE"} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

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
if {$electrical} {
  repair_design
}
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.0 -max_utilization $max_utilization
}
if {$hold < 0.0} {
  repair_timing -hold -hold_margin 0.0 -max_utilization $max_utilization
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
