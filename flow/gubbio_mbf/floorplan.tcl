# Gubbio-MBF top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  if {$names eq {}} {
    error "floorplan: no instance of $master_name"
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000.0) / 1000.0}]
}

# macros by master
set slices [instances_of $block mbf_slice]
set pll [lindex [instances_of $block gubbio_pll] 0]
set zone_ram [lindex [instances_of $block sky130_sram_1kbyte_1rw1r_32x256_8] 0]
if {[llength $slices] != 4} {
  error "floorplan: expected four mbf_slice instances, found [llength $slices]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set ram_width [expr {[[$zone_ram getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$zone_ram getMaster] getHeight] / double($dbu)}]
set pll_size [expr {[[$pll getMaster] getWidth] / double($dbu)}]

# Die from the slice row and the top strip. The zone SRAM sets the strip with
# 26.25 um of rows above it for its pins. Below it, 80 um carry the north pins
# of the slice beneath (some 135 nets) sideways past it, which a band of
# 27.5 um could not (run 009, overflow 17,464).
set edge_margin 30.0
set channel 30.0
set south_strip 30.0
set ram_clearance 26.25
set ram_clearance_south 80.0
set top_strip [expr {$ram_height + $ram_clearance + $ram_clearance_south}]
set die_width [expr {2 * $edge_margin + 4 * $slice_width + 3 * $channel}]
set die_height [expr {$south_strip + $slice_height + $top_strip}]
set row_height 2.72
set site_width 0.46
set core_inset_x [expr {6 * $site_width}]
set core_inset_y $row_height

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y \
    [expr {$die_width - $core_inset_x}] [expr {$die_height - $core_inset_y}]]
puts [format "floorplan: die %.2f x %.2f um, slice %.2f x %.2f um, top strip %.2f um" \
  $die_width $die_height $slice_width $slice_height $top_strip]

# Slice row, P0 west to P3 east. P1 and P3 are mirrored about y, so each pair
# faces its clock pins across the shared channel. Every origin is put on the
# met4 pitch (0.92 um), which keeps the slices' met4 pins on the top's tracks.
set slice_y [expr {$core_inset_y + round(($south_strip - $core_inset_y) / $row_height) * $row_height}]
set x $edge_margin
set index 0
foreach slice $slices {
  if {$index % 2 == 0} {
    set orient R0
    set slice_x [snap $x 0.92]
  } else {
    set orient MY
    set slice_x [expr {[snap [expr {$x + $slice_width}] 0.92] - $slice_width}]
  }
  place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation $orient -exact
  puts [format "floorplan: %s at (%.2f, %.2f) %s" [$slice getName] $slice_x $slice_y $orient]
  set x [expr {$slice_x + $slice_width + $channel}]
  incr index
}
set strip_bottom [expr {$slice_y + $slice_height}]

# PLL in the northwest corner, 30 um inside both edges. Its origin sits on a
# multiple of the row height, which also puts its met3 pins on track.
set pll_inset 30.0
set pll_x [snap $pll_inset 0.92]
set pll_y [expr {floor(($die_height - $pll_inset - $pll_size) / $row_height) * $row_height}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact

# Jitter guard: 30 um all round the PLL, out to the die edges, holds no cell.
set guard 30.0
set guard_x0 0
set guard_y0 [expr {$pll_y - $guard}]
set guard_x1 [expr {$pll_x + $pll_size + $guard}]
set guard_y1 $die_height
create_blockage -region [list $guard_x0 $guard_y0 $guard_x1 $guard_y1]
puts [format "floorplan: PLL at (%.2f, %.2f), guard %.2f %.2f %.2f %.2f" \
  $pll_x $pll_y $guard_x0 $guard_y0 $guard_x1 $guard_y1]

# Zone SRAM in the east half of the top strip, centered in the strip height,
# with a 300 um column between it and the east edge for tgc and out_stage.
set tgc_column 300.0
set ram_x [snap [expr {$die_width - $core_inset_x - $tgc_column - $ram_width}] 0.92]
set ram_y [expr {$core_inset_y + round(($strip_bottom + $ram_clearance_south - $core_inset_y) / $row_height) * $row_height}]
# Its top edge is raised to 0.8 um above a multiple of the 6.9 um global
# routing grid, as in the slice: at 6.32 um above one, the gcell over its top
# pins had no capacity and a repair buffer's net overflowed there (run 014).
set ram_y [expr {ceil(($ram_y + $ram_height - 0.8) / 6.9) * 6.9 + 0.8 - $ram_height}]
place_macro -macro_name [$zone_ram getName] -location [list $ram_x $ram_y] -orientation R0 -exact
puts [format "floorplan: zone SRAM at (%.2f, %.2f)" $ram_x $ram_y]

# Rows are cut around the macros before any cell is fixed on them, and they
# stay out of the guard, so no tap or filler lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $guard_y0 * $dbu} {
    continue
  }
  if {[$box xMin] < $guard_x1 * $dbu} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set first [expr {int(ceil(($guard_x1 * $dbu - [$box xMin]) / double([$site getWidth])))}]
    set count [expr {[$row getSiteCount] - $first}]
    set origin_x [expr {[$box xMin] + $first * [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$count > 0 && [$box xMax] > $guard_x1 * $dbu} {
      odb::dbRow_create $block $name $site $origin_x [$box yMin] $orient HORIZONTAL $count [$site getWidth]
    }
  }
}

