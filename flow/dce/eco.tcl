set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}

# Registers, share stages and output clamp
add_spare_groups spare_regs {u_regs.*} 2 $spare_gates 2
add_spare_groups spare_output {u_output.*} 4 $spare_gates 2
