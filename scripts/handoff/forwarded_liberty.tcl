# Hand-off Liberty of the top: its timing model (flow/common/abstract.tcl)
# with the forwarded clocks and the south and east ports related to them,
# one corner a session.
#   LEVEL=gubbio_mbf CORNER=ss IN_LIB=... OUT_LIB=... openroad -exit scripts/handoff/forwarded_liberty.tcl
#
# write_timing_model gives each forwarded clock arcs from itself alone and the
# ports timed against it none, so an integrator can time nothing against
# sample_clk0..3 or serial_clk. This script times the routed top at one
# corner, with that corner's extraction and the functional SDC, and writes:
# - on each forwarded clock's pin, an arc from ref_clk: the clock's late
#   propagated arrival at its pin (the PLL multiplies by four,
#   so the integrator creates the clock on the pin: -source ref_clk
#   -multiply_by 4);
# - on each adcK_data bit, setup and hold against sample_clkK;
# - on sample_startK and each sum bit, a clock-to-output arc from
#   sample_clkK or serial_clk: the longest path as its rise, the shortest as
#   its fall.
# Each figure counts from the clock's pin and is chosen so that the port
# budget of the interface, applied to the pin with the clock at the pin,
# gives the slack that this timing gives: an input valid from B ns after the
# edge has setup slack T - B - setup, and hold slack -hold for data that may
# change at the edge; an output with budget B has setup slack T - B - longest
# and hold slack shortest. The block's own clock uncertainty stays in the
# figures, so an integrator who adds theirs counts it twice.
source flow/common/util.tcl

foreach name {CORNER IN_LIB OUT_LIB} {
  if {![info exists ::env($name)]} {
    error "forwarded_liberty: $name not set"
  }
}
set corner $::env(CORNER)
set spefs [list ss $build/final_ss.spef tt $build/final.spef ff $build/final_ff.spef]
if {![dict exists $spefs $corner]} {
  error "forwarded_liberty: no corner $corner"
}
read_views $corner
read_db $build/final.odb
set ::clock_tree_built 1
read_spef [dict get $spefs $corner]
read_sdc $sdc
# as the timing model is written: clock ports driven ideally
foreach port {ref_clk hclk test_clk} {
  set_drive 0 [get_ports $port]
}

set period 12.5
# groups: ports, direction, forwarded clock, budget in ns (the interface's
# port budgets, which the functional SDC sets as the external delays)
set groups {}
for {set k 0} {$k < 4} {incr k} {
  lappend groups [list "adc${k}_data*" in sample_clk$k 4.4]
  lappend groups [list sample_start$k out sample_clk$k 5.6]
}
lappend groups {{sum?_data* sum_valid} out serial_clk 5.6}

# The clock's arrival at its pin, from a path through a port timed against
# it (the launch of an input's path, the capture of an output's)
proc clock_arrival {port clock min_max} {
  tee -quiet -variable report [list report_checks -through $port -path_delay $min_max -format full -digits 5]
  set lines [split $report \n]
  set index [lsearch -regexp $lines "clock $clock \\(rise edge\\)"]
  if {$index < 0} {
    error "forwarded_liberty: no $min_max path launched by $clock through [get_full_name $port]:\n$report"
  }
  if {![regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+clock network delay \(propagated\)} [lindex $lines [expr {$index + 1}]] -> delay time]} {
    error "forwarded_liberty: no propagated network delay of $clock in:\n$report"
  }
  return $delay
}

proc scalar {kind value} {
  return "        $kind\(scalar\) \{\n          values(\"[format %.5f $value]\");\n        \}\n"
}

