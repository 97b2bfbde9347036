# ECO of the top on release 1.1's routed database: the patches in eco/ applied to a copy of rtl/,
# which the ECO's synthesis and sign-off read and the partition's bench takes for the top around it
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(BUILD)/eco/rtl
ECO_RTL_STAMP := $(ECO_RTL)/stamp

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_STAMP)
$(ECO_RTL_STAMP): $(wildcard rtl/*/*.sv) $(ECO_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl/common rtl/partition rtl/top $(@D)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(dir $(@D)) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, as the top's own
precoder_eco_TOP := $(precoder_TOP)
precoder_eco_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(precoder_RTL))
precoder_eco_BLACKBOXES := $(precoder_BLACKBOXES)
precoder_eco_SDC := $(precoder_SDC)
precoder_eco_RESETS := $(precoder_RESETS)
precoder_eco_MACRO_LIBS = $(precoder_MACRO_LIBS)
$(precoder_eco_RTL): $(ECO_RTL_STAMP) ;
$(eval $(call synth_rules,precoder_eco))
$(call synth_netlist,precoder_eco): SYNTH_DONT_USE := $(filter-out DFFASRHQNx1_* DFFL*,$(SYNTH_DONT_USE))

# the ECO stage: the patch's gates, placed and routed on the routed top, which keeps every other cell
.PHONY: precoder-eco precoder-eco-stage precoder-eco-abstract precoder-eco-picture precoder-eco-equiv
precoder-eco: $(addprefix $(ECO_BUILD)/final.,def v gds) precoder-eco-picture precoder-eco-abstract
precoder-eco-stage: $(ECO_BUILD)/8_final.odb
$(ECO_BUILD)/8_final.odb: $(BUILD)/precoder/8_final.odb flow/precoder/eco.tcl \
		$(call synth_netlist,precoder_eco) $(call flow_files,precoder)
	mkdir -p $(@D)
	$(call run_stage,precoder,$(basename $@),flow/precoder/eco.tcl)
$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/8_final.odb ;

# streamed with the partition's own layout, as the top is
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/common/merge_gds.py $(precoder_LAYOUT_GDS)
	cd $(@D) && $(TIME) -o final_gds.time klayout -zz -rd design=$(precoder_TOP) -rd def_file=final.def \
		-rd lyt=$(KIT)/KLayout/asap7.lyt -rd lefs="$(abspath $(precoder_LAYOUT_LEFS))" -rd gds="$(abspath $(precoder_LAYOUT_GDS))" \
		-rd out=final.gds -r $(CURDIR)/flow/common/merge_gds.py > final_gds.log 2>&1

# the common scripts read the level's folder under FLOW_BUILD, so the picture and views are
# made from a folder whose precoder is the ECO's
ECO_FLOW_BUILD := $(BUILD)/eco/flow
$(ECO_FLOW_BUILD):
	mkdir -p $@
	ln -sfn ../../precoder_eco $@/precoder
	ln -sfn ../../partition $@/partition

precoder-eco-picture: $(ECO_BUILD)/reports/final.png
$(ECO_BUILD)/reports/final.png: $(ECO_BUILD)/final.def flow/common/final_picture.tcl | $(ECO_FLOW_BUILD)
	LEVEL=precoder FLOW_BUILD=$(ECO_FLOW_BUILD) QT_QPA_PLATFORM=offscreen $(TIME) -o $(@:.png=.time) \
		openroad -no_init -no_splash -exit flow/common/final_picture.tcl > $(@:.png=.log) 2>&1

precoder-eco-abstract: $(ECO_BUILD)/abstract/$(precoder_TOP).lef $(foreach corner,SS FF TT,$(ECO_BUILD)/abstract/$(precoder_TOP)_$(corner).lib)
$(ECO_BUILD)/abstract/$(precoder_TOP).lef: $(ECO_BUILD)/abstract/$(precoder_TOP)_SS.lib
$(ECO_BUILD)/abstract/$(precoder_TOP)_%.lib: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/final.spef flow/common/abstract.tcl \
		$(call flow_files,precoder) | $(ECO_FLOW_BUILD)
	mkdir -p $(@D)
	CORNER=$* STAGE=8_final LEVEL=precoder FLOW_BUILD=$(ECO_FLOW_BUILD) $(TIME) -o $(basename $@).time \
		$(PNR_RUN) $(PNR_LOG) $(basename $@).log flow/common/abstract.tcl > /dev/null

# the ECO's final netlist against the patched RTL, through its synthesis; scan ports held as for the top
precoder-eco-equiv: $(ECO_BUILD)/final.v $(call synth_netlist,precoder_eco)
	EQUIV_CLOCKS="clk apb_pclk tap_tck" EQUIV_RESET="rst_n: 0, apb_presetn: 0, tap_trst_n: 0" EQUIV_BLACKBOXES="$(precoder_BLACKBOXES)" \
		$(EQUIV_RUN) $(ECO_BUILD)/equiv $(precoder_TOP) $(ECO_BUILD)/final.v \
		$(call synth_netlist,precoder_eco) "$(call synth_rtl,precoder_eco)" "$(precoder_MACRO_LIBS)" "$(precoder_SCAN_OUTPUTS)"
