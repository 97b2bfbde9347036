# power by unit in the peak window, and the block's power in a window of each phase of a partition,
# from sign-off power runs of the final layouts

.PHONY: power-windows power-units power-phases
POWER_BUILD := $(BUILD)/checks/power
POWER_PARTITION_CONFIG ?= signoff/partition.toml
POWER_TOP_CONFIG ?= signoff/precoder.toml
POWER_PARTITION_NETLIST ?= $(BUILD)/partition/final.v
POWER_TOP_NETLIST ?= $(BUILD)/precoder/final.v
POWER_JOBS ?= 4
POWER_PHASES := idle copy gram ldl substitution normalization mapping
POWER_TOP_WINDOWS := copy gram ldl substitution mapping

# the sustained run on the RTL, with each partition's phase and each SRS beat printed
power-windows: $(POWER_BUILD)/windows.csv
$(POWER_BUILD)/windows.csv: $(precoder_RTL) tb/precoder_tb.sv $(SIM_SRAM_MODEL) scripts/power/phase_probe.sv scripts/power/windows.py \
		| $(SIM_BUILD)/cells/stamp
	mkdir -p $(@D)
	printf '%s\n' tb/precoder_tb.sv $(precoder_RTL) $(SIM_SRAM_MODEL) scripts/power/phase_probe.sv $(SIM_CELLS) > $(@D)/workload.f
	$(call sim_check,$(@D)/workload.log,$(@D)/workload.f,precoder_tb,,+test=workload +period_ns=1.25)
	grep -q '^BENCH PASS' $(@D)/workload.log
	python3 scripts/power/windows.py $(@D)/workload.log --out $@ \
		--peak $$(awk '/^FIGURE peak_start_ns/ {print $$3; exit}' $(@D)/workload.log) \
		       $$(awk '/^FIGURE peak_end_ns/ {print $$3; exit}' $(@D)/workload.log)

# each window's configuration is the level's own with the window's bounds in place of the peak's
power_window = awk -F, -v name=$(2) '$$1 == name {print $$2, $$3}' $(POWER_BUILD)/windows.csv
define power_run
	mkdir -p $(POWER_BUILD)/configs
	set -- $$($(call power_window,,$(3))); test -n "$$2" || { echo "power: no window $(3)"; exit 1; }; \
		sed -e "s/^from_ns = .*/from_ns = $$1/" -e "s/^to_ns = .*/to_ns = $$2/" $(1) > $(POWER_BUILD)/configs/$(2).toml
	grep -q '^from_ns = [0-9]' $(POWER_BUILD)/configs/$(2).toml
	signoff run -j $(POWER_JOBS) $(POWER_BUILD)/configs/$(2).toml --only power --out $(POWER_BUILD)/runs/$(2) \
		> $(POWER_BUILD)/runs_$(2).log 2>&1 || { tail -5 $(POWER_BUILD)/runs_$(2).log; exit 1; }
endef

power-phases: $(foreach phase,$(POWER_PHASES),power-partition-$(phase)) $(foreach window,$(POWER_TOP_WINDOWS),power-top-$(window))
	python3 scripts/power/summary.py $(POWER_BUILD)/windows.csv --runs $(POWER_BUILD)/runs --out $(POWER_BUILD)/phases.csv
power-partition-%: $(POWER_BUILD)/windows.csv
	$(call power_run,$(POWER_PARTITION_CONFIG),partition_0_$*,partition_0_$*)
power-top-%: $(POWER_BUILD)/windows.csv
	$(call power_run,$(POWER_TOP_CONFIG),top_$*,$*)

# by unit, from the peak window's runs: the top's own cells, and one partition
power-units: power-partition-mapping power-top-mapping
	python3 scripts/clock_gates.py $(POWER_PARTITION_NETLIST) --level partition --units $(POWER_BUILD)/partition_flops.csv > /dev/null
	python3 scripts/clock_gates.py $(POWER_TOP_NETLIST) --level precoder --units $(POWER_BUILD)/top_flops.csv > /dev/null
	python3 scripts/power/units.py $(POWER_BUILD)/runs/partition_0_mapping/power/instances.tsv $(POWER_PARTITION_NETLIST) \
		--flops $(POWER_BUILD)/partition_flops.csv --out $(POWER_BUILD)/partition_units.csv
	python3 scripts/power/units.py $(POWER_BUILD)/runs/top_mapping/power/instances.tsv $(POWER_TOP_NETLIST) \
		--flops $(POWER_BUILD)/top_flops.csv --out $(POWER_BUILD)/top_units.csv
