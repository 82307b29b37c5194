source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_place_initial

# the clock port behind a register's clock pin, through buffers and gates
proc clock_source {instance} {
  set net [[$instance findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach terminal [$net getBTerms] {
      if {[$terminal getIoType] eq "INPUT"} {
        return [$terminal getName]
      }
    }
    set driver ""
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver [$terminal getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach terminal [$driver getITerms] {
      if {[$terminal isInputSignal] && [[$terminal getMTerm] getName] in {A CLK GCLK}} {
        set next [$terminal getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set terminal [[block] findBTerm $name]
  if {$terminal eq "NULL"} {
    error "the design has no port $name"
  }
  return [$terminal getNet]
}

proc output_net {instance} {
  set terminal [$instance findITerm QN]
  set net [$terminal getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$instance getName]"]
    $terminal connect $net
  }
  return $net
}

# scan flops by clock domain, in a serpentine over bands of rows
set band [expr {$scan_band_rows * [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]}]
foreach instance [[block] getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  lassign [$instance getLocation] x y
  set row [expr {int([microns $y] / $band)}]
  set key [expr {$row % 2 == 0 ? [microns $x] : -[microns $x]}]
  lappend flops([clock_source $instance]) [list $row $key $instance]
}

set report [open $reports/scan_chains.txt w]
foreach domain $scan_chains {
  lassign $domain clock chains
  if {![info exists flops($clock)]} {
    error "no scan flop is clocked from $clock"
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $flops($clock)]]
  set count [llength $ordered]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $count / $chain_count}]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members {}
    foreach entry [lrange $ordered $first $last] {
      lappend members [lindex $entry 2]
    }

    # a chain that ends on a synchronizer's first stage would shift across the crossing
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && [matches_any [[lindex $members $tail] getName] $scan_first_stages]} {
      incr tail -1
    }
    if {$tail < [llength $members] - 1} {
      set moved [lindex $members $tail]
      set members [lreplace $members $tail $tail]
      set members [linsert $members 0 $moved]
    }

    # stitch
    set previous [port_net scan_in\[$chain\]]
    foreach instance $members {
      [$instance findITerm SI] connect $previous
      set previous [output_net $instance]
    }
    set out_terminal [[block] findBTerm scan_out\[$chain\]]
    set tied [$out_terminal getNet]
    set loads [$tied getITerms]
    if {[llength $loads] == 1 && [string match TIE* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $loads 0] getInst]
    }
    $out_terminal disconnect
    $out_terminal connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
    puts $report [format "chain %2d  clock %-6s flops %5d  first %s  last %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts [exec cat $reports/scan_chains.txt]

save_stage 3_2_scan_stitch
