# Floorplan and scan targets of the placed top (DATABASE) and its flow settings (SETTINGS)

# targets
# the outline derived in the specification from the placed slice at 54%
set outline_area [expr {3232.00 * 1406.87}]
set max_channel 50.0
set slice_orientations {R0 MY R0 MY}
set pll_inset 30.0
set guard_width 30.0
set top_signal_layer met5
set pin_sides {
  south {adc* sample_clk* sample_start*}
  east {sum* serial_clk}
  north {ahb_* hclk hresetn line_start core_rst_n ref_clk ref_rst_n VDDA VSSA}
  west {test_clk test_mode scan_en scan_in* scan_out*}
}
set chain_ports {{scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]}}
set scan_enable scan_en

source [file join [file dirname [info script]] check_common.tcl]

foreach name {DATABASE SETTINGS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL no $name file"
    exit 1
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# die
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "die %.2f x %.2f um, aspect %.2f" $width $height [expr {$width / $height}]]
result [expr {$width * $height <= $outline_area + 1.0}] [format "die area %.0f um2, outline %.0f" [expr {$width * $height}] $outline_area]

# slices in one row along the south edge, in partition order
set slices {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_slice$index]
  result [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "mbf_slice"}] "u_slice$index is an mbf_slice"
  lappend slices $inst
}
set previous ""
foreach inst $slices orientation $slice_orientations {
  set box [$inst getBBox]
  result [expr {[$inst getOrient] eq $orientation}] "[$inst getName] orientation [$inst getOrient], expected $orientation"
  result [expr {[um [$box yMin]] < 50.0}] [format "%s on the south side, y %.2f" [$inst getName] [um [$box yMin]]]
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    result [expr {$channel >= 0 && $channel <= $max_channel}] [format "channel west of %s %.2f um" [$inst getName] $channel]
  }
  set previous $inst
}

# PLL at the northwest corner and its guard
set pll [$block findInst u_pll]
set box [$pll getBBox]
set west [um [$box xMin]]
set north [expr {$height - [um [$box yMax]]}]
result [expr {abs($west - $pll_inset) <= 1.0 && abs($north - $pll_inset) <= 1.0}] \
  [format "PLL %.2f um inside the west edge and %.2f inside the north edge" $west $north]
set grow [ord::microns_to_dbu $guard_width]
set guard [odb::Rect]
$guard init [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
set intruders {}
foreach inst [$block getInsts] {
  if {$inst ne $pll && [overlaps [$inst getBBox] $guard]} {
    lappend intruders [$inst getName]
  }
}
result [expr {![llength $intruders]}] "cells in the PLL guard: [llength $intruders] [lrange $intruders 0 4]"
set supply_shapes 0
foreach net {VPWR VGND} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $guard]} {
        incr supply_shapes
      }
    }
  }
}
result [expr {$supply_shapes == 0}] "VPWR and VGND shapes in the PLL guard: $supply_shapes"

# zone SRAM in the east half of the top strip
set zone_ram [$block findInst u_zone_ram/u_macro]
set box [$zone_ram getBBox]
set slice_top [um [[[lindex $slices 0] getBBox] yMax]]
result [expr {[um [$box xMin]] > $width / 2 && [um [$box yMin]] >= $slice_top}] \
  [format "zone SRAM at (%.2f, %.2f), east half of the top strip" [um [$box xMin]] [um [$box yMin]]]

# pins on their sides
proc side {block bterm} {
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[$b yMin] <= [$die yMin]} { return south }
      if {[$b yMax] >= [$die yMax]} { return north }
      if {[$b xMin] <= [$die xMin]} { return west }
      if {[$b xMax] >= [$die xMax]} { return east }
    }
  }
  return inside
}
foreach {expected patterns} $pin_sides {
  foreach pattern $patterns {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[side $block $bterm] ne $expected} {
          lappend wrong [$bterm getName]
        }
      }
    }
    result [expr {$count > 0 && ![llength $wrong]}] "$pattern: $count pins, not on the $expected edge: [llength $wrong] [lrange $wrong 0 3]"
  }
}

# forwarded clocks beside the buses that they time
proc pin_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc bus_span {block pattern axis} {
  set values {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
      lappend values [lindex [pin_center $block [$bterm getName]] $axis]
    }
  }
  if {![llength $values]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set beside 60.0
for {set k 0} {$k < 4} {incr k} {
  foreach port [list sample_clk$k sample_start$k] {
    set span [bus_span $block "adc${k}_data*" 0]
    if {[$block findBTerm $port] eq "NULL" || ![llength [[$block findBTerm $port] getBPins]] || ![llength $span]} {
      result 0 "$port or adc${k}_data not placed"
      continue
    }
    set x [lindex [pin_center $block $port] 0]
    lassign $span x0 x1
    set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    result [expr {[um $gap] <= $beside}] [format "%s %.2f um from the adc%d_data pins (at most %.0f)" $port [um $gap] $k $beside]
  }
}
set span [bus_span $block "sum*" 1]
if {[$block findBTerm serial_clk] eq "NULL" || ![llength [[$block findBTerm serial_clk] getBPins]] || ![llength $span]} {
  result 0 "serial_clk or the sums not placed"
} else {
  set y [lindex [pin_center $block serial_clk] 1]
  result [expr {$y >= [lindex $span 0] && $y <= [lindex $span 1]}] \
    [format "serial_clk at y %.2f um, among the sum pins (%.2f to %.2f)" [um $y] [um [lindex $span 0]] [um [lindex $span 1]]]
}

set pll_box [$pll getBBox]
foreach net {VDDA VSSA} {
  set inside 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach b [$bpin getBoxes] {
      if {[$b xMin] >= [$pll_box xMin] && [$b xMax] <= [$pll_box xMax]} {
        set inside 1
      }
    }
  }
  result $inside "$net pin directly above the PLL"
}

# routing layers
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach b [$bpin getBoxes] {
      if {[[$b getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {![llength $high]}] "signal pins above $top_signal_layer: [llength $high]"
source $::env(SETTINGS)
set top [lindex [split $routing_layers -] end]
result [expr {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] <= $top_level}] "flow's routing_layers $routing_layers"

check_chains $block $chain_ports $scan_enable [expr {[info exists scan_unscanned] ? $scan_unscanned : {}}]

if {$failures} {
  puts "top floorplan check: $failures failed"
  exit 1
}
puts "top floorplan check: all passed"
