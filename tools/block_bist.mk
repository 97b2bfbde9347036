# random start of every flop in the layout netlists, drawn from the run's seed
# the kit's flops are sequential tables, which -initreg sets at time zero; the simulator's
# two-state trial (--two-state=random) ran over ten minutes on a run that takes ten seconds here
SIM_START_STATE = -initreg random:$(SIM_SEED)
