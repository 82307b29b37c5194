# channels of the top between partitions that face each other, and the strip between the south
# edge and the partitions above it, against the specification's width; a gap that holds one of
# the top's own macros is the top region and no channel
set limit 12.0
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_HOOK)] && $::env(CHECK_HOOK) ne ""} {
  source $::env(CHECK_HOOK)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit_units [expr {round($limit * $units)}]
set failures 0
proc result {name passed detail} {
  puts "CHECK $name [expr {$passed ? "PASS" : "FAIL"}] $detail"
  if {!$passed} {
    incr ::failures
  }
}

# boxes and widths stay in database units, so that a width of exactly the limit compares exactly
proc box {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set partitions {}
set own_macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match tme_* [$master getName]]} {
    lappend partitions $instance
  } else {
    lappend own_macros [box $instance]
  }
}
if {[llength $partitions] == 0} {
  puts "CHECK channels FAIL no partition in $::env(CHECK_DATABASE)"
  exit 1
}

# the gap between each pair that faces across x or across y with no partition in between
set channels 0
foreach a $partitions {
  foreach b $partitions {
    if {[$a getName] >= [$b getName]} {
      continue
    }
    lassign [box $a] ax0 ay0 ax1 ay1
    lassign [box $b] bx0 by0 bx1 by1
    set gaps {}
    if {$ay0 < $by1 && $by0 < $ay1} {
      lappend gaps x [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
    }
    if {$ax0 < $bx1 && $bx0 < $ax1} {
      lappend gaps y [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
    }
    foreach {axis gap} $gaps {
      lassign $gap x0 y0 x1 y1
      set width [expr {$axis eq "x" ? $x1 - $x0 : $y1 - $y0}]
      set between 0
      foreach other $partitions {
        if {$other ne $a && $other ne $b && [overlaps [box $other] $gap]} {
          set between 1
        }
      }
      set region 0
      foreach macro $own_macros {
        if {[overlaps $macro $gap]} {
          set region 1
        }
      }
      if {$between} {
        continue
      }
      if {$region} {
        puts [format "CHECK channel:%s:%s INFO %.3f um across %s, the top region" [$a getName] [$b getName] \
          [microns $width] $axis]
        continue
      }
      incr channels
      result channel:[$a getName]:[$b getName] [expr {$width >= 0 && $width <= $limit_units}] \
        [format "%.3f um across %s, limit %.1f um" [microns $width] $axis $limit]
    }
  }
}
result channel_count [expr {$channels > 0}] "$channels channels between partitions"

# the south strip under every partition that no other partition stands below
set south [[$block getDieArea] yMin]
foreach a $partitions {
  lassign [box $a] ax0 ay0 ax1 ay1
  set below 0
  foreach other $partitions {
    lassign [box $other] ox0 oy0 ox1 oy1
    if {$other ne $a && $ox0 < $ax1 && $ax0 < $ox1 && $oy1 <= $ay0} {
      set below 1
    }
  }
  if {!$below} {
    set width [expr {$ay0 - $south}]
    result south_strip:[$a getName] [expr {$width >= 0 && $width <= $limit_units}] \
      [format "%.3f um from the south edge, limit %.1f um" [microns $width] $limit]
  }
}

puts "CHECK summary [expr {$failures == 0 ? "PASS" : "FAIL"}] $failures failed"
if {$failures > 0} {
  exit 1
}
