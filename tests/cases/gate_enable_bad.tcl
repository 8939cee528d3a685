# the response gate of the configuration unit also opens on act_ready, through an OR2 beside it
set block [ord::get_db_block]
set gate [$block findInst u_cfg.u_response_gate.u_cell]
if {$gate eq "NULL"} {
    error "no u_cfg.u_response_gate.u_cell in the database"
}
set enable [$gate findITerm GATE]
set planted [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_or2_1] planted_ready_or]
lassign [$gate getLocation] x y
$planted setLocation $x $y
$planted setPlacementStatus PLACED
[$planted findITerm A] connect [$enable getNet]
[$planted findITerm B] connect [[$block findBTerm act_ready] getNet]
set net [odb::dbNet_create $block planted_ready_enable]
[$planted findITerm X] connect $net
$enable disconnect
$enable connect $net
puts "act_ready joins the enable of [$gate getName]"
