# A west SRAM left unmirrored, so its pins face the core edge, not the logic.
set inst [[ord::get_db_block] findInst u_sram_b0_w0.u_ram]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
