# deliberate test fault: the second macro is moved onto the first
set macros [macro_instances]
set moved [lindex $macros 1]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus FIRM
