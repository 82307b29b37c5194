source [file join [file dirname [info script]] common.tcl]

load_stage_corners 3_5_place_detail 0
file delete $reports/hold_cells.txt
free_scan_enable

proc pin_centre {terminal} {
  return [pin_box_centre [$terminal getBBox]]
}

# the top's own register trees come first, built from the clock ports with the partitions and
# memories off the core clock, so that the tree builder balances the branches behind the clock
# gates against the rest; with the H-tree standing it could only build each gate's branch on
# its own, and those came up to 200 ps later than the ungated registers (top-route-12). The
# H-tree below then takes the core tree's root in place of the registers
set core_clock_net [[[block] findBTerm $clock_port] getNet]
set held_pins {}
set memory_pins {}
foreach terminal [$core_clock_net getITerms] {
  set master [[$terminal getInst] getMaster]
  if {[$master getName] in $block_masters} {
    lappend held_pins $terminal
    $terminal disconnect
  } elseif {[$master getName] in $macro_masters} {
    lappend memory_pins $terminal
    $terminal disconnect
  }
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_leaf_slew

# memory clock pins on the core register tree; each pin's buffer copies the master of the leaf
# beside it and then takes the memory clock buffer of the settings, since an SRAM clock pin loads
# far more than a leaf's registers
foreach pin $memory_pins {
  hang_memory_clock $pin clknet*_[$core_clock_net getName]
}
foreach instance [[block] getInsts] {
  if {[string match memory_clock* [$instance getName]]} {
    replace_cell [$instance getName] $memory_clock_buffer
  }
}
foreach terminal $held_pins {
  $terminal connect $core_clock_net
}

# taps: the partitions' clock pins
set partitions {}
foreach instance [macro_instances] {
  if {[[$instance getMaster] getName] in $block_masters} {
    lappend partitions $instance
  }
}
set banks [lsearch -all -inline -regexp [lmap instance $partitions {$instance getName}] {^u_bank}]
set delivery [[block] findInst u_delivery]
foreach name $banks {
  set tap($name) [pin_centre [[[block] findInst $name] findITerm clk]]
}
set tap(u_delivery) [pin_centre [$delivery findITerm clk]]

# the H is mirrored about the banks' taps: its vertical bars run in the channels beside the
# centre column, at the height midway between the lower and upper banks
set axis_x 0.0
set axis_y 0.0
foreach name $banks {
  set axis_x [expr {$axis_x + [lindex $tap($name) 0] / [llength $banks]}]
  set axis_y [expr {$axis_y + [lindex $tap($name) 1] / [llength $banks]}]
}
set delivery_box [$delivery getBBox]
set bank_box [[[block] findInst [lindex $banks 0]] getBBox]
set channel_x [expr {([microns [$bank_box xMax]] + [microns [$delivery_box xMin]]) / 2}]
set centre_y [expr {[microns [$delivery_box yMax]] + $htree_centre_clearance}]
set delivery_leaf_y [expr {[microns [$delivery_box yMax]] + $htree_leaf_offset}]

# buffer places, by the name of the net each one drives
# a bank's branch runs from the centre across to the channel and along it to the tap; the
# delivery tap lies under the centre, so its branch goes north and back to match the banks'
# wire and buffer count, and the sixth leaf mirrors the delivery leaf about the branch buffer
set bank_branch [expr {abs($axis_x - $channel_x) + abs($centre_y - $axis_y)}]
set bank_leaf [expr {abs([lindex $tap([lindex $banks 0]) 1] - $axis_y) + abs($channel_x - [lindex $tap([lindex $banks 0]) 0]) - $htree_leaf_offset}]
# the extension moves the branch buffer north; the sixth leaf keeps its mirrored height and moves
# east by twice the extension, so that its wire grows as much as the delivery leaf's
set delivery_mirror_y [expr {($bank_branch + $bank_leaf + $centre_y + $delivery_leaf_y) / 2}]
set delivery_branch_y [expr {$delivery_mirror_y + $htree_delivery_extension}]
set top_leaf_y [expr {2 * $delivery_mirror_y - $delivery_leaf_y}]
set top_leaf_x [expr {$axis_x + 2 * $htree_delivery_extension}]
lassign [pin_centre [[block] findBTerm $clock_port]] port_x port_y
set root_y [expr {$port_y - 4.0}]

set htree [list \
  [list htree_root $htree_root_buffer $port_x $root_y $clock_port] \
  [list htree_trunk $htree_root_buffer $axis_x [expr {($root_y + $centre_y) / 2}] htree_root] \
  [list htree_centre $htree_root_buffer $axis_x $centre_y htree_trunk] \
  [list htree_west $htree_branch_buffer $channel_x $axis_y htree_centre] \
  [list htree_east $htree_branch_buffer [expr {2 * $axis_x - $channel_x}] $axis_y htree_centre] \
  [list htree_delivery_branch $htree_delivery_buffer $axis_x $delivery_branch_y htree_centre] \
  [list htree_tap_u_delivery $htree_leaf_buffer [lindex $tap(u_delivery) 0] $delivery_leaf_y htree_delivery_branch] \
  [list htree_top $htree_leaf_buffer $top_leaf_x $top_leaf_y htree_delivery_branch]]
foreach name $banks {
  lassign $tap($name) x y
  set side [expr {$x < $axis_x ? "west" : "east"}]
  set leaf_x [expr {$x < $axis_x ? $x + $htree_leaf_offset : $x - $htree_leaf_offset}]
  lappend htree [list htree_tap_$name $htree_leaf_buffer $leaf_x $y htree_$side]
}

# sinks off the clock net
# each buffer drives a net of its name with _clock added, since a netlist cannot give a cell and
# a net one name
# the partitions go to their leaves and the root of the top's register tree to the sixth leaf
set clock_net [[[block] findBTerm $clock_port] getNet]
set register_pins {}
foreach terminal [$clock_net getITerms] {
  set instance [$terminal getInst]
  set master [[$instance getMaster] getName]
  if {$master in $block_masters} {
    set partition_pin([$instance getName]) $terminal
  } else {
    lappend register_pins $terminal
  }
  $terminal disconnect
}

# buffers on legal sites, driving nets named after them
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set core [[block] getCoreArea]
foreach entry $htree {
  lassign $entry name master x y input
  set cell [[ord::get_db] findMaster $master]
  set width [microns [$cell getWidth]]
  set left [expr {[microns [$core xMin]] + round(($x - $width / 2 - [microns [$core xMin]]) / $site_width) * $site_width}]
  set bottom [expr {[microns [$core yMin]] + round(($y - [microns [$core yMin]]) / $row_height) * $row_height}]
  set instance [odb::dbInst_create [block] $cell $name]
  foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == [database_units $bottom]} {
      $instance setOrient [$row getOrient]
    }
  }
  $instance setLocation [database_units $left] [database_units $bottom]
  $instance setPlacementStatus PLACED
  set net [odb::dbNet_create [block] ${name}_clock]
  $net setSigType CLOCK
  [$instance findITerm Y] connect $net
  if {$input eq $clock_port} {
    [$instance findITerm A] connect $clock_net
  } else {
    [$instance findITerm A] connect [[block] findNet ${input}_clock]
  }
  puts [format "htree %s %s at %.3f %.3f" $name $master $left $bottom]
}
foreach name [array names partition_pin] {
  $partition_pin($name) connect [[block] findNet htree_tap_${name}_clock]
}
foreach terminal $register_pins {
  $terminal connect [[block] findNet htree_top_clock]
}
global_connect

