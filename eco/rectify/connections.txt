# Rectification of the changed registers
#
# Each module is synthesized alone and joined to the routed netlist in place
# of the register's cone from the patched netlist. An input takes the net
# that reaches a register's pin in the routed netlist (pin) or a register's
# inverted output (register), and an output drives a register's pin (drives).
#
# module       port                    kind      object
res_predict    released                pin       u_lookup.res_predict$_SDFF_PP0_/D
res_predict    bank_predict_en_n[0]    register  u_regs.bank_predict_en[0]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[1]    register  u_regs.bank_predict_en[1]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[2]    register  u_regs.bank_predict_en[2]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[3]    register  u_regs.bank_predict_en[3]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[4]    register  u_regs.bank_predict_en[4]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[5]    register  u_regs.bank_predict_en[5]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[6]    register  u_regs.bank_predict_en[6]$_SDFFE_PP1P_
res_predict    bank_predict_en_n[7]    register  u_regs.bank_predict_en[7]$_SDFFE_PP1P_
res_predict    bank_n[0]               register  u_lookup.l3_key[8]$_DFFE_PP_
res_predict    bank_n[1]               register  u_lookup.l3_key[9]$_DFFE_PP_
res_predict    bank_n[2]               register  u_lookup.l3_key[10]$_DFFE_PP_
res_predict    patched                 drives    u_lookup.res_predict$_SDFF_PP0_/D
control_read   released[0]             pin       u_regs.mesh_rdata[4]$_DFFE_PP_/D
control_read   released[1]             pin       u_regs.mesh_rdata[5]$_DFFE_PP_/D
control_read   released[2]             pin       u_regs.mesh_rdata[6]$_DFFE_PP_/D
control_read   released[3]             pin       u_regs.mesh_rdata[7]$_DFFE_PP_/D
control_read   released[4]             pin       u_regs.mesh_rdata[8]$_DFFE_PP_/D
control_read   released[5]             pin       u_regs.mesh_rdata[9]$_DFFE_PP_/D
control_read   released[6]             pin       u_regs.mesh_rdata[10]$_DFFE_PP_/D
control_read   released[7]             pin       u_regs.mesh_rdata[11]$_DFFE_PP_/D
control_read   bank_predict_en_n[0]    register  u_regs.bank_predict_en[0]$_SDFFE_PP1P_
control_read   bank_predict_en_n[1]    register  u_regs.bank_predict_en[1]$_SDFFE_PP1P_
control_read   bank_predict_en_n[2]    register  u_regs.bank_predict_en[2]$_SDFFE_PP1P_
control_read   bank_predict_en_n[3]    register  u_regs.bank_predict_en[3]$_SDFFE_PP1P_
control_read   bank_predict_en_n[4]    register  u_regs.bank_predict_en[4]$_SDFFE_PP1P_
control_read   bank_predict_en_n[5]    register  u_regs.bank_predict_en[5]$_SDFFE_PP1P_
control_read   bank_predict_en_n[6]    register  u_regs.bank_predict_en[6]$_SDFFE_PP1P_
control_read   bank_predict_en_n[7]    register  u_regs.bank_predict_en[7]$_SDFFE_PP1P_
control_read   port_addr_n[0]          register  u_reg_port.port_addr[0]$_DFFE_PP_
control_read   port_addr_n[1]          register  u_reg_port.port_addr[1]$_DFFE_PP_
control_read   port_addr_n[2]          register  u_reg_port.port_addr[2]$_DFFE_PP_
control_read   port_addr_n[3]          register  u_reg_port.port_addr[3]$_DFFE_PP_
control_read   port_addr_n[4]          register  u_reg_port.port_addr[4]$_DFFE_PP_
control_read   port_addr_n[5]          register  u_reg_port.port_addr[5]$_DFFE_PP_
control_read   port_addr_n[6]          register  u_reg_port.port_addr[6]$_DFFE_PP_
control_read   port_addr_n[7]          register  u_reg_port.port_addr[7]$_DFFE_PP_
control_read   port_write_n            register  u_reg_port.port_write$_DFFE_PP_
control_read   patched[0]              drives    u_regs.mesh_rdata[4]$_DFFE_PP_/D
control_read   patched[1]              drives    u_regs.mesh_rdata[5]$_DFFE_PP_/D
control_read   patched[2]              drives    u_regs.mesh_rdata[6]$_DFFE_PP_/D
control_read   patched[3]              drives    u_regs.mesh_rdata[7]$_DFFE_PP_/D
control_read   patched[4]              drives    u_regs.mesh_rdata[8]$_DFFE_PP_/D
control_read   patched[5]              drives    u_regs.mesh_rdata[9]$_DFFE_PP_/D
control_read   patched[6]              drives    u_regs.mesh_rdata[10]$_DFFE_PP_/D
control_read   patched[7]              drives    u_regs.mesh_rdata[11]$_DFFE_PP_/D
