# TIMER
# The router's timer takes the inputs of a gate that carry one signal as
# switching together, which sign-off's timer does not. On occ's worst setup
# path at SS that made an AO33 arc 20 ps slower and the slack 10 ps worse than
# sign-off's, so the sessions that write the hand-off models time the inputs
# one by one.
set_joint_inputs 0
