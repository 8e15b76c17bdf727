SELFTEST := $(BUILD)/selftest

.PHONY: cts route eco final views signoff measure clock-report vt-report power-sources measure-selftest

cts: place
	@$(STAGE) cts $(BUILD)/4_cts.odb $(BUILD)/place.sha256 $(BUILD)/grade/flow.tcl \
	  $(OPENROAD_SCRIPTS) flow/nel/cts.tcl flow/nel/scan.tcl \
	  -- $(OPENROAD) flow/nel/cts.tcl

route: cts
	@$(STAGE) route $(BUILD)/5_route.odb $(BUILD)/cts.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/route.tcl \
	  -- $(OPENROAD) flow/nel/route.tcl

# the last slew, setup and hold misses, repaired on the routed database with extracted wires
eco: route
	@$(STAGE) eco $(BUILD)/5_eco.odb $(BUILD)/route.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/eco.tcl flow/nel/eco_repair.tcl flow/nel/eco_route.tcl \
	  flow/nel/eco_finish.tcl flow/nel/extract.tcl \
	  -- $(OPENROAD) flow/nel/eco.tcl

final: eco
	@$(STAGE) final $(BUILD)/6_final.gds $(BUILD)/eco.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/final.tcl \
	  -- $(OPENROAD) flow/nel/final.tcl

# one session a corner and one for the shift constraints
views: final
	@$(STAGE) views $(BUILD)/views/nel.lef $(BUILD)/final.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/views.tcl \
	  -- sh -c 'rm -rf $(BUILD)/views && for corner in slow typical fast; do NEL_VIEW_CORNER=$$corner $(OPENROAD) -threads $(NUM_CORES) flow/nel/views.tcl || exit 1; done && NEL_VIEW_CORNER=typical NEL_VIEW_MODE=shift $(OPENROAD) -threads $(NUM_CORES) flow/nel/views.tcl'

# sign-off, the hand-off views and the own scripts for the targets that it does not measure
signoff: final views
	scripts/signoff.sh

measure: clock-report vt-report

clock-report:
	for corner in slow typical fast; do NEL_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || exit 1; done

vt-report:
	$(OPENROAD) scripts/vt_report.tcl

power-sources: floorplan
	$(OPENROAD) scripts/power_sources.tcl

# each measurement must fail on a bad input: a trunk with a weak centre buffer, and a tightened SLVT limit
measure-selftest: final
	mkdir -p $(SELFTEST)
	NEL_DB=$(BUILD)/6_final.odb NEL_SLOWED_DB=$(SELFTEST)/slowed.odb $(OPENROAD) scripts/slow_buffer.tcl
	if NEL_DB=$(SELFTEST)/slowed.odb NEL_CLOCK_REPORT=$(SELFTEST)/clock_report.txt \
	  $(OPENROAD) scripts/clock_report.tcl; then \
	  echo "clock_report passed a trunk with a weak buffer"; exit 1; fi
	if NEL_LIMIT_SLVT_PCT=1 $(OPENROAD) scripts/vt_report.tcl; then \
	  echo "vt_report passed a 1% SLVT limit"; exit 1; fi
	@echo "measure-selftest: both scripts failed on their bad inputs"
