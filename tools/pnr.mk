# Floorplan and placement with laypnr

PNR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_THREADS := 4
LAYPNR := laypnr -no_splash -exit -threads $(PNR_THREADS)
PNR_ENV := PNR_DIR=$(PNR) NETLIST=$(PNR_NETLIST) $(SDC_ENV)
PNR_SDC := $(wildcard $(SDC_DIR)/*.sdc)

.PHONY: floorplan place picture pictures check_floorplan check_place liberty-compare

# Floorplan, scan swap, pins and grid
$(eval $(call content_stamp,pnr_floorplan,$(PNR_NETLIST) flow/settings.tcl $(FLOW_EXTRA) flow/floorplan.tcl flow/macros_*.tcl flow/pin_order.csv flow/scan_swap.tcl flow/pdn.tcl))
$(BUILD)/stamps/pnr_floorplan.sha: $(PNR_NETLIST)

$(PNR)/1_floorplan.odb: $(BUILD)/stamps/pnr_floorplan.sha
	@mkdir -p $(PNR)/logs
	$(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/1_floorplan.log flow/floorplan.tcl

# Global placement and scan stitching
$(eval $(call content_stamp,pnr_global_place,$(PNR_SDC) flow/settings.tcl $(FLOW_EXTRA) flow/global_place.tcl flow/spares.tcl flow/spare_sites.py flow/scan_stitch.tcl))

$(PNR)/2_scan_place.odb: $(PNR)/1_floorplan.odb $(BUILD)/stamps/pnr_global_place.sha
	$(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/2_scan_place.log flow/global_place.tcl

# Repair, legalization and reports
$(eval $(call content_stamp,pnr_place,$(PNR_SDC) flow/settings.tcl $(FLOW_EXTRA) flow/place.tcl flow/place_timing.tcl))

$(PNR)/3_place.odb: $(PNR)/2_scan_place.odb $(BUILD)/stamps/pnr_place.sha
	$(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/3_place.log flow/place.tcl
	$(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/3_place_timing.log flow/place_timing.tcl

# Picture of the placed design
$(PNR)/3_place.png: $(PNR)/3_place.odb flow/picture.tcl
	PNR_DIR=$(PNR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl

# Pictures of the final layout for one run, as in make pictures RUN=signoff-3
# The layout already in $(PNR) is drawn and never rebuilt here, so RUN must
# name the run that made it.
PICTURE_ENV := PNR_DIR=$(PNR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR)/6_final.def
LAYOUT_PICTURE ?= doc/layout.png

pictures:
	@if [ -z "$(RUN)" ]; then echo "pictures: FAIL, give the run name, as in make pictures RUN=signoff-3"; exit 1; fi
	@if [ ! -f $(PNR)/6_final.def ]; then echo "pictures: FAIL, no $(PNR)/6_final.def to draw"; exit 1; fi
	$(PICTURE_ENV) PICTURE_PNG=$(LAYOUT_PICTURE) PICTURE_WIDTH=640 \
	  openroad -no_splash -exit -threads $(PNR_THREADS) flow/picture.tcl
	$(PICTURE_ENV) PICTURE_RUN=$(RUN) PICTURE_DIR=runs \
	  openroad -no_splash -exit -threads $(PNR_THREADS) flow/picture_maps.tcl
	for picture in $(LAYOUT_PICTURE) runs/$(RUN)_congestion.png runs/$(RUN)_density.png; do \
	  magick $$picture -colors 64 -set comment "made by make pictures RUN=$(RUN) (flow/picture.tcl, flow/picture_maps.tcl)" \
	    -define png:exclude-chunk=date,time PNG8:$$picture; \
	done

# Slack of the same paths under the kit's and the flow platform's standard-cell Liberty
liberty-compare: $(PNR)/3_place.odb
	$(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/liberty_compare.log flow/liberty_compare.tcl

floorplan: $(PNR)/1_floorplan.odb
place: $(PNR)/3_place.odb
picture: $(PNR)/3_place.png

check_floorplan: $(PNR)/3_place.odb
	python3 flow/check_floorplan.py --def $(PNR)/3_place.def --floorplan $(PNR)/1_floorplan.def

# Integration checks of the placement, once for each constraint file
check_place: $(PNR)/3_place.odb
	@for sdc in $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc $(SDC_DIR)/flow.sdc; do \
	  echo "check_place: $$sdc"; \
	  CHECK_SDC=$$sdc $(PNR_ENV) $(LAYPNR) -log $(PNR)/logs/check_place_$$(basename $$sdc .sdc).log flow/check_place.tcl \
	    | grep '^check_place\|passed' || exit 1; \
	  tail -1 $(PNR)/logs/check_place_$$(basename $$sdc .sdc).log | grep -q ' 0 failed' || exit 1; \
	done
