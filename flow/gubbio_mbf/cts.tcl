# Top clock tree: core clock trunk, tree builder below the taps, balancing to the slices
read_stage 7_detail_place

set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets and clock pins behind a net, through buffers, delay cells and clock
# gates: {nets sinks}
proc clock_tree {net} {
  set sinks {}
  set tree_nets {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree_nets $net
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$} $master]
          || ([regexp {__s?dlclkp_\d+$} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend sinks $iterm
      }
    }
  }
  list $tree_nets $sinks
}

proc tree_sinks {net} {
  lindex [clock_tree $net] 1
}

# Points at the given distances along a path of corners, all in dbu
proc points_along {path distances} {
  set points {}
  foreach distance $distances {
    set left $distance
    set point [lindex $path end]
    for {set k 1} {$k < [llength $path]} {incr k} {
      lassign [lindex $path [expr {$k - 1}]] x0 y0
      lassign [lindex $path $k] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $length} {
        set share [expr {$length ? double($left) / $length : 0.0}]
        set point [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
        break
      }
      set left [expr {$left - $length}]
    }
    lappend points $point
  }
  return $points
}

proc path_length {path} {
  set length 0
  for {set k 1} {$k < [llength $path]} {incr k} {
    lassign [lindex $path [expr {$k - 1}]] x0 y0
    lassign [lindex $path $k] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# A chain of buffers from a net through the given points. Returns the last
# net and adds the buffers to the trunk list.
set trunk_cells {}
proc buffer_chain {net points prefix} {
  global block trunk_buffer trunk_cells
  set master [[ord::get_db] findMaster $trunk_buffer]
  set index 0
  foreach point $points {
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [lindex $point 1]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend trunk_cells $inst
    incr index
  }
  return $net
}

# Slice insertion
# The rise of the min and the max clock tree path of a slice view. A Tcl
# regular expression takes its greed from its first quantifier, so a
# non-greedy '.*?' between the two arcs matched greedily: one match spanned
# both and gave the max alone (2.435 ns in place of the mean 2.258 ns at ss),
# and the top's sinks were balanced 0.18 ns after the slices' mean, which the
# own clock report read as 0.361 ns of the top share (run 017h).
proc slice_tree_arcs {text} {
  set tree_arcs [regexp -all -inline {timing_type\s*:\s*(?:min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $text]
  set values [lmap {- value} $tree_arcs {set value}]
  if {[llength $values] ni {0 2}} {
    error "cts: [llength $values] clock tree arcs in a slice view, expected a min and a max"
  }
  return $values
}
# The clock tree arcs of the slice view give the delay from its clock pin to
# its registers, the mean of the shortest and the longest rise.
set slice_lib $build/macros/$slice_cell.lib
set file [open $slice_lib]
set text [read $file]
close $file
set arc_values [slice_tree_arcs $text]
if {[llength $arc_values] && [tcl::mathfunc::max {*}$arc_values] > 0} {
  set insertion [expr {([tcl::mathfunc::min {*}$arc_values] + [tcl::mathfunc::max {*}$arc_values]) / 2.0}]
  puts [format "cts: slice insertion %.3f ns, from the clock tree arcs of %s" $insertion $slice_lib]
} else {
  set insertion $slice_insertion
  puts [format "cts: slice insertion %.3f ns, the setting (no clock tree arcs in %s)" $insertion $slice_lib]
}

# Sinks of the core clock
set mux [$block findInst $core_clock_mux]
if {$mux eq "NULL"} {
  error "cts: no $core_clock_mux"
}
set core_net [[output_of $mux] getNet]
set slice_pins {}
set top_pins {}
set forward_pins {}
set forward_names [concat [dict values $sample_clock_gates] [list $serial_clock_gate]]
foreach iterm [input_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_cell} {
    lappend slice_pins [list {*}[pin_point $iterm] $iterm]
  } elseif {[string map {\\ {}} [[$iterm getInst] getName]] in $forward_names} {
    dict set forward_pins [string map {\\ {}} [[$iterm getInst] getName]] $iterm
  } else {
    lappend top_pins $iterm
  }
}
if {[dict size $forward_pins] != [llength $forward_names]} {
  error "cts: [dict size $forward_pins] of [llength $forward_names] forwarded clock gates on [$core_net getName]"
}
if {[llength $slice_pins] != 4} {
  error "cts: [$core_net getName] reaches [llength $slice_pins] slice clock pins, not 4"
}
foreach iterm [input_loads $core_net] {
  $iterm disconnect
}

# Trunk
# Each pair of slices faces its clock pins across a channel. The trunk runs
# east from the mux at its own height to the middle of the two channels, down
# to the legs just above the slice row, and each leg runs to its channel and
# down to the pins, so all four pins see the same wire and buffers.
set slice_pins [lsort -integer -index 0 $slice_pins]
set channels {}
foreach {west east} $slice_pins {
  lassign $west west_x west_y
  lassign $east east_x east_y
  if {abs($west_y - $east_y) > $dbu} {
    error "cts: slice clock pins of a pair at different heights"
  }
  lappend channels [list [expr {($west_x + $east_x) / 2}] $west_y [lindex $west 2] [lindex $east 2]]
}
set split_x [expr {([lindex $channels 0 0] + [lindex $channels 1 0]) / 2}]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set leg_y [expr {$slice_top + round($trunk_leg_height * $dbu)}]
lassign [pin_point [output_of $mux]] mux_x mux_y
set spacing [expr {round($trunk_spacing * $dbu)}]

set common [list [list $mux_x $mux_y] [list $split_x $mux_y] [list $split_x $leg_y]]
set length [path_length $common]
set count [expr {max(1, round(double($length) / $spacing))}]
set distances [list [expr {10 * $dbu}]]
for {set k 1} {$k < $count} {incr k} {
  lappend distances [expr {$length * $k / $count}]
}
set split_net [buffer_chain $core_net [points_along $common $distances] clock_trunk]

set leg_buffers {}
set index 0
foreach channel $channels {
  lassign $channel channel_x pin_y west_pin east_pin
  set leg [list [list $split_x $leg_y] [list $channel_x $leg_y] [list $channel_x $pin_y]]
  set length [path_length $leg]
  set count [expr {max(1, round(double($length) / $spacing))}]
  set distances {}
  for {set k 0} {$k <= $count} {incr k} {
    lappend distances [expr {$length * $k / $count}]
  }
  set net [buffer_chain $split_net [points_along $leg $distances] clock_leg$index]
  $west_pin connect $net
  $east_pin connect $net
  lappend leg_buffers $count
  incr index
}
puts [format "cts: trunk of %d buffers, the split at x %.2f um, legs of %s at y %.2f um" \
  [llength $trunk_cells] [ord::dbu_to_microns $split_x] [join [lmap count $leg_buffers {expr {$count + 1}}] " and "] \
  [ord::dbu_to_microns $leg_y]]

# Tap for the top's registers and the zone SRAM
# Its root sits at the split beside the legs' first buffers, and the tree
# builder gets only the tap's net.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set tap_root [odb::dbInst_create $block $root_master clock_tap]
$tap_root setLocation [expr {$split_x - [$root_master getWidth] / 2}] [expr {$leg_y + 5 * $dbu}]
$tap_root setPlacementStatus PLACED
[$tap_root findITerm A] connect $split_net
set tap_net [odb::dbNet_create $block clock_tap]
$tap_net setSigType CLOCK
[$tap_root findITerm X] connect $tap_net
foreach iterm $top_pins {
  $iterm connect $tap_net
}
puts "cts: [llength $top_pins] top sinks on clock_tap"

# Forwarded clocks
# Each ADC group's gate hangs on the leg that clocks its slice, at the foot
# of the leg beside the slice's clock pin, and the serializer's on the
# trunk's end at the split, ahead of the tap that clocks out_stage. From each
# gate a chain of trunk buffers runs to its port; whatever buffers the port
# already had are taken out first.
proc port_of {net} {
  set seen 0
  while {$seen < 20} {
    foreach bterm [$net getBTerms] {
      return [list $bterm $net]
    }
    set loads [input_loads $net]
    if {[llength $loads] != 1 || ![regexp {__(clkbuf|buf)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "cts: [$net getName] does not lead to a port through buffers"
    }
    set inst [[lindex $loads 0] getInst]
    set net [[output_of $inst] getNet]
    incr seen
  }
  error "cts: no port within 20 buffers"
}
proc strip_to_port {gate} {
  global block
  set output [output_of $gate]
  set net [$output getNet]
  lassign [port_of $net] bterm port_net
  while {[$net getId] != [$port_net getId]} {
    set load [lindex [input_loads $net] 0]
    set inst [$load getInst]
    set next [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    if {[$net getId] != [[$output getNet] getId]} {
      odb::dbNet_destroy $net
    }
    set net $next
  }
  # the port's net now hangs off nothing: give it to the gate
  set gate_net [$output getNet]
  $output disconnect
  if {$gate_net ne "NULL" && [$gate_net getId] != [$port_net getId]} {
    odb::dbNet_destroy $gate_net
  }
  return $bterm
}
proc port_point {bterm} {
  global block dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 3 * $dbu), [$core xMax] - 3 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 3 * $dbu), [$core yMax] - 3 * $dbu)}]
  list $x $y
}
set forward_chains {}
# A forwarded clock's chain has a buffer every 300 um, not every trunk
# spacing: the serial clock's chain ran its 900 um from the split to its
# second buffer along the channel between the slices and the zone SRAM, beside
# the long nets there, and its routed net read 0.70 pF and 2.50 ns of slew at
# u_serial_clk_1/A (run 019b), where a trunk leg of 800 um reads 0.19 pF.
set forward_spacing [expr {round(300 * $dbu)}]
proc forward_chain {gate_name tree_net gate_point prefix} {
  global block forward_pins forward_spacing dbu forward_chains
  set gate [$block findInst $gate_name]
  $gate setLocation [expr {[lindex $gate_point 0] - [[$gate getMaster] getWidth] / 2}] [lindex $gate_point 1]
  $gate setPlacementStatus PLACED
  [dict get $forward_pins $gate_name] connect $tree_net
  set bterm [strip_to_port $gate]
  set port_net [$bterm getNet]
  lassign [port_point $bterm] port_x port_y
  lassign $gate_point gate_x gate_y
  set path [list [list $gate_x $gate_y] [list $port_x $gate_y] [list $port_x $port_y]]
  if {abs($port_x - $gate_x) < abs($port_y - $gate_y)} {
    set path [list [list $gate_x $gate_y] [list $gate_x $port_y] [list $port_x $port_y]]
  }
  # a buffer beside the gate, then one every forward spacing, the last at the
  # port: the gate alone drove 900 um to the first at 0.95 ns of slew (run
  # 017, first build)
  set length [path_length $path]
  set count [expr {max(1, round(double($length) / $forward_spacing))}]
  set distances [list [expr {min(10 * $dbu, $length / 2)}]]
  for {set k 1} {$k <= $count} {incr k} {
    lappend distances [expr {$length * $k / $count}]
  }
  set gate_net [odb::dbNet_create $block ${prefix}_gated]
  $gate_net setSigType CLOCK
  [output_of $gate] connect $gate_net
  set last [buffer_chain $gate_net [points_along $path $distances] $prefix]
  # the chain's last net is the port's
  set driver [driver $last]
  $driver disconnect
  odb::dbNet_destroy $last
  $driver connect $port_net
  $port_net setSigType CLOCK
  dict set forward_chains $gate_name [list [$driver getInst] [$bterm getName]]
  puts [format "cts: %s on %s, %d buffers over %.0f um to %s" $gate_name [$tree_net getName] [llength $distances] \
    [expr {double($length) / $dbu}] [$bterm getName]]
}
foreach slice [lsort [dict keys $sample_clock_gates]] {
  set clock_pin [[$block findInst $slice] findITerm clk]
  lassign [pin_point $clock_pin] pin_x pin_y
  set leg_net [$clock_pin getNet]
  set leg_x [lindex [pin_point [driver $leg_net]] 0]
  forward_chain [dict get $sample_clock_gates $slice] $leg_net [list $leg_x [expr {$pin_y - 12 * $dbu}]] \
    [string map {_gate {}} [file dirname [dict get $sample_clock_gates $slice]]]
}
forward_chain $serial_clock_gate $split_net [list [expr {$split_x + 20 * $dbu}] [expr {$leg_y + 5 * $dbu}]] \
  [string map {_gate {}} [file dirname $serial_clock_gate]]

# hclk repeaters
# The hclk pin is on the north edge and its mux at the PLL, 1.3 mm west.
set hclk_net [[$block findBTerm $hclk_port] getNet]
set hclk_loads [input_loads $hclk_net]
set port_box [[lindex [[$block findBTerm $hclk_port] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]
lassign [pin_point [lindex $hclk_loads 0]] load_x load_y
set hclk_path [list [list $port_x $port_y] [list $port_x $load_y] [list [expr {$load_x + 20 * $dbu}] $load_y]]
set length [path_length $hclk_path]
set count [expr {max(1, round(double($length) / $spacing))}]
set distances {}
for {set k 0} {$k < $count} {incr k} {
  lappend distances [expr {$length * $k / $count}]
}
foreach iterm $hclk_loads {
  $iterm disconnect
}
set net [buffer_chain $hclk_net [points_along $hclk_path $distances] hclk_repeater]
foreach iterm $hclk_loads {
  $iterm connect $net
}
puts "cts: $count hclk repeaters"

# ref_clk buffer
# The ref_clk port fed the PLL and the reference clock mux directly, and
# sign-off's port_buffers wants a buffer between a port and logic (run 015b).
set ref_bterm [$block findBTerm $ref_clock_port]
set ref_box [[lindex [$ref_bterm getBPins] 0] getBBox]
set ref_loads [lmap iterm [input_loads [$ref_bterm getNet]] {get_pins [$iterm getName /]}]
insert_buffer -buffer_cell $port_clock_buffer -load_pins $ref_loads \
  -location [list [ord::dbu_to_microns [expr {([$ref_box xMin] + [$ref_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]]] \
  -buffer_name ${ref_clock_port}_buffer -net_name ${ref_clock_port}_buffered
puts "cts: $port_clock_buffer on $ref_clock_port before [llength $ref_loads] loads"

global_connect
detailed_placement
estimate_parasitics -placement

# Trees below the tap and the hclk and ref_clk muxes
# The tree's nets get no non-default rule (ODB-0445 in repair, GRT-0183 in
# global routing).
set tree_nets [list [$tap_net getName]]
foreach name $other_clock_muxes {
  lappend tree_nets [[[output_of [$block findInst $name]] getNet] getName]
}
# Buffers every 500 um along the tree's upper branches: on the placed top
# the latest of the top's sinks came at 4.733 ns at ss with them and 5.066
# without (run 016), so the balancing has room below the 5.10 ns target.
set tree_buffer_distance 500
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets {*}$cts_options \
  -distance_between_buffers $tree_buffer_distance
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The tree builder puts each mux's root buffer among its sinks and leaves the
# wire from the mux to it bare: at global route the hclk root's input read
# 1.41 ns at ss, 1.3 mm from its mux at the PLL (run 014). Repeaters at the
# trunk's spacing go along that wire.
foreach name $other_clock_muxes {
  set mux_output [output_of [$block findInst $name]]
  set net [$mux_output getNet]
  set loads [input_loads $net]
  if {[llength $loads] != 1} {
    puts "cts: $name drives [llength $loads] pins, no repeaters"
    continue
  }
  lassign [pin_point $mux_output] x0 y0
  lassign [pin_point [lindex $loads 0]] x1 y1
  set path [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]
  set length [path_length $path]
  set count [expr {round(double($length) / $spacing)}]
  if {$count == 0} {
    puts [format "cts: %s is %.0f um from its root buffer, no repeaters" $name [expr {double($length) / $dbu}]]
    continue
  }
  set distances {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend distances [expr {$length * $k / ($count + 1)}]
  }
  set load [lindex $loads 0]
  $load disconnect
  set prefix [file tail [file dirname $name]]_root_repeater
  $load connect [buffer_chain $net [points_along $path $distances] $prefix]
  puts [format "cts: %d repeaters from %s to its root buffer, %.0f um" $count $name [expr {double($length) / $dbu}]]
}

# Leaf split
# The tree builder does not cluster a small tree: the reference tree's first
# leaf drove 8 registers across 1,264 um, and read 286 ps at their clock pins
# at tt, against sign-off's 150 ps. It also hangs a few registers on a branch
# buffer far from each other (two on clkbuf_3_0_0_clock_tap_regs, 517 um
# apart, 239 ps). Registers on a net whose clock pins spread over more than
# leaf_max_span (half perimeter) get a leaf buffer for each group within
# leaf_group_span, at the group's centre. At 150 um, 66 nets took 213 leaf
# buffers, and the top's latest group came 0.25 ns after the core target
# (run 016, on the placed top); only the nets above are that wide.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set leaf_max_span 400
set leaf_group_span 60
# The tree builder's last branch level drove 9 to 20 leaf buffers across up
# to 1,850 um (half perimeter) and read 0.86 ns at ss on placement
# parasitics; routed, those nets read 0.93 ns against the SDC's 0.75, and
# the ECO's buffers on them (clkbuf_8, half way) took slew to 1.37 ns and
# cost core hold (run 016, first build). Such a net, with at least
# branch_min_loads loads and its driver over more than branch_max_span, gets
# a clkbuf_16 for each group of loads within branch_group_span. On the placed
# top that left 0.64 ns at ss on the worst such net (run 016).
set branch_min_loads 4
set branch_max_span 700
set branch_group_span 350
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
# Loads in groups within a span, each group behind a new buffer at its
# centre; returns the number of buffers
proc split_loads {iterms group_span cell prefix} {
  global dbu
  set left [lsort -integer -index 1 [lmap iterm $iterms {list {*}[pin_point $iterm] $iterm}]]
  set left [lsort -integer -index 0 $left]
  set count 0
  while {[llength $left]} {
    set seed [lindex $left 0]
    set group {}
    set rest {}
    foreach load $left {
      if {[span [list $seed $load]] <= $group_span * $dbu} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set left $rest
    set x [expr {round([mean [lmap load $group {lindex $load 0}]])}]
    set y [expr {round([mean [lmap load $group {lindex $load 1}]])}]
    insert_buffer -buffer_cell $cell -load_pins [lmap load $group {get_pins [[lindex $load 2] getName /]}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  return $count
}

set split_nets 0
set split_buffers 0
set branch_nets 0
set branch_buffers 0
foreach root [concat [list $tap_net] [lmap name $other_clock_muxes {[output_of [$block findInst $name]] getNet}]] {
  foreach net [lindex [clock_tree $root] 0] {
    set sinks [lmap iterm [input_loads $net] {
      set master [[[$iterm getInst] getMaster] getName]
      expr {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$|__s?dlclkp_\d+$|__diode_\d+$} $master] ? [continue] : $iterm}
    }]
    if {[llength $sinks] >= 2} {
      set net_span [span [lmap iterm $sinks {pin_point $iterm}]]
      if {$net_span > $leaf_max_span * $dbu} {
        puts [format "cts: %s drives %d clock pins over %.0f um" [$net getName] [llength $sinks] [ord::dbu_to_microns $net_span]]
        incr split_buffers [split_loads $sinks $leaf_group_span $leaf_buffer clock_leaf]
        incr split_nets
      }
    }
    set loads [lmap iterm [input_loads $net] {
      expr {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {[llength $loads] >= $branch_min_loads} {
      set net_span [span [lmap iterm [concat $loads [list [driver $net]]] {pin_point $iterm}]]
      if {$net_span > $branch_max_span * $dbu} {
        puts [format "cts: %s drives %d tree cells and clock pins over %.0f um" [$net getName] [llength $loads] [ord::dbu_to_microns $net_span]]
        incr branch_buffers [split_loads $loads $branch_group_span $clock_root_buffer clock_branch]
        incr branch_nets
      }
    }
  }
}
puts "cts: $split_nets clock nets split into $split_buffers leaves, $branch_nets into $branch_buffers branches"

# Macro clock pins
# The tree builder put the zone SRAM's two clock leaves between its pins,
# over the macro, and legalization moved them to the rows north of it: the
# leaf of clk0, at the SRAM's southwest corner, sat at (2,586, 1,391) um,
# 515 um away across the macro, and its route went round the SRAM's east
# side and read 0.84 ns at clk0, routed and extracted at ss, against 0.75
# (run 022, before this step). A buffer that drives a macro's clock pins
# alone, farther than macro_pin_reach from the nearest, is moved beside it,
# just outside the macro's halo; its input net is then the longer wire,
# driven by a tree buffer, and the long branch rule below takes it.
set macro_pin_reach 60
set macro_pin_moves 0
foreach net [lindex [clock_tree $tap_net] 0] {
  set loads [input_loads $net]
  set macro_pins [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {![llength $macro_pins] || [llength $macro_pins] != [llength $loads]} continue
  set driver [driver $net]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![regexp {__clkbuf_\d+$} [[$buffer getMaster] getName]]} continue
  lassign [pin_point $driver] dx dy
  set nearest {}
  foreach iterm $macro_pins {
    lassign [pin_point $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$nearest eq {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $x $y [$iterm getInst]]
    }
  }
  lassign $nearest distance px py macro
  if {$distance <= $macro_pin_reach * $dbu} continue
  # the point beside the pin, out of the macro across its nearest edge
  set box [$macro getBBox]
  set gap [expr {round(($macro_halo + 2.0) * $dbu)}]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set sides [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] [expr {$py - $height / 2}]] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] [expr {$py - $height / 2}]] \
    [list [expr {$py - [$box yMin]}] [expr {$px - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
    [list [expr {[$box yMax] - $py}] [expr {$px - $width / 2}] [expr {[$box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - nx ny
  $buffer setLocation $nx $ny
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s, driving %s of %s from %.0f um, moved beside it to (%.1f, %.1f) um" \
    [$buffer getName] [join [lmap iterm $macro_pins {[$iterm getMTerm] getName}] ", "] [$macro getName] \
    [ord::dbu_to_microns $distance] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny]]
  incr macro_pin_moves
}
puts "cts: $macro_pin_moves macro clock leaves moved beside their pins"
detailed_placement

# Long branch nets
# The split leaves the branch buffers of a wide net on its driver's net:
# clknet_3_6_0_clock_tap_regs drove 5 of them over 2,103 um from a clkbuf_16
# and read 0.766 ns at ss on placement parasitics, and it and
# clknet_3_1_0_clock_tap_regs were over the limit at global route; the ECO's
# buffers on them moved the top registers' clocks and cost -0.684 ns of hold
# (run 021). Each load farther than long_reach from its driver, grouped
# within branch_group_span, gets a clkbuf_16 half way between the driver and
# the group's centre, until no tree net reaches that far. The balancing
# below evens out the stage that this adds.
set long_reach 800
proc far_loads {net} {
  global dbu long_reach
  set driver [driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  lassign [pin_point $driver] dx dy
  set far {}
  foreach iterm [input_loads $net] {
    if {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [pin_point $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $long_reach * $dbu} {
      lappend far [list $x $y $iterm]
    }
  }
  return $far
}
set long_nets 0
set long_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set changes 0
  foreach root [concat [list $tap_net] [lmap name $other_clock_muxes {[output_of [$block findInst $name]] getNet}]] {
    foreach net [lindex [clock_tree $root] 0] {
      set left [lsort -integer -index 0 [far_loads $net]]
      if {![llength $left]} continue
      lassign [pin_point [driver $net]] dx dy
      puts [format "cts: %s reaches %d loads farther than %d um from its driver" [$net getName] [llength $left] $long_reach]
      incr long_nets
      while {[llength $left]} {
        set seed [lindex $left 0]
        set group {}
        set rest {}
        foreach load $left {
          if {[span [list $seed $load]] <= $branch_group_span * $dbu} {
            lappend group $load
          } else {
            lappend rest $load
          }
        }
        set left $rest
        set x [expr {round(([mean [lmap load $group {lindex $load 0}]] + $dx) / 2.0)}]
        set y [expr {round(([mean [lmap load $group {lindex $load 1}]] + $dy) / 2.0)}]
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap load $group {get_pins [[lindex $load 2] getName /]}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_long -net_name clock_long_net
        incr long_buffers
        incr changes
      }
    }
  }
  if {!$changes} break
}
if {[llength [concat {*}[lmap net [lindex [clock_tree $tap_net] 0] {far_loads $net}]]]} {
  error "cts: a tree net still reaches farther than $long_reach um after four rounds"
}
puts "cts: $long_nets long clock nets, $long_buffers buffers half way"

# Balancing
# Arrivals are taken without derates, with placement parasitics, on a legal
# placement. The slices' registers are clocked the slice insertion after
# their pins, and the top's sinks are brought to the mean of that.
unset_timing_derate
set_propagated_clock [all_clocks]

proc retime {} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Arrival of a clock's rising edge at a pin, in ns
proc clock_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  set tags {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    lappend tags [$path tag]
    if {[regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
      lappend found [$path arrival]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "cts: no propagated $clock at $pin (tags: [lrange $tags 0 5])"
  }
  expr {[tcl::mathfunc::max {*}$found] * 1e9}
}

proc arrival {iterm {corner ss}} {
  clock_arrival [$iterm getName /] core_clk $corner
}

# {driver instance {sink iterms}} for the top's sinks
proc sink_groups {} {
  global top_pins
  set groups {}
  foreach iterm $top_pins {
    dict lappend groups [[driver [$iterm getNet]] getInst] $iterm
  }
  return $groups
}

# A group's target: the zone SRAM's clock pins take their own offset
# (macro_balance_offset in the level's settings) in place of balance_offset.
proc group_target {iterms} {
  global target balance_shift macro_shift
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return [expr {$target - $balance_shift + $macro_shift}]
    }
  }
  return $target
}

proc report_clock {label} {
  global slice_pins top_pins insertion
  foreach corner {ss ff} {
    set pins [lmap pin $slice_pins {arrival [lindex $pin 2] $corner}]
    set top [lmap iterm $top_pins {arrival $iterm $corner}]
    set early [tcl::mathfunc::min {*}$pins]
    set late [tcl::mathfunc::max {*}$pins]
    puts [format "cts: %s, %s slice pins %s ns, spread %.3f ns" $label $corner \
      [join [lmap pin $pins {format %.3f $pin}] " "] [expr {$late - $early}]]
    puts [format "cts: %s, %s top sinks from %.3f to %.3f ns, mean %.3f ns, %.3f to %.3f after the slice pins' mean" \
      $label $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] \
      [expr {[tcl::mathfunc::min {*}$top] - [mean $pins]}] [expr {[tcl::mathfunc::max {*}$top] - [mean $pins]}]]
    foreach iterm $top_pins {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set time [arrival $iterm $corner]
        puts [format "cts: %s, %s %s at %.3f ns, %.3f after the slice pins' mean" $label $corner \
          [$iterm getName /] $time [expr {$time - [mean $pins]}]]
      }
    }
  }
}

retime
report_clock "as built"
# balance_offset (ns, from the level's settings) is what the routed,
# extracted tree adds to the top's sinks against the slices' beyond these
# placement estimates.
set balance_shift [expr {[info exists balance_offset] ? $balance_offset : 0.0}]
set target [expr {[mean [lmap pin $slice_pins {arrival [lindex $pin 2]}]] + $insertion + $balance_shift}]
puts [format "cts: target %.3f ns at ss, the slice pins' mean, the slice insertion and %+.3f ns" $target $balance_shift]
set macro_shift [expr {[info exists macro_balance_offset] ? $macro_balance_offset : $balance_shift}]
puts [format "cts: macro clock pins' target %.3f ns at ss (%+.3f ns)" [expr {$target - $balance_shift + $macro_shift}] $macro_shift]

# The longest delay cell that fits a gap, or none
proc longest_delay_cell {gap} {
  global delay_cells balance_tolerance
  set cell ""
  set best 0
  foreach {candidate delay} [concat {*}$delay_cells] {
    if {$delay <= $gap + $balance_tolerance / 2 && $delay > $best} {
      set cell $candidate
      set best $delay
    }
  }
  return $cell
}

# Tap delay
# Delay cells go in front of the tap's root until its latest group is at the
# target.
set inserted 0
for {set round 1} {$round <= 12} {incr round} {
  set gap [tcl::mathfunc::min {*}[lmap {inst iterms} [sink_groups] {
    expr {[group_target $iterms] + $balance_tolerance - [mean [lmap iterm $iterms {arrival $iterm}]]}
  }]]
  set cell [longest_delay_cell $gap]
  if {$cell eq ""} break
  lassign [$tap_root getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins clock_tap/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_tap_delay -net_name clock_tap_delay_net
  incr inserted
  retime
}
puts [format "cts: %d delay cells at the tap, latest group %.3f ns" $inserted \
  [tcl::mathfunc::max {*}[lmap {inst iterms} [sink_groups] {mean [lmap iterm $iterms {arrival $iterm}]}]]]

# Early groups
# An early group gets a delay cell in front of its driver, so that its sinks
# still see the driver's sharp edge. A group whose driver also feeds other
# tree cells first gets a leaf buffer of its own.
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set actions {}
  dict for {inst iterms} [sink_groups] {
    set time [mean [lmap iterm $iterms {arrival $iterm}]]
    set group_target [group_target $iterms]
    set early [expr {$group_target - $time}]
    if {$early <= $balance_tolerance} continue
    set others 0
    foreach load [input_loads [[output_of $inst] getNet]] {
      if {[lsearch -exact $iterms $load] < 0 && [output_of [$load getInst]] ne "NULL" \
            && [[output_of [$load getInst]] getNet] ne "NULL"} {
        incr others
      }
    }
    if {$others} {
      lappend actions [list $iterms $leaf_buffer]
      continue
    }
    set cell ""
    set miss 1e9
    foreach {candidate delay} [concat {*}$delay_cells] {
      if {abs($early - $delay) < $miss && $time + $delay <= $group_target + $balance_tolerance} {
        set cell $candidate
        set miss [expr {abs($early - $delay)}]
      }
    }
    if {$cell ne ""} {
      lappend actions [list [list [$inst findITerm A]] $cell]
    }
  }
  foreach action $actions {
    lassign $action pins cell
    lassign [pin_point [lindex $pins 0]] x y
    estimate_parasitics -placement
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {get_pins [$iterm getName /]}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay -net_name clock_delay_net
  }
  retime
  puts "cts: round $round, [llength $actions] changes"
  if {![llength $actions]} break
}
report_clock "balanced"

# Forwarded clock arrival
# Each forwarded clock's arrival at its pin is set at ff, the corner of the
# hold checks that bind it (Gubbio-MBF specification, Forwarded clocks and
# line start): sample_clkK forward_sample_offset after slice K's registers
# (its clock pin and the slice view's insertion at ff), serial_clk
# forward_serial_offset after the mean of out_stage's registers. Delay cells
# go in front of the gate's clock pin; their ss delays are roughly
# forward_delay_ratio times their ff ones.
set ff_lib $build/macros/${slice_cell}_ff.lib
set file [open $ff_lib]
set text [read $file]
close $file
set arc_values [slice_tree_arcs $text]
if {![llength $arc_values] || [tcl::mathfunc::max {*}$arc_values] <= 0} {
  error "cts: no clock tree arcs in $ff_lib for the forwarded clocks"
}
set ff_insertion [expr {([tcl::mathfunc::min {*}$arc_values] + [tcl::mathfunc::max {*}$arc_values]) / 2.0}]

set out_regs [lmap iterm $top_pins {
  expr {[string match "u_out_stage/out_*" [string map {\\ {}} [[$iterm getInst] getName]]] ? $iterm : [continue]}
}]
if {![llength $out_regs]} {
  error "cts: no out_stage registers among the top's sinks"
}
# {registers' arrival, pin arrival} of a forwarded clock at a corner
proc forward_times {gate_name corner} {
  global sample_clock_gates serial_clock_gate forward_chains block out_regs insertion ff_insertion
  set port_driver [lindex [dict get $forward_chains $gate_name] 0]
  set pin [clock_arrival [[output_of $port_driver] getName /] core_clk $corner]
  if {$gate_name eq $serial_clock_gate} {
    set registers [mean [lmap iterm $out_regs {arrival $iterm $corner}]]
  } else {
    set slice [lindex [dict filter $sample_clock_gates value $gate_name] 0]
    set slice_insertion [expr {$corner eq "ff" ? $ff_insertion : $insertion}]
    set registers [expr {[arrival [[$block findInst $slice] findITerm clk] $corner] + $slice_insertion}]
  }
  list $registers $pin
}
retime
foreach gate_name [dict keys $forward_chains] {
  set offset [expr {$gate_name eq $serial_clock_gate ? $forward_serial_offset : $forward_sample_offset}]
  set gate [$block findInst $gate_name]
  set inserted 0
  for {set round 1} {$round <= 8} {incr round} {
    lassign [forward_times $gate_name ff] registers pin
    set gap [expr {$registers + $offset - $pin}]
    set cell [longest_delay_cell [expr {$gap * $forward_delay_ratio}]]
    if {$cell eq ""} break
    lassign [pin_point [$gate findITerm CLK]] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name forward_delay -net_name forward_delay_net
    incr inserted
    retime
  }
  set report {}
  foreach corner {ff ss} {
    lassign [forward_times $gate_name $corner] registers pin
    lappend report [format "%s pin %.3f ns, registers %.3f ns, %+.3f" $corner $pin $registers [expr {$pin - $registers}]]
  }
  puts "cts: $gate_name: $inserted delay cells, [join $report {; }] (target [format %+.3f $offset] at ff)"
}
# Repair after the tree leaves the forwarded clocks' buffers from the gates
# to the ports as set here. Their nets stay free for antenna diodes (a
# dont_touch net stopped the repair at global route, ODB-0373), and so do the
# gates and the delay cells in front of them, so that repair can buffer the
# enable's net and the legs up to their pins.
foreach gate_name [dict keys $forward_chains] {
  set gate [$block findInst $gate_name]
  foreach net [lindex [clock_tree [[output_of $gate] getNet]] 0] {
    set driver [[driver $net] getInst]
    if {[$driver getId] != [$gate getId]} {
      $driver setDoNotTouch 1
    }
  }
}

# Test clock delays
# In shift mode test_clk reaches every tree through the A1 pins of the three
# clock muxes. The core tree is balanced to the slices' registers, and the
# hclk and reference trees, some 2.7 ns shorter, clocked their registers that
# much before the core registers: shift-mode hold missed by 1.64 ns on the
# hclk-to-core crossings and the port skew by 2.46 ns (run 015b). Delay
# cells in front of the A1 pins of the hclk and reference muxes bring those
# trees' sinks to the core target in shift mode; in functional mode the A1
# pins are deselected, so the functional trees stay as built. The flow
# leaves test_mode free, and its own constraints put a clock on test_clk
# (constraints/gubbio_mbf_flow.sdc), which then reaches every sink through
# the muxes as in shift mode.
set test_clock ""
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] eq $test_clock_port} {
      set test_clock [get_name $clock]
    }
  }
}
if {$test_clock eq ""} {
  error "cts: no clock on $test_clock_port"
}

proc test_mean {iterms {corner ss}} {
  global test_clock
  mean [lmap iterm $iterms {clock_arrival [$iterm getName /] $test_clock $corner}]
}

proc test_target {{corner ss}} {
  global slice_pins insertion test_clock balance_shift
  expr {[mean [lmap pin $slice_pins {clock_arrival [[lindex $pin 2] getName /] $test_clock $corner}]] + $insertion + $balance_shift}
}

retime
puts [format "cts: shift mode, core target %.3f ns at ss (slice pins' mean and the slice insertion), top sinks' mean %.3f ns" \
  [test_target] [test_mean $top_pins]]
foreach name $other_clock_muxes {
  set mux [$block findInst $name]
  set sinks [tree_sinks [[output_of $mux] getNet]]
  set inserted 0
  for {set round 1} {$round <= 12} {incr round} {
    set gap [expr {[test_target] - [test_mean $sinks]}]
    set cell [longest_delay_cell $gap]
    if {$cell eq ""} break
    lassign [pin_point [$mux findITerm A1]] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name/A1] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name [file tail [file dirname $name]]_test_delay -net_name [file tail [file dirname $name]]_test_delay_net
    incr inserted
    retime
  }
  set times [lmap iterm $sinks {clock_arrival [$iterm getName /] $test_clock ss}]
  set ff_times [lmap iterm $sinks {clock_arrival [$iterm getName /] $test_clock ff}]
  # The slice view's insertion is that of ss, so at ff the top's sinks on the
  # core tree, balanced to the slices' registers, stand for the core.
  puts [format "cts: shift mode, %s: %d delay cells on A1, %d sinks from %.3f to %.3f ns, mean %.3f ns at ss (target %.3f); ff mean %.3f ns (top sinks' mean %.3f)" \
    $name $inserted [llength $sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [test_target] \
    [mean $ff_times] [test_mean $top_pins ff]]
}

detailed_placement
save_stage
