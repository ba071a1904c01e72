# Wellington-RTR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
TOP := spike_router
THREADS ?= 8
# SRAM macros of the level in build, the base revision's by default
SRAMS ?= RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAMS

# Constraints and layout settings of the level in build, the base revision's
# by default; the fast grade names its own (see Fast grade below)
SDC_DIR ?= constraints
FLOW_EXTRA ?=
export FLOW_EXTRA
ROUTE_EXTRA ?=
export ROUTE_EXTRA
SDC_ENV = SDC_FUNC=$(SDC_DIR)/func.sdc SDC_SHIFT=$(SDC_DIR)/shift.sdc SDC_COMMON=$(SDC_DIR)/common.sdc \
	SDC_LAYOUT=$(SDC_DIR)/flow.sdc FLOW_EXTRA=$(FLOW_EXTRA)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hashes of its files change, so a stage
# reruns when an input's content changes and never for a new date alone.
# Each make writes its own temporary file, because the integration run's
# jobs check the shared stamps side by side.
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.$$$$$$$$.new; \
	if cmp -s $$@.$$$$$$$$.new $$@; then rm -f $$@.$$$$$$$$.new; else mv $$@.$$$$$$$$.new $$@; echo "stamp $(1): inputs changed"; fi
endef

FORCE:

include tools/*.mk

# Reference model and generated cases
.PHONY: model-check cases cases-check
model-check:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

cases-check:
	@rm -rf $(BUILD)/cases
	python3 model/make_cases.py --output $(BUILD)/cases
	diff -r $(BUILD)/cases tests/cases
	@echo "cases-check: tests/cases equal the generator's output"

# ECO revision: the sources with eco/*.patch applied, in build/eco/src
# The copy is remade whenever a source or patch changes. The testbench patch
# is optional, and build/eco/design.json names the patched files from the
# project root for sign-off.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_INPUTS := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort) design.json eco/make_design.py $(ECO_PATCHES)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

$(eval $(call content_stamp,eco_src,$(ECO_INPUTS)))

.PHONY: eco-src eco-model-check eco-lint eco-bench eco-synth
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(BUILD)/stamps/eco_src.sha
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	tar -cf - --exclude=__pycache__ rtl tb model tests design.json | tar -xf - -C $(ECO_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/model.patch
	if [ -f eco/tb.patch ]; then patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch; fi
	python3 eco/make_design.py $(ECO_SRC)/design.json $(ECO_SRC) --output $@

eco-model-check: eco-src
	python3 $(ECO_SRC)/model/test_model.py

# Lint patched RTL with every warning on
.PHONY: lint-patched
lint-patched:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module $(TOP) +define+FUNCTIONAL --timescale 1ns/1ps \
	  eco/lint.vlt \
	  $(foreach sram,$(SRAMS),$(ECO_KIT)/sg13g2_sram/verilog/$(sram).v) \
	  $(ECO_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  -v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $(ECO_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(LINT_FILES)
	@echo "lint-patched: $(words $(LINT_FILES)) patched RTL files lint clean"

eco-lint: eco-src
	$(MAKE) lint-patched LINT_FILES="$(ECO_RTL_FILES)"

# Run the patched testbench on the patched RTL, every run of both lists
ECO_BENCH_RUNS := workload latency mask_before mask_between mask_stuck mask_clear mask_resets wait stuck_core \
	core_reset queue_stalls control routing backpressure tables age reg_reset

eco-bench: eco-src
	BUILD_DIR=$(abspath $(ECO_DIR))/bench THREADS=4 RUNS="$(ECO_BENCH_RUNS)" $(ECO_SRC)/tests/run_bench.sh

# Synthesize the patched RTL with the base revision's script
eco-synth: eco-src
	$(MAKE) synth BUILD=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# Metal revision: the ECO revision's patched copy with eco/metal_*.patch
# applied, in build/metal/src
# The testbench patch is optional, as for the ECO revision.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(wildcard eco/metal_rtl.patch eco/metal_model.patch eco/metal_tb.patch)
METAL_INPUTS := $(ECO_INPUTS) $(METAL_PATCHES)
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))

$(eval $(call content_stamp,metal_src,$(METAL_INPUTS)))

.PHONY: metal-src metal-model-check metal-lint metal-bench metal-synth
metal-src: $(METAL_DIR)/design.json

$(METAL_DIR)/design.json: $(BUILD)/stamps/metal_src.sha $(ECO_DIR)/design.json
	rm -rf $(METAL_SRC) $@
	mkdir -p $(METAL_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=__pycache__ . | tar -xf - -C $(METAL_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal_rtl.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal_model.patch
	if [ -f eco/metal_tb.patch ]; then patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal_tb.patch; fi
	python3 eco/make_design.py $(METAL_SRC)/design.json $(METAL_SRC) --output $@

metal-model-check: metal-src
	python3 $(METAL_SRC)/model/test_model.py

metal-lint: metal-src
	$(MAKE) lint-patched LINT_FILES="$(METAL_RTL_FILES)"

# Run the ECO list and every run that the metal testbench patch adds
# The added runs are read from the new items of the testbench's test dispatch,
# and a patch in which none is found stops the target.
METAL_TB_RUNS := $(if $(wildcard eco/metal_tb.patch),$(shell sed -nE 's/^\+\s*"(\w+)"\s*:\s*test_\w+\(\);.*/\1/p' eco/metal_tb.patch))
METAL_BENCH_RUNS := $(ECO_BENCH_RUNS) $(filter-out $(ECO_BENCH_RUNS),$(METAL_TB_RUNS))

