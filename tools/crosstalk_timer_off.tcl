# Ends the crosstalk timer of tools/crosstalk_timer.tcl in the layout flow's
# crosstalk repair (flow/steps/xtalk.tcl), before it saves its database:
# laypnr keeps the sign-off aim and its parts in the .odb, and the later steps
# and the partitions' timing views time without coupling, as sign-off does.
# The parts go back to the aim's own; the flow then sources the router
# settings again, which set the level's noise_repair policy anew.
set_signoff_aim -off
set_signoff_parts -reset
