# the delivery partition 3 um further east, which widens the channel west of it to 15 um
set partition [[ord::get_db_block] findInst u_delivery]
$partition setPlacementStatus PLACED
lassign [$partition getLocation] x y
$partition setLocation [expr {$x + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}] $y
