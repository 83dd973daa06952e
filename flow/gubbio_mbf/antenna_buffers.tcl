# Antenna buffers (gubbio_mbf), sourced by flow/common/global_route.tcl
# at its start and by flow/common/eco_pass.tcl
#
# The slice's abstract gives each input pin an antenna gate area of
# 0.06 um2 (flow/common/abstract.tcl) and no output pin a diffusion area, so
# that a long top net that ends on a slice input may carry only some 15 um
# of one metal without a diode and some 100 um with one, and a net that a
# slice output drives has no diffusion of its own. The router's jumpers and
# diodes and buffers only at pins found over the limit left 15 nets over it
# after the detailed route and each ECO pass's route put others over it
# again (run 031).
#
# Two steps here. First, before the repair on the global routes
# (pin_antenna_buffers), every signal pin of each slice, bar the clock and
# the ADC inputs, gets a buffer of its own beside it, outside the slice's
# nearest edge: the long top net then ends on the buffer's gate (0.2475 um2,
# four times the pin's) or starts at its diffusion, and the slice pin keeps
# a net of a few um. The ADC inputs' nets run straight up from the south
# ports' buffers to the pins above them. Second, after the antenna repair
# and the slew buffer rounds (antenna_buffer_step), each pin still over the
# repair's margin gets a buffer beside it, outside a macro's nearest edge or
# at a cell's place, and the antenna repair runs again, three rounds at
# most.

# masters whose pins get buffers before the repair, and pins left out
set pin_buffer_masters {mbf_slice}
set pin_buffer_skip {clk adc_data*}

# A point outside the nearest edge of a macro, past its halo, for a pin at
# x y (dbu): {x y}
proc outside_macro {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_box [$inst getBBox]
  set out [expr {8 * $dbu}]
  set gaps [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}] \
    [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$macro_box xMin] - $out}] }
    1 { set x [expr {[$macro_box xMax] + $out}] }
    2 { set y [expr {[$macro_box yMin] - $out}] }
    3 { set y [expr {[$macro_box yMax] + $out}] }
  }
  return [list $x $y]
}

# The timing pin of a database pin
proc timing_pin {iterm} {
  set name [$iterm getName /]
  foreach candidate [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
    if {[get_full_name $candidate] eq $name} {
      return $candidate
    }
  }
  error "antenna buffers: no timing pin $name"
}

# A buffer beside each signal pin of the pin_buffer_masters' instances, bar
# pin_buffer_skip, on nets with a driver and a load besides the pin; returns
# {buffer pin x y} for each, x and y where it was put (um)
proc pin_antenna_buffers {buffer_cell} {
  global pin_buffer_masters pin_buffer_skip
  set block [ord::get_db_block]
  set buffers {}
  set inputs 0
  set outputs 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $pin_buffer_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
      set pin [[$iterm getMTerm] getName]
      set skip 0
      foreach pattern $pin_buffer_skip {
        if {[string match $pattern $pin]} {
          set skip 1
        }
      }
      if {$skip} continue
      set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$others < 1} continue
      set box [$iterm getBBox]
      lassign [outside_macro $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set name [$iterm getName /]
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $buffer_cell -load_pins [timing_pin $iterm] -location $location \
          -buffer_name pin_antenna_buffer -net_name pin_antenna_net
        set new {}
        foreach net_iterm [[$iterm getNet] getITerms] {
          if {[$net_iterm isOutputSignal]} {
            lappend new [$net_iterm getInst]
          }
        }
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [timing_pin $iterm]] \
          -location $location -buffer_name pin_antenna_buffer -net_name pin_antenna_net
        set new {}
        foreach net_iterm [[$iterm getNet] getITerms] {
          if {[$net_iterm getInst] ne $inst} {
            lappend new [$net_iterm getInst]
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set new {}
        }
        incr outputs
      } else {
        continue
      }
      if {[llength $new] != 1 || [[[lindex $new 0] getMaster] getName] ne $buffer_cell} {
        error "antenna buffers: $name is not joined to one new $buffer_cell alone"
      }
      lappend buffers [list [[lindex $new 0] getName] $name {*}$location]
    }
  }
  if {![llength $buffers]} {
    error "antenna buffers: no pin of $pin_buffer_masters buffered"
  }
  puts "antenna buffers: [llength $buffers] buffers at the pins of $pin_buffer_masters, $inputs at inputs and $outputs at outputs"
  return $buffers
}