# timing groups to add, by pin name
set added {}
set figures {}
set arrivals {}
foreach group $groups {
  lassign $group patterns direction clock budget
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "forwarded_liberty: no port matches $patterns"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
      error "forwarded_liberty: $name is not timed ($setup, $hold)"
    }
    if {$direction eq "in"} {
      set setup_time [expr {$period - $budget - $setup}]
      set hold_time [expr {-$hold}]
      set text ""
      foreach {type value} [list setup_rising $setup_time hold_rising $hold_time] {
        append text "      timing() \{\n        related_pin : \"$clock\";\n        timing_type : $type;\n"
        append text [scalar rise_constraint $value] [scalar fall_constraint $value]
        append text "      \}\n"
      }
      dict set figures $name [list $clock setup $setup_time hold $hold_time]
    } else {
      set longest [expr {$period - $budget - $setup}]
      set shortest $hold
      # One arc: two arcs from one pin of one type were merged by OpenSTA,
      # which then timed hold on the longest. A data bit may rise or fall,
      # so setup takes the larger of cell_rise and cell_fall and hold the
      # smaller: the longest goes to the rise and the shortest to the fall.
      set text "      timing() \{\n        related_pin : \"$clock\";\n        timing_type : rising_edge;\n        timing_sense : non_unate;\n"
      append text [scalar cell_rise $longest] [scalar cell_fall $shortest]
      append text [scalar rise_transition 0.1] [scalar fall_transition 0.1]
      append text "      \}\n"
      dict set figures $name [list $clock longest $longest shortest $shortest]
    }
    dict set added $name $text
    if {![dict exists $arrivals $clock]} {
      # The setup path's launch is late and its capture early, so for an
      # output the longest path reads the early arrival: take the two apart
      # by size.
      set arrival_max [clock_arrival $port $clock max]
      set arrival_min [clock_arrival $port $clock min]
      set late [expr {max($arrival_max, $arrival_min)}]
      set early [expr {min($arrival_max, $arrival_min)}]
      dict set arrivals $clock [list $late $early]
      # The rising edge is the clock's: the arc carries the late arrival, and
      # the early one is printed below for the integration notes.
      set text "      timing() \{\n        related_pin : \"ref_clk\";\n        timing_type : combinational;\n        timing_sense : positive_unate;\n"
      append text [scalar cell_rise $late] [scalar cell_fall $late]
      append text [scalar rise_transition 0.1] [scalar fall_transition 0.1]
      append text "      \}\n"
      dict set replaced $clock $text
    }
  }
}

set file [open $::env(IN_LIB)]
set liberty [read $file]
close $file

# The body of pin("NAME") up to its closing brace at the pin's indentation
proc pin_span {liberty name} {
  set start [string first "    pin(\"$name\") \{\n" $liberty]
  if {$start < 0} {
    error "forwarded_liberty: no pin $name in $::env(IN_LIB)"
  }
  if {[string first "    pin(\"$name\") \{\n" $liberty [expr {$start + 1}]] >= 0} {
    error "forwarded_liberty: pin $name twice in $::env(IN_LIB)"
  }
  set end [string first "\n    \}\n" $liberty $start]
  if {$end < 0} {
    error "forwarded_liberty: pin $name has no end in $::env(IN_LIB)"
  }
  return [list $start $end]
}

# Forwarded clocks: their own arcs (from themselves) give way to the arcs
# from ref_clk.
dict for {clock text} $replaced {
  lassign [pin_span $liberty $clock] start end
  set body [string range $liberty $start $end]
  set timing [string first "      timing() \{" $body]
  set head [expr {$timing < 0 ? $body : [string range $body 0 [expr {$timing - 1}]]}]
  set liberty [string replace $liberty $start $end "[string trimright $head \n]\n$text"]
}
# The other pins keep what they have and get their arcs before their end.
dict for {name text} $added {
  lassign [pin_span $liberty $name] start end
  set liberty [string replace $liberty $end $end "\n$text"]
}

# Every pin that this script names must now hold its arcs.
foreach name [concat [dict keys $added] [dict keys $replaced]] {
  lassign [pin_span $liberty $name] start end
  set body [string range $liberty $start $end]
  set expected [expr {[dict exists $replaced $name] || [lindex [dict get $figures $name] 1] eq "longest" ? 1 : 2}]
  if {[regexp -all {timing\(\) \{} $body] != $expected} {
    error "forwarded_liberty: pin $name holds [regexp -all {timing\(\) \{} $body] arcs, not $expected:\n$body"
  }
}

set file [open $::env(OUT_LIB) w]
puts -nonewline $file $liberty
close $file

dict for {clock pair} $arrivals {
  puts [format "forwarded_liberty %s: %s at its pin %.3f ns (late), %.3f ns (early) after ref_clk" $corner $clock {*}$pair]
}
foreach group $groups {
  lassign $group patterns direction clock budget
  set worst {}
  foreach port [get_ports $patterns] {
    set values [dict get $figures [get_full_name $port]]
    foreach {key value} [lrange $values 1 end] {
      if {![dict exists $worst $key] || ($key in {setup hold longest} && $value > [dict get $worst $key])
          || ($key eq "shortest" && $value < [dict get $worst $key])} {
        dict set worst $key $value
      }
    }
  }
  set text {}
  dict for {key value} $worst {
    lappend text "$key [format %.3f $value]"
  }
  puts "forwarded_liberty $corner: $patterns against $clock, [join $text {, }] ns"
}
puts "forwarded_liberty $corner: [dict size $added] ports and [dict size $replaced] clocks written to $::env(OUT_LIB)"
