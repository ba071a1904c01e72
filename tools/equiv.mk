# Equivalence

# Prove the placed netlist, or the synthesized one until placement has run
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/pnr/place.v) $(BUILD)/synth/spike_router.v)

# The checker refuses a path through a symbolic link, and build/ is one
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv

EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
comma := ,
EQUIV_SRAM_LIBS = $(subst " ","$(comma) ",$(strip $(foreach sram,$(SRAMS),"@KIT@/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib")))
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(EQUIV_KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(BUILD)/synth/spike_router.v
	@echo "equiv: $(EQUIV_NETLIST) against the RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

	@echo "equiv: reference from the RTL, without scan_out"
	gatesyn ref --top spike_router $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads 4 \
	  $(if $(OUT_DEPTH),-G OUT_DEPTH=$(OUT_DEPTH)) $(subst +incdir+,-I ,$(SYNTH_INCLUDES)) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(SYNTH_FILES)

	@echo "equiv: netlist copy without scan_out, with clock gate copies folded into their originals"
	python3 tools/remove_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v spike_router scan_out
	python3 tools/merge_gate_copies.py $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/netlist.v sg13g2_slgcp_1
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@SRAM_LIBS@|$(EQUIV_SRAM_LIBS)|' -e 's|@KIT@|$(EQUIV_KIT)|g' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

	@echo "equiv: eqcheck"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml 2>&1 | grep -v 'search is at work' | tee eqcheck.out
	@echo "equiv: PASS, $(EQUIV_NETLIST) equals the RTL"
