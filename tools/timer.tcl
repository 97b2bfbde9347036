# laypnr times inputs of a gate that carry one signal as switching together when it links a
# netlist without a database (up to 14 ps more an arc on ASAP7's full adders); the levels' own
# runs and the sign-off timer take them one by one, so the flat run does the same
set_joint_inputs 0
