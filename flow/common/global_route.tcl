# Global routing, timing repair on its parasitics, antenna repair
source flow/common/util.tcl
source flow/common/timing.tcl
read_timed_stage 9_cts_repair -placement

# Lower layers keep more tracks free for pin access, which halves the
# detailed router's time on a block this dense. The adjustments are set here
# only, so that placement never sees them.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Overflow stops the flow here, before detailed routing. The congestion
# report and the database written beside the stage's show where it is.
tee -variable log [list global_route -allow_congestion -verbose -congestion_report_file [report_file congestion.rpt]]
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
  error "global route: no overflow figure in the router's report"
}
puts "global route: overflow $overflow"
if {$overflow > 0} {
  write_db $build/${stage}_overflow.odb
  error "global route: overflow $overflow, see [report_file congestion.rpt]"
}

# repair on the routes' parasitics
estimate_parasitics -global_routing
report_corners "global route"
global_route -start_incremental
# A level's antenna step (flow/LEVEL/antenna_buffers.tcl) may buffer macro
# pins here, ahead of the repair, which then times the buffers; they are
# held as placed (dont_touch) through it.
if {[file exists flow/$level/antenna_buffers.tcl]} {
  source flow/$level/antenna_buffers.tcl
}
set pin_buffers {}
if {[info procs pin_antenna_buffers] ne {}} {
  # insert_buffer legalizes each buffer's place and needs the legalizer set
  # up: without this first pass it stopped with signal 8 in pointOffMacro
  detailed_placement
  set pin_buffers [pin_antenna_buffers sky130_fd_sc_hd__buf_4]
  detailed_placement
  antenna_buffers_report $pin_buffers
  foreach entry $pin_buffers {
    [[ord::get_db_block] findInst [lindex $entry 0]] setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
detailed_placement
foreach entry $pin_buffers {
  [[ord::get_db_block] findInst [lindex $entry 0]] setDoNotTouch 0
}
global_route -end_incremental -congestion_report_file [report_file congestion_repair.rpt]

# Antennas
# Nets into the SRAM are held to the antenna gate area that its run-time LEF
# copy adds. The margin leaves room for the detailed router's own wiring.
# A level may leave them to the detailed route's rounds (antenna_at_global_route 0).
if {![info exists antenna_at_global_route] || $antenna_at_global_route} {
  repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
  global_route -start_incremental
  detailed_placement
  # The diodes' rerouting may leave a little congestion (GRT-0116 on the top
  # of run 017, after a first pass with no overflow), which the detailed
  # router resolves; it is reported here, and the detailed route's DRC
  # decides.
  tee -variable log [list global_route -end_incremental -allow_congestion \
    -congestion_report_file [report_file congestion_antenna.rpt]]
  puts "global route: after antenna repair, [expr {[regexp {GRT-0115} $log] ? {congestion left} : {no congestion}}]"
}
# Nets that the router takes the long way leave the repair above with slew
# and capacitance misses: at the top, congestion where the channels between
# the slices open into the band under the zone SRAM sent 55 nets around
# slice 3 through the south strip, up to 1.6 mm past their pins (fetch_addr[5]
# read 0.61 pF and 2.48 ns here), and repair, which places its buffers on the
# pins' Steiner trees, left them. The ECO then buffered them on the routed
# database, and its route did not settle in two hours (run 020). A level may
# buffer them here by hand, on the routes' parasitics, as the ECO does
# (flow/common/eco_buffers.tcl), so that the detailed route takes them with
# every other net: route_buffer_rounds rounds, with route_buffer_cells
# {buffer clock_buffer}, and macro outputs checked with route_macro_margin
# percent (eco_macro_outputs) in place of the ECO's.
if {[info exists route_buffer_rounds]} {
  source flow/common/eco_buffers.tcl
  if {[info exists eco_macro_outputs] && [info exists route_macro_margin]} {
    set eco_macro_outputs [lreplace $eco_macro_outputs 2 2 $route_macro_margin]
  }
  for {set round 1} {$round <= $route_buffer_rounds} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    set count [eco_buffer_misses {*}$route_buffer_cells route_buffer 1]
    if {$count > 0} {
      detailed_placement
    }
    tee -variable log [list global_route -end_incremental -allow_congestion \
      -congestion_report_file [report_file congestion_buffers$round.rpt]]
    puts "global route: buffer round $round, $count buffers by hand, [expr {[regexp {GRT-0115} $log] ? {congestion left} : {no congestion}}]"
    if {$count == 0} {
      break
    }
  }
}
# A level's own step on the pins that the antenna repair leaves over its
# margin, from flow/LEVEL/antenna_buffers.tcl
if {[info procs antenna_buffer_step] ne {}} {
  antenna_buffer_step sky130_fd_sc_hd__buf_4
}
check_placement -verbose
check_antennas -report_file [report_file global_route_antennas.rpt]

estimate_parasitics -global_routing
report_corners "global route repaired"
report_checks -path_delay max -scenes ss -group_path_count 5 -format end
report_checks -path_delay min -scenes ff -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing starts only with setup nearly met on the repaired global
# routes: the ECO's setup repair cannot close a path that misses here (run
# 018a: -0.624 ns at global route, -0.552 ns in sign-off). A level may set
# route_setup_limit, in ns; else it is zero.
set limit [expr {[info exists route_setup_limit] ? $route_setup_limit : 0.0}]
set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {$wns < $limit} {
  write_db $build/${stage}_setup.odb
  error [format "global route: worst setup slack %.3f ns at ss, under %.3f ns; see the paths above and %s" \
    $wns $limit $build/${stage}_setup.odb]
}
puts [format "global route: worst setup slack %.3f ns at ss, limit %.3f ns" $wns $limit]

save_stage