# Routing keep-out over the guard on met1 to met5. It also keeps the VPWR and
# VGND straps out. Openings are left only for the PLL nets: a met3 corridor
# east of the signal pins, the met4 columns over the VDDA and VSSA bars from
# the PLL's south edge up, and the met5 pin patches at the north edge.
set tech [$block getTech]
set pll_box [$pll getBBox]
set pin_y0 [$pll_box yMax]
set pin_y1 [$pll_box yMin]
set columns {}
foreach iterm [$pll getITerms] {
  set box [$iterm getBBox]
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    lappend columns [list [expr {[$box xMin] - 500}] [expr {[$box xMax] + 500}]]
  } else {
    set pin_y0 [expr {min($pin_y0, [$box yMin])}]
    set pin_y1 [expr {max($pin_y1, [$box yMax])}]
  }
}
set columns [lsort -integer -index 0 $columns]
set gx0 [expr {round($guard_x0 * $dbu)}]
set gy0 [expr {round($guard_y0 * $dbu)}]
set gx1 [expr {round($guard_x1 * $dbu)}]
set gy1 [expr {round($guard_y1 * $dbu)}]

proc keep_out {block layer x0 y0 x1 y1} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $layer] $x0 $y0 $x1 $y1
}

proc keep_out_with_columns {block layer columns x0 y0 x1 y1} {
  set x $x0
  foreach column $columns {
    keep_out $block $layer $x $y0 [lindex $column 0] $y1
    set x [lindex $column 1]
  }
  keep_out $block $layer $x $y0 $x1 $y1
}

keep_out $block met1 $gx0 $gy0 $gx1 $gy1
keep_out $block met2 $gx0 $gy0 $gx1 $gy1

set corridor_y0 [expr {$pin_y0 - 3 * $dbu}]
set corridor_y1 [expr {$pin_y1 + 3 * $dbu}]
keep_out $block met3 $gx0 $gy0 $gx1 $corridor_y0
keep_out $block met3 $gx0 $corridor_y1 $gx1 $gy1
keep_out $block met3 $gx0 $corridor_y0 [$pll_box xMax] $corridor_y1

keep_out $block met4 $gx0 $gy0 $gx1 [$pll_box yMin]
keep_out_with_columns $block met4 $columns $gx0 [$pll_box yMin] $gx1 $gy1

set patch_y0 [expr {$gy1 - 5 * $dbu}]
keep_out $block met5 $gx0 $gy0 $gx1 $patch_y0
keep_out_with_columns $block met5 $columns $gx0 $patch_y0 $gx1 $gy1

# Clock multiplexers right outside the guard, level with the PLL pins they
# serve, where the core clock trunk starts. Each is fixed on the nearest row.
proc place_on_row {block inst x y} {
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu + [[$inst getMaster] getWidth]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y * $dbu)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set site [[$row getSite] getWidth]
  set origin [expr {[[$row getBBox] xMin] + int(ceil(($x * $dbu - [[$row getBBox] xMin]) / double($site))) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $origin [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# mux, PLL pin it lines up with, and offset in um
foreach {mux pin offset} {u_core_clk_mux clk_out 0.0 u_ref_clk_mux ref_clk 0.0 u_hclk_mux ref_clk 10.0} {
  set inst {}
  foreach candidate [$block getInsts] {
    if {[string match "*$mux/*" [$candidate getName]]} {
      lappend inst $candidate
    }
  }
  if {[llength $inst] != 1} {
    error "floorplan: expected one cell in $mux, found [llength $inst]"
  }
  set pin_box [[$pll findITerm $pin] getBBox]
  set mux_y [expr {[$pin_box yMin] / double($dbu) + $offset}]
  place_on_row $block [lindex $inst 0] [expr {$guard_x1 + 2.0}] $mux_y
}

# The macros stay where they are.
foreach inst [concat $slices [list $pll $zone_ram]] {
  $inst setPlacementStatus FIRM
}
