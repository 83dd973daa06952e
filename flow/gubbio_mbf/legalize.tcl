# Zone SRAM read strip (gubbio_mbf)
#
# The fetch buffer takes the zone SRAM's port 1 read data at the rising edge
# after the falling edge that drives dout1, half a core period later. The
# dout1 pins are on the macro's north edge, and the placer, pulled by the
# tgc that reads the buffer, put its registers west of the macro at mid
# height: each dout1 net ran around the macro through 4.3 ns of repeaters
# and missed setup by 0.552 ns at ss (run 018a). Here the registers and the
# enable multiplexers in front of them are set in a block by the macro's
# northwest corner, before global placement, and held there while it runs.
# The buffer's outputs have a whole period to reach the tgc.
#
# settings: read_strip_macro (instance), read_strip_pins (its pins, a
# pattern), read_strip_registers (patterns of register names),
# read_strip_rows (rows of the block beside the macro), read_strip_spread
# (column pitch over the widest register and driver)

# The x of the strip pin that drives a net, through up to four buffers that
# repair may have put between them; {} when none does
proc read_strip_trace {net pin_x} {
  for {set depth 0} {$depth <= 4} {incr depth} {
    if {[dict exists $pin_x [$net getName]]} {
      return [dict get $pin_x [$net getName]]
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    if {$next eq {}} {
      return {}
    }
    set net $next
  }
  return {}
}

# The register behind each strip pin and the cell that drives its D input
# when that cell drives nothing else. One {register driver pin_x} per
# register. Strict, a register that no strip pin reaches stops the stage;
# else it is left out.
proc read_strip_cells {{strict 1}} {
  global read_strip_macro read_strip_pins read_strip_registers
  set block [ord::get_db_block]
  set macro [$block findInst $read_strip_macro]
  if {$macro eq "NULL"} {
    error "read strip: no instance $read_strip_macro"
  }
  # net -> x of the strip pin on it
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {![string match $read_strip_pins [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    dict set pin_x [$net getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {![dict size $pin_x]} {
    error "read strip: no connected $read_strip_pins pin on $read_strip_macro"
  }

  set cells {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set match 0
    foreach pattern $read_strip_registers {
      if {[string match $pattern [$inst getName]]} {
        set match 1
      }
    }
    if {!$match} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
      error "read strip: [$inst getName] has no connected D input"
    }
    set d_net [$d getNet]
    set driver {}
    set x [read_strip_trace $d_net $pin_x]
    if {$x eq {} && [llength [$d_net getITerms]] == 2} {
      foreach iterm [$d_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne {}} {
        foreach iterm [$driver getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && $x eq {}} {
            set x [read_strip_trace $net $pin_x]
          }
        }
      }
    }
    if {$x eq {}} {
      if {$strict} {
        error "read strip: no $read_strip_pins pin reaches [$inst getName]"
      }
      continue
    }
    lappend cells [list $inst $driver $x]
  }
  if {![llength $cells]} {
    error "read strip: no register on a $read_strip_pins net matches $read_strip_registers"
  }
  return $cells
}

# Rows that hold the interval x0..x1 in full and lie below the macro's top
# edge, the highest first
proc read_strip_rows_at {macro count x0 x1} {
  set block [ord::get_db_block]
  set top [[$macro getBBox] yMax]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $x0 && [$row_box xMax] >= $x1 && [$row_box yMax] <= $top} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  if {[llength $rows] < $count} {
    error "read strip: [llength $rows] rows beside [$macro getName], $count wanted"
  }
  return [lmap entry [lrange $rows 0 [expr {$count - 1}]] {lindex $entry 1}]
}

# A block west of the macro, past its halo, its top level with the macro's
# top edge: each register with its driver east of it, in columns that run
# west from the macro, read_strip_spread times as far apart as the widest
# pair. The registers of the pins farthest east take the columns nearest
# the macro, so that the longest of the dout1 nets is as short as it can be.
# Two tries went before (run 019, trials). In the six rows above the macro,
# by their pins, the 112 outputs and the nets between the cells had only
# that band's horizontal tracks to leave by, and global route overflowed
# (7,702) over the macro. In twelve rows packed west of its northwest
# corner, straddling its top edge, the block filled its rows to some 90%,
# the routes along the band had no way past it, and 585 of 635 overflows
# were nets sent over the macro and slice 3, where no track is free. Spread
# to a placement density like the rest and kept under the band, the block
# leaves the band to the dout1 nets.
proc read_strip_place {} {
  global read_strip_macro read_strip_rows read_strip_spread macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macro [$block findInst $read_strip_macro]
  set cells [lsort -integer -decreasing -index 2 [read_strip_cells]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]

  set pitch 0
  foreach cell $cells {
    lassign $cell inst driver
    set width [[$inst getMaster] getWidth]
    if {$driver ne {}} {
      incr width [[$driver getMaster] getWidth]
    }
    set pitch [expr {max($pitch, $width)}]
  }
  set pitch [expr {int(ceil($pitch * $read_strip_spread / double($site))) * $site}]
  set columns [expr {([llength $cells] + $read_strip_rows - 1) / $read_strip_rows}]
  set span [expr {$columns * $pitch}]
  set x1 [expr {[[$macro getBBox] xMin] - round(($macro_halo + 2.0) * $dbu)}]
  set x0 [expr {$x1 - $span}]
  set rows [read_strip_rows_at $macro $read_strip_rows $x0 $x1]

  set index 0
  foreach cell $cells {
    lassign $cell inst driver
    set row [lindex $rows [expr {$index % $read_strip_rows}]]
    set row_box [$row getBBox]
    set x [expr {$x1 - ($index / $read_strip_rows + 1) * $pitch}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
    foreach member [concat [list $inst] [expr {$driver eq {} ? {} : [list $driver]}]] {
      $member setOrient [$row getOrient]
      $member setLocation $x [$row_box yMin]
      $member setPlacementStatus FIRM
      incr x [[$member getMaster] getWidth]
    }
    incr index
  }
  set ys [lmap row $rows {[$row getBBox] yMin}]
  set first_box [[lindex $rows 0] getBBox]
  set height [expr {[$first_box yMax] - [$first_box yMin]}]
  set drivers [llength [lsearch -all -not -index 1 -exact $cells {}]]
  puts [format "read strip: %d registers and %d drivers west of %s, x %.2f to %.2f um, y %.2f to %.2f um" \
    [llength $cells] $drivers $read_strip_macro [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $height}]]]
  return $cells
}

# Distance of each register from its pin: worst and mean, in um
proc read_strip_report {label} {
  global read_strip_macro
  set block [ord::get_db_block]
  set macro [$block findInst $read_strip_macro]
  set top [[$macro getBBox] yMax]
  set worst 0
  set sum 0
  set cells [read_strip_cells 0]
  foreach cell $cells {
    lassign $cell inst driver x
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $top)}]
    set worst [expr {max($worst, $distance)}]
    incr sum $distance
  }
  puts [format "read strip: %s, %d registers traced, distance to their pins worst %.1f um, mean %.1f um" \
    $label [llength $cells] [ord::dbu_to_microns $worst] [ord::dbu_to_microns [expr {$sum / [llength $cells]}]]]
}

