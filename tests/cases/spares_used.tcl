# a metal change in the form of a release's change file, on two cells of the module nearest
# u_prot.write_command: the nand2 takes cfg_held_data[36] beside its tied input and the inverter
# after it drives the flop's data pin, which leaves its old net
eco_connect spare_65_nand2_0 A {u_prot.cfg_held_data[36]}
eco_connect spare_65_nand2_0 Y check_term
eco_connect spare_65_inv_0 A check_term
eco_connect spare_65_inv_0 Y check_command
eco_connect {u_prot.write_command$_DFF_PN0_} D check_command
