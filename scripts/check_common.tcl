# Checks shared by the floorplan checks of both levels

source scripts/check_util.tcl

# Scan chains, traced from each scan_in through SCD and Q to its scan_out. Every
# flop of the block must be a scan flop on one of the chains, and the chains
# must be balanced.
# A net and every net that it reaches through buffers and hold delay cells,
# which repair may have put into a chain or into the functional fan-out of a
# chain's flop, and through the lockup latches that the stitch puts between
# clock trees. On a routed top the hold repair's delay cells sit in chain
# links (release 1.1's first link of chain 0).
proc buffer_tree {net {max_nets 200}} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < $max_nets} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [regexp {__dlxtn_} $master]} {
        set output [[$inst findITerm Q] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
        lappend nets $output
      }
    }
  }
  return $nets
}

# unscanned: instance name patterns of flops that the level's settings keep
# out of the chains
proc check_chains {block chain_ports scan_enable {unscanned {}}} {
  set flops 0
  set plain {}
  set kept {}
  set disabled 0
  # The enable reaches the flops through the buffers that repair puts on it
  # (the top's flow leaves scan_en free, and 1,916 SCE pins sat behind them).
  set enable_nets [buffer_tree [[$block findBTerm $scan_enable] getNet] 5000]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops
      if {[lsearch -exact $enable_nets [[$inst findITerm SCE] getNet]] < 0} {
        incr disabled
      }
    } elseif {[regexp {__e?df} $master]} {
      set name [string map {\\ {}} [$inst getName]]
      set listed 0
      foreach pattern $unscanned {
        if {[string match $pattern $name]} {
          set listed 1
        }
      }
      if {$listed} {
        lappend kept $name
      } else {
        lappend plain [$inst getName]
      }
    }
  }
  result [expr {![llength $plain]}] "flops without scan: [llength $plain] [lrange $plain 0 4]"
  foreach pattern $unscanned {
    set count [llength [lsearch -all -glob $kept $pattern]]
    result [expr {$count > 0}] "flops left out of the chains by the settings, $pattern: $count"
  }
  result [expr {$disabled == 0}] "scan flops whose SCE is not $scan_enable: $disabled"
  set lengths {}
  set seen [dict create]
  foreach {input output} $chain_ports {
    set net [[$block findBTerm $input] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= $flops} {
      set tree [buffer_tree $net]
      if {[lsearch -exact [lmap b [concat {*}[lmap n $tree {$n getBTerms}]] {$b getName}] $output] >= 0} {
        set ended 1
        break
      }
      set next ""
      foreach tree_net $tree {
        foreach iterm [$tree_net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} break
      dict set seen [$next getName] 1
      incr length
      set net [[$next findITerm Q] getNet]
    }
    result [expr {$ended && $length > 0}] "chain $input to $output: $length flops"
    lappend lengths $length
  }
  result [expr {[dict size $seen] == $flops}] "flops on a chain: [dict size $seen] of $flops"
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chain lengths $lengths differ by $spread"

}
