# Timer reading of the hand-off's Liberty models and of their check against flat timing
#
# Sign-off times the flat layout in OpenROAD, whose timer takes each input of a gate on its own. laypnr by default
# takes the inputs of a gate that carry one signal (fan-out of one source that meets again) as switching
# together (set_joint_inputs 1), which shortens some early arcs. write_timing_model then characterizes each port
# with that shortening wherever it can arise, and the timer applies it flat only where its own arrival windows
# allow: on the top of release 2.0, AO32 _13917_ (B2 to Y) read 23.2 ps in the model against 28.9 ps flat, and
# m_axis_tready's hold requirement came out 11.2 ps later in the model than flat at SS. With inputs taken one by
# one, laypnr's flat reading of those paths equals OpenROAD's standalone timer's within 0.1 ps (sta 3.1.0 on the
# same netlists, parasitics and constraints), and the models, the lane's and the top's, are written and checked
# on that reading. The layout steps keep the default, which reads early arcs no longer and late arcs no
# shorter than sign-off does.
set_joint_inputs 0
