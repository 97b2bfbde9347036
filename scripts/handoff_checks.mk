# read-back of the hand-off views, as the chip's integrator reads them
HANDOFF_CHECKS := $(BUILD)/checks/handoff
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# the kit gives its SRAM as an abstract and a timing view only, so the stream places it as an empty cell
HANDOFF_NO_LAYOUT := fakeram_256x64

# each check writes its own log and prints it, and every check runs before the target fails
handoff_check = { $(2) > $(HANDOFF_CHECKS)/$(1).log 2>&1 && cat $(HANDOFF_CHECKS)/$(1).log || \
	{ cat $(HANDOFF_CHECKS)/$(1).log; echo "handoff-checks: $(1) failed"; false; }; }

# the views are not prerequisites, so that a check never starts the flow, and a missing view fails the check instead
# The liberty check reads the budgets from the flow's SDC, where they count from the model's own clock arrival.
# The hand-off SDCs carry the layout's arrival as numbers instead, and sdc_precoder holds them to the flow's SDC.
.PHONY: handoff-checks
handoff-checks:
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(call handoff_check,lef_precoder,python3 scripts/handoff_lef.py $(HANDOFF)/precoder/precoder.lef --level precoder \
		--build $(BUILD) --netlist $(HANDOFF)/precoder/precoder.v --bumps $(HANDOFF)/precoder/bumps.csv) || status=1; \
	$(call handoff_check,lef_partition,python3 scripts/handoff_lef.py $(HANDOFF)/partition/precoder_partition.lef \
		--level partition --build $(BUILD) --netlist $(HANDOFF)/partition/precoder_partition.v) || status=1; \
	$(call handoff_check,liberty_precoder,python3 scripts/handoff_liberty.py --sdc $(precoder_SDC) \
		--setup-lib $(HANDOFF)/precoder/precoder_SS.lib --hold-lib $(HANDOFF)/precoder/precoder_FF.lib \
		--netlist $(HANDOFF)/precoder/precoder.v) || status=1; \
	$(call handoff_check,gds_precoder,$(GDS_PYTHON) scripts/handoff_gds.py $(HANDOFF)/precoder/precoder.gds --top precoder \
		--level $(HANDOFF)/partition/precoder_partition.gds $(addprefix --no-layout ,$(HANDOFF_NO_LAYOUT))) || status=1; \
	$(call handoff_check,sdc_precoder,python3 scripts/handoff_sdc_check.py --sdc '$(HANDOFF)/constraints/{mode}_{corner}.sdc' \
		--flow-sdc 'constraints/precoder/{mode}.sdc' --netlist $(HANDOFF)/precoder/precoder.v \
		--spef '$(HANDOFF)/precoder/precoder_{corner}.spef' \
		--libs '$(call kit_libs,{corner}) $(partition_MACRO_LIBS) $(HANDOFF)/partition/precoder_partition_{corner}.lib' \
		--lefs '$(partition_LAYOUT_LEFS) $(HANDOFF)/partition/precoder_partition.lef' \
		--modes '$(precoder_MODES)' --corners 'SS TT FF' --out $(HANDOFF_CHECKS)/sdc --jobs $(THREADS)) || status=1; \
	exit $$status
