s/\\u_regs\.abandoned\$/\\spare_u_regs.abandoned$/g
