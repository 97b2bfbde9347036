# memory BIST and the TAP on the layout netlists of the whole block, from random start states
include tools/block_bist.mk

.PHONY: block-bist block-bist-files

BLOCK_BIST_BUILD := $(SIM_BUILD)/block_bist
BLOCK_BIST_SEEDS ?= 1 2
# seconds of wall time a run may take, behind the bench's own watchdog
BLOCK_BIST_TIMEOUT ?= 1800

# runs
BLOCK_BIST_RUNS ?= tap bist_traffic bist_stuck bist_every_high bist_every_low
block_bist_args_tap := +test=tap
block_bist_args_bist_traffic := +test=bist_traffic
block_bist_args_bist_stuck := +test=bist_stuck +ram_stuck=u_partition_5.u_ram_scratch
block_bist_args_bist_every_high := +test=bist_every +ram_stuck=u_ram_
block_bist_args_bist_every_low := +test=bist_every +ram_stuck0=u_ram_
# runs in which every address of all 32 SRAMs must be written and read while BIST runs
# each run holds at least one whole session, so all of them are held to it
BLOCK_BIST_FULL ?= $(BLOCK_BIST_RUNS)
BLOCK_BIST_SRAMS := 32

block_bist_targets = $(foreach run,$(BLOCK_BIST_RUNS),$(foreach seed,$(BLOCK_BIST_SEEDS),block-bist-$(run)-$(seed)))

block-bist-files: $(SIM_BUILD)/cells/stamp
	mkdir -p $(BLOCK_BIST_BUILD)
	@$(call sim_models_check,$(precoder_SIM_NETLISTS),$(BLOCK_BIST_BUILD))
	printf '%s\n' tb/precoder_tb.sv tb/block_bist_monitor.sv $(precoder_SIM_NETLISTS) $(SIM_SRAM_MODEL) $(SIM_CELLS) \
		> $(BLOCK_BIST_BUILD)/block_bist.f

# one run and seed, which leaves its log and a one-line verdict
# a run passes on a clean exit, a last BENCH line of BENCH PASS and no BENCH FAIL, and, where
# BIST must cover the block, all 32 SRAMs fully written and read
define block_bist_rule
.PHONY: block-bist-$(1)-$(2)
block-bist-$(1)-$(2): SIM_SEED := $(2)
block-bist-$(1)-$(2): block-bist-files
	@log=$(BLOCK_BIST_BUILD)/$(1)_$(2).log; rm -f $$$$log.verdict; start=$$$$(date +%s); \
	if timeout $(BLOCK_BIST_TIMEOUT) $$(call sim_check,$$$$log,$(BLOCK_BIST_BUILD)/block_bist.f,precoder_tb,,$$(block_bist_args_$(1)) $$(SIM_START_STATE)); \
		then status=0; else status=$$$$?; fi; \
	wall=$$$$(( $$$$(date +%s) - start )); \
	ended=$$$$(sed -n 's/^block_bist: ended at \([0-9.]*\) ns$$$$/\1/p' $$$$log); \
	tested=$$$$(grep -cE '^block_bist: .* written 256/256 read 256/256 ' $$$$log); \
	if test $$$$status -eq 124; then verdict="time-out"; \
	elif test $$$$status -ne 0; then verdict="exit $$$$status"; \
	elif grep -qE '$(sim_errors)' $$$$log; then verdict="simulator error"; \
	elif grep -q '^BENCH FAIL' $$$$log; then verdict="BENCH FAIL"; \
	elif test "$$$$(grep '^BENCH' $$$$log | tail -n 1)" != "BENCH PASS"; then verdict="no BENCH PASS"; \
	elif test -n "$(filter $(1),$(BLOCK_BIST_FULL))" && test $$$$tested -ne $(BLOCK_BIST_SRAMS); then \
		verdict="$$$$tested of $(BLOCK_BIST_SRAMS) SRAMs tested"; \
	else verdict=pass; fi; \
	printf '%-16s %4s  %-26s %10s %6s s\n' $(1) $(2) "$$$$verdict" "$$$${ended:-none}" $$$$wall > $$$$log.verdict
endef
$(foreach run,$(BLOCK_BIST_RUNS),$(foreach seed,$(BLOCK_BIST_SEEDS),$(eval $(call block_bist_rule,$(run),$(seed)))))

# summary of every run, which fails on any run that did not pass
block-bist: $(block_bist_targets)
	@printf '%-16s %4s  %-26s %10s %8s\n' run seed verdict 'sim ns' wall
	@cat $(foreach run,$(BLOCK_BIST_RUNS),$(foreach seed,$(BLOCK_BIST_SEEDS),$(BLOCK_BIST_BUILD)/$(run)_$(seed).log.verdict))
	@failed=$$(cat $(foreach run,$(BLOCK_BIST_RUNS),$(foreach seed,$(BLOCK_BIST_SEEDS),$(BLOCK_BIST_BUILD)/$(run)_$(seed).log.verdict)) \
		| awk '$$3 != "pass"' | wc -l); \
	if test $$failed -ne 0; then echo "block bist: FAIL, $$failed of $(words $(block_bist_targets)) runs did not pass"; exit 1; fi; \
	echo "block bist: all $(words $(block_bist_targets)) runs passed"
