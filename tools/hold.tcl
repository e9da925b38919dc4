# laypnr's hold repair also pads ends that already meet the margin, by up to
# 0.6% of the area. The margin is set from the measured gap to sign-off, so
# the class passes mend only the ends that miss it.
set ::hold_repair_options { -hold_missed_only }
