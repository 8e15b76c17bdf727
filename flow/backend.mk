SELFTEST := $(BUILD)/selftest

.PHONY: cts route eco final views signoff measure clock-report vt-report power-sources measure-selftest

cts: place
	@$(STAGE) cts $(BUILD)/4_cts.odb $(BUILD)/place.sha256 $(BUILD)/grade/flow.tcl \
	  $(OPENROAD_SCRIPTS) flow/nel/cts.tcl flow/nel/cts_mirror.tcl flow/nel/scan.tcl \
	  -- sh -c '$(OPENROAD) flow/nel/cts.tcl && $(OPENROAD) flow/nel/cts_mirror.tcl'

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

# one session a mode and corner, NUM_CORES of them side by side at one thread each
views: final
	@$(STAGE) views $(BUILD)/views/nel.lef $(BUILD)/final.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/views.tcl flow/nel/clock_gates.tcl \
	  -- sh -c 'rm -rf $(BUILD)/views && mkdir -p $(BUILD)/views && \
	  for mode in func shift capture; do for corner in slow typical fast; do echo $$mode $$corner; done; done | \
	  xargs -P $(NUM_CORES) -n 2 sh -c "NEL_VIEW_MODE=\$$0 NEL_VIEW_CORNER=\$$1 $(OPENROAD) -threads 1 flow/nel/views.tcl \
	  > $(BUILD)/logs/views_\$$0_\$$1.log 2>&1 && echo views: \$$0 \$$1 done || { tail -n 20 $(BUILD)/logs/views_\$$0_\$$1.log; exit 1; }"'

# the view check must fail on a model with one clock latency 5 ps high
.PHONY: views-selftest
views-selftest: views
	rm -rf $(SELFTEST)/views && mkdir -p $(SELFTEST) && cp -rl $(BUILD)/views $(SELFTEST)/views
	tclsh tests/faults/views_latency.tcl $(SELFTEST)/views/nel_shift_fast.lib
	if NEL_VIEWS_DIR=$(SELFTEST)/views NEL_VIEW_MODE=shift NEL_VIEW_CORNER=fast \
	  $(OPENROAD) -threads $(NUM_CORES) scripts/check_views.tcl > $(SELFTEST)/check_views.log 2>&1; then \
	  echo "check_views passed a model with a wrong clock latency"; exit 1; fi
	grep "^FAIL nel_shift_fast: clock latency clk max rise" $(SELFTEST)/check_views.log
	@echo "views-selftest: check_views failed on the damaged model"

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
