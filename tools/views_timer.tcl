# Timer settings for the sessions that write the timing models (flow/views.tcl).
#
# laypnr times the inputs of a gate that carry one signal as switching
# together, and the sign-off timer times them one by one. On release 1.1 the
# APB data inputs each reach two inputs of one AO32 cell, which laypnr then
# read about 9 ps faster, so their models held 8 to 12 ps less hold at FF
# than the block as sign-off times it (make check-views failed on it). Timed
# one by one, the model of apb_paddr[6] gives the block's hold slack within
# 0.1 ps.
set_joint_inputs 0
