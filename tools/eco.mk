# ------------------------------------------------------------------------------
# eco.mk  Tool commands and synthesis of the release 1.1 patched RTL
# ------------------------------------------------------------------------------

# Kept apart from tools.mk, whose content the 1.0 stamps hold, so that the
# 1.0 stages are not redone when the ECO rules change.

# ==============================================================================
# Release 1.1: the patched RTL, synthesized on its own
# ==============================================================================

# The same script and libraries as 1.0, on the patched copy that the
# Makefile keeps in $(ECO_SRC). The ECO stage runs the layout tool at 8
# threads, pinned like the other stages.
ECO_SYNTH_DIR     := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/lathe_ras.v
ECO_RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_PNR_THREADS   := 8
ECO_PNR           := laypnr -no_init -no_splash -threads $(ECO_PNR_THREADS) -exit

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.patched tools/synth.tcl tools/tools.mk $(SYNTH_SDC) constraints/ports.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'SDC-00[0-9]|FLOW-04[0-2]' $(ECO_SYNTH_DIR)/synth.log || true
	cat $(ECO_SYNTH_DIR)/counts.txt

# ==============================================================================
# Release 1.1 equivalence
# ==============================================================================

# The patched netlist of 1.1, and the ECO's final netlist in functional
# mode, against the patched RTL
.PHONY: equivalence-eco equivalence-eco-final
equivalence-eco: $(ECO_SYNTH_NETLIST)
	$(MAKE) equivalence EQUIV_NETLIST=$(ECO_SYNTH_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_DIR=build/eco/equivalence -o $(ECO_SYNTH_NETLIST)

equivalence-eco-final: build/eco/pnr/6_final.v $(ECO_SYNTH_NETLIST)
	$(MAKE) equivalence EQUIV_NETLIST=build/eco/pnr/6_final.v EQUIV_SCAN=1 RTL_FILES="$(ECO_RTL_FILES)" \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) EQCHECK_DIR=build/eco/equivalence_final \
	    -o build/eco/pnr/6_final.v -o $(ECO_SYNTH_NETLIST)
