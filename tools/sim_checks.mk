# simulator runs of the scan flush and four-state checks
# gate netlists run at zero delay from an unknown start, with the cells' timing blocks off
SIM_SEED ?= 1
SIM_CHECK_OPTIONS = --seed $(SIM_SEED) --threads $(THREADS) -nospecify

# $(call sim_check,LOG,FILE_LIST,TOP,DEFINES,PLUSARGS)
sim_check = $(SIM) sim -f $(2) --top $(3) $(SIM_CHECK_OPTIONS) $(addprefix +define+,$(4)) $(5) > $(1) 2>&1

# lines of the simulator's log that report an error
sim_errors := ^(ERROR|FATAL)
