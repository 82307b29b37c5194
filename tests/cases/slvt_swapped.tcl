# one standard cell in three swapped to its SLVT twin
set database [ord::get_db]
set index 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set twin [$database findMaster [regsub {_ASAP7_75t_[RL]$} [$master getName] _ASAP7_75t_SL]]
  # a twin whose pins differ, as the clock gates' are, is left out
  if {[incr index] % 3 == 0 && $twin ne "NULL"} {
    catch {$instance swapMaster $twin}
  }
}