metal-bench: metal-src
	@if [ -f eco/metal_tb.patch ] && [ -z "$(METAL_TB_RUNS)" ]; then \
	  echo "metal-bench: FAIL, no added run found in eco/metal_tb.patch"; exit 1; fi
	@echo "metal-bench: $(words $(METAL_BENCH_RUNS)) runs, $(words $(METAL_TB_RUNS)) of them from eco/metal_tb.patch"
	BUILD_DIR=$(abspath $(METAL_DIR))/bench THREADS=4 RUNS="$(METAL_BENCH_RUNS)" $(METAL_SRC)/tests/run_bench.sh

# Synthesize the patched RTL with the base revision's script
metal-synth: metal-src
	$(MAKE) $(METAL_DIR)/synth/spike_router.v

# Fast grade: the metal revision's function with clk_core at 7.5 ns
# Its sources are the metal revision's patched copy, so CORE_DISABLE and
# CONTROL.age_check_off are plain RTL. It has its own constraints
# (constraints/fast/, written by flow/fast_constraints.py), its own design
# description and layout settings (flow/settings_fast.tcl), and a new layout of
# every layer, built by the base revision's flow in build/fast.
FAST_DIR := $(BUILD)/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PERIOD := 7.5
FAST_SDC_DIR := constraints/fast
FAST_SETTINGS := flow/settings_fast.tcl
FAST_RTL_FILES := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_MAKE = $(MAKE) BUILD=$(FAST_DIR) RTL_FILES="$(FAST_RTL_FILES)" SDC_DIR=$(FAST_SDC_DIR) FLOW_EXTRA=$(FAST_SETTINGS)

