# ECO 1: repair passes on the patched, routed top. Each pass extracts the
# level in a session of its own, times it on those parasitics, and stops when
# nothing misses. Only a miss that the extraction shows is repaired, by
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
  set output ${stage}_pass$pass
  file delete -force $build/$output.odb
  run_session $build/logs/${stage}_pass$pass.log STAGE=$stage ECO_IN=$input ECO_OUT=$output \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit eco/repair_pass.tcl
  set file [open $build/logs/${stage}_pass$pass.log]
  set log [read $file]
  close $file
  foreach line [regexp -all -inline -line {^(?:timing|eco1): .*$} $log] {
    puts "pass $pass: $line"
  }
  if {[regexp -line {^eco1: no miss} $log]} {
    set settled 1
    break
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
