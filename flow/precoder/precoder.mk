# precoder top: eight placed partitions around the spine
LEVELS += precoder
LAYOUT_LEVELS += precoder

precoder_TOP := precoder
precoder_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))
precoder_BLACKBOXES := precoder_partition
precoder_SDC := constraints/precoder/func.sdc
precoder_MODES := func bist shift
precoder_RESETS := rst_n apb_presetn tap_trst_n
precoder_SCAN_OUTPUTS := scan_out

# the partition's placed views, from its own flow
precoder_VIEWS := $(BUILD)/partition/abstract
precoder_MACRO_LIBS = $(precoder_VIEWS)/precoder_partition_SS.lib
precoder_LAYOUT_VIEWS = $(precoder_VIEWS)/precoder_partition.lef $(foreach corner,SS FF TT,$(precoder_VIEWS)/precoder_partition_$(corner).lib)
precoder_GOALS := precoder-picture precoder-congestion
precoder_FLOW_INPUTS := flow/precoder/bumps.csv

# the top keeps asynchronous resets in its synchronizers and the TAP, and the TAP's falling-edge TDO flop
$(BUILD)/precoder/synth/precoder.v: private SYNTH_DONT_USE := $(filter-out DFFASRHQNx1_* DFFL*,$(SYNTH_DONT_USE))

# routed, and streamed with the partition's own layout in place of its abstract
ROUTE_LEVELS += precoder
precoder_LAYOUT_LEFS = $(partition_LAYOUT_LEFS) $(precoder_VIEWS)/precoder_partition.lef
precoder_LAYOUT_GDS = $(partition_LAYOUT_GDS) $(BUILD)/partition/final.gds

.PHONY: precoder-picture precoder-congestion

# picture and routing estimate of the placed top
precoder-picture: $(BUILD)/precoder/reports/5_detail_place.png
$(BUILD)/precoder/reports/5_detail_place.png: $(BUILD)/precoder/5_detail_place.odb flow/precoder/picture.tcl
	LEVEL=precoder FLOW_BUILD=$(BUILD) STAGE=5_detail_place QT_QPA_PLATFORM=offscreen $(TIME) -o $(@:.png=.time) \
		openroad -no_init -no_splash -exit flow/precoder/picture.tcl > $(@:.png=.log) 2>&1

precoder-congestion: $(BUILD)/precoder/reports/congestion.txt
$(BUILD)/precoder/reports/congestion.txt: $(BUILD)/precoder/5_detail_place.odb flow/precoder/congestion.tcl
	LEVEL=precoder FLOW_BUILD=$(BUILD) $(TIME) -o $(@:.txt=.time) $(PNR_RUN) $(PNR_LOG) $(@:.txt=.log) flow/precoder/congestion.tcl > /dev/null

# bump map and the sign-off feed points, made for the block's outline
PRECODER_DIE := 596.754 332.100
PRECODER_MARGIN := 4.32
.PHONY: bumps
bumps:
	python3 scripts/bumps.py --die $(PRECODER_DIE) --margin $(PRECODER_MARGIN) \
		--out flow/precoder/bumps.csv --sources signoff/precoder.sources.toml

# the block's own views, from the routed and extracted top
precoder_ABSTRACT_STAGE := 9_final

# hand-off to the chip: block GDS, abstracts and timing views of both levels, netlists, SPEF,
# constraints by mode, the bump map and the top's IR report from its sign-off run
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP ?= $(BUILD)/precoder
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/precoder
.PHONY: handoff
handoff: precoder-final precoder-abstract partition-abstract
	test -d $(HANDOFF_TOP_SIGNOFF)/ir || { echo "handoff: no IR report, run make signoff first"; exit 1; }
	test -d $(BUILD)/signoff/partition/parasitics || { echo "handoff: no partition parasitics, run make signoff first"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/precoder $(HANDOFF)/partition $(HANDOFF)/constraints
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/precoder/precoder.gds
	cp $(HANDOFF_TOP)/final.v $(HANDOFF)/precoder/precoder.v
	for corner in SS TT FF; do \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/precoder/precoder_$$corner.spef || exit 1; \
		cp $(BUILD)/signoff/partition/parasitics/$$corner.spef $(HANDOFF)/partition/precoder_partition_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_TOP)/abstract/precoder.lef $(HANDOFF_TOP)/abstract/precoder_*.lib $(HANDOFF)/precoder/
	cp $(BUILD)/partition/final.gds $(HANDOFF)/partition/precoder_partition.gds
	cp $(BUILD)/partition/final.v $(HANDOFF)/partition/precoder_partition.v
	cp $(BUILD)/partition/abstract/precoder_partition.lef $(BUILD)/partition/abstract/precoder_partition_*.lib $(HANDOFF)/partition/
	python3 scripts/handoff_sdc.py --build $(BUILD) --netlist $(HANDOFF_TOP)/final.v \
		--spef '$(HANDOFF_TOP_SIGNOFF)/parasitics/{corner}.spef' \
		--libs '$(call kit_libs,{corner}) $(partition_MACRO_LIBS) $(precoder_VIEWS)/precoder_partition_{corner}.lib' \
		--lefs '$(precoder_LAYOUT_LEFS)' --constraints constraints/precoder --procedures /opt/signoff/sdc.tcl \
		--modes '$(precoder_MODES)' --corners 'SS TT FF' --out $(HANDOFF_TOP)/constraints --jobs $(THREADS)
	cp $(foreach mode,$(precoder_MODES),$(foreach corner,SS TT FF,$(HANDOFF_TOP)/constraints/$(mode)_$(corner).sdc)) \
		$(HANDOFF)/constraints/
	cp flow/precoder/bumps.csv $(HANDOFF)/precoder/bumps.csv
	cp -r $(HANDOFF_TOP_SIGNOFF)/ir $(HANDOFF)/precoder/ir
	$(MAKE) ir-report IR_REPORT_RUN="$(or $(IR_REPORT_RUN),in build/signoff)" \
		IR_REPORT_OUT=$(HANDOFF)/precoder/ir_report.rst IR_REPORT_PICTURE=$(HANDOFF)/precoder/ir_drop.png
	ls -R $(HANDOFF)
	$(MAKE) handoff-checks
