# Scan insertion: every flop becomes its scan twin, enabled by the scan enable
source flow/common/util.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [port_net $scan_enable]

# The scan flops have more pins than the plain ones, so odb can't swap the
# master in place. Each flop is rebuilt under its own name with the same nets.
# Flops that a level's settings keep out of the chains (scan_unscanned,
# instance name patterns) stay plain.
if {![info exists scan_unscanned]} {
  set scan_unscanned {}
}
set swapped 0
set unscanned 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set plain 0
  foreach pattern $scan_unscanned {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set plain 1
    }
  }
  if {$plain} {
    incr unscanned
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped for scan flops, $unscanned left plain"

save_stage
