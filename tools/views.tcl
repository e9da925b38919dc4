# laypnr times the inputs of one gate that carry one signal as switching
# together, and its models then read up to 12 ps less slack than OpenSTA,
# which the chip and sign-off time with. It times them one by one here.
set_joint_inputs 0
