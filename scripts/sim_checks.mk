# scan flush and four-state checks, on the RTL and the layout netlists
include tools/sim_checks.mk

.PHONY: partition-scan-flush precoder-scan-flush partition-four-state precoder-four-state sim-cells

SIM_BUILD := $(BUILD)/checks/sim
partition_SIM_NETLIST ?= $(BUILD)/partition/final.v
precoder_SIM_NETLIST ?= $(BUILD)/precoder/final.v
# the top's netlist holds the partition as a black box, whose body comes from the partition's own netlist
precoder_SIM_PARTITION ?= $(partition_SIM_NETLIST)
partition_SIM_NETLISTS = $(partition_SIM_NETLIST)
precoder_SIM_NETLISTS = $(precoder_SIM_NETLIST) $(precoder_SIM_PARTITION)
partition_SIM_DEFINES :=
precoder_SIM_DEFINES := PRECODER
partition_SCAN_CHAINS := 2
precoder_SCAN_CHAINS := 17
# the clk chains are held within 10% of each other
partition_SCAN_BALANCE :=
precoder_SCAN_BALANCE := --balance 0.10 --balance-clock clk

SIM_SRAM_MODEL := sim/fakeram_256x64.sv

# cell models
# the kit models its cells in RVT only, so the LVT and SLVT flavors are copies renamed at run time
SIM_KIT_CELLS := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)) $(KIT)/verilog/stdcell/empty.v
SIM_CELLS = $(SIM_KIT_CELLS) $(foreach vt,L SL,$(addprefix $(SIM_BUILD)/cells/$(vt)_,$(notdir $(SIM_KIT_CELLS))))

sim-cells: $(SIM_BUILD)/cells/stamp
$(SIM_BUILD)/cells/stamp: $(SIM_KIT_CELLS) scripts/sim_checks.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	for vt in L SL; do \
		for model in $(SIM_KIT_CELLS); do \
			sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $$model > $(@D)/$${vt}_$$(basename $$model) || exit 1; \
		done; \
	done
	touch $@

# every cell of the netlists must have a model
sim_models_check = \
	for netlist in $(1); do test -s $$netlist || { echo "sim checks: FAIL, no netlist $$netlist"; exit 1; }; done; \
	grep -ohE '^\s*[A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' $(1) | tr -d ' ' | sort -u > $(2)/cells_used.txt; \
	grep -ohE '^\s*(module|primitive)\s+[A-Za-z_][A-Za-z0-9_]*' $(SIM_CELLS) | awk '{print $$2}' | sort -u > $(2)/cells_modeled.txt; \
	comm -23 $(2)/cells_used.txt $(2)/cells_modeled.txt > $(2)/cells_missing.txt; \
	if test -s $(2)/cells_missing.txt; then echo "sim checks: FAIL, cells without a model:"; cat $(2)/cells_missing.txt; exit 1; fi; \
	echo "sim checks: all $$(wc -l < $(2)/cells_used.txt) cells of $(1) have models"

# a run passes on the simulator's exit code and the bench's own PASS line, and a failure sets failed
sim_verdict = \
	if $(call sim_check,$(1),$(2),$(3),$(4),$(5)); then status=0; else status=$$?; fi; \
	grep -E '^(scan_flush|four_state)|$(sim_errors)' $(1) | tail -n 40; \
	if test $$status -ne 0 || ! grep -qE '^$(6): PASS' $(1); then \
		echo "sim checks: FAIL, $(1) (exit $$status)"; failed=1; \
	else echo "sim checks: $(1) passed"; fi

# scan flush on the layout netlist
define scan_flush_rule
$(1)-scan-flush: $(SIM_BUILD)/cells/stamp
	mkdir -p $(SIM_BUILD)/$(1)
	@$$(call sim_models_check,$$($(1)_SIM_NETLISTS),$(SIM_BUILD)/$(1))
	python3 scripts/scan_chains.py $$($(1)_SIM_NETLISTS) --top $$($(1)_TOP) --chains $$($(1)_SCAN_CHAINS) \
		$$($(1)_SCAN_BALANCE) --table $(SIM_BUILD)/$(1)/scan_chains.dat --report $(SIM_BUILD)/$(1)/scan_chains.txt
	printf '%s\n' tb/scan_flush_tb.sv $$($(1)_SIM_NETLISTS) $(SIM_SRAM_MODEL) $$(SIM_CELLS) > $(SIM_BUILD)/$(1)/scan_flush.f
	@failed=0; $$(call sim_verdict,$(SIM_BUILD)/$(1)/scan_flush.log,$(SIM_BUILD)/$(1)/scan_flush.f,scan_flush_tb,$$($(1)_SIM_DEFINES),+chains=$(SIM_BUILD)/$(1)/scan_chains.dat +ram_clock_free,scan_flush); \
		test $$$$failed -eq 0
endef

# four-state check after reset, on the RTL and on the layout netlist
# both runs are made before the target fails, so that one log shows where each stands
define four_state_rule
$(1)-four-state: $(SIM_BUILD)/cells/stamp
	mkdir -p $(SIM_BUILD)/$(1)
	printf '%s\n' tb/four_state_tb.sv $$(or $$($(1)_SIM_RTL),$$($(1)_RTL)) $(SIM_SRAM_MODEL) $$(SIM_CELLS) > $(SIM_BUILD)/$(1)/four_state_rtl.f
	printf '%s\n' tb/four_state_tb.sv $$($(1)_SIM_NETLISTS) $(SIM_SRAM_MODEL) $$(SIM_CELLS) > $(SIM_BUILD)/$(1)/four_state_netlist.f
	@failed=0; \
		$$(call sim_verdict,$(SIM_BUILD)/$(1)/four_state_rtl.log,$(SIM_BUILD)/$(1)/four_state_rtl.f,four_state_tb,$$($(1)_SIM_DEFINES),,four_state); \
		$$(call sim_models_check,$$($(1)_SIM_NETLISTS),$(SIM_BUILD)/$(1)); \
		$$(call sim_verdict,$(SIM_BUILD)/$(1)/four_state_netlist.log,$(SIM_BUILD)/$(1)/four_state_netlist.f,four_state_tb,$$($(1)_SIM_DEFINES),,four_state); \
		test $$$$failed -eq 0
endef

$(foreach level,partition precoder,$(eval $(call scan_flush_rule,$(level))))
$(foreach level,partition precoder,$(eval $(call four_state_rule,$(level))))
