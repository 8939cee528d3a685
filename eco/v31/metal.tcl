# Release 3.1's change in metal alone on release 3.0's routed database: each line moves one pin
# onto a net (created when new). The spare cells are those of the two modules nearest to the
# changed flops; every other spare input stays on its tie.
#
# u_prot: disable_command = (update_op == OP_WRITE) & old_selected & !cfg_held_data[36], ORed into
# the D pins of write_command and both write_reason bits. Taps: net2697 (update_op == OP_WRITE),
# _10140_ (old_word[37]) and u_prot.cfg_held_data[36].
eco_connect spare_65_nand2_0 A net2697
eco_connect spare_65_nand2_0 B _10140_
eco_connect spare_65_nand2_0 Y v31_write_selected_n
eco_connect spare_65_nor2_0 A v31_write_selected_n
eco_connect spare_65_nor2_0 B {u_prot.cfg_held_data[36]}
eco_connect spare_65_nor2_0 Y v31_disable_command
# write_command: D = old D | disable_command, the mux passing the term itself when it is high
eco_connect spare_65_mux2_0 A0 _19967_
eco_connect spare_65_mux2_0 A1 v31_disable_command
eco_connect spare_65_mux2_0 S v31_disable_command
eco_connect spare_65_mux2_0 X v31_write_command_d
eco_connect {u_prot.write_command$_DFF_PN0_} D v31_write_command_d
# write_reason[0]: D = old D | disable_command
eco_connect spare_65_nor2_1 A _15092_
eco_connect spare_65_nor2_1 B v31_disable_command
eco_connect spare_65_nor2_1 Y v31_write_reason0_n
eco_connect spare_65_inv_0 A v31_write_reason0_n
eco_connect spare_65_inv_0 Y v31_write_reason0_d
eco_connect {u_prot.write_reason\[0\]$_DFF_PN0_} D v31_write_reason0_d
# write_reason[1]: D = !(!old D & (write_selected_n | cfg_held_data[36])) = old D | disable_command
eco_connect spare_65_inv_1 A _15093_
eco_connect spare_65_inv_1 Y v31_write_reason1_n
eco_connect spare_65_oai21_0 A1 v31_write_selected_n
eco_connect spare_65_oai21_0 A2 {u_prot.cfg_held_data[36]}
eco_connect spare_65_oai21_0 B1 v31_write_reason1_n
eco_connect spare_65_oai21_0 Y v31_write_reason1_d
eco_connect {u_prot.write_reason\[1\]$_DFF_PN0_} D v31_write_reason1_d
#
# u_cfg: the id register reads version 3. Bit 8 of the second beat, D = !A | !B | !C of its last
# nand3 (_37057_), gains load & local read of index 0 with an empty status: input B (_15828_, the
# ais_div term, the one with the most slack) becomes !(!B | (net3784 & net13210)), with the nor2
# driving the wire back. Taps: net3784 (response_load, the buffered _15407_) and net13210 (index
# 0, not waiting, status 0, a read).
eco_connect spare_35_inv_0 A _15828_
eco_connect spare_35_inv_0 Y v31_id_ais_n
eco_connect spare_35_nand2_0 A net3784
eco_connect spare_35_nand2_0 B net13210
eco_connect spare_35_nand2_0 Y v31_id_term_n
eco_connect spare_35_inv_1 A v31_id_term_n
eco_connect spare_35_inv_1 Y v31_id_term
eco_connect spare_35_nor2_0 A v31_id_ais_n
eco_connect spare_35_nor2_0 B v31_id_term
eco_connect spare_35_nor2_0 Y v31_id_ais_d
eco_connect _37057_ B v31_id_ais_d
