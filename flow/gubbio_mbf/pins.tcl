# Gubbio-MBF top pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# The slice pin that a port feeds, directly or through one buffer
proc slice_pin {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "mbf_slice"} {
        return $iterm
      }
      if {[$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq {}} {
      break
    }
    set net $next
  }
  error "pins: $port reaches no mbf_slice pin"
}

# guard and top strip, from the placed macros
set guard 30.0
set strip_bottom 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "gubbio_pll"} {
    set guard_x1 [expr {[ord::dbu_to_microns [$box xMax]] + $guard}]
    set guard_y0 [expr {[ord::dbu_to_microns [$box yMin]] - $guard}]
  } elseif {$master eq "mbf_slice"} {
    set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [$box yMax]])}]
  }
}

# South: each sample bit straight under the slice pin it feeds, on the
# nearest met2 track
set met2 [[ord::get_db_tech] findLayer met2]
set pitch [ord::dbu_to_microns [$met2 getPitch]]
set offset [ord::dbu_to_microns [$met2 getOffset]]
for {set k 0} {$k < 4} {incr k} {
  foreach name [bits "adc${k}_data" 80] {
    set box [[slice_pin $block $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer met2 -location [list $x 0.7] -pin_size {0.14 1.4} \
      -force_to_die_boundary
  }
}

# South: each ADC group's forwarded clock and line start in the channel
# beside its slice, below the clock leg that serves the pair, on met2
set channels {}
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  set x0 [ord::dbu_to_microns [[[$block findInst $west] getBBox] xMax]]
  set x1 [ord::dbu_to_microns [[[$block findInst $east] getBBox] xMin]]
  lappend channels [expr {($x0 + $x1) / 2.0}]
}
foreach {k side} {0 -1 1 1 2 -1 3 1} {
  set center [lindex $channels [expr {$k / 2}]]
  foreach {name distance} [list sample_clk$k 4.0 sample_start$k 8.0] {
    set x [expr {$center + $side * $distance}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer met2 -location [list $x 0.7] -pin_size {0.14 1.4} \
      -force_to_die_boundary
  }
}

# East: the sums in the top strip's span, valid and the serializer's clock
# between sum3 and sum4
set east_pins {}
for {set j 0} {$j < 8} {incr j} {
  if {$j == 4} {
    lappend east_pins sum_valid serial_clk
  }
  lappend east_pins {*}[bits "sum${j}_data" 16]
}
place_pins_along $east_pins east met3 [expr {$strip_bottom + 40.0}] [expr {$die_height - 40.0}]

# North: AHB-Lite at the middle of the edge, hclk between the inputs and the
# outputs, line start just east of them
set ahb_in [concat ahb_hsel [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] ahb_hready \
  [bits ahb_haddr 16] [bits ahb_hwdata 32] hresetn]
set ahb_out [concat ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
set north_step 2.76
set ahb_x0 [expr {$die_width / 2.0 - ([llength $ahb_in] + [llength $ahb_out] + 4) * $north_step / 2.0}]
set ahb_x1 [expr {$ahb_x0 + [llength $ahb_in] * $north_step}]
place_pins_along $ahb_in north met2 $ahb_x0 $ahb_x1
place_pins_along hclk north met2 [expr {$ahb_x1 + $north_step}] [expr {$ahb_x1 + 2 * $north_step}]
set out_x0 [expr {$ahb_x1 + 3 * $north_step}]
set out_x1 [expr {$out_x0 + [llength $ahb_out] * $north_step}]
place_pins_along $ahb_out north met2 $out_x0 $out_x1
place_pins_along line_start north met2 [expr {$out_x1 + 10.0}] [expr {$out_x1 + 12.0}]

# North, next to the guard: the PLL reference and the resets
place_pins_along {ref_clk ref_rst_n core_rst_n} north met2 [expr {$guard_x1 + 10.0}] [expr {$guard_x1 + 40.0}]

# West: scan in chain order at mid-height of the slice row, the test clock
# just below the guard, near the clock multiplexers
set scan_pins {test_mode scan_en}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_mid [expr {$strip_bottom / 2.0}]
place_pins_along $scan_pins west met3 [expr {$scan_mid - 60.0}] [expr {$scan_mid + 60.0}]
place_pins_along test_clk west met3 [expr {$guard_y0 - 22.0}] [expr {$guard_y0 - 18.0}]

# every port placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "pins: [$bterm getName] is not placed"
  }
}
