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
