# ------------------------------------------------------------------------------
# tools.mk  Tool commands, libraries and the synthesis and equivalence rules
# ------------------------------------------------------------------------------

# ==============================================================================
# Tools
# ==============================================================================

SYNTH_THREADS   := 4
PNR_THREADS     := 4
EQCHECK_THREADS := 2

SYNTH           := gatesyn
PNR             := laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit
SIM             := poppy
EQCHECK         := eqcheck

# ==============================================================================
# Kit
# ==============================================================================

FLOW_HOME       ?= /opt/orfs/flow
export FLOW_HOME
ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR   := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR   := $(ASAP7_DIR)/lef
MACROS          := fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64

# Vts by their cell suffix. The first gives every flop.
SYNTH_VT        := L R

vt_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
          $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz

# The first library sets the time unit (ps); the macros' views come last.
SYNTH_LIBS      := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt))) \
                   $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LEFS      := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(SYNTH_VT),$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

# ==============================================================================
# Synthesis
# ==============================================================================

RTL_FILES       ?= $(sort $(wildcard rtl/*.v))
SYNTH_DIR       := build/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/lathe_ras.v
SYNTH_SDC       := constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'SDC-00[0-9]|FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/counts.txt

# ==============================================================================
# Equivalence
# ==============================================================================

# make equivalence                   the synthesized netlist against the RTL
# make equivalence EQUIV_NETLIST=F EQUIV_SCAN=1
#                                    a layout netlist with stitched chains, in
#                                    functional mode and without scan_out
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN    ?= 0
EQCHECK_DIR     := build/equivalence
EQCHECK_WALL_S  := 3600

# Every Vt, as layout repair and the clock tree may use any of them
EQCHECK_LIBS    := $(foreach vt,L R SL,$(call vt_libs,$(vt))) \
                   $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

eqcheck_remove   = $(if $(filter 1,$(EQUIV_SCAN)),scan_out)
eqcheck_consts   = $(if $(filter 1,$(EQUIV_SCAN)),{scan_en: 0},{})

# An x, undriven net or full_case of the RTL is a free value there, so the
# netlist may take any value for it (golden_x: dont_care); otherwise the
# netlist has to agree with every value (free).
.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTH) ref --top lathe_ras $(addprefix --lib ,$(SYNTH_LIBS)) \
	    $(addprefix --remove-port ,$(eqcheck_remove)) \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQCHECK_DIR)/in/net.v $(eqcheck_remove)
	cp -r $(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/hints
	if grep -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/ref.findings; then \
	    echo dont_care > $(EQCHECK_DIR)/golden_x; \
	else \
	    echo free > $(EQCHECK_DIR)/golden_x; \
	fi
	sed -e 's|@GOLDEN_X@|'$$(cat $(EQCHECK_DIR)/golden_x)'|' \
	    -e 's|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),"$(lib)",)|; s|,]|]|' \
	    -e 's|@CONSTANTS@|$(eqcheck_consts)|' \
	    -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	    -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	    tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(cd $(EQCHECK_DIR) && pwd -P) && $(EQCHECK) --config job.yaml