proc before_global_place {} {
  global read_strip_placed
  set read_strip_placed [read_strip_place]
}

# Placed, not fixed, from here: legalization takes them off the taps.
proc after_global_place {} {
  global read_strip_placed
  foreach cell $read_strip_placed {
    lassign $cell inst driver
    $inst setPlacementStatus PLACED
    if {$driver ne {}} {
      $driver setPlacementStatus PLACED
    }
  }
}

proc before_legalize {} {
  read_strip_report "before legalization"
}

# Placement regions (settings: place_regions, {name {patterns} {x0 y0 x1 y1}}
# in um, each cell whose name matches a pattern held to its box)
# The placer put u_tgc against the zone SRAM's west edge and both sides of
# it (76.6k um2 west, 10.7k um2 east, run 021), where the channel between
# slices 2 and 3 opens into the band under the SRAM; the global route's
# overflow there sent some 50 nets round slice 3 by the south strip. The
# regions hold the global placement only: legalization kept cells of u_tgc
# outside theirs and failed its region check (DPL-0008, trial 022A), so they
# are taken off once the placer has run and the cells stay where it put
# them.
proc place_regions_apply {} {
  global place_regions
  if {![info exists place_regions]} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $place_regions {
    lassign $entry name patterns box
    set region [odb::dbRegion_create $block $name]
    lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      if {![string match CORE* [[$inst getMaster] getType]]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr count
          set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
          break
        }
      }
    }
    if {$count == 0} {
      error "place: no cell matches region $name ($patterns)"
    }
    puts [format "place: region %s {%s} um, %d cells, %.0f um2 in %.0f um2" $name $box $count $area \
      [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]]
  }
}

proc place_regions_release {} {
  set block [ord::get_db_block]
  set count 0
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr count
  }
  puts "place: $count regions taken off after global placement"
}

rename before_global_place read_strip_before_global_place
proc before_global_place {} {
  place_regions_apply
  read_strip_before_global_place
}
rename after_global_place read_strip_after_global_place
proc after_global_place {} {
  place_regions_release
  read_strip_after_global_place
}
