# Scan shift power and IR drop, simulated in poppy

# Revision under check
# The layout is read as its DEF, because OpenROAD can't read laypnr's
# database. SHIFT_WORKLOAD is the functional activity that the sign-off's
# power check wrote for the same revision.
SHIFT_NETLIST ?= $(BUILD)/pnr/6_final.v
SHIFT_DEF ?= $(basename $(SHIFT_NETLIST)).def
SHIFT_LISTING ?= $(dir $(SHIFT_NETLIST))reports/scan_chains.csv
SHIFT_WORKLOAD ?= $(BUILD)/signoff/$(TOP)/activity/activity.tcl
SHIFT_OUT ?= $(BUILD)/shift_power/$(TOP)
SHIFT_SCAN_EN ?= 1
SHIFT_SEED ?= 1
SHIFT_SOURCES := signoff/$(TOP)_power.toml
SHIFT_SIM = poppy sim --threads 3 --build-threads 3 --seed $(SHIFT_SEED)
SHIFT_OPENROAD := openroad -no_splash -exit -threads 4
SHIFT_ENV = POWER_DEF=$(SHIFT_DEF) POWER_OUT=$(SHIFT_OUT) POWER_SOURCES=$(SHIFT_SOURCES) POWER_THREADS=4 $(SDC_ENV)

.PHONY: shift-power shift-power-eco shift-power-metal shift-power-fast shift-power-compact shift-power-large shift-power-revisions

# Simulate the shift, then time power and IR drop in shift and on the workload
# Every step runs only when the one before it passed. The read of the shift
# activity warns (STA-1452, STA-1453) when the simulated clock is not the
# constraints' 40 ns, which fails the run as well.
shift-power:
	@for input in $(SHIFT_NETLIST) $(SHIFT_DEF) $(SHIFT_LISTING) $(SHIFT_WORKLOAD) $(SHIFT_SOURCES); do \
	  if [ ! -f $$input ]; then echo "shift-power: FAIL $$input is missing"; echo "0 passed, 1 failed"; exit 1; fi; \
	done
	@mkdir -p $(SHIFT_OUT)
	@echo "shift-power: netlist $(SHIFT_NETLIST), layout $(SHIFT_DEF), chains $(SHIFT_LISTING)"
	@length=$$(awk -F, 'NR > 1 {count[$$1]++} END {for (k in count) if (count[k] > most) most = count[k]; print most + 0}' $(SHIFT_LISTING)); \
	flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(SHIFT_NETLIST) || true); \
	gates=$$(grep -cE '^\s*sg13g2_s?lgcp_\w+\s' $(SHIFT_NETLIST) || true); \
	begin=$$(date +%s); \
	echo "shift-power: simulating $$flops scan flops and $$gates clock gates, chains of up to $$length flops"; \
	$(SHIFT_SIM) --cache $(SHIFT_OUT)/cache --top shift_power_tb $(CHECKS_MODELS) $(SHIFT_NETLIST) tests/shift_power_tb.sv \
	  +length=$$length +scan_flops=$$flops +clock_gates=$$gates +shift_scan_en=$(SHIFT_SCAN_EN) +vcd=$(SHIFT_OUT)/shift.vcd \
	  > $(SHIFT_OUT)/sim.log 2>&1 || { grep '^shift_power:\|passed,' $(SHIFT_OUT)/sim.log; \
	    echo "shift-power: FAIL the shift simulation, see $(SHIFT_OUT)/sim.log"; exit 1; }; \
	grep '^shift_power:' $(SHIFT_OUT)/sim.log; \
	simulated=$$(date +%s); \
	$(SHIFT_ENV) POWER_MODE=shift POWER_ACTIVITY=$(SHIFT_OUT)/shift.vcd $(SHIFT_OPENROAD) flow/shift_power.tcl \
	  > $(SHIFT_OUT)/shift.log 2>&1 || { grep '^shift_power:' $(SHIFT_OUT)/shift.log; \
	    echo "shift-power: FAIL the shift power or IR drop, see $(SHIFT_OUT)/shift.log"; exit 1; }; \
	grep '^shift_power:' $(SHIFT_OUT)/shift.log; \
	if grep -q 'STA-145[23]' $(SHIFT_OUT)/shift.log; then \
	  echo "shift-power: FAIL the simulated clock differs from the shift constraints"; exit 1; fi; \
	shifted=$$(date +%s); \
	$(SHIFT_ENV) POWER_MODE=func POWER_ACTIVITY=$(SHIFT_WORKLOAD) POWER_SPEF=$(SHIFT_OUT)/reports/final.spef \
	  $(SHIFT_OPENROAD) flow/shift_power.tcl \
	  > $(SHIFT_OUT)/func.log 2>&1 || { grep '^shift_power:' $(SHIFT_OUT)/func.log; \
	    echo "shift-power: FAIL the functional power or IR drop, see $(SHIFT_OUT)/func.log"; exit 1; }; \
	grep '^shift_power:' $(SHIFT_OUT)/func.log; \
	finished=$$(date +%s); \
	{ echo "figure,value"; \
	  sed -n 's/^FIGURE \(\w*\) \(.*\)$$/\1,\2/p' $(SHIFT_OUT)/sim.log; \
	  tail -n +2 $(SHIFT_OUT)/shift_summary.csv | sed 's/^/shift_/'; \
	  tail -n +2 $(SHIFT_OUT)/func_summary.csv | sed 's/^/func_/'; \
	  echo "simulation_s,$$((simulated - begin))"; \
	  echo "shift_analysis_s,$$((shifted - simulated))"; \
	  echo "func_analysis_s,$$((finished - shifted))"; \
	} > $(SHIFT_OUT)/summary.csv; \
	echo "shift-power: PASS $(SHIFT_NETLIST) in $$((finished - begin)) s, figures in $(SHIFT_OUT)/summary.csv"

