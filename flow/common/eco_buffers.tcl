# Buffers by hand for the slew and capacitance misses that repair_design
# leaves on the extracted wires. It reads the wires through its own estimates
# (EST-0027) and passed over the far end of a 440 um scan net with 20 antenna
# diodes (0.796 ns at ss) and an SRAM output at 29.19 fF against 27.56 fF
# (run 014). A net whose driver is over its limit, or whose capacitance is,
# gets a buffer beside the driver; one whose loads alone are over the slew
# limit gets a buffer half way between its driver and their centre.

# Pins over a limit in report_check_types, by name, for one check
proc eco_violators {check} {
  tee -quiet -variable report [list report_check_types $check -violators -digits 4]
  set names {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-[\d.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      lappend names $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed line in the $check report: $line"
    }
  }
  return [lsort -unique $names]
}

# The pin or port that a report names, with or without escaped brackets
proc eco_pin {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set pin [get_pins -quiet $form]
    if {$pin ne ""} {
      return $pin
    }
  }
  if {[get_ports -quiet $name] ne ""} {
    return ""
  }
  error "eco: no pin or port named $name"
}

proc eco_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "eco: no placed pin for [get_full_name $pin]"
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    error "eco: no location for [get_full_name $pin]"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Inserts the buffers and returns how many went in.
# prefix names the new buffers; with skip_clocks set, clock nets are named
# and left alone (before the detailed route, the clock tree's own nets are
# the tree's business: two buffers on top register leaves moved their
# clocks and left -1.719 ns of hold at ss, a trial of the global route's
# rounds on run 020).
proc eco_buffer_misses {buffer_cell clock_buffer_cell {prefix eco_buffer} {skip_clocks 0}} {
  # net name -> "driver" or "loads"
  set nets {}
  set drivers {}
  foreach {check} {-max_capacitance -max_slew} {
    foreach name [eco_violators $check] {
      set pin [eco_pin $name]
      if {$pin eq ""} {
        puts "eco: port $name is over its $check limit, left to the level above"
        continue
      }
      set net [get_nets -of_objects $pin]
      set key [get_full_name $net]
      set is_driver [expr {[get_property $pin direction] eq "output"}]
      if {$check eq "-max_capacitance" || $is_driver} {
        dict set nets $key driver
      } elseif {![dict exists $nets $key]} {
        dict set nets $key loads
      }
    }
  }
  # Macro outputs near their capacitance limit (eco_macro_outputs: instance,
  # limit in pF, margin in percent). The violators list leaves them out: on
  # run 017h's fifth pass it named nothing while the report of the worst pin
  # gave u_zone_ram/u_macro/dout0[26] at 0.0284 pF against the SRAM bus's
  # 0.02756 pF, and sign-off failed it (28.37 fF at ss).
  if {[info exists ::eco_macro_outputs]} {
    lassign $::eco_macro_outputs macro_name limit margin
    set bound [expr {$limit * (1.0 - $margin / 100.0)}]
    set macro [[ord::get_db_block] findInst $macro_name]
    if {$macro eq "NULL"} {
      error "eco: no macro $macro_name"
    }
    set checked 0
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      # The net by its timing name, as the violators above are named: the
      # database's name escapes the brackets, and zone_load_rdata[10] went
      # into the list twice and got two buffers in a row (run 020, the top's
      # first ECO pass).
      set key [get_full_name [get_nets -of_objects [eco_pin [$iterm getName /]]]]
      tee -quiet -variable report [list report_net -digits 5 $key]
      if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $report -> low high]} {
        error "eco: no total capacitance for net $key in: $report"
      }
      if {$high eq ""} {
        set high $low
      }
      incr checked
      if {$high > $bound} {
        puts [format "eco: %s drives %.4f pF, over %.4f pF (%s%% under its limit)" [$iterm getName /] $high $bound $margin]
        dict set nets $key driver
      }
    }
    if {$checked == 0} {
      error "eco: no connected output of $macro_name checked"
    }
    puts "eco: $checked outputs of $macro_name checked against [format %.4f $bound] pF"
  }
  set count 0
  dict for {key where} $nets {
    set net [get_nets $key]
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      puts "eco: net $key has no driving cell pin or no load, not buffered"
      continue
    }
    # The top's forwarded clock chains are held as built (dont_touch), since
    # their delays are set against the ports' budgets; the resizer refuses to
    # buffer their nets (RSZ-3003 stopped the top's first pass of run 019b on
    # u_serial_clk_0_net, 2.50 ns at u_serial_clk_1/A). Such a miss is named
    # here and left to sign-off to judge.
    set held {}
    foreach pin [concat [list $driver] $loads] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [$inst isDoNotTouch]} {
        lappend held [$inst getName]
      }
    }
    if {[llength $held]} {
      puts "eco: net $key joins cells held as built ([join $held {, }]), not buffered"
      continue
    }
    lassign [eco_location $driver] x y
    if {$where eq "loads"} {
      set sx 0.0
      set sy 0.0
      foreach pin $loads {
        lassign [eco_location $pin] lx ly
        set sx [expr {$sx + $lx}]
        set sy [expr {$sy + $ly}]
      }
      set x [expr {($x + $sx / [llength $loads]) / 2.0}]
      set y [expr {($y + $sy / [llength $loads]) / 2.0}]
    }
    # A clock net gets a clock buffer (the hclk mux's output, run 014).
    set cell $buffer_cell
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      if {$skip_clocks} {
        puts "eco: clock net $key is over a limit, left to the tree"
        continue
      }
      set cell $clock_buffer_cell
    }
    insert_buffer -net $net -buffer_cell $cell -location [list $x $y] \
      -buffer_name $prefix -net_name ${prefix}_net
    puts [format "eco: %s on %s at (%.1f, %.1f), beside its %s" $cell $key $x $y \
      [expr {$where eq "driver" ? "driver" : "driver and loads, half way"}]]
    incr count
  }
  return $count
}
