# Testbench runs in poppy

BENCH_SIM_DIR := $(BUILD)/bench/sim
BENCH_SIM_SEED ?= 1
BENCH_SIM_PERIOD_NS := 8.5
BENCH_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SIM := poppy sim --threads 3 --build-threads 3 --cache $(BENCH_SIM_DIR)/cache

# The SRAM models set no time unit, so --timescale gives them the bench's
BENCH_SIM_MODELS := +define+FUNCTIONAL --timescale 1ns/1ps \
	-v $(BENCH_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(BENCH_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach sram,$(SRAMS),$(BENCH_SIM_KIT)/sg13g2_sram/verilog/$(sram).v) \
	$(BENCH_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

.PHONY: bench-sim

# Run every plusargs entry of design.json in four states, one log each
# A run passes on exit code 0 with BENCH PASS as its last line and no BENCH FAIL.
bench-sim:
	@mkdir -p $(BENCH_SIM_DIR)
	@test -n "$(RTL_FILES)" -a -n "$(BENCH_FILES)" || { echo "bench-sim: design.json lists no RTL or bench"; exit 1; }
	@printf '%s\n' $(BENCH_SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_SIM_DIR)/FILES.f
	@passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_SIM_DIR)/run.$$name.log; \
	  status=0; \
	  $(BENCH_SIM) -f $(BENCH_SIM_DIR)/FILES.f --top spike_router_tb --seed $(BENCH_SIM_SEED) \
	    $$plusargs +period_ns=$(BENCH_SIM_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  last=$$(grep -v -E '^FIGURE |^\s*$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "bench-sim: $$name pass"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-sim: $$name FAIL (exit $$status), see $$log"; \
	    grep -E '^ERROR|BENCH FAIL|[Ee]rror' $$log | head -5 | sed 's/^/    /'; \
	  fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