# a buffer that lands on a tap or another fixed cell moves to the nearest free sites, and then
# stays where it is
detailed_placement
foreach entry $htree {
  set instance [[block] findInst [lindex $entry 0]]
  lassign [$instance getLocation] x y
  puts [format "htree %s placed at %.3f %.3f" [lindex $entry 0] [microns $x] [microns $y]]
  $instance setPlacementStatus FIRM
}

# scan chains in the order of the clock leaves
order_scan_chains

# the sixth leaf's registers balanced to the partitions' registers
# pad buffers behind the sixth leaf delay the top's own tree until its mean register arrival
# at the slow corner matches the mean tap arrival plus the partitions' own latency
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_tap_arrival {corner} {
  set total 0.0
  foreach name $::partition_names {
    lassign [pin_arrival $name/clk $corner] early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $::partition_names]}]
}
set partition_names [lsort [array names partition_pin]]
set target [expr {[mean_tap_arrival slow] + $partition_clock_latency}]
pad_clock_net htree_top_clock $clock_pad_buffer $target

detailed_placement

# the tree's own cells and nets stay as placed, on a rule of double width and spacing
create_ndr -name $htree_rule -width *2 -spacing *2
foreach instance [[block] getInsts] {
  if {[string match htree_* [$instance getName]]} {
    set_dont_touch [$instance getName]
    $instance setPlacementStatus LOCKED
  }
}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[string match htree_* $name] && ![string match htree_tap_* $name] && $name ne "htree_top_clock"} {
    assign_ndr -ndr $htree_rule -net $name
    set_dont_touch $name
  }
}

# constraints again behind the tree
read_sdc $::env(FLOW_SDC)
free_scan_enable
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
set before [instance_names]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
record_hold_cells $before

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_1_cts
report_cts -out_file $reports/cts.txt
write_tap_report $reports/htree_taps_4_1_cts.txt
write_stage_metrics 4_1_cts {estimate_parasitics -placement}
