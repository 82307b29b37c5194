# one standard cell in five renamed as a hold buffer, about a fifth of the cell area
set index 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[incr index] % 5 == 0} {
    $instance rename hold_planted_$index
  }
}