# Pins of a verbose check_antennas report with a ratio over the given
# fraction of its limit on some layer: {pin ...}, each once
proc antenna_pins_over {file fraction} {
  set pins {}
  set pin {}
  set partial {}
  set read 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:} $line]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s+Partial area ratio:\s+([-\d.]+)} $line -> value]} {
      set partial $value
    } elseif {[regexp {^\s+Required ratio:\s+([-\d.]+)\s+\((Gate|Side) area\)} $line -> limit]} {
      if {$partial eq {} || $pin eq {}} {
        close $handle
        error "antenna buffers: a limit without a pin or a ratio in $file"
      }
      incr read
      if {$limit > 0 && $partial > $fraction * $limit && $pin ni $pins} {
        lappend pins $pin
      }
      set partial {}
    }
  }
  close $handle
  if {$read == 0} {
    error "antenna buffers: no ratio read from $file"
  }
  return $pins
}

# Buffers go in on the pins that a check of the global routes finds over
# the fraction of their limit; returns {buffer pin x y} for each, x and y
# where it was put (um)
proc antenna_buffers {buffer_cell fraction round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [report_file antenna_buffers$round.rpt]
  set count [check_antennas -verbose -report_file $file]
  set pins [antenna_pins_over $file $fraction]
  if {$count > 0 && [llength $pins] == 0} {
    error "antenna buffers: $count violations and no pin over the limit read from $file"
  }
  set buffers {}
  set left {}
  foreach name $pins {
    # the report escapes the brackets of some names
    set plain [string map {\\ {}} $name]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $plain]
    }
    if {$iterm eq "NULL"} {
      error "antenna buffers: no pin $name in the database"
    }
    # Clock nets stay as the tree built them, and a buffer's own input would
    # only end the same long net on the same gate again: both are left to
    # the diodes.
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *antenna_buffer* [[$iterm getInst] getName]]} {
      lappend left $plain
      continue
    }
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      lassign [outside_macro $inst $x $y] x y
    }
    set load_pin {}
    foreach form [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
      set load_pin [get_pins -quiet $form]
      if {[llength $load_pin] == 1} break
    }
    if {[llength $load_pin] != 1} {
      error "antenna buffers: no timing pin $name"
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $load_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name antenna_buffer -net_name antenna_net
    set driver {}
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal]} {
        lappend driver [$net_iterm getInst]
      }
    }
    if {[llength $driver] != 1 || [[[lindex $driver 0] getMaster] getName] ne $buffer_cell} {
      error "antenna buffers: $name is not driven by one new $buffer_cell"
    }
    lappend buffers [list [[lindex $driver 0] getName] $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts "antenna buffers: round $round, $count violations, [llength $pins] pins over [expr {round($fraction * 100)}]% of their limit, [llength $buffers] buffered, [llength $left] left to the diodes ($left)"
  return $buffers
}

# How far legalization moved each buffer from where it was put
proc antenna_buffers_report {buffers} {
  set block [ord::get_db_block]
  set worst 0.0
  foreach entry $buffers {
    lassign $entry name pin x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "antenna buffers: $name is not in the database"
    }
    lassign [$inst getLocation] ix iy
    set moved [expr {abs([ord::dbu_to_microns $ix] - $x) + abs([ord::dbu_to_microns $iy] - $y)}]
    set worst [expr {max($worst, $moved)}]
    puts [format "antenna buffers: %s on %s, moved %.1f um by legalization" $name $pin $moved]
  }
  puts [format "antenna buffers: %d buffers, the furthest moved %.1f um" [llength $buffers] $worst]
}

# The step itself, with the stage's antenna repair settings: the fraction
# is the repair's own target (antenna_margin)
proc antenna_buffer_step {buffer_cell} {
  global antenna_diode antenna_margin
  set fraction [expr {1.0 - $antenna_margin / 100.0}]
  for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set buffers [antenna_buffers $buffer_cell $fraction $round]
    if {[llength $buffers] == 0} {
      global_route -end_incremental
      break
    }
    detailed_placement
    antenna_buffers_report $buffers
    global_route -end_incremental -allow_congestion
    repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_margin
    global_route -start_incremental
    detailed_placement
    tee -variable log [list global_route -end_incremental -allow_congestion \
      -congestion_report_file [report_file congestion_antenna_buffers$round.rpt]]
    puts "antenna buffers: round $round, after the antenna repair, [expr {[regexp {GRT-0115} $log] ? {congestion left} : {no congestion}}]"
  }
}
