# Wellington-RTR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD := build
TOP := spike_router
THREADS ?= 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

.PHONY: all FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hashes of its files change, so a stage
# reruns when an input's content changes and never for a new date alone.
define content_stamp
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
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

# Sign-off of the sources, and of the placed design's constraints
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: signoff-sources signoff-early size-report
signoff-sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_sources

signoff-early: $(BUILD)/pnr/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/pnr/3_place.def --out $(BUILD)/signoff_early

size-report: $(BUILD)/pnr/3_place.odb
	python3 flow/count_cells.py --def $(BUILD)/pnr/3_place.def

# Integration run, the test command of the README
.PHONY: ci
ci:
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
	@echo "ci: every step passed"

# Whole sign-off of the routed block and the project's own checks
# Every check runs even after a failure, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) final gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) check_clock_final || status=1; \
	$(MAKE) check_floorplan size-report || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(BUILD)/pnr/6_final.v || status=1; \
	$(MAKE) scan-check SCAN_NETLIST=$(BUILD)/pnr/6_final.v SCAN_LISTING=$(BUILD)/pnr/reports/scan_chains.csv || status=1; \
	exit $$status
