# Synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_FILES := $(or $(RTL_FILES),$(wildcard rtl/*.sv))
SYNTH_INCLUDES := $(shell python3 -c 'import json; print(" ".join("+incdir+" + d for d in json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

# Leave OUT_DEPTH empty to keep the RTL's own value
OUT_DEPTH ?=

$(eval $(call content_stamp,synth_inputs,$(SYNTH_FILES) $(SDC_DIR)/*.sdc tools/synth.tcl))

.PHONY: synth synth-sweep
synth: $(SYNTH_DIR)/spike_router.v

# Rebuild the netlist when OUT_DEPTH changes
$(SYNTH_DIR)/out_depth: FORCE
	@mkdir -p $(@D)
	@echo '$(OUT_DEPTH)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/spike_router.v: $(BUILD)/stamps/synth_inputs.sha $(SYNTH_DIR)/out_depth
	@echo "synth: gatesyn, OUT_DEPTH $(or $(OUT_DEPTH),of the RTL)"
	OUT_DEPTH='$(OUT_DEPTH)' SYNTH_SDC=$(SDC_DIR)/func.sdc gatesyn tools/synth.tcl $(@D) $(SYNTH_INCLUDES) $(SYNTH_FILES) 2>&1 | tee $(@D)/synth.log
	@test -s $@
	@cat $(@D)/counts.txt

# Sweep the output-queue depth, one run at a time to stay within four threads
.NOTPARALLEL: synth-sweep
SWEEP_DEPTHS := 6 8 10 12

synth-sweep: $(foreach depth,$(SWEEP_DEPTHS),$(SYNTH_DIR)/depth_$(depth)/spike_router.v)
	@printf '%-10s %10s %12s %10s %14s %10s\n' OUT_DEPTH cells logic_cells registers cell_area_um2 slack_ns
	@for depth in $(SWEEP_DEPTHS); do \
	  awk -v depth=$$depth '{value[$$1] = $$2} END {printf "%-10s %10s %12s %10s %14s %10s\n", depth, value["cells"], value["logic_cells"], value["registers"], value["cell_area_um2"], value["worst_slack_ns"]}' $(SYNTH_DIR)/depth_$$depth/counts.txt; \
	done

$(SYNTH_DIR)/depth_%/spike_router.v: $(BUILD)/stamps/synth_inputs.sha
	@mkdir -p $(@D)
	@echo "synth-sweep: gatesyn, OUT_DEPTH $*"
	OUT_DEPTH=$* gatesyn tools/synth.tcl $(@D) $(SYNTH_INCLUDES) $(SYNTH_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@test -s $@
	@grep -h 'FLOW-040' $(@D)/synth.log
