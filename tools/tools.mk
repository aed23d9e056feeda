# ------------------------------------------------------------------
# tools.mk  Command lines of synthesis, layout and equivalence
# ------------------------------------------------------------------
# The Makefile names steps only through these variables.

THREADS      ?= 8
PDK_PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_SS       := $(PDK_PLATFORM)/lib/NLDM

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# synth_run OUT_DIR SDC FILES..
SYNTH_RUN = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------
# layout_run SCRIPT; the hooks add the router's own settings to each stage
# Runs are pinned to as many cores as they have threads.
CORES      ?= 0-$(shell echo $$(( $(THREADS) - 1 )))
LAYOUT_RUN = FLOW_HOOKS=$(CURDIR)/tools/hooks taskset -c $(CORES) laypnr -threads $(THREADS) -exit

# Pictures come from OpenROAD's own viewer
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The checker refuses links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below.
EQ_LIBS := $(foreach vt,RVT LVT SLVT,\
             $(LIB_SS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(LIB_SS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(LIB_SS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_SS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(LIB_SS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
           $(LIB_SS)/fakeram7_128x64.lib $(LIB_SS)/fakeregfile_128x64.lib

# eq_reference OUT RTL..: the RTL as the reference, without the scan outputs
EQ_REFERENCE = gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out

# eq_job DIR: writes DIR/job.yaml from the template; eq_run DIR runs it there
EQ_JOB = sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' tools/eqcheck.yaml.in
EQ_RUN = eqcheck --config job.yaml

space := $(subst ,, )
comma := ,

# The G12 grade: the 1.0 script on the grade's flow constraints, so that
# mapping and sizing aim at its core clock
G12_SYNTH_SCRIPT := tools/synth.tcl
G12_SYNTH_RUN     = SYNTH_THREADS=$(THREADS) gatesyn --run-record $(SYNTH_DIR)/run.json $(G12_SYNTH_SCRIPT)
