KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM
KIT_LEF := $(KIT)/lef

THREADS ?= 4

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CORNER ?= SS
SYNTH_VTS ?= LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(SYNTH_VTS),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SYNTH_LIBS = $(call kit_libs,$(SYNTH_CORNER))
# flops without a scan twin, scan flops (swapped in at layout), latches and the platform's weak cells
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFL* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* \
	$(foreach vt,$(wordlist 2,9,$(SYNTH_VTS)),DFFHQN*_ASAP7_75t_$(call vt_tag,$(vt)))
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
# share by which paths between registers are built longer than the constraints ask
SYNTH_MARGIN ?=
# the integrated clock gate that synthesis puts before registers with a load enable, as the RTL's wrapper has
SYNTH_CLOCK_GATE ?= ICGx2_ASAP7_75t_L
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_MARGIN="$(SYNTH_MARGIN)" \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)"

# place and route
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG = -log

# simulation and equivalence
SIM := poppy
EQUIV := eqcheck
EQUIV_RUN = THREADS=$(THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" tools/equiv.sh

# timer settings for sessions that link netlists alone, such as the flat timing run
TIMER_SETTINGS := tools/timer.tcl
