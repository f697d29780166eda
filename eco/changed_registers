# registers of 1.1 whose next state the change alters, by name in the patched netlist
# read data of the register file: ERROR_SOURCE's bits in place of DECERR's zeros at 0x030
u_axil_regs.s_axil_rdata[0]*
u_axil_regs.s_axil_rdata[1]*
u_axil_regs.s_axil_rdata[4]*
u_axil_regs.s_axil_rdata[5]*
u_axil_regs.s_axil_rdata[6]*
u_axil_regs.s_axil_rdata[7]*
u_axil_regs.s_axil_rdata[8]*
# read response: OKAY for 0x030
u_axil_regs.s_axil_rresp*
# write response: SLVERR for a write to 0x030, where DECERR was
u_axil_regs.s_axil_bresp*
# command data bits whose cones the new synthesis maps otherwise, and which the
# equivalence prover left undecided against the gates of 1.1 (trial on C10)
u_cmd_engine.acc_data[58]*
u_cmd_engine.acc_data[63]*
