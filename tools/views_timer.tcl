# laypnr's timer settings for the timing models

# laypnr speeds up a gate whose inputs switch together on one signal, and
# OpenSTA, which sign-off and the read-back run, does not. With it the SS
# model asked up to 11 ps more hold of the register port's inputs than the
# block needs (5.1 ps at reg_req), so each input is timed on its own.
set_joint_inputs 0
