# laypnr times the inputs of a gate that carry one signal as switching together, while sign-off
# and the top read each arc of the Liberty alone. The model follows sign-off.
set_joint_inputs 0
