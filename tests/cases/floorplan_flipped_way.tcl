# way 0 of bank 2 turned pins down, away from its channel; check_floorplan must fail on orientation
set way [[ord::get_db_block] findInst {g_bank\[2\].u_bank.u_way0.u_macro}]
set box [$way getBBox]
$way setPlacementStatus PLACED
$way setOrient R0
$way setLocation [$box xMin] [$box yMin]
