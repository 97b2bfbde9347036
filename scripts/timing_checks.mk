# flat timing and clock tree of the whole block, one session per mode and corner
FLAT_DIR ?= $(BUILD)/checks/flat
FLAT_TOP_NETLIST ?= $(BUILD)/precoder/final.v
FLAT_TOP_SPEF ?= $(BUILD)/precoder/final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/partition/final.v
FLAT_PARTITION_SPEF ?= $(BUILD)/partition/final.spef
FLAT_PARTITION_REPORTS ?= $(BUILD)/partition/reports
FLAT_MODES := func bist shift
FLAT_CORNERS := SS FF TT
FLAT_JOBS ?= 2

flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))
# a missing netlist or SPEF reaches the script, which fails the session on it
flat_inputs = $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)) \
	flow/common/flat_timing.tcl flow/common/procs.tcl flow/precoder/setup.tcl $(TIMER_SETTINGS)

.PHONY: flat-timing flat-sessions
flat-timing:
	$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-sessions
	{ grep -h -e '^summary ' -e '^comparison ' $(flat_sessions); \
	  if grep -q '^verdict FAIL' $(flat_sessions); then echo "flat timing: FAIL"; else echo "flat timing: PASS"; fi; \
	} > $(FLAT_DIR)/summary.txt
	cat $(FLAT_DIR)/summary.txt
	grep -q '^flat timing: PASS' $(FLAT_DIR)/summary.txt

flat-sessions: $(flat_sessions)

# a session that stops early leaves its report without a verdict, so one is added from the log
$(FLAT_DIR)/%.txt: $(flat_inputs) $(foreach mode,$(FLAT_MODES),constraints/precoder/$(mode).sdc)
	mkdir -p $(@D)
	rm -f $@
	LEVEL=precoder FLOW_BUILD=$(BUILD) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		FLAT_OUT=$(FLAT_DIR)/$* FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
		FLAT_PARTITION_REPORTS=$(FLAT_PARTITION_REPORTS) TIMER_SETTINGS=$(TIMER_SETTINGS) \
		$(TIME) -o $(FLAT_DIR)/$*.time $(PNR_RUN) $(PNR_LOG) $(FLAT_DIR)/$*.log flow/common/flat_timing.tcl > /dev/null || true
	if ! grep -q '^verdict ' $@ 2>/dev/null; then \
		grep -h -m3 -e 'FLOW FAILED' -e 'ERROR' -e '^Error' $(FLAT_DIR)/$*.log >> $@; \
		echo "summary $(subst _, ,$*): session stopped early, see $(FLAT_DIR)/$*.log: FAIL" >> $@; \
		echo "verdict FAIL" >> $@; \
	fi
