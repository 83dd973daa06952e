# ECO 1: repair passes on the patched, routed top. Each pass extracts the
# level in a session of its own, times each mode at each corner in a session
# of its own (eco/check_pass.tcl), and stops when nothing misses. Only a miss that the extraction shows is repaired, by
# resizing new cells and adding buffers; every released cell is held as it
# is, never resized, and in place.
source flow/common/util.tcl
set input $::env(INPUT)
proc run_session {log args} {
  global level build
  if {[catch {exec env LEVEL=$level BUILD=$build {*}$args > $log 2>@1} message]} {
    error "eco1: session failed ($message), see $log"
  }
}

set settled 0
for {set pass 1} {$pass <= $eco1_repair_passes} {incr pass} {
  run_session $build/logs/${stage}_extract$pass.log STAGE=$input \
    openroad -no_init -no_splash -exit flow/common/extract.tcl

  # each mode at each corner in a session of its own, as sign-off times them
  file delete {*}[glob -nocomplain $build/${input}_check_*.txt]
  set commands {}
  foreach mode {func shift} {
    foreach corner {ss ff} {
      lappend commands "env LEVEL=$level BUILD=$build ECO_IN=$input MODE=$mode CORNER=$corner\
        openroad -no_init -no_splash -threads 2 -exit eco/check_pass.tcl\
        > $build/logs/${stage}_check${pass}_${mode}_$corner.log 2>&1 &"
    }
  }
  exec sh -c "[join $commands "\n"]\nwait"
  set misses 0
  foreach mode {func shift} {
    foreach corner {ss ff} {
      set name $build/${input}_check_${mode}_$corner.txt
      if {![file exists $name]} {
        error "eco1: the $mode $corner check of pass $pass wrote nothing, see $build/logs/${stage}_check${pass}_${mode}_$corner.log"
      }
      set file [open $build/logs/${stage}_check${pass}_${mode}_$corner.log]
      foreach line [regexp -all -inline -line {^eco1: .*$} [read $file]] {
        puts "pass $pass: $line"
      }
      close $file
      set file [open $name]
      set text [read $file]
      incr misses [regexp -all -line {^(setup_endpoint|hold_endpoint|electrical) } $text]
      if {[regexp -line {^antennas ([0-9]+)} $text -> antennas]} {
        incr misses $antennas
      }
      close $file
    }
  }
  if {$misses == 0} {
    set settled 1
    puts "pass $pass: eco1: no miss"
    break
  }

  set output ${stage}_pass$pass
  file delete -force $build/$output.odb
  run_session $build/logs/${stage}_pass$pass.log STAGE=$stage ECO_IN=$input ECO_OUT=$output \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit eco/repair_pass.tcl
  set file [open $build/logs/${stage}_pass$pass.log]
  set log [read $file]
  close $file
  foreach line [regexp -all -inline -line {^(?:eco1|route): .*$} $log] {
    puts "pass $pass: $line"
  }
  if {![file exists $build/$output.odb]} {
    error "eco1: pass $pass repaired but wrote no database"
  }
  set input $output
}
if {!$settled} {
  error "eco1: misses left after $eco1_repair_passes repair passes"
}
puts "eco1: no miss on the extracted level after [expr {$pass - 1}] repair passes"
read_db $build/$input.odb
save_stage
