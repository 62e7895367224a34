# Slice 2's fail bits of bank 1, ways 2 and 3 change places where the top
# takes them, so a fault in way 2 shows as one in way 3.
set slice [[ord::get_db_block] findInst u_slice2]
set way2 [$slice findITerm {bist_fail[6]}]
set way3 [$slice findITerm {bist_fail[7]}]
set way2_net [$way2 getNet]
set way3_net [$way3 getNet]
$way2 disconnect
$way3 disconnect
$way2 connect $way3_net
$way3 connect $way2_net
