source [file join [file dirname [info script]] common.tcl]

load_stage 1_4_taps

# every plain flop becomes its scan twin, with the enable joined at once
set database [ord::get_db]
set enable [[[block] findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach instance [[block] getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[$master isSequential]} {
      lappend kept "[$instance getName] [$master getName]"
    }
    continue
  }
  set name [$instance getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$instance findITerm $pin] getNet]
  }
  odb::dbInst_destroy $instance
  set instance [odb::dbInst_create [block] [$database findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$instance findITerm $pin] connect $net
    }
  }
  [$instance findITerm SE] connect $enable
  incr swapped
}

puts "scan flops swapped: $swapped"
puts "registers without a scan twin: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

save_stage 2_1_scan_swap
