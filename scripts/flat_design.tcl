# Both levels read flat, for scripts/flat_timing.tcl and scripts/clock_tree_report.tcl
source scripts/check_util.tcl

# inputs, each overridable from the environment
set top_netlist [input TOP_NETLIST build/gubbio_mbf/final.v]
# Each corner on its own extraction: final_ss.spef and final_ff.spef of each level
set top_spef [dict create ss [input TOP_SPEF_SS build/gubbio_mbf/final_ss.spef] ff [input TOP_SPEF_FF build/gubbio_mbf/final_ff.spef]]
set slice_netlist [input SLICE_NETLIST build/mbf_slice/final.v]
set slice_spef [dict create ss [input SLICE_SPEF_SS build/mbf_slice/final_ss.spef] ff [input SLICE_SPEF_FF build/mbf_slice/final_ff.spef]]
set top_macros [input TOP_MACROS build/gubbio_mbf/macros]
set slice_macros [input SLICE_MACROS build/mbf_slice/macros]
set out_dir [input OUT_DIR build/flat_checks]
set threads [input THREADS 4]
set flat_spef [dict create ss $out_dir/flat_ss.spef ff $out_dir/flat_ff.spef]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95}
set pll_views {ss gubbio_pll__ss_100C_1v60 ff gubbio_pll__ff_n40C_1v95}
set sram_views [list $slice_macros/sky130_sram_2kbyte_1rw1r_32x512_8 $top_macros/sky130_sram_1kbyte_1rw1r_32x256_8]

# Cells without Liberty that may stay unlinked: taps and fill
set physical_only {CORE_WELLTAP CORE_SPACER}
set max_unannotated [input MAX_UNANNOTATED 10]


proc flat_inputs {} {
  global top_netlist top_spef slice_netlist slice_spef sram_views platform
  set files [list $top_netlist {*}[dict values $top_spef] $slice_netlist {*}[dict values $slice_spef] views/gubbio_pll/gubbio_pll.lef \
    views/gubbio_pll/gubbio_pll__ss_100C_1v60.lib views/gubbio_pll/gubbio_pll__ff_n40C_1v95.lib \
    $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
  foreach view $sram_views {
    lappend files $view.lef $view.lib
  }
  return $files
}

# The slice SPEF under each slice instance, joined to the top's nets at the slice pins
proc stitch_parasitics {} {
  global top_spef slice_spef flat_spef slices
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  foreach corner {ss ff} {
    set blocks [lmap slice $slices { expr {"$slice=[dict get $slice_spef $corner]"} }]
    set out [dict get $flat_spef $corner]
    if {[catch {exec $python scripts/stitch_spef.py [dict get $top_spef $corner] $out {*}$blocks 2>@1} message]} {
      result 0 "$corner parasitics stitched: $message"
      return 0
    }
    puts $message
    set joined [regexp {(\d+) block nets on no top net} $message]
    result $joined "$corner parasitics stitched into $out"
    if {!$joined} {
      return 0
    }
  }
  return 1
}

# One session for each mode and corner. A session prints its own PASS and FAIL
# lines, and one that ends without its last line has failed.
proc run_session {script mode corner} {
  global out_dir threads
  set log $out_dir/[file rootname [file tail $script]]_${mode}_$corner.log
  set ::env(FLAT_SESSION) "$mode $corner"
  set status [catch {exec openroad -no_init -no_splash -threads $threads -exit $script > $log 2>@1}]
  unset ::env(FLAT_SESSION)
  set text ""
  if {[file exists $log]} {
    set handle [open $log]
    set text [read $handle]
    close $handle
  }
  foreach line [split $text \n] {
    if {[regexp {^(PASS|FAIL|INFO|path) } $line]} {
      if {[regexp {^FAIL} $line]} {
        incr ::failures
      }
      puts $line
    }
  }
  result [expr {!$status && [regexp -line "^session $mode $corner: done" $text]}] "$mode $corner session ran to its end (log $log)"
}

proc read_flat {corner} {
  global top_netlist slice_netlist flat_spef sram_views cell_libs cell_views pll_views platform physical_only
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach view $sram_views {
    read_lef $view.lef
  }
  read_lef views/gubbio_pll/gubbio_pll.lef
  read_liberty $cell_libs/[dict get $cell_views $corner].lib
  foreach view $sram_views {
    read_liberty $view.lib
  }
  read_liberty views/gubbio_pll/[dict get $pll_views $corner].lib

  # The slice netlist defines mbf_slice, so the four instances are its logic.
  read_verilog $top_netlist
  read_verilog $slice_netlist
  link_design gubbio_mbf

  set unlinked {}
  set instances 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[$master getType] in $physical_only} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      dict incr unlinked [$master getName]
    }
  }
  result [expr {![dict size $unlinked]}] "$instances instances linked, masters without Liberty: [dict keys $unlinked]"
  set slice_cells [llength [get_cells -quiet u_slice0/*]]
  result [expr {$slice_cells > 1000}] "u_slice0 read as logic: $slice_cells cells"

  read_spef [dict get $flat_spef $corner]
  check_annotation
}

# Every net with a load carries parasitics. Drivers with nothing on their
# output (tie cells' spare outputs, unused sums) need none.
proc check_annotation {} {
  global max_unannotated
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated_drivers]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    result 0 "parasitic annotation report parsed"
    return
  }
  set section ""
  set missing 0
  set examples {}
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "none"}]
      continue
    }
    if {$section ne "none" || ![regexp {^ (\S.*)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin eq "" && $port ne ""} {
      set pin [sta::get_port_pin_error port $port]
    }
    if {$pin eq ""} {
      result 0 "unannotated driver $name found in the design"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$loads > 0} {
      incr missing
      if {[llength $examples] < 5} {
        lappend examples $name
      }
    }
  }
  result [expr {$missing <= $max_unannotated}] "loaded nets without parasitics $missing, at most $max_unannotated ($examples)"
  result [expr {$partial <= $max_unannotated}] "nets with partial parasitics $partial, at most $max_unannotated"
}

# The SDC as sign-off reads it, with the tree built, and the ECO's own
# additions to a mode (TOP_EXTRA_SDC, mode=file pairs). Any SDC message fails.
proc read_mode {mode} {
  set ::clock_tree_built 1
  set files [list constraints/gubbio_mbf_$mode.sdc]
  set extra [input TOP_EXTRA_SDC ""]
  if {[dict exists $extra $mode]} {
    lappend files [dict get $extra $mode]
  }
  foreach sdc $files {
    if {[catch {tee -quiet -variable messages [list read_sdc $sdc]} error]} {
      result 0 "$sdc read: $error"
      return
    }
    set line ""
    regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line
    result [expr {$line eq ""}] "$sdc read cleanly $line"
  }
}
