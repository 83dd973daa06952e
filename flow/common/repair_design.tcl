# Slew, capacitance and fanout repair on the placed design
source flow/common/util.tcl
read_stage 5_scan_stitch

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# Macro input buffers (macro_pin_buffers: instance, pin patterns, cell)
# A buffer right outside each listed pin gives the pin a short net of its
# own, so the long net ends on a cell's gate rather than on the macro's pin.
if {[info exists macro_pin_buffers]} {
  lassign $macro_pin_buffers macro_name pin_patterns pin_buffer
  set macro [[ord::get_db_block] findInst $macro_name]
  set macro_box [$macro getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set match 0
    foreach pattern $pin_patterns {
      if {[string match $pattern $pin]} {
        set match 1
      }
    }
    if {!$match} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # out of the nearest edge, past the macro's halo
    set out [expr {8 * $dbu}]
    set gaps [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}] \
      [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$macro_box xMin] - $out}] }
      1 { set x [expr {[$macro_box xMax] + $out}] }
      2 { set y [expr {[$macro_box yMin] - $out}] }
      3 { set y [expr {[$macro_box yMax] + $out}] }
    }
    set load_pin {}
    foreach candidate [get_pins -of_objects [get_cells [$macro getName]]] {
      if {[get_full_name $candidate] eq [$iterm getName /]} {
        set load_pin $candidate
      }
    }
    if {$load_pin eq {}} {
      error "repair: no timing pin for [$iterm getName /]"
    }
    insert_buffer -buffer_cell $pin_buffer -load_pins $load_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [string map {[ _ ] {}} $pin]_pin_buffer -net_name [string map {[ _ ] {}} $pin]_pin_net
    incr buffered
  }
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_pin_buffer* [$inst getName]]} {
      incr placed
    }
  }
  if {$placed != $buffered} {
    error "repair: $buffered pins to buffer at $macro_name, $placed buffers in the database"
  }
  puts "repair: $buffered buffers at $macro_name's input pins"
  detailed_placement
  estimate_parasitics -placement
}

buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

report_worst_slack -max
save_stage
