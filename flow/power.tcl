source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
foreach strap $upper_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
foreach connection $upper_connections {
  lassign $connection lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# memories: the core straps run over them and meet their M4 supply pins
if {[llength $macro_masters] > 0} {
  define_pdn_grid -name memories -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
  add_pdn_connect -grid memories -layers [list M4 $strap_layer]
  foreach connection $memory_connections {
    lassign $connection lower upper cut_pitch
    add_pdn_connect -grid memories -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# partitions: their M5 supply pins meet the upper straps
if {[llength $block_masters] > 0} {
  define_pdn_grid -name partitions -macro -cells $block_masters -halo 0 -voltage_domains CORE
  foreach connection $block_connections {
    lassign $connection lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid partitions -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid partitions -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

save_stage 2_2_power
