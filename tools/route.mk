# Clock tree, routing, fill, GDS and views with laypnr

PNR ?= $(BUILD)/pnr
VIEWS ?= $(BUILD)/views
ROUTE_THREADS := 6
ROUTE_LAYPNR := laypnr -no_splash -exit -threads $(ROUTE_THREADS)
ROUTE_ENV := PNR_DIR=$(PNR) ROUTE_THREADS=$(ROUTE_THREADS) VIEW_DIR=$(VIEWS) $(SDC_ENV) ROUTED_REPAIR=tools/routed_repair.tcl ROUTABILITY=tools/routability.tcl
ROUTE_SDC := $(wildcard $(SDC_DIR)/*.sdc)
ROUTE_SETTINGS := flow/settings.tcl flow/settings_route.tcl $(FLOW_EXTRA) $(ROUTE_EXTRA)
ROUTE_PYTHON := $(or $(PYTHON_EXE),python3)
VIEW_CORNERS := slow typ fast

# Kit views for the GDS merge
ROUTE_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
ROUTE_SRAMS := $(SRAMS)
ROUTE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(ROUTE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,$(ROUTE_SRAMS),$(ROUTE_KIT)/sg13g2_sram/lef/$(sram).lef)
ROUTE_GDS = $(ROUTE_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,$(ROUTE_SRAMS),$(ROUTE_KIT)/sg13g2_sram/gds/$(sram).gds)
ROUTE_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
ROUTE_EMPTY := RM_IHPSG13_1P_BITKIT_.*

.PHONY: cts route clock_balance final gds views check_clock check_clock_final clock_power clock_power_final

# Clock tree and repair
$(eval $(call content_stamp,route_cts,$(ROUTE_SDC) $(ROUTE_SETTINGS) flow/cts.tcl))

$(PNR)/4_cts.odb: $(PNR)/3_place.odb $(BUILD)/stamps/route_cts.sha
	@mkdir -p $(PNR)/logs
	$(ROUTE_ENV) $(ROUTE_LAYPNR) -log $(PNR)/logs/4_cts.log flow/cts.tcl
	@test -s $@

# Global route, antennas and detailed route
$(eval $(call content_stamp,route_route,$(ROUTE_SDC) $(ROUTE_SETTINGS) flow/route.tcl flow/crossed_nets.tcl tools/routed_repair.tcl tools/routability.tcl))

$(PNR)/5_route.odb: $(PNR)/4_cts.odb $(BUILD)/stamps/route_route.sha
	$(ROUTE_ENV) $(ROUTE_LAYPNR) -log $(PNR)/logs/5_route.log flow/route.tcl
	@test -s $@

# Clock balance on the routed layout, timed in the sign-off's extraction
$(eval $(call content_stamp,route_clock,$(ROUTE_SDC) $(ROUTE_SETTINGS) flow/clock_balance.tcl flow/signoff_parasitics.tcl flow/extract_signoff.tcl flow/crossed_nets.tcl))

$(PNR)/5_clock.odb: $(PNR)/5_route.odb $(BUILD)/stamps/route_clock.sha
	$(ROUTE_ENV) $(ROUTE_LAYPNR) -log $(PNR)/logs/5_clock.log flow/clock_balance.tcl
	@test -s $@

# Fill and final database
# Sign-off reads the layout under the names final.def and final.gds.
$(eval $(call content_stamp,route_final,$(ROUTE_SDC) $(ROUTE_SETTINGS) flow/finish.tcl))

$(PNR)/6_final.odb: $(PNR)/5_clock.odb $(BUILD)/stamps/route_final.sha
	$(ROUTE_ENV) $(ROUTE_LAYPNR) -log $(PNR)/logs/6_final.log flow/finish.tcl
	@test -s $@
	cp $(PNR)/6_final.def $(PNR)/final.def

# GDS merge
$(eval $(call content_stamp,route_gds,flow/gds.py))

$(PNR)/6_final.gds: $(PNR)/6_final.odb $(BUILD)/stamps/route_gds.sha
	$(ROUTE_PYTHON) flow/gds.py --def $(PNR)/6_final.def $(addprefix --lef ,$(ROUTE_LEFS)) \
	  $(addprefix --gds ,$(ROUTE_GDS)) --map $(ROUTE_MAP) --allow-empty '$(ROUTE_EMPTY)' --out $@ \
	  2>&1 | grep -v '^Warning: No mapping' | tee $(PNR)/logs/6_final_gds.log
	cp $@ $(PNR)/final.gds

# Views, one session a corner
$(eval $(call content_stamp,route_views,$(ROUTE_SDC) $(ROUTE_SETTINGS) flow/views.tcl))

$(VIEWS)/spike_router_%.lib: $(PNR)/6_final.odb $(BUILD)/stamps/route_views.sha
	@mkdir -p $(VIEWS) $(PNR)/logs
	VIEW_CORNER=$* $(ROUTE_ENV) $(ROUTE_LAYPNR) -log $(PNR)/logs/views_$*.log flow/views.tcl
	@test -s $@

# Run the corners one after another to stay within the thread budget
$(VIEWS)/spike_router_typ.lib: | $(VIEWS)/spike_router_slow.lib
$(VIEWS)/spike_router_fast.lib: | $(VIEWS)/spike_router_typ.lib

# Hand-off constraints of each mode, written by each corner's session
VIEW_MODES := func shift
VIEW_SDCS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS)/spike_router_$(mode)_$(corner).sdc))

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(VIEWS)/spike_router_$(mode)_$(corner).sdc: $(VIEWS)/spike_router_$(corner).lib)))

$(VIEW_SDCS):
	@test -s $@

$(VIEWS)/spike_router.gds: $(PNR)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# Clock skew and insertion against the plan
check_clock: $(PNR)/4_cts.odb
	$(ROUTE_ENV) CLOCK_DB=$(PNR)/4_cts.odb $(ROUTE_LAYPNR) -log $(PNR)/logs/clock_4_cts.log flow/report_clock.tcl

check_clock_final: $(PNR)/6_final.odb
	$(ROUTE_ENV) CLOCK_DB=$(PNR)/6_final.odb $(ROUTE_LAYPNR) -log $(PNR)/logs/clock_6_final.log flow/report_clock.tcl

# Clock power on the workload's gate activity, typical corner
# CLOCK_SPEF and CLOCK_ACTIVITY, when given, take extracted parasitics and the
# activity of every pin (as the sign-off power check writes it).
clock_power: $(PNR)/4_cts.odb flow/gate_activity.csv
	$(ROUTE_ENV) CLOCK_DB=$(PNR)/4_cts.odb $(ROUTE_LAYPNR) -log $(PNR)/logs/clock_power_4_cts.log flow/clock_power.tcl

clock_power_final: $(PNR)/6_final.odb flow/gate_activity.csv
	$(ROUTE_ENV) CLOCK_DB=$(PNR)/6_final.odb $(ROUTE_LAYPNR) -log $(PNR)/logs/clock_power_6_final.log flow/clock_power.tcl

cts: $(PNR)/4_cts.odb
route: $(PNR)/5_route.odb
clock_balance: $(PNR)/5_clock.odb
final: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/spike_router_$(corner).lib) \
	$(VIEW_SDCS) $(VIEWS)/spike_router.gds $(VIEWS)/pin_order.csv

$(VIEWS)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(VIEWS)
	cp $< $@

# Views of the ECO revision, one session a corner
ECO_VIEWS := $(ECO)/views
ECO_VIEW_SDCS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/spike_router_$(mode)_$(corner).sdc))

$(ECO_VIEWS)/spike_router_%.lib: $(ECO_PNR)/6_final.odb $(BUILD)/stamps/route_views.sha
	@mkdir -p $(ECO_VIEWS) $(ECO_PNR)/logs
	VIEW_CORNER=$* PNR_DIR=$(ECO_PNR) VIEW_DIR=$(ECO_VIEWS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTE_LAYPNR) -log $(ECO_PNR)/logs/views_$*.log flow/views.tcl
	@test -s $@

$(ECO_VIEWS)/spike_router_typ.lib: | $(ECO_VIEWS)/spike_router_slow.lib
$(ECO_VIEWS)/spike_router_fast.lib: | $(ECO_VIEWS)/spike_router_typ.lib

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(ECO_VIEWS)/spike_router_$(mode)_$(corner).sdc: $(ECO_VIEWS)/spike_router_$(corner).lib)))

$(ECO_VIEW_SDCS):
	@test -s $@

$(ECO_VIEWS)/spike_router.gds: $(ECO_PNR)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

.PHONY: eco-views
eco-views: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/spike_router_$(corner).lib) \
	$(ECO_VIEW_SDCS) $(ECO_VIEWS)/spike_router.gds $(ECO_VIEWS)/pin_order.csv

# Timing with metal fill, an estimate for the top level's fill
# The platform's fill rules fill a copy of the final layout, and the fill is
# extracted as a grounded net, once everywhere and once clear of the clock
# wires. The clock report may fail its plan limits here, which is the finding,
# so only a missing report stops the target.
FILL_DIR := $(BUILD)/fill_estimate
FILL_KEEPOUTS := 0 2

.PHONY: fill-estimate
fill-estimate: $(PNR)/6_final.odb
	@mkdir -p $(FILL_DIR)/logs
	FILL_DB=$(PNR)/6_final.odb FILL_DEF=$(FILL_DIR)/filled.def $(ROUTE_ENV) \
	  $(ROUTE_LAYPNR) -log $(FILL_DIR)/logs/fill.log flow/fill_estimate.tcl
	for keepout in $(FILL_KEEPOUTS); do \
	  out=$(FILL_DIR)/keepout_$$keepout; mkdir -p $$out/logs $$out/reports; \
	  python3 flow/fill_estimate.py $(FILL_DIR)/filled.def $$out/filled.def --clock-keepout $$keepout; \
	  EXTRACT_DEF=$$out/filled.def EXTRACT_SPEF=$$out/filled.spef \
	    openroad -no_splash -exit -threads 1 flow/extract_signoff.tcl > $$out/logs/extract.log 2>&1; \
	  CLOCK_DB=$(PNR)/6_final.odb CLOCK_SPEF=$$out/filled.spef PNR_DIR=$$out ROUTE_THREADS=$(ROUTE_THREADS) $(SDC_ENV) \
	    $(ROUTE_LAYPNR) -log $$out/logs/clock.log flow/report_clock.tcl || true; \
	  grep -q '^hold_wns_fast_ns' $$out/reports/clock_6_final.txt || { echo "fill-estimate: FAIL, no clock report for $$keepout um"; exit 1; }; \
	  rm -f $$out/filled.def; \
	done
	@for keepout in $(FILL_KEEPOUTS); do echo "fill-estimate: fill $$keepout um clear of clock wires"; \
	  cat $(FILL_DIR)/keepout_$$keepout/reports/clock_6_final.txt; done