$(eval $(call content_stamp,fast_src,$(METAL_INPUTS) $(wildcard $(FAST_SDC_DIR)/*.sdc)))

.PHONY: fast-src fast-constraints-check fast-model-check fast-lint fast-bench fast-synth fast-place fast-layout
fast-src: $(FAST_DIR)/design.json

$(FAST_DIR)/design.json: $(BUILD)/stamps/fast_src.sha $(METAL_DIR)/design.json
	rm -rf $(FAST_SRC) $@
	mkdir -p $(FAST_SRC)
	tar -cf - -C $(METAL_SRC) --exclude=__pycache__ . | tar -xf - -C $(FAST_SRC)
	python3 eco/make_design.py $(FAST_SRC)/design.json $(FAST_SRC) --clock clk_core=$(FAST_PERIOD) \
	  --sdc $(FAST_SDC_DIR)/func.sdc --output $@

fast-constraints-check:
	python3 flow/fast_constraints.py --check

fast-model-check: fast-src
	python3 $(FAST_SRC)/model/test_model.py

fast-lint: fast-src
	$(MAKE) lint-patched LINT_FILES="$(FAST_RTL_FILES)"

# Every run of the base, ECO and metal benches on the fast grade's RTL
fast-bench: fast-src
	BUILD_DIR=$(abspath $(FAST_DIR))/bench THREADS=4 RUNS="$(METAL_BENCH_RUNS)" $(FAST_SRC)/tests/run_bench.sh

fast-synth: fast-src
	$(FAST_MAKE) synth

fast-place: fast-src
	$(FAST_MAKE) place

fast-layout: fast-src
	$(FAST_MAKE) final gds

# Views of the fast grade, one session a corner, and its hand-off lists
.PHONY: fast-views fast-handoff-lists fast-checks
fast-views: fast-src
	$(FAST_MAKE) views

fast-handoff-lists: $(FAST_DIR)/pnr/6_final.gds
	@mkdir -p $(FAST_DIR)/views
	python3 flow/spare_map.py --def $(FAST_DIR)/pnr/6_final.def --out $(FAST_DIR)/views/spare_map.csv
	cp $(FAST_DIR)/pnr/reports/scan_chains.csv $(FAST_DIR)/views/scan_chains.csv
	$(MASK_PYTHON) flow/density_table.py $(FAST_DIR)/pnr/final.gds --def $(FAST_DIR)/pnr/final.def \
	  --out $(FAST_DIR)/views/density.csv --threads 5
	$(MASK_PYTHON) flow/fill_keepout.py $(FAST_DIR)/pnr/final.def --out $(FAST_DIR)/views/spike_router_nofill.gds

# Pictures of the fast grade's final layout for one run, as in
# make fast-pictures RUN=signoff-9
.PHONY: fast-pictures
fast-pictures:
	$(FAST_MAKE) pictures RUN=$(RUN) LAYOUT_PICTURE=doc/layout_fast.png

# Timing of the fast grade with the top level's metal fill, as for the base
.PHONY: fast-fill-estimate
fast-fill-estimate: fast-src
	$(FAST_MAKE) fill-estimate

# Own checks of the fast grade
# The feed points of the IR analysis must fall on its straps exactly as on the
# base revision's, and its abstract must replace the base revision's.
fast-checks: $(FAST_DIR)/pnr/6_final.odb
	status=0; \
	$(FAST_MAKE) check_clock_final || status=1; \
	$(FAST_MAKE) check_floorplan size-report || status=1; \
	python3 flow/check_floorplan.py --def $(FAST_DIR)/pnr/6_final.def --floorplan $(FAST_DIR)/pnr/1_floorplan.def || status=1; \
	python3 flow/check_floorplan.py --def $(FAST_DIR)/pnr/6_final.def --floorplan $(BUILD)/pnr/1_floorplan.def || status=1; \
	$(FAST_MAKE) check_spares || status=1; \
	python3 flow/power_sources.py --check --def $(FAST_DIR)/pnr/final.def || status=1; \
	$(MAKE) pin-compare || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FAST_DIR)/pnr/6_final.v RTL_FILES="$(FAST_RTL_FILES)" CHECKS_DIR=$(FAST_DIR)/checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(FAST_DIR)/pnr/6_final.v SCAN_LISTING=$(FAST_DIR)/pnr/reports/scan_chains.csv \
	  CHECKS_DIR=$(FAST_DIR)/checks || status=1; \
	$(MAKE) shift-power-fast || status=1; \
	$(FAST_MAKE) equiv EQUIV_NETLIST=$(FAST_DIR)/pnr/6_final.v || status=1; \
	exit $$status

# Compact derivative: the metal revision's function at the base revision's
# clocks in a smaller outline
# Its sources are the metal revision's patched copy, as the fast grade's, and
# its constraints are the base revision's (constraints/). It has its own
# design description, layout settings (flow/settings_compact.tcl, with its
# floorplan in flow/floorplan_compact.tcl) and feed points, and a new layout
# of every layer, built by the base revision's flow in build/compact.
COMPACT_DIR := $(BUILD)/compact
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_RTL_FILES := $(addprefix $(COMPACT_SRC)/,$(RTL_FILES))
COMPACT_MAKE = $(MAKE) BUILD=$(COMPACT_DIR) RTL_FILES="$(COMPACT_RTL_FILES)" SDC_DIR=constraints FLOW_EXTRA=$(COMPACT_SETTINGS) \
	ROUTE_EXTRA=flow/settings_compact_route.tcl

$(eval $(call content_stamp,compact_src,$(METAL_INPUTS) $(wildcard constraints/*.sdc)))

.PHONY: compact-src compact-model-check compact-lint compact-bench compact-synth compact-demand compact-floorplan compact-place compact-layout compact-liberty-compare
compact-src: $(COMPACT_DIR)/design.json

$(COMPACT_DIR)/design.json: $(BUILD)/stamps/compact_src.sha $(METAL_DIR)/design.json
	rm -rf $(COMPACT_SRC) $@
	mkdir -p $(COMPACT_SRC)
	tar -cf - -C $(METAL_SRC) --exclude=__pycache__ . | tar -xf - -C $(COMPACT_SRC)
	python3 eco/make_design.py $(COMPACT_SRC)/design.json $(COMPACT_SRC) --sdc constraints/func.sdc --output $@

compact-model-check: compact-src
	python3 $(COMPACT_SRC)/model/test_model.py

compact-lint: compact-src
	$(MAKE) lint-patched LINT_FILES="$(COMPACT_RTL_FILES)"

# Every run of the base, ECO and metal benches on the derivative's RTL
compact-bench: compact-src
	BUILD_DIR=$(abspath $(COMPACT_DIR))/bench THREADS=4 RUNS="$(METAL_BENCH_RUNS)" $(COMPACT_SRC)/tests/run_bench.sh

compact-synth: compact-src
	$(COMPACT_MAKE) synth

# Route demand at the cut lines of each floorplan studied (doc/plan.rst)
compact-demand: compact-synth
	python3 flow/cut_demand.py $(COMPACT_DIR)/synth/spike_router.v --plan flow/demand_units.csv --cuts flow/demand_cuts.csv \
	  --out $(COMPACT_DIR)/demand.csv

compact-floorplan: compact-src
	$(COMPACT_MAKE) floorplan

compact-place: compact-src
	$(COMPACT_MAKE) place

compact-layout: compact-src
	$(COMPACT_MAKE) final gds

# Standard-cell Liberty of the flow against the sign-off's, on the placed design
compact-liberty-compare: compact-place
	$(COMPACT_MAKE) liberty-compare

# Views of the derivative, one session a corner, and its hand-off lists
.PHONY: compact-views compact-handoff-lists compact-checks compact-pictures compact-fill-estimate
compact-views: compact-src
	$(COMPACT_MAKE) views

compact-handoff-lists: $(COMPACT_DIR)/pnr/6_final.gds
	@mkdir -p $(COMPACT_DIR)/views
	python3 flow/spare_map.py --def $(COMPACT_DIR)/pnr/6_final.def --out $(COMPACT_DIR)/views/spare_map.csv
	cp $(COMPACT_DIR)/pnr/reports/scan_chains.csv $(COMPACT_DIR)/views/scan_chains.csv
	$(MASK_PYTHON) flow/density_table.py $(COMPACT_DIR)/pnr/final.gds --def $(COMPACT_DIR)/pnr/final.def \
	  --out $(COMPACT_DIR)/views/density.csv --threads 5
	$(MASK_PYTHON) flow/fill_keepout.py $(COMPACT_DIR)/pnr/final.def --out $(COMPACT_DIR)/views/spike_router_nofill.gds

# Pictures of the derivative's final layout for one run, as in
# make compact-pictures RUN=signoff-10
compact-pictures:
	$(COMPACT_MAKE) pictures RUN=$(RUN) LAYOUT_PICTURE=doc/layout_compact.png

# Timing of the derivative with the top level's metal fill, as for the base
compact-fill-estimate: compact-src
	$(COMPACT_MAKE) fill-estimate

# Own checks of the derivative
# Its feed points must fall on its own straps, and its floorplan is its own.
# Its shift power needs the workload activity of its sign-off, so it runs
# apart (shift-power-compact).
compact-checks: $(COMPACT_DIR)/pnr/6_final.odb
	status=0; \
	$(COMPACT_MAKE) check_clock_final || status=1; \
	$(COMPACT_MAKE) check_floorplan size-report || status=1; \
	FLOW_EXTRA=$(COMPACT_SETTINGS) python3 flow/check_floorplan.py --def $(COMPACT_DIR)/pnr/6_final.def \
	  --floorplan $(COMPACT_DIR)/pnr/1_floorplan.def || status=1; \
	$(COMPACT_MAKE) check_spares SPARES_DEF=$(COMPACT_DIR)/pnr/6_final.def || status=1; \
	python3 flow/power_sources.py --check --def $(COMPACT_DIR)/pnr/final.def --out signoff/$(TOP)_compact_power.toml || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(COMPACT_DIR)/pnr/6_final.v RTL_FILES="$(COMPACT_RTL_FILES)" CHECKS_DIR=$(COMPACT_DIR)/checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(COMPACT_DIR)/pnr/6_final.v SCAN_LISTING=$(COMPACT_DIR)/pnr/reports/scan_chains.csv \
	  CHECKS_DIR=$(COMPACT_DIR)/checks || status=1; \
	$(COMPACT_MAKE) equiv EQUIV_NETLIST=$(COMPACT_DIR)/pnr/6_final.v || status=1; \
	exit $$status

# Large-table derivative: the metal revision's patched copy with
# eco/large_rtl.patch (1024-word SRAMs, wider indexes and pointers, the moved
# table addresses) and the derivative's testbench patch eco/large_tb.patch, in
# build/large/src. It has the base revision's clocks and constraints, its own
# layout settings (flow/settings_large.tcl) and feed points, and a new layout
# of every layer in build/large.
LARGE_DIR := $(BUILD)/large
LARGE_SRC := $(LARGE_DIR)/src
LARGE_SETTINGS := flow/settings_large.tcl
LARGE_PATCHES := $(wildcard eco/large_rtl.patch eco/large_tb.patch)
LARGE_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
LARGE_RTL_FILES := $(addprefix $(LARGE_SRC)/,$(subst sram_512x,sram_1024x,$(RTL_FILES)))
LARGE_MAKE = $(MAKE) BUILD=$(LARGE_DIR) RTL_FILES="$(LARGE_RTL_FILES)" SDC_DIR=constraints FLOW_EXTRA=$(LARGE_SETTINGS) \
	ROUTE_EXTRA=flow/settings_large_route.tcl SRAMS="$(LARGE_SRAMS)"

$(eval $(call content_stamp,large_src,$(METAL_INPUTS) $(LARGE_PATCHES) $(wildcard constraints/*.sdc)))

.PHONY: large-src large-model-check large-lint large-bench large-synth large-floorplan large-place large-layout
large-src: $(LARGE_DIR)/design.json

$(LARGE_DIR)/design.json: $(BUILD)/stamps/large_src.sha $(METAL_DIR)/design.json
	rm -rf $(LARGE_SRC) $@
	mkdir -p $(LARGE_SRC)
	tar -cf - -C $(METAL_SRC) --exclude=__pycache__ . | tar -xf - -C $(LARGE_SRC)
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LARGE_SRC) < eco/large_rtl.patch
	if [ -f eco/large_tb.patch ]; then patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LARGE_SRC) < eco/large_tb.patch; fi
	python3 eco/make_design.py $(LARGE_SRC)/design.json $(LARGE_SRC) --sdc constraints/func.sdc --output $@

large-model-check: large-src
	python3 $(LARGE_SRC)/model/test_model.py

large-lint: large-src
	$(MAKE) lint-patched LINT_FILES="$(LARGE_RTL_FILES)" SRAMS="$(LARGE_SRAMS)"

# Every run of the base, ECO and metal benches with the derivative's table
# sizes, and the runs that its testbench patch adds
LARGE_TB_RUNS := $(if $(wildcard eco/large_tb.patch),$(shell sed -nE 's/^\+\s*"(\w+)"\s*:\s*test_\w+\(\);.*/\1/p' eco/large_tb.patch))
LARGE_BENCH_RUNS := $(METAL_BENCH_RUNS) $(filter-out $(METAL_BENCH_RUNS),$(LARGE_TB_RUNS))

large-bench: large-src
	@echo "large-bench: $(words $(LARGE_BENCH_RUNS)) runs, $(words $(LARGE_TB_RUNS)) of them from eco/large_tb.patch"
	BUILD_DIR=$(abspath $(LARGE_DIR))/bench THREADS=4 RUNS="$(LARGE_BENCH_RUNS)" $(LARGE_SRC)/tests/run_bench.sh

large-synth: large-src
	$(LARGE_MAKE) synth

large-floorplan: large-src
	$(LARGE_MAKE) floorplan

large-place: large-src
	$(LARGE_MAKE) place

large-layout: large-src
	$(LARGE_MAKE) final gds

# Route demand of the derivative's floorplans, at the cut lines and inside
# each region; 49.4 um is the base revision's routed wire per pin connection
# (3,286,514 um over 66,569 connections, run signoff-11)
large-demand: large-synth
	python3 flow/cut_demand.py $(LARGE_DIR)/synth/spike_router.v --plan flow/demand_units.csv --cuts flow/demand_cuts.csv \
	  --floorplan large_rows --regions flow/demand_regions.csv --wire-per-connection 49.4 \
	  --out $(LARGE_DIR)/demand.csv --region-out $(LARGE_DIR)/demand_regions.csv

# Hold at the fast corner under both standard-cell Liberty revisions
large-liberty-compare: large-place
	$(LARGE_MAKE) liberty-compare LIBERTY_CORNER=fast

.PHONY: large-demand large-liberty-compare large-views large-handoff-lists large-checks large-pictures large-fill-estimate
large-views: large-src
	$(LARGE_MAKE) views

large-handoff-lists: $(LARGE_DIR)/pnr/6_final.gds
	@mkdir -p $(LARGE_DIR)/views
	python3 flow/spare_map.py --def $(LARGE_DIR)/pnr/6_final.def --out $(LARGE_DIR)/views/spare_map.csv
	cp $(LARGE_DIR)/pnr/reports/scan_chains.csv $(LARGE_DIR)/views/scan_chains.csv
	$(MASK_PYTHON) flow/density_table.py $(LARGE_DIR)/pnr/final.gds --def $(LARGE_DIR)/pnr/final.def \
	  --out $(LARGE_DIR)/views/density.csv --threads 5
	$(MASK_PYTHON) flow/fill_keepout.py $(LARGE_DIR)/pnr/final.def --out $(LARGE_DIR)/views/spike_router_nofill.gds

large-pictures:
	$(LARGE_MAKE) pictures RUN=$(RUN) LAYOUT_PICTURE=doc/layout_large.png

large-fill-estimate: large-src
	$(LARGE_MAKE) fill-estimate

# Own checks of the derivative, as for the compact derivative
large-checks: $(LARGE_DIR)/pnr/6_final.odb
	status=0; \
	$(LARGE_MAKE) check_clock_final || status=1; \
	$(LARGE_MAKE) check_floorplan size-report || status=1; \
	FLOW_EXTRA=$(LARGE_SETTINGS) python3 flow/check_floorplan.py --def $(LARGE_DIR)/pnr/6_final.def \
	  --floorplan $(LARGE_DIR)/pnr/1_floorplan.def || status=1; \
	$(LARGE_MAKE) check_spares SPARES_DEF=$(LARGE_DIR)/pnr/6_final.def || status=1; \
	python3 flow/power_sources.py --check --def $(LARGE_DIR)/pnr/final.def --out signoff/$(TOP)_large_power.toml || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(LARGE_DIR)/pnr/6_final.v RTL_FILES="$(LARGE_RTL_FILES)" SRAMS="$(LARGE_SRAMS)" CHECKS_DIR=$(LARGE_DIR)/checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(LARGE_DIR)/pnr/6_final.v SCAN_LISTING=$(LARGE_DIR)/pnr/reports/scan_chains.csv SRAMS="$(LARGE_SRAMS)" \
	  CHECKS_DIR=$(LARGE_DIR)/checks || status=1; \
	$(LARGE_MAKE) equiv EQUIV_NETLIST=$(LARGE_DIR)/pnr/6_final.v || status=1; \
	exit $$status

# Sign-off of the sources, and of the placed design's constraints
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: signoff-sources eco-signoff-sources metal-signoff-sources fast-signoff-sources compact-signoff-sources \
	compact-signoff-early fast-signoff-early signoff-early size-report \
	large-signoff-sources large-signoff-early
signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_sources

eco-signoff-sources: eco-src
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco_sources

metal-signoff-sources: metal-src
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_metal_sources

fast-signoff-sources: fast-src
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_fast_sources

compact-signoff-sources: compact-src
	signoff run signoff/$(TOP)_compact.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_compact_sources

large-signoff-sources: large-src
	signoff run signoff/$(TOP)_large.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_large_sources

# Early sign-off of the derivatives' placed designs and of the fast grade's netlist
large-signoff-early: large-place
	signoff run signoff/$(TOP)_large.toml --early $(LARGE_DIR)/pnr/3_place.def --out $(BUILD)/signoff_large_early

compact-signoff-early: compact-place
	signoff run signoff/$(TOP)_compact.toml --early $(COMPACT_DIR)/pnr/3_place.def --out $(BUILD)/signoff_compact_early

fast-signoff-early: fast-synth
	signoff run signoff/$(TOP)_fast.toml --early $(FAST_DIR)/synth/spike_router.v --out $(BUILD)/signoff_fast_early

# Read each hand-off constraint file alone in OpenSTA, with its view's
# netlist, SPEF and the kit's Liberty files of its corner
VIEW_CHECK_DIRS ?= $(BUILD)/views $(BUILD)/eco/views $(BUILD)/metal/views $(BUILD)/fast/views $(BUILD)/compact/views
.PHONY: views-check
views-check:
	@status=0; \
	for dir in $(VIEW_CHECK_DIRS); do for corner in slow typ fast; do for mode in func shift; do \
	  out=$$(VIEW_DIR=$$dir VIEW_CORNER=$$corner VIEW_MODE=$$mode sta -no_splash -exit flow/read_views.tcl 2>&1) || status=1; \
	  echo "$$out" | grep '^read_views:' || { echo "views-check: FAIL, no result for $$dir $$mode $$corner"; status=1; }; \
	  if echo "$$out" | grep -qi '^\(\[\)\?\(warning\|error\)'; then \
	    echo "$$out" | grep -i '^\(\[\)\?\(warning\|error\)' | head -5; \
	    echo "views-check: FAIL, $$dir $$mode $$corner printed warnings or errors"; status=1; \
	  fi; \
	done; done; done; \
	if [ $$status = 0 ]; then echo "views-check: every hand-off constraint file read cleanly and met"; fi; \
	exit $$status

# Pin compatibility of the fast grade's abstract with the released base
PIN_REFERENCE ?= $(BUILD)/views/spike_router.lef
PIN_CANDIDATE ?= $(BUILD)/fast/views/spike_router.lef
PIN_REPORT ?= $(BUILD)/fast/views/pin_compare.csv
.PHONY: pin-compare
pin-compare:
	python3 flow/compare_pins.py $(PIN_REFERENCE) $(PIN_CANDIDATE) --out $(PIN_REPORT)

signoff-early: $(BUILD)/pnr/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early

size-report: $(BUILD)/pnr/3_place.odb
	python3 flow/count_cells.py --def $(BUILD)/pnr/3_place.def

# Spare cells of a layout, as in make check_spares SPARES_DEF=... SPARES_USED=...
# The DEF is read as it stands and never rebuilt here, so that any layout can
# be given. SPARES_USED lists the spares that a metal change has connected.
SPARES_DEF ?= $(BUILD)/pnr/6_final.def
SPARES_USED ?=
SPARES_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SPARES_LEFS = $(SPARES_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(SRAMS),$(SPARES_KIT)/sg13g2_sram/lef/$(sram).lef)

.PHONY: check_spares mask_diff
check_spares:
	python3 flow/check_spares.py --def $(SPARES_DEF) $(addprefix --lef ,$(SPARES_LEFS)) \
	  $(if $(SPARES_USED),--used $(SPARES_USED)) $(if $(SPARES_MAP),--map $(SPARES_MAP))

# Layer by layer XOR of two GDS files, by default the base and ECO layouts
MASK_FROM ?= $(BUILD)/pnr/6_final.gds
MASK_TO ?= $(BUILD)/eco/pnr/6_final.gds
MASK_OUT ?= $(BUILD)/mask_diff/layers.csv
MASK_PYTHON := $(or $(PYTHON_EXE),python3)

mask_diff:
	$(MASK_PYTHON) flow/mask_diff.py $(MASK_FROM) $(MASK_TO) --out $(MASK_OUT) --threads 4

# Integration run, the test command of the README
# The patched sources are made first, and then each level's jobs run side by
# side, each with its log in build/logs, which is printed when all are done.
CI_JOBS := ci-base ci-eco ci-metal ci-fast ci-compact ci-large

.PHONY: ci $(CI_JOBS)
ci:
	$(MAKE) eco-src metal-src fast-src compact-src large-src
	@mkdir -p $(BUILD)/logs
	@status=0; pids=""; \
	for job in $(CI_JOBS); do \
	  $(MAKE) $$job > $(BUILD)/logs/$$job.log 2>&1 & pids="$$pids $$!"; \
	done; \
	set -- $(CI_JOBS); \
	for pid in $$pids; do \
	  if wait $$pid; then echo "ci: $$1 passed"; else echo "ci: FAIL $$1, log follows"; cat $(BUILD)/logs/$$1.log; status=1; fi; \
	  shift; \
	done; \
	for job in $(CI_JOBS); do echo "== $$job"; grep -E '^(PASS|FAIL|SIGNOFF|check_|ci|equiv|xcheck|scan|place|floorplan|size)' $(BUILD)/logs/$$job.log || true; done; \
	if [ $$status = 0 ]; then echo "ci: every step passed"; else echo "ci: FAIL"; fi; \
	exit $$status

ci-base:
	$(MAKE) model-check
	$(MAKE) cases-check
	$(MAKE) signoff-sources
	$(MAKE) place
	$(MAKE) check_place
	$(MAKE) check_floorplan
	$(MAKE) size-report
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/pnr/place.v
	$(MAKE) scan-check

ci-eco:
	$(MAKE) eco-model-check
	$(MAKE) eco-lint
	$(MAKE) eco-signoff-sources

ci-metal:
	$(MAKE) metal-model-check
	$(MAKE) metal-lint
	$(MAKE) metal-signoff-sources

ci-fast:
	$(MAKE) fast-constraints-check
	$(MAKE) fast-model-check
	$(MAKE) fast-lint
	$(MAKE) fast-signoff-sources
	$(MAKE) fast-signoff-early

ci-compact:
	$(MAKE) compact-place
	$(COMPACT_MAKE) check_place
	$(COMPACT_MAKE) check_floorplan
	$(COMPACT_MAKE) equiv
	$(MAKE) compact-signoff-early
	$(MAKE) compact-signoff-sources

ci-large:
	$(MAKE) large-model-check
	$(MAKE) large-lint
	$(MAKE) large-signoff-sources
	$(MAKE) large-place
	$(LARGE_MAKE) check_place
	$(LARGE_MAKE) check_floorplan
	$(LARGE_MAKE) equiv
	$(MAKE) large-signoff-early

# Own checks of the ECO revision
# The grid check compares the special nets of both layouts, which the ECO
# must leave as they are.
.PHONY: eco-checks
eco-checks: $(BUILD)/eco/pnr/6_final.odb
	status=0; \
	$(MAKE) eco-check-clock || status=1; \
	python3 flow/check_floorplan.py --def $(BUILD)/eco/pnr/6_final.def --floorplan $(BUILD)/pnr/1_floorplan.def || status=1; \
	if cmp -s <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(BUILD)/pnr/6_final.def) \
	          <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(BUILD)/eco/pnr/6_final.def); then \
	  echo "eco-checks: PASS power grid, the special nets equal the base layout's"; \
	else echo "eco-checks: FAIL power grid, the special nets differ from the base layout's"; status=1; fi; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/eco/pnr/6_final.v RTL_FILES="$(ECO_RTL_FILES)" CHECKS_DIR=$(BUILD)/eco/checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/eco/pnr/6_final.v SCAN_LISTING=$(BUILD)/eco/pnr/reports/scan_chains.csv \
	  CHECKS_DIR=$(BUILD)/eco/checks || status=1; \
	$(MAKE) shift-power-eco || status=1; \
	$(MAKE) eco-equiv || status=1; \
	$(MAKE) check_spares SPARES_DEF=$(BUILD)/eco/pnr/6_final.def SPARES_MAP=$(BUILD)/pnr/reports/spare_map.csv || status=1; \
	exit $$status

# Own checks of the metal revision
# Its scan chains are the ECO revision's, whose listing the layout stage copies.
.PHONY: metal-checks
metal-checks: $(BUILD)/metal/pnr/6_final.odb
	status=0; \
	$(MAKE) metal-check-clock || status=1; \
	python3 flow/check_floorplan.py --def $(BUILD)/metal/pnr/6_final.def --floorplan $(BUILD)/pnr/1_floorplan.def || status=1; \
	if cmp -s <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(BUILD)/eco/pnr/6_final.def) \
	          <(sed -n '/^SPECIALNETS/,/^END SPECIALNETS/p' $(BUILD)/metal/pnr/6_final.def); then \
	  echo "metal-checks: PASS power grid, the special nets equal the ECO layout's"; \
	else echo "metal-checks: FAIL power grid, the special nets differ from the ECO layout's"; status=1; fi; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/metal/pnr/6_final.v RTL_FILES="$(METAL_RTL_FILES)" CHECKS_DIR=$(BUILD)/metal/checks || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/metal/pnr/6_final.v SCAN_LISTING=$(BUILD)/metal/pnr/reports/scan_chains.csv \
	  CHECKS_DIR=$(BUILD)/metal/checks || status=1; \
	$(MAKE) shift-power-metal || status=1; \
	$(MAKE) metal-equiv || status=1; \
	$(MAKE) check_spares SPARES_DEF=$(BUILD)/metal/pnr/6_final.def SPARES_MAP=$(BUILD)/pnr/reports/spare_map.csv \
	  SPARES_USED=$(BUILD)/metal/pnr/reports/spares_used.txt || status=1; \
	exit $$status

