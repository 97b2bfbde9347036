LEVELS := partition
LAYOUT_LEVELS := partition
BUILD := build
TIME := /usr/bin/time -f "%e s elapsed, %M kB peak"

include tools/tools.mk
-include flow/precoder/precoder.mk

.PHONY: all ci partition partition-synth partition-ci partition-timing partition-abstract partition-equiv partition-early check-floorplan
all: partition

# partition design
partition_TOP := precoder_partition
partition_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
partition_MACRO_LIBS := $(KIT_LIB)/fakeram_256x64.lib
partition_SDC := constraints/partition/func.sdc
partition_MODES := func bist shift
partition_RESETS := rst_n
partition_SCAN_OUTPUTS := scan_out

# synthesis, for any level
# the RTL is copied beside the netlist, so that the equivalence check reads the text that was built
synth_netlist = $(BUILD)/$(1)/synth/$($(1)_TOP).v
synth_rtl = $(addprefix $(BUILD)/$(1)/synth/rtl/,$(notdir $($(1)_RTL)))

define synth_rules
$(1)-synth: $(call synth_netlist,$(1))
$(call synth_netlist,$(1)): $$($(1)_RTL) $$($(1)_SDC) $$($(1)_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk
	rm -rf $$(@D)/rtl
	mkdir -p $$(@D)/rtl
	cp $$($(1)_RTL) $$(@D)/rtl/
	$$(SYNTH_ENV) SYNTH_TOP=$$($(1)_TOP) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(call synth_rtl,$(1))" \
		SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_SDC=$$($(1)_SDC) \
		SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
		SYNTH_KEEP_MODULES="$$($(1)_KEEP_MODULES)" SYNTH_RESETS="$$($(1)_RESETS)" \
		$(TIME) -o $$(@D)/time.txt $$(SYNTH_RUN) > $$(@D)/synth.log 2>&1
endef

# layout stages, each a script of flow/common that reads flow/LEVEL/ and the stage before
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
flow_files = flow/common/procs.tcl $(wildcard flow/$(1)/*.tcl) $(foreach mode,$($(1)_MODES),constraints/$(1)/$(mode).sdc)

define stage_rule
$(BUILD)/$(1)/$(2).odb: $(call input_$(2),$(1)) flow/common/$(script_$(2)).tcl $(call flow_files,$(1))
	mkdir -p $$(@D)
	LEVEL=$(1) FLOW_BUILD=$(BUILD) $(TIME) -o $$(@:.odb=.time) $$(PNR_RUN) $$(PNR_LOG) $$(@:.odb=.log) flow/common/$(script_$(2)).tcl > /dev/null
endef

define layout_rules
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(1),$(stage))))
$(1): $(BUILD)/$(1)/5_detail_place.odb $(1)-timing $(1)-abstract
$(1)-timing: $(foreach mode,$($(1)_MODES),$(BUILD)/$(1)/reports/timing_$(mode).txt)
$(BUILD)/$(1)/reports/timing_%.txt: $(BUILD)/$(1)/5_detail_place.odb flow/common/timing.tcl $(call flow_files,$(1))
	LEVEL=$(1) FLOW_BUILD=$(BUILD) MODE=$$* $(TIME) -o $$(@:.txt=.time) $$(PNR_RUN) $$(PNR_LOG) $$(@:.txt=.log) flow/common/timing.tcl > /dev/null
$(1)-abstract: $(BUILD)/$(1)/abstract/$($(1)_TOP).lef $(foreach corner,SS FF TT,$(BUILD)/$(1)/abstract/$($(1)_TOP)_$(corner).lib)
$(BUILD)/$(1)/abstract/$($(1)_TOP).lef: $(BUILD)/$(1)/abstract/$($(1)_TOP)_SS.lib
$(BUILD)/$(1)/abstract/$($(1)_TOP)_%.lib: $(BUILD)/$(1)/5_detail_place.odb flow/common/abstract.tcl $(call flow_files,$(1))
	mkdir -p $$(@D)
	LEVEL=$(1) FLOW_BUILD=$(BUILD) CORNER=$$* $(TIME) -o $$(@:.lib=.time) $$(PNR_RUN) $$(PNR_LOG) $$(@:.lib=.log) flow/common/abstract.tcl > /dev/null
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# checks
check-floorplan: $(BUILD)/partition/5_detail_place.def
	python3 scripts/check_floorplan.py --level partition --def $<

partition-equiv: $(BUILD)/partition/4_scan_stitch.odb
	$(EQUIV_RUN) $(BUILD)/partition/equiv $(partition_TOP) $(BUILD)/partition/4_scan_stitch.v \
		$(call synth_netlist,partition) "$(call synth_rtl,partition)" "$(partition_MACRO_LIBS)" "$(partition_SCAN_OUTPUTS)"

partition-early: $(BUILD)/partition/4_scan_stitch.odb
	signoff run signoff/partition.toml --early $(BUILD)/partition/4_scan_stitch.def

partition-ci: $(BUILD)/partition/4_scan_stitch.odb partition-equiv partition-early
	python3 scripts/check_floorplan.py --level partition --def $(BUILD)/partition/1_floorplan.def
	python3 scripts/check_floorplan.py --level partition --def $(BUILD)/partition/4_scan_stitch.def

ci: partition-ci
