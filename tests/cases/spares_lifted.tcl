# on top of the change of spares_used.tcl: an unused nor2 of the used module with an input taken
# off its tie-low onto the functional reset, an unused nor2 of another module with an input left
# open, and the used inverter with its output open again

set block [ord::get_db_block]
foreach name {spare_65_nor2_0 spare_64_nor2_1 spare_65_inv_0} {
    [$block findInst $name] setDoNotTouch 0
}

set reset [[[$block findInst spare_65_flop_0] findITerm RESET_B] getNet]
set lifted [[$block findInst spare_65_nor2_0] findITerm B]
[$lifted getNet] setDoNotTouch 0
$lifted disconnect
$lifted connect $reset
puts "planted: spare_65_nor2_0/B on [$reset getName]"

set open [[$block findInst spare_64_nor2_1] findITerm A]
[$open getNet] setDoNotTouch 0
$open disconnect
puts "planted: spare_64_nor2_1/A open"

set output [[$block findInst spare_65_inv_0] findITerm Y]
[$output getNet] setDoNotTouch 0
$output disconnect
puts "planted: spare_65_inv_0/Y open"
