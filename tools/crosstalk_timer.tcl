# Timer setup of the crosstalk estimate (make check-crosstalk), sourced by the
# flat timing session after the constraints, and of the layout flow's
# crosstalk repair (flow/steps/xtalk.tcl), which crosstalk_timer_off.tcl ends
# before the stage saves its database. laypnr's sign-off aim delays late
# edges and hastens early ones by each net's coupled share of wire and by the
# neighbours whose timing windows meet it; -coupling 2 asks for that in full.
# Every other part of the aim is held neutral, so that the session differs
# from the plain flat timing by coupling alone: no factor on late or early
# data (-share 1, -early 1), no stacking term (-stacks 0), port delays as the
# SDC gives them (-ports 0), no resistance inside cell pins (-pins 0), and no
# terms without a basis in the wires (-fitted_terms 0). With -coupling 1 this
# setup gave the plain session's figures to the hundredth of a ps (setup and
# hold at SS and FF, run 11), which is how the neutral parts were checked.
set_signoff_aim -share 1 -early 1 -stacks 0 -ports 0 -pins 0 -coupling 2
set_signoff_parts -fitted_terms 0
