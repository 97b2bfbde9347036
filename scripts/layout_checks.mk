# layout figures: utilization, channels and Vt shares, read from the DEFs
LAYOUT_CHECKS := $(BUILD)/checks/layout
partition_FINAL_DEF ?= $(BUILD)/partition/final.def
precoder_FINAL_DEF ?= $(BUILD)/precoder/final.def
layout_figures = FLOW_BUILD=$(BUILD) python3 scripts/layout_figures.py --level $(1) --out $(LAYOUT_CHECKS)/$(1).txt

# every partition stage that exists, then the final DEF, with 9_final.def left out because final.def is written with it
partition_figure_defs = $(filter-out $(BUILD)/partition/9_final.def $(partition_FINAL_DEF),\
	$(wildcard $(foreach stage,$(STAGES) $(ROUTE_STAGES),$(BUILD)/partition/$(stage).def))) $(partition_FINAL_DEF)

# the DEFs are not prerequisites, so that a check never starts the flow, and a missing DEF fails the check instead
.PHONY: partition-figures precoder-figures
partition-figures:
	$(call layout_figures,partition) $(partition_figure_defs)

precoder-figures:
	$(call layout_figures,precoder) --partition-def $(partition_FINAL_DEF) $(precoder_FINAL_DEF)

# clock gates of the final netlists: each flip-flop's gate, and the ungated register groups with their kind.
# the check fails if fewer than this share of the flip-flops that have a load enable are behind a gate,
# or if a flip-flop hangs behind more gates than the plan allows
CLOCK_GATE_CHECKS := $(BUILD)/checks/clock_gates
CLOCK_GATE_LEAST := 0.85
CLOCK_GATE_LEVELS := 2
.PHONY: partition-clock-gates precoder-clock-gates
partition-clock-gates precoder-clock-gates: %-clock-gates:
	mkdir -p $(CLOCK_GATE_CHECKS)
	python3 scripts/clock_gates.py $(or $($*_FINAL_NETLIST),$(BUILD)/$*/final.v) --level $* --least-gated $(CLOCK_GATE_LEAST) \
		--most-levels $(CLOCK_GATE_LEVELS) --units $(CLOCK_GATE_CHECKS)/$*_units.csv --groups $(CLOCK_GATE_CHECKS)/$*_ungated.csv > $(CLOCK_GATE_CHECKS)/$*.txt; \
		status=$$?; cat $(CLOCK_GATE_CHECKS)/$*.txt; exit $$status
