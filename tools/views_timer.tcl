# Each input of a gate is timed on its own, as sign-off's timer does. Inputs that carry one signal
# otherwise switch together, which made some hold arcs up to 8 ps longer than sign-off's.
set_joint_inputs 0
