# hold cells of a routed level against the specification's limit; they are the buffers
# that hold repair names hold*, and every delay cell whatever its name, since a later repair
# can also size a port buffer down to one
set limit 0.10
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
  source $::env(CHECK_HOOK)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$instance getName]] || [string match HB* [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# summary
if {$cell_area == 0.0} {
  puts "CHECK hold_cells FAIL no standard cells in $::env(CHECK_DATABASE)"
  exit 1
}
set share [expr {$hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "CHECK hold_cells %s %d cells, %.1f of %.1f um2, %.2f%% of the cell area, limit %.0f%%" $verdict \
  $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
if {$verdict eq "FAIL"} {
  exit 1
}
