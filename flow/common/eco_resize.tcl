# Steps of the stages that resize cells on a routed level
# (flow/common/eco_upsize.tcl, flow/common/eco_clock.tcl)

# The stage's input database, extracted, read with both corners'
# parasitics and the constraints. Extraction runs in a session of its own:
# it drops the router's patches from the database it works on
# (flow/common/eco.tcl).
proc eco_read_extracted {prefix eco_in} {
  global level build stage platform routing_layers clock_routing_layers
  if {[catch {exec env LEVEL=$level BUILD=$build STAGE=$eco_in \
        openroad -no_init -no_splash -exit flow/common/extract.tcl > $build/logs/${stage}_extract.log 2>@1} message]} {
    error "$prefix: extraction failed ($message), see $build/logs/${stage}_extract.log"
  }
  read_views
  read_db $build/$eco_in.odb
  source $platform/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
  set ::clock_tree_built 1
  read_spef -corner ss $build/${eco_in}_ss.spef
  read_spef -corner ff $build/${eco_in}_ff.spef
  read_constraints
}

# The route after the resizing. Called after global_route -start_incremental and the resizing: only the
# resized cells move, the fill goes and comes back, the wires of the nets on
# the resized cells are destroyed and routed again, and the detailed route
# runs to its end. Prints "PREFIX: N cells resized, M nets routed again" and
# "PREFIX: N router markers, M antenna violations", and returns the two
# counts.
proc eco_reroute {prefix resized} {
  global fill_cells route_end_iteration stage
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $resized $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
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
  puts "$prefix: [llength $resized] cells resized, [dict size $nets] nets routed again"

  check_placement -verbose
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement -prefix FILL_ $fill_cells
  global_connect
  check_placement
  set drc_report [report_file ${stage}_drc.rpt]
  detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  set antennas [check_antennas -report_file [report_file ${stage}_antennas.rpt]]
  puts "$prefix: $markers router markers, $antennas antenna violations"
  return [list $markers $antennas]
}
