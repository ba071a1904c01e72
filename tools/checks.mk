# Own checks in poppy

CHECKS_DIR := $(BUILD)/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POPPY_SIM := poppy sim --threads 3 --build-threads 3 --seed 1

# Cells without timing, SRAMs in their functional view
# The SRAM models set no time unit, so --timescale gives them the testbench's.
CHECKS_MODELS := +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
	-v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach sram,$(SRAMS),$(CHECKS_KIT)/sg13g2_sram/verilog/$(sram).v) \
	$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck scan-check

# Four-state run after reset, on the RTL and the synthesized netlist
XCHECK_NETLIST ?= $(BUILD)/synth/spike_router.v

xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck_rtl $(CHECKS_DIR)/xcheck_netlist
	@echo "xcheck: RTL from design.json"
	$(POPPY_SIM) --cache $(CHECKS_DIR)/xcheck_rtl/cache --top xcheck_tb $(CHECKS_MODELS) \
	  $(RTL_FILES) tests/xcheck_tb.sv 2>&1 | tee $(CHECKS_DIR)/xcheck_rtl/sim.log
	@if [ ! -f $(XCHECK_NETLIST) ]; then echo "xcheck: FAIL, no $(XCHECK_NETLIST) to simulate"; exit 1; fi; \
	  echo "xcheck: netlist $(XCHECK_NETLIST)"; \
	  $(POPPY_SIM) --cache $(CHECKS_DIR)/xcheck_netlist/cache --top xcheck_tb $(CHECKS_MODELS) \
	    $(XCHECK_NETLIST) tests/xcheck_tb.sv 2>&1 | tee $(CHECKS_DIR)/xcheck_netlist/sim.log

# Scan shift through the placed netlist
# The expected chain lengths come from the listing that stitching writes beside
# the netlist, and the scan flop count from the netlist itself.
SCAN_NETLIST ?= $(BUILD)/pnr/place.v
SCAN_LISTING ?= $(dir $(SCAN_NETLIST))reports/scan_chains.csv

scan-check:
	@mkdir -p $(CHECKS_DIR)/scan
	@for input in $(SCAN_NETLIST) $(SCAN_LISTING); do \
	  if [ ! -f $$input ]; then echo "scan: FAIL $$input is missing"; echo "0 passed, 1 failed"; exit 1; fi; \
	done
	@echo "scan: netlist $(SCAN_NETLIST), chains listed in $(SCAN_LISTING)"
	lengths="$$(awk -F, 'NR > 1 {count[$$1]++} END {for (k in count) printf "+length%d=%d ", k, count[k]}' $(SCAN_LISTING))"; \
	flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(SCAN_NETLIST) || true); \
	$(POPPY_SIM) --cache $(CHECKS_DIR)/scan/cache --top scan_tb $(CHECKS_MODELS) \
	  $(SCAN_NETLIST) tests/scan_tb.sv $$lengths +scan_flops=$$flops 2>&1 | tee $(CHECKS_DIR)/scan/sim.log
