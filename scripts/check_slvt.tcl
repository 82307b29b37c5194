# share of the level's own standard cells in the kit's SLVT flavour, against the specification's
# limit; fill, taps and macros, the partitions among them, do not count
set limit 0.25
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
  source $::env(CHECK_HOOK)
}

set cells 0
set slvt 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# summary
if {$cells == 0} {
  puts "CHECK slvt_share FAIL no standard cells in $::env(CHECK_DATABASE)"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "CHECK slvt_share %s %d of %d cells, %.2f%%, limit %.0f%%" $verdict $slvt $cells [expr {100 * $share}] \
  [expr {100 * $limit}]]
if {$verdict eq "FAIL"} {
  exit 1
}
