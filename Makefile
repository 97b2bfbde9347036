LEVELS := partition
LAYOUT_LEVELS := partition
BUILD := build
TIME := /usr/bin/time -f "%e s elapsed, %M kB peak"

include tools/tools.mk
include flow/precoder/precoder.mk
include scripts/sim_checks.mk scripts/port_cases.mk scripts/layout_checks.mk scripts/timing_checks.mk scripts/handoff_checks.mk scripts/ir_report.mk \
	scripts/power.mk scripts/block_bist.mk

.PHONY: all ci ci-checks partition precoder partition-equiv check-floorplan signoff-lock
all: partition precoder

# partition design
partition_TOP := precoder_partition
partition_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
partition_MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib
partition_SDC := constraints/partition/func.sdc
partition_MODES := func bist shift
partition_RESETS := rst_n
partition_SCAN_OUTPUTS := scan_out
# synthesis aims 5% inside the period, since the solver's multipliers lost
# 40 to 60 ps to placement at no margin (runs p09 and p10)
$(BUILD)/partition/synth/precoder_partition.v: private SYNTH_MARGIN = 0.05
partition_GOALS := partition-abstract
# the views are written from the routed and extracted partition
partition_ABSTRACT_STAGE := 9_final

# synthesis, for any level
# the RTL is copied beside the netlist, so that the equivalence check reads the text that was built
synth_netlist = $(BUILD)/$(1)/synth/$($(1)_TOP).v
synth_rtl = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $($(1)_RTL)))

define synth_rules
.PHONY: $(1)-synth
$(1)-synth: $(call synth_netlist,$(1))
$(call synth_netlist,$(1)): $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk Makefile
	rm -rf $$(@D)/rtl
	mkdir -p $$(@D)/rtl
	cp $$($(1)_RTL) $$(@D)/rtl/
	$$(SYNTH_ENV) SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(call synth_rtl,$(1))" \
		SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_SDC=$$($(1)_SDC) \
		SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
		SYNTH_KEEP_MODULES="$$($(1)_KEEP_MODULES)" SYNTH_RESETS="$$($(1)_RESETS)" \
		$(TIME) -o $$(@D)/time.txt $$(SYNTH_RUN) > $$(@D)/synth.log 2>&1
endef