# Hand-off lists of the three revisions: spare maps, chain listings, the metal
# change's masks, each layer's density and the no-fill shapes around the clock
# wires
# The mask compare exits 1 when layers differ, as they must here, and 2 when it
# cannot run.
.PHONY: handoff-lists
handoff-lists: $(BUILD)/metal/pnr/6_final.gds
	@mkdir -p $(BUILD)/views $(BUILD)/eco/views $(BUILD)/metal/views
	python3 flow/spare_map.py --def $(BUILD)/pnr/6_final.def --out $(BUILD)/views/spare_map.csv
	python3 flow/spare_map.py --def $(BUILD)/eco/pnr/6_final.def --out $(BUILD)/eco/views/spare_map.csv
	python3 flow/spare_map.py --def $(BUILD)/metal/pnr/6_final.def --used $(BUILD)/metal/pnr/reports/spares_used.txt \
	  --out $(BUILD)/metal/views/spare_map.csv
	$(MASK_PYTHON) flow/mask_diff.py $(BUILD)/eco/pnr/final.gds $(BUILD)/metal/pnr/final.gds \
	  --out $(BUILD)/metal/views/mask_layers.csv --threads 4 || [ $$? = 1 ]
	for revision in . eco metal; do \
	  cp $(BUILD)/$$revision/pnr/reports/scan_chains.csv $(BUILD)/$$revision/views/scan_chains.csv; \
	  $(MASK_PYTHON) flow/density_table.py $(BUILD)/$$revision/pnr/final.gds --def $(BUILD)/$$revision/pnr/final.def \
	    --out $(BUILD)/$$revision/views/density.csv --threads 5; \
	  $(MASK_PYTHON) flow/fill_keepout.py $(BUILD)/$$revision/pnr/final.def --out $(BUILD)/$$revision/views/spike_router_nofill.gds; \
	done

