# Port slacks for the hand-off check

# laypnr times the inputs of a gate that carry one signal as switching together, which
# OpenSTA does not. The hand-off check compares these figures with OpenSTA's, so the
# record is taken without it.
set_joint_inputs 0
