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
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
  -max_buffer_percent $max_hold_buffer_percent
detailed_placement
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
