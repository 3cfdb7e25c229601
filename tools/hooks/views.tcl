# Timing settings of laypnr for the hand-off views

# Time each input of a gate on its own, as the sign-off timer does. laypnr by default times
# inputs that carry one signal as switching together, which made an ASAP7 model's arcs up to
# 16 ps slower than the block as OpenSTA times it.
set_joint_inputs 0
