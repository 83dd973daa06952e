# Static IR drop split by level: inside a slice, the top's own grid, and the PLL's supply
source scripts/check_util.tcl
set slice_database [input SLICE_DATABASE build/mbf_slice/final.odb]
set slice_spef [input SLICE_SPEF build/mbf_slice/final.spef]
set slice_macros [input SLICE_MACROS build/mbf_slice/macros]
set top_database [input TOP_DATABASE build/gubbio_mbf/final.odb]
set top_spef [input TOP_SPEF build/gubbio_mbf/final.spef]
set top_macros [input TOP_MACROS build/gubbio_mbf/macros]
set out_dir [input OUT_DIR build/flat_checks]
set threads [input THREADS 4]

# limits in percent of the supply, from the specification's power grid split
set max_slice_drop [input MAX_SLICE_DROP 1.0]
set max_top_drop [input MAX_TOP_DROP 2.0]
set max_analog_drop [input MAX_ANALOG_DROP 2.0]

# Power: typical corner, as sign-off's power and ir, with every signal
# toggling on 20% of the core clock cycles. The macros' own power is added
# as in the sign-off configuration, 5 mW an SRAM and 5.4 mW for the PLL
# (3 mA at 1.8 V).
set supply 1.8
set activity [input ACTIVITY 0.2]
set macro_power {sky130_sram_2kbyte_1rw1r_32x512_8 5.0e-3 sky130_sram_1kbyte_1rw1r_32x256_8 5.0e-3 gubbio_pll 5.4e-3}


# The parent runs the slice first, because its power is the current that
# each slice draws from the top grid.
if {![info exists ::env(IR_LEVEL)]} {
  file mkdir $out_dir
  foreach file [list $slice_database $slice_spef $top_database $top_spef views/gubbio_pll/gubbio_pll__tt_025C_1v80.lib \
      $slice_macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib $top_macros/sky130_sram_1kbyte_1rw1r_32x256_8.lib] {
    if {![file exists $file]} {
      result 0 "input $file exists"
    }
  }
  set slice_power ""
  foreach level {mbf_slice gubbio_mbf} {
    if {$failures} break
    set log $out_dir/ir_split_$level.log
    set ::env(IR_LEVEL) $level
    set status [catch {exec openroad -no_init -no_splash -threads $threads -exit scripts/ir_split.tcl > $log 2>@1}]
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach line [split $text \n] {
      if {[regexp {^(PASS|FAIL|INFO) } $line]} {
        if {[regexp {^FAIL} $line]} {
          incr failures
        }
        puts $line
      }
    }
    regexp -line {^INFO mbf_slice power ([0-9.eE+-]+) W} $text -> slice_power
    set ::env(SLICE_POWER) $slice_power
    result [expr {!$status && [regexp -line "^level $level: done" $text]}] "$level analysis ran to its end (log $log)"
  }
  if {$failures} {
    puts "ir split: $failures failed"
    exit 1
  }
  puts "ir split: all passed"
  exit 0
}

