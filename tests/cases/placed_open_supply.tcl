# deliberate test fault: the supply pin of one standard cell is cut from its net
foreach instance [[block] getInsts] {
  if {[[$instance getMaster] getType] eq "CORE"} {
    foreach pin [$instance getITerms] {
      if {[[$pin getMTerm] getSigType] eq "POWER"} {
        $pin disconnect
        break
      }
    }
    break
  }
}