# The three revisions, from the layouts in SHIFT_FROM
SHIFT_FROM ?= $(BUILD)

shift-power-eco:
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/eco/pnr/6_final.v \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)_eco/activity/activity.tcl SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_eco

shift-power-metal:
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/metal/pnr/6_final.v \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)_metal/activity/activity.tcl SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_metal

shift-power-fast:
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/fast/pnr/6_final.v SDC_DIR=$(FAST_SDC_DIR) FLOW_EXTRA=$(FAST_SETTINGS) \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)_fast/activity/activity.tcl SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_fast

shift-power-compact:
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/compact/pnr/6_final.v FLOW_EXTRA=$(COMPACT_SETTINGS) \
	  SHIFT_SOURCES=signoff/$(TOP)_compact_power.toml \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)_compact/activity/activity.tcl SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_compact

shift-power-large:
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/large/pnr/6_final.v FLOW_EXTRA=$(LARGE_SETTINGS) \
	  SRAMS="$(LARGE_SRAMS)" SHIFT_SOURCES=signoff/$(TOP)_large_power.toml \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)_large/activity/activity.tcl SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_large

shift-power-revisions:
	status=0; \
	$(MAKE) shift-power SHIFT_NETLIST=$(SHIFT_FROM)/pnr/6_final.v \
	  SHIFT_WORKLOAD=$(SHIFT_FROM)/signoff/$(TOP)/activity/activity.tcl || status=1; \
	$(MAKE) shift-power-eco || status=1; \
	$(MAKE) shift-power-metal || status=1; \
	exit $$status

# Power and drop of one capture cycle between shift loads
# The simulation dumps the first measured capture cycle alone, and the
# analysis reads the shift run's extraction, so shift-power runs first.
.PHONY: capture-power capture-power-revisions
capture-power:
	@for input in $(SHIFT_NETLIST) $(SHIFT_DEF) $(SHIFT_LISTING) $(SHIFT_OUT)/reports/final.spef; do \
	  if [ ! -f $$input ]; then echo "capture-power: FAIL $$input is missing"; exit 1; fi; \
	done
	@length=$$(awk -F, 'NR > 1 {count[$$1]++} END {for (k in count) if (count[k] > most) most = count[k]; print most + 0}' $(SHIFT_LISTING)); \
	flops=$$(grep -cE '^\s*sg13g2_sdf\w+\s' $(SHIFT_NETLIST) || true); \
	gates=$$(grep -cE '^\s*sg13g2_s?lgcp_\w+\s' $(SHIFT_NETLIST) || true); \
	$(SHIFT_SIM) --cache $(SHIFT_OUT)/cache --top shift_power_tb $(CHECKS_MODELS) $(SHIFT_NETLIST) tests/shift_power_tb.sv \
	  +length=$$length +scan_flops=$$flops +clock_gates=$$gates +shift_scan_en=1 +capture_window=1 \
	  +vcd=$(SHIFT_OUT)/capture.vcd > $(SHIFT_OUT)/capture_sim.log 2>&1 || { grep '^shift_power:' $(SHIFT_OUT)/capture_sim.log; \
	    echo "capture-power: FAIL the capture simulation, see $(SHIFT_OUT)/capture_sim.log"; exit 1; }; \
	grep '^shift_power:' $(SHIFT_OUT)/capture_sim.log; \
	$(SHIFT_ENV) POWER_MODE=capture POWER_ACTIVITY=$(SHIFT_OUT)/capture.vcd POWER_SPEF=$(SHIFT_OUT)/reports/final.spef \
	  $(SHIFT_OPENROAD) flow/shift_power.tcl > $(SHIFT_OUT)/capture.log 2>&1 || { grep '^shift_power:' $(SHIFT_OUT)/capture.log; \
	    echo "capture-power: FAIL the capture power or IR drop, see $(SHIFT_OUT)/capture.log"; exit 1; }; \
	grep '^shift_power:' $(SHIFT_OUT)/capture.log; \
	echo "capture-power: PASS $(SHIFT_NETLIST), figures in $(SHIFT_OUT)/capture_summary.csv"

capture-power-revisions:
	status=0; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/pnr/6_final.v || status=1; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/eco/pnr/6_final.v SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_eco || status=1; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/metal/pnr/6_final.v SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_metal || status=1; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/fast/pnr/6_final.v SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_fast \
	  SDC_DIR=$(FAST_SDC_DIR) FLOW_EXTRA=$(FAST_SETTINGS) || status=1; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/compact/pnr/6_final.v SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_compact \
	  FLOW_EXTRA=$(COMPACT_SETTINGS) SHIFT_SOURCES=signoff/$(TOP)_compact_power.toml || status=1; \
	$(MAKE) capture-power SHIFT_NETLIST=$(SHIFT_FROM)/large/pnr/6_final.v SHIFT_OUT=$(BUILD)/shift_power/$(TOP)_large \
	  FLOW_EXTRA=$(LARGE_SETTINGS) SRAMS="$(LARGE_SRAMS)" SHIFT_SOURCES=signoff/$(TOP)_large_power.toml || status=1; \
	exit $$status