# layout stages
# a stage runs the level's own script where there is one, else the common one
STAGES := 1_floorplan 2_scan_swap 3_global_place 4_scan_stitch 5_detail_place
script_1_floorplan := floorplan
script_2_scan_swap := scan_swap
script_3_global_place := global_place
script_4_scan_stitch := scan_stitch
script_5_detail_place := detail_place
input_1_floorplan = $(call synth_netlist,$(1))
input_2_scan_swap = $(BUILD)/$(1)/1_floorplan.odb
input_3_global_place = $(BUILD)/$(1)/2_scan_swap.odb
input_4_scan_stitch = $(BUILD)/$(1)/3_global_place.odb
input_5_detail_place = $(BUILD)/$(1)/4_scan_stitch.odb
stage_script = $(or $(wildcard flow/$(1)/$(script_$(2)).tcl),flow/common/$(script_$(2)).tcl)
flow_files = flow/common/procs.tcl $(wildcard flow/$(1)/*.tcl) $(foreach mode,$($(1)_MODES),constraints/$(1)/$(mode).sdc) \
	$($(1)_LAYOUT_VIEWS) $($(1)_FLOW_INPUTS)
run_stage = LEVEL=$(1) FLOW_BUILD=$(BUILD) $(TIME) -o $(2).time $(PNR_RUN) $(PNR_LOG) $(2).log $(3) > /dev/null

define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call input_$(2),$(1)) $(call stage_script,$(1),$(2)) $(wildcard flow/common/$(script_$(2)).tcl) $(call flow_files,$(1))
	mkdir -p $$(@D)
	$$(call run_stage,$(1),$$(basename $$@),$(call stage_script,$(1),$(2)))
$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).odb
endef

define layout_rules
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(1),$(stage))))
.PHONY: $(1)-timing $(1)-abstract
$(1): $(BUILD)/$(1)/5_detail_place.odb $(1)-timing $($(1)_GOALS)
$(1)-timing: $(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/reports/timing_$(mode).txt)
$(BUILD)/$(1)/reports/timing_%.txt: $(BUILD)/$(1)/5_detail_place.odb flow/common/timing.tcl $(call flow_files,$(1))
	MODE=$$* $$(call run_stage,$(1),$$(basename $$@),flow/common/timing.tcl)
$(1)-abstract: $(BUILD)/$(1)/abstract/$($(1)_TOP).lef $(foreach corner,SS FF TT,$(BUILD)/$(1)/abstract/$($(1)_TOP)_$(corner).lib)
$(BUILD)/$(1)/abstract/$($(1)_TOP).lef: $(BUILD)/$(1)/abstract/$($(1)_TOP)_SS.lib
$(BUILD)/$(1)/abstract/$($(1)_TOP)_%.lib: $(BUILD)/$(1)/$(or $($(1)_ABSTRACT_STAGE),5_detail_place).odb flow/common/abstract.tcl $(call flow_files,$(1))
	mkdir -p $$(@D)
	CORNER=$$* STAGE=$(or $($(1)_ABSTRACT_STAGE),5_detail_place) $$(call run_stage,$(1),$$(basename $$@),flow/common/abstract.tcl)
endef

# routing stages, for the levels that are routed
# each level's clock stage builds its own tree and ends in the common checks and repair
ROUTE_LEVELS += partition
ROUTE_STAGES := 6_clock 7_route 8_eco 9_final
script_6_clock := clock
script_7_route := route
script_8_eco := eco
script_9_final := final
input_6_clock = $(BUILD)/$(1)/5_detail_place.odb
input_7_route = $(BUILD)/$(1)/6_clock.odb
input_8_eco = $(BUILD)/$(1)/7_route.odb
input_9_final = $(BUILD)/$(1)/8_eco.odb
partition_LAYOUT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x64.lef
# the kit has no layout of the SRAM, which stays an empty cell in the stream
partition_LAYOUT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the stream is written from the DEF's own folder, where the layout reader looks for what the DEF names
define route_rules
$(foreach stage,$(ROUTE_STAGES),$(eval $(call stage_rule,$(1),$(stage))))
.PHONY: $(1)-route $(1)-final $(1)-picture
$(1)-route: $(BUILD)/$(1)/7_route.odb
$(1)-final: $(addprefix $(BUILD)/$(1)/final.,def v gds) $(1)-picture
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/9_final.odb ;
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/common/merge_gds.py $($(1)_LAYOUT_GDS)
	cd $$(@D) && $(TIME) -o final_gds.time klayout -zz -rd design=$($(1)_TOP) -rd def_file=final.def \
		-rd lyt=$(KIT)/KLayout/asap7.lyt -rd lefs="$(abspath $($(1)_LAYOUT_LEFS))" -rd gds="$(abspath $($(1)_LAYOUT_GDS))" \
		-rd out=final.gds -r $(CURDIR)/flow/common/merge_gds.py > final_gds.log 2>&1
$(1)-picture: $(BUILD)/$(1)/reports/final.png
$(BUILD)/$(1)/reports/final.png: $(BUILD)/$(1)/final.def flow/common/final_picture.tcl
	LEVEL=$(1) FLOW_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen $(TIME) -o $$(@:.png=.time) \
		openroad -no_init -no_splash -exit flow/common/final_picture.tcl > $$(@:.png=.log) 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# checks
# both levels are judged before the target fails
check-floorplan: $(BUILD)/partition/5_detail_place.def $(BUILD)/precoder/5_detail_place.def
	status=0; \
	FLOW_BUILD=$(BUILD) python3 scripts/check_floorplan.py --level partition --def $(BUILD)/partition/5_detail_place.def || status=1; \
	FLOW_BUILD=$(BUILD) python3 scripts/check_floorplan.py --level precoder --def $(BUILD)/precoder/5_detail_place.def \
		--netlist $(BUILD)/precoder/5_detail_place.v --netlist $(BUILD)/partition/5_detail_place.v || status=1; \
	exit $$status

# each level's stitched netlist against its synthesized one, and that against the RTL; the top's
# partitions are compared at their pins
.PHONY: partition-equiv precoder-equiv
partition-equiv: $(BUILD)/partition/4_scan_stitch.odb
	$(EQUIV_RUN) $(BUILD)/partition/equiv $(partition_TOP) $(BUILD)/partition/4_scan_stitch.v \
		$(call synth_netlist,partition) "$(call synth_rtl,partition)" "$(partition_MACRO_LIBS)" "$(partition_SCAN_OUTPUTS)"
precoder-equiv: $(BUILD)/precoder/4_scan_stitch.odb
	EQUIV_CLOCKS="clk apb_pclk tap_tck" EQUIV_RESET="rst_n: 0, apb_presetn: 0, tap_trst_n: 0" EQUIV_BLACKBOXES="$(precoder_BLACKBOXES)" \
		$(EQUIV_RUN) $(BUILD)/precoder/equiv $(precoder_TOP) $(BUILD)/precoder/4_scan_stitch.v \
		$(call synth_netlist,precoder) "$(call synth_rtl,precoder)" "$(precoder_MACRO_LIBS)" "$(precoder_SCAN_OUTPUTS)"

# sign-off
# each run writes to its own folder, since a run empties its folder first
SIGNOFF_JOBS ?= $(THREADS)
MUTANT_JOBS ?= $(SIGNOFF_JOBS)
signoff_run = signoff run -j $(or $(3),$(SIGNOFF_JOBS)) signoff/$(1).toml --out $(BUILD)/signoff/$(2)
early_def_partition := $(BUILD)/partition/4_scan_stitch.def
early_def_precoder := $(BUILD)/precoder/4_scan_stitch.def

signoff-lock:
	signoff lock

define signoff_rules
.PHONY: $(1)-early $(1)-start $(1)-mutants
$(1)-early: $(early_def_$(1))
	$(call signoff_run,$(1),$(1).early) --early $(early_def_$(1))
$(1)-start:
	$(call signoff_run,$(1),$(1).start) --only lock,design,bench,coverage
$(1)-mutants:
	$(call signoff_run,$(1),$(1).mutants,$(MUTANT_JOBS)) --only mutants
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# a routed level: timing, clocks and the layout checks, ahead of the decks and power
.PHONY: partition-routed precoder-routed
partition-routed: $(BUILD)/partition/final.def $(BUILD)/partition/final.gds
	$(call signoff_run,partition,partition.route) --only slack,electrical,clocks,routing,placement
precoder-routed: $(BUILD)/precoder/final.def $(BUILD)/precoder/final.gds
	$(call signoff_run,precoder,precoder.route) --only slack,electrical,clocks,routing,placement

# full sign-off: both levels to GDS, the sign-off tool at the partition and then at the top,
# whose levels check reads the partition's run, and the project's own checks
.PHONY: signoff signoff-partition signoff-precoder own-checks
# the sign-off runs and the own checks all run to their end, so that one failure leaves every other verdict
signoff:
	$(MAKE) -k signoff-precoder own-checks
# a run records its figures in runs/signoff.csv; RELEASE=1 instead holds both levels to the release
# bars, which compare the figures with that committed record
SIGNOFF_FULL = $(if $(RELEASE),--release,--record)
# the full runs' jobs, as the recorded runs on 15 cores and 47 GB used them; the top's run has been seen
# through in memory at eight jobs (run s04)
PARTITION_SIGNOFF_JOBS ?= 12
PRECODER_SIGNOFF_JOBS ?= 8
signoff-partition: partition-final partition-abstract
	$(call signoff_run,partition,partition,$(PARTITION_SIGNOFF_JOBS)) $(SIGNOFF_FULL)
signoff-precoder: signoff-partition precoder-final
	$(call signoff_run,precoder,precoder,$(PRECODER_SIGNOFF_JOBS)) $(SIGNOFF_FULL)
own-checks: partition-final precoder-final
	$(MAKE) -k partition-figures precoder-figures partition-clock-gates precoder-clock-gates \
		partition-scan-flush precoder-scan-flush partition-four-state precoder-four-state precoder-port-cases flat-timing block-bist

# continuous integration
# the mutation runs are the longest steps, so they start first with more jobs each; the top's early
# check reads partition views written from the placed partition, since CI does not route
CI_JOBS ?= 4
CI_MUTANT_JOBS ?= 5
CI_MUTANTS ?= partition-mutants precoder-mutants
CI_STEPS := signoff-lock $(CI_MUTANTS) precoder-early partition-early partition-equiv precoder-equiv check-floorplan-placed \
	partition-start precoder-start precoder-port-cases

.PHONY: check-floorplan-placed
check-floorplan-placed: $(BUILD)/partition/4_scan_stitch.def $(BUILD)/precoder/4_scan_stitch.def
	status=0; \
	FLOW_BUILD=$(BUILD) python3 scripts/check_floorplan.py --level partition --def $(BUILD)/partition/4_scan_stitch.def || status=1; \
	FLOW_BUILD=$(BUILD) python3 scripts/check_floorplan.py --level precoder --def $(BUILD)/precoder/4_scan_stitch.def \
		--netlist $(BUILD)/precoder/4_scan_stitch.v --netlist $(BUILD)/partition/4_scan_stitch.v || status=1; \
	exit $$status

ci:
	$(MAKE) -j$(CI_JOBS) ci-checks MUTANT_JOBS=$(CI_MUTANT_JOBS) partition_ABSTRACT_STAGE=5_detail_place
ci-checks: $(CI_STEPS)
