# One spare NAND2 used as an ECO would use it, with input A left open.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_g*_nand0 [$inst getName]]} break
}
set tie [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
[$inst findITerm A] disconnect
[$inst findITerm Y] connect [odb::dbNet_create $block case_used_spare_output]
$tie setDoNotTouch 1
$inst setDoNotTouch 1
puts "CASE: [$inst getName] drives case_used_spare_output with A open"
