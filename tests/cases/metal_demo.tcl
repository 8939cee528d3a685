# A change in metal alone on release 3.0's routed database that gains, loses and adds nets. It
# keeps no function and serves the ECO stage's own test.

# a register tapped into the nearest spare NAND2, whose output feeds a spare NOR2 on a new net
eco_connect spare_44_nand2_0 A {u_prot.cfg_held_data[36]}
eco_connect spare_44_nand2_0 Y v31_demo_term
eco_connect spare_44_nor2_0 A v31_demo_term

# a flop's data input moved behind the nearest spare MUX2
eco_connect spare_65_mux2_0 A0 _19967_
eco_connect spare_65_mux2_0 X v31_demo_command
eco_connect {u_prot.write_command$_DFF_PN0_} D v31_demo_command

# a memory output whose wiring runs on Metal5, tapped into a spare NAND2
eco_connect spare_65_nand2_0 A _00791_

# a hold buffer's input moved from a net routed over Metal5 onto the register above
eco_connect hold16112 A {u_prot.cfg_held_data[36]}
