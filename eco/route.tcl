# ECO 1: the functional patch on release 1.1's routed top (RELEASED), from
# the edits of eco/patch.py (EDITS), placed, spliced into the scan chains and
# routed incrementally, with every released cell held in place
source flow/common/util.tcl

read_db $::env(RELEASED)
source $platform/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILL_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
remove_fill

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

global_route -start_incremental
source $::env(EDITS)
puts "eco: [llength $eco_new_cells] new cells, [llength $eco_touched_nets] nets touched by the patch"

# Nets whose wires go, and the pins that the steps below move
set touched [dict create]
foreach name $eco_touched_nets {
  dict set touched $name 1
}
proc move_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc middle {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Start places: each new cell at the mean of the cells on its nets, repeated
# so that cells joined only to new cells settle between their neighbours.
# Nets of more than 24 pins (clock, reset, scan enable) do not pull.
set new_cells [lmap name $eco_new_cells {$block findInst $name}]
set core [$block getCoreArea]
foreach inst $new_cells {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} continue
      set pins [$net getITerms]
      if {[llength $pins] > 24} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {$round == 0 && ![dict exists $released [$neighbour getName]]} continue
        lassign [center $neighbour] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Reset of each new register: the net of the nearest released register with
# the same reset function, at most eight new loads on one net
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set added_loads [dict create]
foreach name $eco_new_registers {
  set inst [$block findInst $name]
  foreach pin {RESET_B SET_B} {
    if {![info exists eco_twins($name,$pin)]} continue
    set best ""
    set best_distance 0
    foreach twin_name $eco_twins($name,$pin) {
      set twin [$block findInst $twin_name]
      set net [[$twin findITerm $pin] getNet]
      if {[dict exists $added_loads [$net getName]] && [dict get $added_loads [$net getName]] >= 8} continue
      set d [distance $inst $twin]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    if {$best eq ""} {
      error "eco: no net left for $name/$pin"
    }
    dict incr added_loads [$best getName]
    move_pin $inst $pin $best
  }
}

# Clock and scan enable: the released leaves have no room for more loads
# (four new flops on a clock leaf took its pins to 191 ps at tt, against
# 150 ps). So the new registers go in groups of at most six onto new leaf
# buffers, each driven from the net that feeds the nearest released leaf
# buffer of the same clock or enable, beside it in the tree.
# A clock leaf's feed may come from a weak balancing cell (a clkbuf_1 or a
# delay cell with one load), and a new leaf with its wire on such a net slowed
# the released leaf beside it by 0.42 ns at ss (run 025: 32 released sinks
# from 4.65 to 5.07 ns, the flat skew 0.687 ns). So a new clock leaf hangs
# from the nearest net above whose driver is strong (clkbuf or buf of drive 8
# or more), through new copies of the buffers and delay cells that lie between
# that net and the released leaf: the new registers then see the released
# leaf's depth, and the released branch only one more input on a strong net.
set leaf_count 0
proc clusters {members size} {
  set left $members
  set groups {}
  while {[llength $left]} {
    set seed [lindex [lsort -command {apply {{a b} {
      expr {[lindex [center $a] 0] - [lindex [center $b] 0]}
    }}} $left] 0]
    set ranked [lsort -integer -index 1 [lmap inst $left {list $inst [distance $seed $inst]}]]
    set group [lmap entry [lrange $ranked 0 [expr {$size - 1}]] {lindex $entry 0}]
    lappend groups $group
    foreach inst $group {
      set left [lsearch -all -inline -not -exact $left $inst]
    }
  }
  return $groups
}
proc driver_of {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
proc new_leaf {group pin cell prefix twin_names {copy_chain 0}} {
  global block leaf_count new_cells
  lassign [middle $group] mx my
  set parent ""
  set best_distance 0
  foreach twin_name $twin_names {
    set twin [$block findInst $twin_name]
    set iterm [$twin findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![regexp {__(clkbuf|buf)_[0-9]+$} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    lassign [center $twin] x y
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$parent eq "" || $d < $best_distance} {
      set parent $input
      set best_distance $d
    }
  }
  if {$parent eq ""} {
    error "eco: no buffered $pin leaf among the twins of [[lindex $group 0] getName]"
  }
  incr leaf_count
  # the weak cells between the nearest strong net above and the leaf, top first
  set chain {}
  if {$copy_chain} {
    while {[llength $chain] < 8} {
      set driver [driver_of $parent]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[regexp {__(clkbuf|buf)_(8|12|16)$} $master]} break
      if {![regexp {__(clkbuf_[124]|buf_[124]|clkdlybuf4s[0-9]+_[12]|dlygate4sd[0-9]_1|dlymetal6s[0-9]s_1)$} $master]} {
        puts "eco: ${prefix}_$leaf_count: [$driver getName] ($master) above the leaf is no buffer, the leaf hangs below it"
        break
      }
      set chain [linsert $chain 0 $master]
      set parent [[$driver findITerm A] getNet]
    }
  }
  set feed $parent
  set step 0
  foreach master $chain {
    incr step
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${leaf_count}_chain_$step]
    $copy setLocation $mx $my
    $copy setPlacementStatus PLACED
    lappend new_cells $copy
    set copy_net [odb::dbNet_create $block ${prefix}_net_${leaf_count}_chain_$step]
    move_pin $copy A $feed
    move_pin $copy X $copy_net
    set feed $copy_net
  }
  if {[llength $chain]} {
    puts "eco: ${prefix}_$leaf_count fed from [$parent getName] through copies of [join [lmap master $chain {string map {sky130_fd_sc_hd__ {}} $master}] {, }]"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$leaf_count]
  $buffer setLocation $mx $my
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  set net [odb::dbNet_create $block ${prefix}_net_$leaf_count]
  move_pin $buffer A $feed
  move_pin $buffer X $net
  foreach inst $group {
    move_pin $inst $pin $net
  }
  puts "eco: ${prefix}_$leaf_count ($cell) from [$parent getName] to the $pin of [llength $group] new registers"
}
set by_clock [dict create]
foreach name $eco_new_registers {
  dict lappend by_clock [lindex [lsort $eco_twins($name,CLK)] 0] $name
}
dict for {key names} $by_clock {
  set members [lmap name $names {$block findInst $name}]
  foreach group [clusters $members 6] {
    new_leaf $group CLK sky130_fd_sc_hd__clkbuf_8 eco1_clock_leaf $eco_twins([lindex $names 0],CLK) 1
    new_leaf $group SCE sky130_fd_sc_hd__buf_2 eco1_enable_leaf $eco_twins([lindex $names 0],CLK)
  }
}

# Scan: each new register becomes a link of a top chain. The hclk flops go
# between two hclk flops and the core toggles between two core_clk flops, so
# that no lockup latch is needed, and the chains stay balanced.
# A chain link passes through buffers, which repair may have put into it, and
# through the stitch's lockup latches.
proc scan_step {net} {
  set nets [list $net]
  set loads {}
  for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$pin eq "D" && [regexp {__dlxtn_} $master]} {
        set output [[$inst findITerm Q] getNet]
      } else {
        if {$pin eq "SCD"} {
          lappend loads [list $inst [lindex $nets $index]]
        }
        continue
      }
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  return $loads
}
set chains {}
foreach input {{scan_in[0]} {scan_in[1]}} {
  set chain {}
  set net [[$block findBTerm $input] getNet]
  while {$net ne "NULL"} {
    set loads [scan_step $net]
    if {[llength $loads] != 1} break
    lassign [lindex $loads 0] next link_net
    lappend chain [list $next $link_net]
    set net [[$next findITerm Q] getNet]
  }
  lappend chains $chain
}
set lengths [lmap chain $chains {llength $chain}]
puts "eco: chain lengths before the splice: $lengths"

# Clock domain of a register: the set of registers whose clock pin has the
# same function (eco_twins of a new register's CLK)
proc domain_of {names} {
  set domain [dict create]
  foreach name $names {
    dict set domain $name 1
  }
  return $domain
}
set groups {}
foreach name $eco_new_registers {
  set key [lindex [lsort $eco_twins($name,CLK)] 0]
  dict lappend groups $key $name
}
if {[dict size $groups] != 2} {
  error "eco: the new registers fall in [dict size $groups] clock domains, where the splice plans two"
}
# The smaller domain (the core toggles) goes whole into one chain, the
# larger (hclk) fills both up to equal lengths.
set group_list [lsort -command {apply {{a b} {expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} \
  [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]]
lassign $group_list small large
set all_new [llength $eco_new_registers]
set target [expr {([lindex $lengths 0] + [lindex $lengths 1] + $all_new + 1) / 2}]

proc best_link {chain domain members} {
  # the link A->B with A and B in the domain, nearest the members' middle;
  # no lockup latch lies between two flops of one domain
  lassign [middle $members] mx my
  set best -1
  set best_distance 0
  for {set index 1} {$index < [llength $chain]} {incr index} {
    lassign [lindex $chain [expr {$index - 1}]] a
    lassign [lindex $chain $index] b link_net
    if {![dict exists $domain [$a getName]] || ![dict exists $domain [$b getName]]} continue
    # A link through buffers serves too, and the splice goes behind them.
    lassign [center $b] x y
    set d [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
  }
  return $best
}

proc splice {chain index members} {
  global block
  lassign [lindex $chain [expr {$index - 1}]] a
  lassign [lindex $chain $index] b link_net
  # nearest-neighbour order from A
  set order {}
  set left $members
  set here $a
  while {[llength $left]} {
    set pick [lindex $left 0]
    foreach inst $left {
      if {[distance $here $inst] < [distance $here $pick]} {
        set pick $inst
      }
    }
    lappend order $pick
    set left [lsearch -all -inline -not -exact $left $pick]
    set here $pick
  }
  set net $link_net
  foreach inst $order {
    move_pin $inst SCD $net
    set net [[$inst findITerm Q] getNet]
  }
  move_pin $b SCD $net
  puts "eco: [llength $order] new registers spliced between [$a getName] and [$b getName]"
}

set small_members [lmap name [lindex $small 1] {$block findInst $name}]
set large_members [lmap name [lindex $large 1] {$block findInst $name}]
set small_domain [domain_of $eco_twins([lindex $small 1 0],CLK)]
set large_domain [domain_of $eco_twins([lindex $large 1 0],CLK)]

# The top's hclk flops all lie on one chain. That chain takes as many new
# hclk flops as keeps the chains balanced, between two hclk flops; the other
# chain takes the core toggles between two core_clk flops, and the rest of
# the hclk flops at its start, behind scan_in and ahead of a lockup latch
# into its first flop. No synchronizer's first stage comes first there.
set large_links [lmap chain $chains {best_link $chain $large_domain $large_members}]
set small_links [lmap chain $chains {best_link $chain $small_domain $small_members}]
set hclk_chain [lsearch -not -exact $large_links -1]
if {$hclk_chain < 0} {
  error "eco: no top chain has a link between two [lindex $large 0] flops"
}
set other_chain [expr {1 - $hclk_chain}]
if {[lindex $small_links $other_chain] < 0} {
  error "eco: the chain without hclk flops has no link between two core_clk flops"
}
set room_hclk [expr {$target - [lindex $lengths $hclk_chain]}]
set room_start [expr {[llength $large_members] - $room_hclk}]
if {$room_hclk < 0 || $room_start < 0} {
  error "eco: the chains cannot be balanced"
}
set first_of_other [lindex [lindex [lindex $chains $other_chain] 0] 0]
set link_hclk [lindex [lindex [lindex $chains $hclk_chain] [lindex $large_links $hclk_chain]] 0]
set ranked [lsort -integer -index 1 [lmap inst $large_members {
  list $inst [expr {[distance $inst $link_hclk] - [distance $inst $first_of_other]}]
}]]
set to_hclk [lmap entry [lrange $ranked 0 [expr {$room_hclk - 1}]] {lindex $entry 0}]
set to_start [lmap entry [lrange $ranked $room_hclk end] {lindex $entry 0}]

# The stretch at chain 1's start needs a flop that may end it ahead of the
# latch (no synchronizer stage before its last): if distance gave it none,
# the nearest such flop of chain 0's share changes places with its last one.
proc may_end {inst} {
  expr {![regexp {u_sync/stage\[[01]\]} [string map {\\ {}} [$inst getName]]]}
}
if {[llength $to_start] && ![llength [lmap inst $to_start {expr {[may_end $inst] ? $inst : [continue]}}]]} {
  set swap ""
  foreach inst [lreverse $to_hclk] {
    if {[may_end $inst]} {
      set swap $inst
      break
    }
  }
  if {$swap eq ""} {
    error "eco: no new hclk flop may end the stretch at chain 1's start"
  }
  set given [lindex $to_start 0]
  set to_hclk [lreplace $to_hclk [lsearch -exact $to_hclk $swap] [lsearch -exact $to_hclk $swap] $given]
  set to_start [lreplace $to_start 0 0 $swap]
  puts "eco: [$swap getName] moved to chain 1's start, [$given getName] to chain 0"
}

splice [lindex $chains $hclk_chain] [lindex $large_links $hclk_chain] $to_hclk
splice [lindex $chains $other_chain] [lindex $small_links $other_chain] $small_members

if {[llength $to_start]} {
  # scan_in, the new hclk flops from the port inwards, a lockup latch, the
  # chain's first flop
  lassign [lindex [lindex $chains $other_chain] 0] first link_net
  # Farthest from the first flop first. A synchronizer's stages before its
  # last must drive only flops of its own clock, so none comes last, ahead of
  # the latch (start 4 of run 025 put stage 1 there), and no first stage
  # comes first, straight behind the port.
  set order [lmap entry [lsort -integer -decreasing -index 1 [lmap inst $to_start {
    list $inst [distance $inst $first]
  }]] {lindex $entry 0}]
  set names [lmap inst $order {string map {\\ {}} [$inst getName]}]
  set leads [lsearch -all -not [lmap name $names {string match {*stage\[0\]*} $name}] 1]
  set tails [lsearch -all -not [lmap name $names {regexp {u_sync/stage\[[01]\]} $name}] 1]
  if {![llength $leads] || ![llength $tails]} {
    error "eco: no flop at the start of chain $other_chain that may lead or end it"
  }
  set tail [lindex $order [lindex $tails end]]
  set lead ""
  foreach index $leads {
    if {[lindex $order $index] ne $tail} {
      set lead [lindex $order $index]
      break
    }
  }
  if {$lead eq ""} {
    error "eco: no flop at the start of chain $other_chain that may lead it"
  }
  set order [concat [list $lead] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $lead] $tail] [list $tail]]
  # The latch sits by the last new flop, on whose clock leaf it hangs; its
  # output's long wire to the chain's first flop carries only shift data.
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] scan_lockup_eco1_0]
  lassign [center $tail] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend new_cells $latch
  set net $link_net
  foreach inst $order {
    move_pin $inst SCD $net
    set net [[$inst findITerm Q] getNet]
  }
  set latch_net [odb::dbNet_create $block eco1_net_scan_lockup_0]
  move_pin $latch D $net
  move_pin $latch GATE_N [[[lindex $order end] findITerm CLK] getNet]
  move_pin $latch Q $latch_net
  move_pin $first SCD $latch_net
  puts "eco: [llength $order] new registers spliced at the start of chain $other_chain, then scan_lockup_eco1_0 into [$first getName]"
}

# Legalization moves only the new cells.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The wires of every net that the patch, the clock and reset choice or the
# splice touched are routed again.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets routed again"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement

set drc_report [report_file eco1_route_drc.rpt]
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  remove_fill
  set kept {}
  foreach inst [$block getInsts] {
    dict set kept [$inst getName] 1
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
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

# the new cells, for the repair passes and the run record
set file [open $build/new_cells.txt w]
puts $file [join [lsort [lmap inst $new_cells {$inst getName}]] "\n"]
close $file
save_stage
