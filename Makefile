# ------------------------------------------------------------------
# Makefile : Lathe-RAS build, checks and hand-off views
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# RELEASE=1.1 selects release 1.1, the 1.0 sources with the patch applied:
# its configuration, stamps, layout and views, with the same checks.
RELEASE     ?= 1.0
ECO_PATCH   := eco/lathe_ras_1v1.patch
ECO_SRC     := build/eco/src
ECO_STAMPS  := build/eco/stamps

ifeq ($(RELEASE),1.1)
CONFIG      := signoff/lathe_ras_eco.toml
STAMPS      := $(ECO_STAMPS)
PNR_DIR     := build/eco/pnr
VIEWS_DIR   := build/eco/views
SIGNOFF_OUT := build/signoff/full_eco
else ifeq ($(RELEASE),1.0)
CONFIG      := signoff/lathe_ras.toml
STAMPS      := build/stamps
PNR_DIR     := build/pnr
VIEWS_DIR   := build/views
SIGNOFF_OUT := build/signoff/full
else
$(error RELEASE is 1.0 or 1.1, not $(RELEASE))
endif
export PNR_BUILD_DIR := $(PNR_DIR)
FLOW_FILES  := flow/settings.tcl $(wildcard flow/lib/*.tcl)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := $(sort $(wildcard rtl/models/*.v))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/*.svh model/*.svh))

include tools/tools.mk
include tools/eco.mk

# Each release is laid out from its own synthesized netlist, on the outline
# and pins of 1.0. The 1.1 layout follows the patched netlist's content,
# which synthesis writes anew whenever the patch is applied again.
ifeq ($(RELEASE),1.1)
LAYOUT_NETLIST := $(ECO_SYNTH_NETLIST)
LAYOUT_INPUT   := $(ECO_STAMPS)/eco_netlist.sha
else
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_INPUT   := $(SYNTH_NETLIST)
endif
export PNR_NETLIST := $(LAYOUT_NETLIST)
export RELEASE

.PHONY: help
help:
	@echo "make ci          checks of every landing (README, Testing)"
	@echo "make synth       synthesized netlist, $(SYNTH_NETLIST)"
	@echo "make floorplan   floorplan, grid, pins, macros and scan flops, $(PNR_DIR)/1_floorplan.odb"
	@echo "make place       placement with stitched chains, $(PNR_DIR)/2_place.odb"
	@echo "make cts         clock trees and repair, $(PNR_DIR)/3_cts.odb"
	@echo "make lane-report per-lane clock and write-bit report on the clock-tree database"
	@echo "make route       global and detailed routing, $(PNR_DIR)/4_route.odb"
	@echo "make eco         hold repair on the extracted routed layout, $(PNR_DIR)/4_eco.odb"
	@echo "make finish      fill, final database, netlist and GDS, $(PNR_DIR)/6_final.*"
	@echo "make views       hand-off views in build/views: database, GDS, LEF, Liberty, SPEF, SDC, netlist, pins, lane report, MANIFEST"
	@echo "make lane-report-final  per-lane report on the extracted final layout, build/views/lane_report.rpt"
	@echo "make crossing-report  bound and hold relation of the lanes' crossing pins on the final layout, both modes"
	@echo "make fpcheck     floorplan and scan targets on the placed design, its bad inputs and the floorplan stage's"
	@echo "make bench       design, bench, coverage and mutant checks of the sign-off command"
	@echo "make early       constraints and taps on the placed design"
	@echo "make equivalence  equivalence of the synthesized netlist with the RTL"
	@echo "make equivalence-place  equivalence of the placed netlist with the RTL"
	@echo "make reset-x     four-state reset simulation, and the inputs it must reject"
	@echo "make scan-flush  scan shift flush of every chain of the final netlist, and the inputs it must reject"
	@echo "make targets     utilization, SLVT share, read latency and throughput against their targets"
	@echo "make image       layout picture of the placed design"
	@echo "make picture     README picture of the routed layout, doc/images/layout_final.png"
	@echo "make model       protocol models (outside CI)"
	@echo "make eco-src     the 1.1 patch applied to a copy of rtl/, tb/ and model/ in $(ECO_SRC)"
	@echo "make eco-synth   the patched RTL synthesized on its own, build/eco/synth/lathe_ras.v"
	@echo "make bench-eco   lock, design and bench checks of the 1.1 configuration"
	@echo "make finish RELEASE=1.1  the 1.1 layout from the patched RTL on the 1.0 outline, build/eco/pnr/6_final.*"
	@echo "make signoff     both releases: every check of the sign-off command on each final layout, then the own checks"
	@echo "                 (RELEASE=1.0 or 1.1 with signoff-release for one of them)"

# ==================================================================
# Content stamps
# ==================================================================
# A stage is redone when the content of its inputs changes.

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	@scripts/content_stamp $@ $(RTL_FILES) constraints/func.sdc constraints/ports.tcl tools/synth.tcl tools/tools.mk

$(STAMPS)/floorplan.sha: FORCE
	@scripts/content_stamp $@ flow/1_floorplan.tcl $(FLOW_FILES) constraints/func.sdc constraints/ports.tcl

$(STAMPS)/cts.sha: FORCE
	@scripts/content_stamp $@ flow/3_cts.tcl $(FLOW_FILES) constraints/func.sdc constraints/shift.sdc constraints/ports.tcl

$(STAMPS)/route.sha: FORCE
	@scripts/content_stamp $@ flow/4_route.tcl $(FLOW_FILES) constraints/func.sdc constraints/shift.sdc constraints/ports.tcl

$(STAMPS)/eco.sha: FORCE
	@scripts/content_stamp $@ flow/4_eco.tcl $(FLOW_FILES) constraints/func.sdc constraints/shift.sdc constraints/ports.tcl

$(STAMPS)/finish.sha: FORCE
	@scripts/content_stamp $@ flow/5_finish.tcl scripts/gds_merge.py $(FLOW_FILES)

$(STAMPS)/place.sha: FORCE
	@scripts/content_stamp $@ flow/2_place.tcl $(FLOW_FILES) constraints/func.sdc constraints/ports.tcl

$(ECO_STAMPS)/src.sha: FORCE
	@scripts/content_stamp $@ $(ECO_PATCH) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

$(ECO_STAMPS)/eco_netlist.sha: $(ECO_SYNTH_NETLIST) FORCE
	@scripts/content_stamp $@ $(ECO_SYNTH_NETLIST)

# ==================================================================
# Release 1.1 sources
# ==================================================================
# The patch is applied to a fresh copy whenever it or the 1.0 sources
# change; the 1.0 files themselves are never patched.

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# ==================================================================
# Layout stages
# ==================================================================

.PHONY: floorplan place
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/1_floorplan.odb: $(LAYOUT_INPUT) $(STAMPS)/floorplan.sha
	mkdir -p $(PNR_DIR)
	$(PNR) flow/1_floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb $(STAMPS)/place.sha
	$(PNR) flow/2_place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_DIR)/2_place.def: $(PNR_DIR)/2_place.odb

.PHONY: cts
cts: $(PNR_DIR)/3_cts.odb

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/2_place.odb $(STAMPS)/cts.sha
	$(PNR) flow/3_cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/3_cts.log; exit 1; }

.PHONY: route eco
route: $(PNR_DIR)/4_route.odb
eco: $(PNR_DIR)/4_eco.odb

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/3_cts.odb $(STAMPS)/route.sha
	$(PNR) flow/4_route.tcl > $(PNR_DIR)/4_route.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/4_route.log; exit 1; }

$(PNR_DIR)/4_eco.odb: $(PNR_DIR)/4_route.odb $(STAMPS)/eco.sha
	$(PNR) flow/4_eco.tcl > $(PNR_DIR)/4_eco.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/4_eco.log; exit 1; }

.PHONY: finish

finish: $(PNR_DIR)/6_final.odb

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/4_eco.odb $(STAMPS)/finish.sha
	$(PNR) flow/5_finish.tcl > $(PNR_DIR)/5_finish.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/5_finish.log; exit 1; }

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb

# ==================================================================
# Hand-off views
# ==================================================================

VIEWS_THREADS := 4
VIEW_CORNERS  := ss tt ff
VIEW_MODELS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lathe_ras_$(corner).lib)
VIEW_FILES    := $(VIEWS_DIR)/lathe_ras.odb $(VIEWS_DIR)/lathe_ras.gds $(VIEWS_DIR)/lathe_ras.lef \
                 $(VIEW_MODELS) $(VIEWS_DIR)/lathe_ras.v $(VIEWS_DIR)/lathe_ras.spef \
                 $(VIEWS_DIR)/lathe_ras.sdc $(VIEWS_DIR)/lathe_ras_shift.sdc \
                 $(VIEWS_DIR)/lathe_ras_pins.csv $(VIEWS_DIR)/lane_report.rpt
VIEWS_PNR     := PNR_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) $(PNR)
VIEWS_LOGS    := $(VIEWS_DIR)/logs
VIEW_CASES    := $(sort $(wildcard tests/cases/views_check_*.tcl))

.PHONY: views
views: $(VIEW_FILES)
	$(VIEWS_PNR) scripts/views_check.tcl > $(VIEWS_LOGS)/views_check.log 2>&1 \
	    || { tail -40 $(VIEWS_LOGS)/views_check.log; exit 1; }
	cat $(VIEWS_DIR)/views_check.rpt
	@for case in $(VIEW_CASES); do \
	    log=$(VIEWS_LOGS)/$$(basename $$case .tcl).log; \
	    if VIEWS_CASE=$$case $(VIEWS_PNR) scripts/views_check.tcl > $$log 2>&1; then \
	        echo "views: bad input $$case was not caught"; exit 1; \
	    elif ! grep -q '^views check: case fault found' $$log; then \
	        echo "views: bad input $$case failed, but not by its own fault (see $$log)"; exit 1; \
	    else \
	        echo "views: bad input $$case caught"; \
	    fi; \
	done
	tclsh scripts/views_manifest.tcl $(VIEWS_DIR)/MANIFEST $(VIEW_FILES) $(VIEWS_DIR)/views_check.rpt \
	    > $(VIEWS_LOGS)/manifest.log 2>&1 \
	    || { cat $(VIEWS_LOGS)/manifest.log; exit 1; }
	cat $(VIEWS_DIR)/MANIFEST

# The kit's extraction rules hold one process model, so one extraction and
# one SPEF serve every corner.
$(VIEWS_DIR)/lathe_ras.spef $(VIEWS_DIR)/lathe_ras.lef $(VIEWS_DIR)/lathe_ras.v &: $(PNR_DIR)/6_final.odb \
        flow/6_views.tcl scripts/views_parasitics.tcl $(FLOW_FILES)
	mkdir -p $(VIEWS_LOGS)
	$(VIEWS_PNR) flow/6_views.tcl > $(VIEWS_LOGS)/6_views.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/6_views.log; exit 1; }

# One session a corner
$(VIEWS_DIR)/lathe_ras_%.lib: $(VIEWS_DIR)/lathe_ras.spef scripts/views_model.tcl scripts/views_parasitics.tcl \
        constraints/func.sdc constraints/ports.tcl $(FLOW_FILES)
	VIEWS_CORNER=$* $(VIEWS_PNR) scripts/views_model.tcl > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/model_$*.log; exit 1; }

$(VIEWS_DIR)/lathe_ras.sdc: $(VIEWS_DIR)/lathe_ras.spef scripts/views_sdc.tcl constraints/func.sdc constraints/ports.tcl
	VIEWS_MODE=func $(VIEWS_PNR) scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_func.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/sdc_func.log; exit 1; }

$(VIEWS_DIR)/lathe_ras_shift.sdc: $(VIEWS_DIR)/lathe_ras.spef scripts/views_sdc.tcl constraints/shift.sdc constraints/ports.tcl
	VIEWS_MODE=shift $(VIEWS_PNR) scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_shift.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/sdc_shift.log; exit 1; }

$(VIEWS_DIR)/lathe_ras_pins.csv: $(PNR_DIR)/6_final.odb scripts/pin_order.tcl
	mkdir -p $(VIEWS_LOGS)
	PIN_ORDER_FILE=$@ $(VIEWS_PNR) scripts/pin_order.tcl > $(VIEWS_LOGS)/pin_order.log 2>&1 \
	    || { tail -30 $(VIEWS_LOGS)/pin_order.log; exit 1; }

$(VIEWS_DIR)/lathe_ras.gds: $(PNR_DIR)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/lathe_ras.odb: $(PNR_DIR)/6_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ==================================================================
# Own checks
# ==================================================================

FPCHECK_CASES := $(sort $(wildcard tests/cases/fpcheck_*.tcl))
# Bad inputs of the floorplan stage's utilization check, each sourced after
# the stage's settings and procedures
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

FPCHECK_INPUT := $(PNR_DIR)/2_place.odb
FPCHECK_RUN   := openroad -no_init -exit
TARGETS_CELLS := $(PNR_DIR)/2_place.def
ifeq ($(RELEASE),1.1)
RESET_X_RUN   := RESET_X_DESIGN=eco/design.json RESET_X_SRC=$(ECO_SRC)/ RESET_X_WORK=build/eco/reset_x \
                 scripts/reset_x.sh
else
RESET_X_RUN   := scripts/reset_x.sh
endif

.PHONY: fpcheck
fpcheck: $(FPCHECK_INPUT)
	$(FPCHECK_RUN) scripts/fpcheck.tcl > $(PNR_DIR)/fpcheck.log 2>&1 \
	    || { tail -40 $(PNR_DIR)/fpcheck.log; exit 1; }
	tail -5 $(PNR_DIR)/fpcheck.log
	@for case in $(FPCHECK_CASES); do \
	    log=$(PNR_DIR)/fpcheck_$$(basename $$case .tcl).log; \
	    if FPCHECK_CASE=$$case $(FPCHECK_RUN) scripts/fpcheck.tcl > $$log 2>&1; then \
	        echo "fpcheck: bad input $$case was not caught"; exit 1; \
	    else \
	        echo "fpcheck: bad input $$case caught"; \
	    fi; \
	done
	@for case in $(FLOORPLAN_CASES); do \
	    log=$(PNR_DIR)/$$(basename $$case .tcl).log; \
	    echo "source flow/settings.tcl; source flow/lib/common.tcl; source $$case" | tclsh > $$log 2>&1; \
	    if grep -q '^ERROR: the frozen outline' $$log; then \
	        echo "floorplan stage: bad input $$case caught"; \
	    else \
	        echo "floorplan stage: bad input $$case was not caught"; cat $$log; exit 1; \
	    fi; \
	done

LANE_REPORT_CASES := $(sort $(wildcard tests/cases/lane_report_*.tcl))

.PHONY: lane-report
lane-report: $(PNR_DIR)/3_cts.odb
	$(PNR) scripts/lane_report.tcl > $(PNR_DIR)/lane_report.log 2>&1 \
	    || { tail -30 $(PNR_DIR)/lane_report.log; exit 1; }
	cat $(PNR_DIR)/reports/lane_report.rpt
	@for case in $(LANE_REPORT_CASES); do \
	    log=$(PNR_DIR)/lane_report_$$(basename $$case .tcl).log; \
	    if LANE_REPORT_CASE=$$case LANE_REPORT_FILE=$(PNR_DIR)/reports/lane_report_case.rpt \
	        $(PNR) scripts/lane_report.tcl > $$log 2>&1; then \
	        echo "lane-report: bad input $$case was not caught"; exit 1; \
	    else \
	        echo "lane-report: bad input $$case caught"; \
	    fi; \
	done

# The same report on the final layout with its extracted parasitics, one
# session a corner. The report is a hand-off view.
LANE_FINAL_DIR := $(VIEWS_LOGS)/lane_report
LANE_FINAL_RUN := LANE_REPORT_DB=$(PNR_DIR)/6_final.odb LANE_REPORT_SPEF=$(VIEWS_DIR)/lathe_ras.spef $(PNR)

$(VIEWS_DIR)/lane_report.rpt: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/lathe_ras.spef scripts/lane_report.tcl \
        scripts/views_parasitics.tcl constraints/func.sdc constraints/ports.tcl $(FLOW_FILES)
	mkdir -p $(LANE_FINAL_DIR)
	LANE_REPORT_FILE=$@ $(LANE_FINAL_RUN) scripts/lane_report.tcl > $(LANE_FINAL_DIR)/lane_report.log 2>&1 \
	    || { tail -30 $(LANE_FINAL_DIR)/lane_report.log; exit 1; }

.PHONY: lane-report-final
lane-report-final: $(VIEWS_DIR)/lane_report.rpt
	cat $<
	@for case in $(LANE_REPORT_CASES); do \
	    log=$(LANE_FINAL_DIR)/$$(basename $$case .tcl).log; \
	    if LANE_REPORT_CASE=$$case LANE_REPORT_FILE=$(LANE_FINAL_DIR)/$$(basename $$case .tcl).rpt \
	        $(LANE_FINAL_RUN) scripts/lane_report.tcl > $$log 2>&1; then \
	        echo "lane-report-final: bad input $$case was not caught"; exit 1; \
	    else \
	        echo "lane-report-final: bad input $$case caught"; \
	    fi; \
	done

# Each lane's crossing set on the final layout at SS, in both modes: every
# pin bounded by the 800 ps path delay and without a hold check
CROSSING_CASES := $(sort $(wildcard tests/cases/crossing_report_*.tcl))
CROSSING_DIR   := $(VIEWS_LOGS)/crossing_report
CROSSING_RUN   := CROSSING_REPORT_DB=$(PNR_DIR)/6_final.odb CROSSING_REPORT_SPEF=$(VIEWS_DIR)/lathe_ras.spef $(PNR)

.PHONY: crossing-report
crossing-report: $(PNR_DIR)/6_final.odb $(VIEWS_DIR)/lathe_ras.spef
	mkdir -p $(CROSSING_DIR)
	CROSSING_REPORT_FILE=$(VIEWS_DIR)/crossing_report.rpt $(CROSSING_RUN) scripts/crossing_report.tcl \
	    > $(CROSSING_DIR)/crossing_report.log 2>&1 || { tail -30 $(CROSSING_DIR)/crossing_report.log; exit 1; }
	tail -1 $(CROSSING_DIR)/crossing_report.log
	@for case in $(CROSSING_CASES); do \
	    log=$(CROSSING_DIR)/$$(basename $$case .tcl).log; \
	    if CROSSING_REPORT_CASE=$$case CROSSING_REPORT_FILE=$(CROSSING_DIR)/$$(basename $$case .tcl).rpt \
	        $(CROSSING_RUN) scripts/crossing_report.tcl > $$log 2>&1; then \
	        echo "crossing-report: bad input $$case was not caught"; exit 1; \
	    elif grep -q '^crossing report: .* modes have a crossing' $$log; then \
	        echo "crossing-report: bad input $$case caught"; \
	    else \
	        echo "crossing-report: bad input $$case stopped the report without a verdict"; tail -5 $$log; exit 1; \
	    fi; \
	done

.PHONY: reset-x
ifeq ($(RELEASE),1.1)
reset-x: $(ECO_SRC)/.patched
endif
reset-x:
	$(RESET_X_RUN)
	$(RESET_X_RUN) --bad-inputs

.PHONY: scan-flush
scan-flush: $(PNR_DIR)/6_final.odb
	scripts/scan_flush.sh $(PNR_DIR)/6_final.v
	scripts/scan_flush.sh --bad-inputs $(PNR_DIR)/6_final.v

# Bench logs of the sign-off command: those of make bench, or of the whole
# run when make signoff calls the own checks
TARGETS_BENCH ?= build/signoff/bench/bench

.PHONY: targets
targets: $(FPCHECK_INPUT)
	scripts/targets.py --outline $(PNR_DIR)/reports/1_outline.rpt --cells $(TARGETS_CELLS) \
	    --bench-dir $(TARGETS_BENCH)
	scripts/targets.py --bad-inputs

# The README's picture is this image scaled down to 760 pixels.
.PHONY: image
image: $(PNR_DIR)/2_place.odb
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl > $(PNR_DIR)/image.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/image.log; exit 1; }
	convert $(PNR_DIR)/2_place.png -resize 760x -colors 128 PNG8:doc/images/layout_place.png

# The README's picture of the routed layout, cells shaded by unit
PICTURE_RUN   := L5
PICTURE_CASES := $(sort $(wildcard tests/cases/layout_picture_*.def))

.PHONY: picture
picture: doc/images/layout_final.png

doc/images/layout_final.png: $(PNR_DIR)/6_final.def scripts/layout_picture.py
	scripts/layout_picture.py --def $(PNR_DIR)/6_final.def --netlist $(PNR_DIR)/6_final.v \
	    --run $(PICTURE_RUN) --out $@
	@for case in $(PICTURE_CASES); do \
	    if scripts/layout_picture.py --def $$case --netlist $(PNR_DIR)/6_final.v \
	        --run case --out $(PNR_DIR)/picture_case.png > /dev/null 2>&1; then \
	        echo "picture: bad input $$case was not caught"; exit 1; \
	    else \
	        echo "picture: bad input $$case caught"; \
	    fi; \
	done

.PHONY: equivalence-place
equivalence-place: $(PNR_DIR)/2_place.odb
	$(MAKE) equivalence EQUIV_NETLIST=$(PNR_DIR)/2_place.v EQUIV_SCAN=1

.PHONY: model
model:
	$(MAKE) -C model all

# ==================================================================
# Sign-off command
# ==================================================================

.PHONY: bench bench-eco
bench:
	signoff run signoff/lathe_ras.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/bench

bench-eco: $(ECO_SRC)/.patched
	signoff run signoff/lathe_ras_eco.toml --only lock,design,bench -j 6 --out build/signoff/bench_eco

.PHONY: early
early: $(PNR_DIR)/2_place.def
	signoff run $(CONFIG) --early $(PNR_DIR)/2_place.def --out build/signoff/early

# The project's own scripts run after the command, and either one's
# failure fails the target. Each release is also held to its recorded
# layout.
OWN_CHECKS := fpcheck targets reset-x scan-flush lane-report-final crossing-report views release-equal

# The rebuilt layout against the recorded one: the database, DEF and
# netlist by SHA-256, the GDS by a digest that leaves out the stream's dates
LAYOUT_DIGESTS := runs/layout_$(subst .,v,$(RELEASE)).sha256

.PHONY: release-equal
release-equal: $(PNR_DIR)/6_final.gds
	scripts/gds_digest.py --check $(LAYOUT_DIGESTS)
	scripts/gds_digest.py --bad-inputs $(LAYOUT_DIGESTS)

# The command takes its release bars once no open item of the
# configuration is left; SIGNOFF_FLAGS adds others, such as --record.
CONFIG_NAME   := $(basename $(notdir $(CONFIG)))
OPEN_ITEMS    := $(shell grep -cE '^[[:space:]]*$(CONFIG_NAME):' signoff/pending)
SIGNOFF_BARS  := $(if $(filter 0,$(OPEN_ITEMS)),--release)
SIGNOFF_FLAGS ?=

# Release 1.0 first, whose outline and pins the frozen check of 1.1
# compares; each release's failure fails the target, and both are always
# run.
.PHONY: signoff signoff-release own-checks
signoff:
	status=0; \
	$(MAKE) signoff-release RELEASE=1.0 || status=1; \
	$(MAKE) signoff-release RELEASE=1.1 || status=1; \
	exit $$status

# Cores that the sign-off command hands out. Each testbench compile takes
# four, and one whole run starts the next only once a core is free, so at 6
# two compiles run at a time; the 1.1 run of V5 took 30, with the six
# compiles of the bench, coverage, mutants, both netlists and the workload
# side by side.
SIGNOFF_JOBS ?= 6

ifeq ($(RELEASE),1.1)
.PHONY: frozen-start
frozen-start:
	$(MAKE) finish RELEASE=1.0

signoff-release: frozen-start
endif

signoff-release: $(PNR_DIR)/6_final.gds
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_BARS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check TARGETS_BENCH=$(SIGNOFF_OUT)/bench || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# ==================================================================
# Area audit
# ==================================================================

# Cells and area by unit and kind at synthesis, placement and the final
# layout; each bad input must stop the script with its own message.
AUDIT_DIR   := build/audit/$(RELEASE)
AUDIT_CASES := $(sort $(wildcard tests/cases/audit/*_*.def tests/cases/audit/*_*.v))

.PHONY: audit
audit: $(PNR_DIR)/2_place.def $(PNR_DIR)/6_final.def
	mkdir -p $(AUDIT_DIR)
	python3 scripts/audit/area_audit.py --label placement --json $(AUDIT_DIR)/place.json \
	    $(PNR_DIR)/2_place.def > $(AUDIT_DIR)/place.txt
	python3 scripts/audit/area_audit.py --label final --json $(AUDIT_DIR)/final.json \
	    $(PNR_DIR)/6_final.def > $(AUDIT_DIR)/final.txt
	python3 scripts/audit/area_audit.py --compare $(AUDIT_DIR)/place.json $(AUDIT_DIR)/final.json \
	    > $(AUDIT_DIR)/compare.txt
	@for case in $(AUDIT_CASES); do \
	    case $$case in *good_small*) continue ;; esac; \
	    if python3 scripts/audit/area_audit.py --no-figures $$case > /dev/null 2> $(AUDIT_DIR)/case.err; then \
	        echo "audit: bad input $$case was not caught"; exit 1; \
	    else \
	        echo "audit: bad input $$case caught: $$(tail -1 $(AUDIT_DIR)/case.err)"; \
	    fi; \
	done
	@for case in tests/cases/audit/good_small.def tests/cases/audit/good_small.v; do \
	    python3 scripts/audit/area_audit.py --no-figures $$case > /dev/null \
	        || { echo "audit: good input $$case failed"; exit 1; }; \
	done
	@echo "audit: tables in $(AUDIT_DIR)"

# ==================================================================
# Continuous integration
# ==================================================================

.PHONY: ci
ci:
	$(MAKE) bench
	$(MAKE) bench-eco
	$(MAKE) reset-x
	$(MAKE) place
	$(MAKE) fpcheck
	$(MAKE) targets
	$(MAKE) early
	$(MAKE) equivalence-place