set level $::env(IR_LEVEL)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob -nocomplain [expr {$level eq "mbf_slice" ? $slice_macros : $top_macros}]/*.lib]] {
  if {[file tail $lib] ne "gubbio_pll.lib"} {
    read_liberty $lib
  }
}
if {$level eq "gubbio_mbf"} {
  read_liberty views/gubbio_pll/gubbio_pll__tt_025C_1v80.lib
}
read_db [expr {$level eq "mbf_slice" ? $slice_database : $top_database}]
# a script of the caller's ahead of the parasitics (IR_PRELUDE), such as ECO
# 1's read_spef by flat names (eco/spef_names.tcl); none for release 1.1
if {[info exists ::env(IR_PRELUDE)] && $::env(IR_PRELUDE) ne ""} {
  source $::env(IR_PRELUDE)
}
read_spef [expr {$level eq "mbf_slice" ? $slice_spef : $top_spef}]
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
set_power_activity -global -activity $activity -duty 0.5 -clock [get_clocks core_clk]
set_power_activity -input -activity $activity -duty 0.5 -clock [get_clocks core_clk]

# power of the level's own cells, and the macros on top of it
tee -quiet -variable power_report {report_power -digits 6}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage cells_power]} {
  result 0 "$level power report parsed"
  exit
}
set block [ord::get_db_block]
set added 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
  } elseif {$master eq "mbf_slice"} {
    if {![info exists ::env(SLICE_POWER)] || ![string is double -strict $::env(SLICE_POWER)]} {
      result 0 "slice power known for [$inst getName]"
      continue
    }
    set power $::env(SLICE_POWER)
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set added [expr {$added + $power}]
}
set slice_instances [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mbf_slice" ? [$inst getName] : [continue]}
}]
set total [expr {$cells_power + $added}]
puts [format "INFO %s power %.6f W: cells %.3f mW (switching %.3f), macros and slices %.3f mW, activity %s" \
  $level $total [expr {$cells_power * 1e3}] [expr {$switching * 1e3}] [expr {$added * 1e3}] $activity]

# Feed points, written as PDNSim voltage sources (x, y, size, volts). A slice
# is fed where the top's met5 straps land on its own at its west and east
# edges. The top's VPWR and VGND straps are fed at the die's west and east
# edges, because the chip has no bumps over the core, and VDDA and VSSA at
# their north pins. Feeding every strap along its length would hide the drop.
proc feed_points {net_name} {
  global block
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {5 * $dbu}]
  set points {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5"} continue
      set width [expr {[$box yMax] - [$box yMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$net_name in {VDDA VSSA}} {
        set size [expr {max([$box xMax] - [$box xMin], $width)}]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $y [expr {double($size) / $dbu}]]
        continue
      }
      if {[$box xMin] - [$die xMin] <= $reach} {
        lappend points [list [expr {([$box xMin] + $width / 2.0) / $dbu}] $y [expr {double($width) / $dbu}]]
      }
      if {[$die xMax] - [$box xMax] <= $reach} {
        lappend points [list [expr {([$box xMax] - $width / 2.0) / $dbu}] $y [expr {double($width) / $dbu}]]
      }
    }
  }
  return [lsort -unique $points]
}

set nets [expr {$level eq "mbf_slice" ? {VPWR VGND} : {VPWR VGND VDDA VSSA}}]
foreach net_name $nets {
  set volts [expr {$net_name in {VPWR VDDA} ? $supply : 0.0}]
  set limit [expr {$level eq "mbf_slice" ? $max_slice_drop : ($net_name in {VDDA VSSA} ? $max_analog_drop : $max_top_drop)}]
  set points [feed_points $net_name]
  if {![llength $points]} {
    result 0 "$level $net_name: feed points found"
    continue
  }
  set source_file $out_dir/ir_split_${level}_$net_name.vsrc
  set handle [open $source_file w]
  foreach point $points {
    puts $handle [format "%.3f, %.3f, %.3f, %.2f" {*}$point $volts]
  }
  close $handle
  if {$volts > 0} {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
  }
  set voltage_file $out_dir/ir_split_${level}_$net_name.csv
  file delete $voltage_file
  if {[catch {tee -quiet -variable ir_report [list analyze_power_grid -net $net_name -vsrc $source_file \
      -voltage_file $voltage_file]} error]} {
    result 0 "$level $net_name: analyze_power_grid: $error"
    continue
  }
  puts $ir_report
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+)\s*V} $ir_report -> worst]} {
    result 0 "$level $net_name: IR report parsed"
    continue
  }

  # At the top, the slices' abstracts carry their current on their own met5
  # pins, whose drop belongs to the slice. The top's figure is therefore the
  # worst over its own cells and macros.
  set drop 0.0
  set place ""
  set rows 0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      result 0 "$level $net_name: voltage file line parsed: $line"
      break
    }
    incr rows
    if {$instance in $slice_instances} continue
    set node_drop [expr {$volts > 0 ? $volts - $voltage : $voltage}]
    if {$node_drop > $drop} {
      set drop $node_drop
      set place "$instance at ($x, $y)"
    }
  }
  close $handle
  if {!$rows} {
    result 0 "$level $net_name: voltage file $voltage_file has nodes"
    continue
  }
  if {$level eq "gubbio_mbf" && $net_name in {VPWR VGND}} {
    puts [format "INFO %s %s worst node including the slices' abstracts %.2f mV" $level $net_name [expr {$worst * 1e3}]]
  }
  set percent [expr {100.0 * $drop / $supply}]
  result [expr {$percent <= $limit}] [format "%s %s static drop %.2f mV (%.3f%% of %.1f V) at %s, %d feed points, at most %.1f%%" \
    $level $net_name [expr {$drop * 1e3}] $percent $supply $place [llength $points] $limit]
}
puts "level $level: done"
