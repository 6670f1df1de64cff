# Registers whose next state change C1 alters, by output net. The sign-off's
# equivalence check of the release 1.1 layout against a synthesis of the
# patched RTL names exactly these as unequal.
u_regs.running
u_regs.run_start_copy0
u_regs.run_start_copy1
u_regs.run_start_copy2
u_regs.host_error
u_regs.host_rdata[0]
u_regs.host_rdata[1]
