# Broken copy for the floorplan check: the first bank turned R180 in place.
source $::env(FLOW_SCRIPTS)/floorplan_util.tcl
read_db $::env(CHECK_DB)
set bank [lindex [instances_of_master fakeram_256x64] 0]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
write_db $::env(BROKEN_DB)
