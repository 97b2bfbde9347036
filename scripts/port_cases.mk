# port cases of the top on the RTL, each test its own simulator run
.PHONY: precoder-port-cases

PORT_CASES_BUILD := $(BUILD)/checks/port_cases
PORT_CASES ?= bist_open_beat bist_end_schedule bist_timeout_beat clear_apb_reset snapshot_core_reset
# seconds of wall time a run may take, behind the bench's own watchdog
PORT_CASES_TIMEOUT ?= 600
# the snapshot case alone reads registers inside the design
port_cases_defines_snapshot_core_reset := PORT_CASES_PROBE

# a run passes on a clean exit and its own PASS line; every run is made before the target fails
precoder-port-cases: $(SIM_BUILD)/cells/stamp
	mkdir -p $(PORT_CASES_BUILD)
	printf '%s\n' tb/port_cases_tb.sv $(precoder_RTL) $(SIM_SRAM_MODEL) $(SIM_CELLS) > $(PORT_CASES_BUILD)/port_cases.f
	@failed=0; \
	$(foreach test,$(PORT_CASES), \
		log=$(PORT_CASES_BUILD)/$(test).log; start=$$(date +%s); \
		if timeout $(PORT_CASES_TIMEOUT) $(call sim_check,$$log,$(PORT_CASES_BUILD)/port_cases.f,port_cases_tb,$(port_cases_defines_$(test)),+test=$(test)); \
			then status=0; else status=$$?; fi; \
		wall=$$(( $$(date +%s) - start )); \
		if test $$status -eq 124; then verdict="FAIL, time-out"; \
		elif test $$status -ne 0; then verdict="FAIL, exit $$status"; \
		elif grep -qE '^$(test): FAIL' $$log; then verdict=FAIL; \
		elif ! grep -qE '^$(test): PASS$$' $$log; then verdict="FAIL, no PASS line"; \
		else verdict=pass; fi; \
		if test "$$verdict" != pass; then failed=1; \
			if grep -qE '^$(test): FAIL|$(sim_errors)' $$log; then grep -E '^$(test): FAIL|$(sim_errors)' $$log | head -n 12; \
			else tail -n 5 $$log; fi; \
		fi; \
		printf 'port cases: %-20s %-20s %5s s  %s\n' $(test) "$$verdict" $$wall $$log;) \
	test $$failed -eq 0
