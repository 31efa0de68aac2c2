# Timer reading of the hand-off's Liberty models and of their check against flat timing
#
# Sign-off times the flat layout in OpenROAD, whose timer, OpenSTA, takes each input of a gate on its own.
# laypnr by default takes the inputs of a gate that carry one signal (fan-out of one source that meets again)
# as switching together (set_joint_inputs 1), which can shorten an early arc. On the top of release 2.0,
# write_timing_model applied that to AO32 _13917_ (B2 to Y, 23.2 ps against 28.9 ps), on m_axis_tready's
# fastest path, also when written from the flat top; flat timing with the lanes' netlists did not apply it
# there, and the port's hold requirement came out 11.2 ps later in the model than flat at SS. With inputs taken
# one by one, laypnr's flat hold slack on the three paths probed equals that of sta 3.1.0 (OpenSTA) within
# 0.1 ps, on the same netlists, parasitics and constraints. The models, the lane's and the top's, are written
# and checked on that reading. The layout steps keep the default: through the gates probed (_13917_ and
# _12082_), it read setup slack 0.4 to 4.4 ps and hold slack 6.3 to 14.5 ps lower than inputs taken one by one.
set_joint_inputs 0
