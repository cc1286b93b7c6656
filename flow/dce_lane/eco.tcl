set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R}

# ECO 1 refuses shares in the accept gate of phase 2, beside the state and w[7]
# registers of each position.
add_spare_groups spare_phase2 {g_position\[*\].u_phase2.*} 16 $spare_gates 0

# Residual clamp and spill
add_spare_groups spare_spill {u_spill.*} 2 $spare_gates 2
add_spare_groups spare_residual {u_residual.*} 2 $spare_gates 2
