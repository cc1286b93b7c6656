set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R}

# ECO 2 turns the remainder select of each position into a compare with k mod 4,
# so the splitter's positions get spares from west to east.
add_spare_groups spare_splitter {u_splitter.*} 16 $spare_gates 1

# Sequencer
add_spare_groups spare_sequencer {u_sequencer.*} 2 $spare_gates 2
