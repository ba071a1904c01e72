# Metal-only change on the ECO layout with laypnr

METAL ?= $(BUILD)/metal
METAL_PNR ?= $(METAL)/pnr
METAL_VIEWS ?= $(METAL)/views
METAL_PATCH_FILE ?= $(METAL)/patch.txt
METAL_SYNTH := $(METAL)/synth/spike_router.v

.PHONY: metal-layout metal-views metal-check-clock metal-equiv

# Synthesis of the metal revision's RTL, the reference of the patch
$(METAL_SYNTH): $(METAL)/design.json $(BUILD)/stamps/eco_synth.sha
	$(MAKE) synth BUILD=$(METAL) RTL_FILES="$(METAL_RTL_FILES)"
	@test -s $@

# Spare cell patch found on the ECO revision's netlist
# The simulation holds the register address near CONTROL's in half of its
# vectors, since a random address meets one register once in 65,536.
$(eval $(call content_stamp,metal_patch,flow/metal_patch.py))

$(METAL_PATCH_FILE): $(METAL_SYNTH) $(ECO_PNR)/6_final.odb $(BUILD)/stamps/metal_patch.sha
	python3 flow/metal_patch.py --netlist $(ECO_PNR)/6_final.v --reference $(METAL_SYNTH) \
	  --liberty $(ECO_PATCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --def $(ECO_PNR)/6_final.def --focus u_reg_file.access_address=0x4000 --out $@ 2>&1 | tee $(METAL)/metal_patch.log

# Rewiring and routing on the ECO revision's final database
$(eval $(call content_stamp,metal_layout,$(wildcard constraints/*.sdc) flow/settings.tcl flow/settings_route.tcl flow/metal.tcl flow/crossed_nets.tcl flow/signoff_parasitics.tcl flow/extract_signoff.tcl))

$(METAL_PNR)/6_final.odb: $(METAL_PATCH_FILE) $(ECO_PNR)/6_final.odb $(BUILD)/stamps/metal_layout.sha
	@mkdir -p $(METAL_PNR)/logs
	PNR_DIR=$(METAL_PNR) METAL_BASE=$(ECO_PNR)/6_final.odb METAL_PATCH=$(METAL_PATCH_FILE) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTE_LAYPNR) -log $(METAL_PNR)/logs/metal.log flow/metal.tcl
	@test -s $@
	cp $(METAL_PNR)/6_final.def $(METAL_PNR)/final.def
	cp $(ECO_PNR)/reports/scan_chains.csv $(METAL_PNR)/reports/scan_chains.csv

$(METAL_PNR)/6_final.gds: $(METAL_PNR)/6_final.odb $(BUILD)/stamps/route_gds.sha
	$(ROUTE_PYTHON) flow/gds.py --def $(METAL_PNR)/6_final.def $(addprefix --lef ,$(ROUTE_LEFS)) \
	  $(addprefix --gds ,$(ROUTE_GDS)) --map $(ROUTE_MAP) --allow-empty '$(ROUTE_EMPTY)' --out $@ \
	  2>&1 | grep -v '^Warning: No mapping' | tee $(METAL_PNR)/logs/6_final_gds.log
	cp $@ $(METAL_PNR)/final.gds

metal-layout: $(METAL_PNR)/6_final.gds

# Views, one session a corner
METAL_VIEW_SDCS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(METAL_VIEWS)/spike_router_$(mode)_$(corner).sdc))

$(METAL_VIEWS)/spike_router_%.lib: $(METAL_PNR)/6_final.odb $(BUILD)/stamps/route_views.sha
	@mkdir -p $(METAL_VIEWS) $(METAL_PNR)/logs
	VIEW_CORNER=$* PNR_DIR=$(METAL_PNR) VIEW_DIR=$(METAL_VIEWS) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTE_LAYPNR) -log $(METAL_PNR)/logs/views_$*.log flow/views.tcl
	@test -s $@

$(METAL_VIEWS)/spike_router_typ.lib: | $(METAL_VIEWS)/spike_router_slow.lib
$(METAL_VIEWS)/spike_router_fast.lib: | $(METAL_VIEWS)/spike_router_typ.lib

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(METAL_VIEWS)/spike_router_$(mode)_$(corner).sdc: $(METAL_VIEWS)/spike_router_$(corner).lib)))

$(METAL_VIEW_SDCS):
	@test -s $@

$(METAL_VIEWS)/spike_router.gds: $(METAL_PNR)/6_final.gds
	@mkdir -p $(METAL_VIEWS)
	cp $< $@

$(METAL_VIEWS)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(METAL_VIEWS)
	cp $< $@

metal-views: $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS)/spike_router_$(corner).lib) \
	$(METAL_VIEW_SDCS) $(METAL_VIEWS)/spike_router.gds $(METAL_VIEWS)/pin_order.csv

# Clock skew and insertion of the metal layout against the plan
metal-check-clock: $(METAL_PNR)/6_final.odb
	PNR_DIR=$(METAL_PNR) ROUTE_THREADS=$(ROUTE_THREADS) CLOCK_DB=$(METAL_PNR)/6_final.odb \
	  $(ROUTE_LAYPNR) -log $(METAL_PNR)/logs/clock_6_final.log flow/report_clock.tcl

# Equivalence of the metal layout's netlist to the metal revision's RTL
metal-equiv: $(METAL_PNR)/6_final.odb $(METAL_SYNTH)
	$(MAKE) equiv BUILD=$(METAL) EQUIV_NETLIST=$(METAL_PNR)/6_final.v SYNTH_FILES="$(METAL_RTL_FILES)"
