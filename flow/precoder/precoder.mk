# precoder top: eight partitions as placed blocks around the spine
LEVELS += precoder
LAYOUT_LEVELS += precoder

precoder_TOP := precoder
precoder_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))
precoder_BLACKBOXES := precoder_partition
precoder_SDC := constraints/precoder/func.sdc
precoder_MODES := func bist shift
precoder_RESETS := rst_n apb_presetn tap_trst_n
precoder_SCAN_OUTPUTS := scan_out

# partition views: the placed abstract from the partition flow, else a stand-in of the planned size
precoder_PARTITION_RTL ?= rtl/partition/precoder_partition.sv
precoder_ABSTRACT := $(BUILD)/partition/abstract
precoder_PLACEHOLDER := $(BUILD)/precoder/placeholder
precoder_VIEWS ?= $(if $(wildcard $(precoder_ABSTRACT)/precoder_partition.lef),$(precoder_ABSTRACT),$(precoder_PLACEHOLDER))
precoder_MACRO_LIBS = $(precoder_VIEWS)/precoder_partition_SS.lib
export PARTITION_VIEWS = $(precoder_VIEWS)

$(precoder_PLACEHOLDER)/precoder_partition_SS.lib: flow/precoder/placeholder.py $(precoder_PARTITION_RTL)
	python3 flow/precoder/placeholder.py --rtl $(precoder_PARTITION_RTL) --out $(@D)

# the top keeps asynchronous resets in its synchronizers and the TAP, and the TAP's falling-edge TDO flop
$(BUILD)/precoder/synth/precoder.v: SYNTH_DONT_USE := $(filter-out DFFASRHQNx1_* DFFL*,$(SYNTH_DONT_USE))

# bump array, regenerated when the outline changes; the floorplan refuses a map of another outline
precoder_DIE ?= 636.606 353.160
precoder_EDGE_MARGIN ?= 4.32
.PHONY: precoder-bumps precoder-picture precoder-congestion
precoder-bumps:
	python3 scripts/bumps.py --die $(precoder_DIE) --margin $(precoder_EDGE_MARGIN) --out flow/precoder/bumps.csv

# picture and placed figures
precoder-picture: $(BUILD)/precoder/reports/5_detail_place.png
$(BUILD)/precoder/reports/5_detail_place.png: $(BUILD)/precoder/5_detail_place.odb flow/precoder/picture.tcl
	LEVEL=precoder FLOW_BUILD=$(BUILD) STAGE=5_detail_place QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/precoder/picture.tcl > $(@:.png=.log) 2>&1

precoder-congestion: $(BUILD)/precoder/reports/congestion.txt
$(BUILD)/precoder/reports/congestion.txt: $(BUILD)/precoder/5_detail_place.odb flow/precoder/congestion.tcl
	LEVEL=precoder FLOW_BUILD=$(BUILD) $(TIME) -o $(@:.txt=.time) $(PNR_RUN) $(PNR_LOG) $(@:.txt=.log) flow/precoder/congestion.tcl > /dev/null
