# Endpoints whose function the patch changes; any other change stops the ECO
u_regs.slave_error/D
u_regs.rdata[*]/D
u_regs.u_answer_gate.u_cell/ENA