# Density of each revision with the kit's density rules
# The block leaves metal fill to the top level, so these runs fail on the
# layers below the kit's minimum. Each runs the whole DRC check of its level
# with density added, in a configuration written here.
DENSITY_LEVELS := $(TOP) $(TOP)_eco $(TOP)_metal

.PHONY: density
density:
	@mkdir -p $(BUILD)/density
	for level in $(DENSITY_LEVELS); do \
	  printf 'include = ["signoff/%s.toml"]\nname = "%s"\n\n[decks]\ndensity = true\n' $$level $$level > $(BUILD)/density/$$level.toml; \
	  signoff run $(BUILD)/density/$$level.toml --only drc --out $(BUILD)/density/$$level || true; \
	  test -s $(BUILD)/density/$$level/report.json || { echo "density: FAIL, no report for $$level"; exit 1; }; \
	done

# Whole sign-off of the three revisions, the fast grade and the two
# derivatives, and the project's own checks
# The base revision is built first, the ECO revision from its routed database
# and the metal revision from the ECO's. The fast grade and the derivatives
# are layouts of their own from the metal revision's sources. Every check
# runs even after a failure, and the target fails if any did. SIGNOFF_FLAGS
# passes --record or --release to every run.
# The sign-offs run three at a time, a minute apart, each with its log in
# build/logs. Each spends most of its time in the kit's extra DRC decks, whose
# longest part runs on one core for 40 minutes or more, so three at once take
# little longer than one. Four of the released levels held 47 GB of the
# machine's 48 together, so three run at once: the three revisions while the
# fast grade and the derivatives are laid out, then those three beside the
# own checks, which need far less. The shift power of the fast grade and the
# derivatives reads the activity of their sign-offs, so it runs last.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) final gds views
	status=0; eco=0; metal=0; fast=0; compact=0; large=0; \
	$(MAKE) eco-layout eco-views || { status=1; eco=1; metal=1; echo "signoff: FAIL, the ECO revision was not built"; }; \
	if [ $$eco = 0 ]; then $(MAKE) metal-src metal-layout metal-views || { status=1; metal=1; echo "signoff: FAIL, the metal revision was not built"; }; fi; \
	levels="$(TOP)"; \
	if [ $$eco = 0 ]; then levels="$$levels $(TOP)_eco"; fi; \
	if [ $$metal = 0 ]; then levels="$$levels $(TOP)_metal"; fi; \
	mkdir -p $(BUILD)/logs; pids=""; \
	for level in $$levels; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	  sleep 60; \
	done; \
	$(MAKE) fast-src fast-layout fast-views || { status=1; fast=1; echo "signoff: FAIL, the fast grade was not built"; }; \
	$(MAKE) compact-src compact-layout compact-views || { status=1; compact=1; echo "signoff: FAIL, the compact derivative was not built"; }; \
	$(MAKE) large-src large-layout large-views || { status=1; large=1; echo "signoff: FAIL, the large-table derivative was not built"; }; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $$levels; do cat $(BUILD)/logs/signoff_$$level.log; done; \
	later=""; pids=""; \
	if [ $$fast = 0 ]; then later="$$later $(TOP)_fast"; fi; \
	if [ $$compact = 0 ]; then later="$$later $(TOP)_compact"; fi; \
	if [ $$large = 0 ]; then later="$$later $(TOP)_large"; fi; \
	for level in $$later; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	  sleep 60; \
	done; \
	$(MAKE) check_clock_final || status=1; \
	$(MAKE) check_floorplan size-report || status=1; \
	$(MAKE) check_spares || status=1; \
	python3 flow/check_floorplan.py --def $(BUILD)/pnr/6_final.def --floorplan $(BUILD)/pnr/1_floorplan.def || status=1; \
	python3 flow/power_sources.py --check || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/pnr/6_final.v || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/pnr/6_final.v SCAN_LISTING=$(BUILD)/pnr/reports/scan_chains.csv || status=1; \
	$(MAKE) shift-power || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/pnr/6_final.v || status=1; \
	if [ $$eco = 0 ]; then $(MAKE) eco-checks || status=1; fi; \
	if [ $$metal = 0 ]; then $(MAKE) metal-checks || status=1; fi; \
	if [ $$metal = 0 ]; then $(MAKE) handoff-lists || status=1; fi; \
	if [ $$fast = 0 ]; then $(MAKE) fast-checks fast-handoff-lists > $(BUILD)/logs/fast_checks.log 2>&1 || status=1; cat $(BUILD)/logs/fast_checks.log; fi; \
	if [ $$compact = 0 ]; then $(MAKE) compact-checks compact-handoff-lists > $(BUILD)/logs/compact_checks.log 2>&1 || status=1; cat $(BUILD)/logs/compact_checks.log; fi; \
	if [ $$large = 0 ]; then $(MAKE) large-checks large-handoff-lists > $(BUILD)/logs/large_checks.log 2>&1 || status=1; cat $(BUILD)/logs/large_checks.log; fi; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $$later; do cat $(BUILD)/logs/signoff_$$level.log; done; \
	if [ $$compact = 0 ]; then $(MAKE) shift-power-compact || status=1; fi; \
	if [ $$large = 0 ]; then $(MAKE) shift-power-large || status=1; fi; \
	dirs="$(BUILD)/views"; \
	if [ $$metal = 0 ]; then dirs="$$dirs $(BUILD)/eco/views $(BUILD)/metal/views"; fi; \
	if [ $$fast = 0 ]; then dirs="$$dirs $(BUILD)/fast/views"; fi; \
	if [ $$compact = 0 ]; then dirs="$$dirs $(BUILD)/compact/views"; fi; \
	if [ $$large = 0 ]; then dirs="$$dirs $(BUILD)/large/views"; fi; \
	$(MAKE) views-check VIEW_CHECK_DIRS="$$dirs" || status=1; \
	if [ $$status = 0 ]; then echo "signoff: every run and check passed"; else echo "signoff: FAIL, see above"; fi; \
	exit $$status
