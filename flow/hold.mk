# The hold ECO on the released database (make final), in a project
# root of its own, build/hold, whose build/nel is the ECO's build folder. Its flow and scripts
# are the project's, linked, so that the ECO's steps, the final stage, the views and the own
# measurements run there unchanged and read and write only the ECO's files. The released
# database and its extraction come in as released.odb and released.spef.

HOLD_ROOT := build/hold
HOLD_BUILD := $(HOLD_ROOT)/build/nel
HOLD_RUN := cd $(HOLD_ROOT) &&

.PHONY: hold-root hold-count-released hold-eco hold-views hold-count hold-signoff hold-picture

hold-root: final
	mkdir -p $(HOLD_BUILD)/logs $(HOLD_BUILD)/reports
	ln -sfn $(CURDIR)/flow $(HOLD_ROOT)/flow
	ln -sfn $(CURDIR)/scripts $(HOLD_ROOT)/scripts
	ln -sfn $(CURDIR)/$(BUILD)/grade $(HOLD_BUILD)/grade
	ln -sfn $(CURDIR)/$(BUILD)/6_final.odb $(HOLD_BUILD)/released.odb
	ln -sfn $(CURDIR)/$(BUILD)/6_final.spef $(HOLD_BUILD)/released.spef

HOLD_COUNT_SCRIPTS := flow/nel/settings.tcl flow/nel/nel.sdc flow/nel/clock_gates.tcl scripts/one_corner.tcl \
  scripts/hold_count.tcl scripts/hold_counts.sh scripts/hold_table.py

# endpoints under the hold target on the released database, by mode, corner and kind
hold-count-released: hold-root
	@$(HOLD_RUN) flow/stage.sh hold_released build/nel/reports/hold_released.txt \
	  build/nel/released.odb build/nel/released.spef $(HOLD_COUNT_SCRIPTS) \
	  -- scripts/hold_counts.sh released build/nel/released.odb build/nel/released.spef
	@cat $(HOLD_BUILD)/reports/hold_released.txt

# hold buffers, their routes and the fill (flow/nel/hold_eco.tcl), then the final stage's
# database, DEF, netlist, GDS and extraction from the ECO database
hold-eco: hold-count-released
	@$(HOLD_RUN) flow/stage.sh hold_eco build/nel/5_eco.odb build/nel/released.odb build/nel/released.spef \
	  $(OPENROAD_SCRIPTS) flow/nel/hold_eco.tcl flow/nel/hold_repair.tcl flow/nel/eco.tcl \
	  flow/nel/eco_repair.tcl flow/nel/eco_route.tcl flow/nel/hold_fill.tcl flow/nel/source_procs.tcl scripts/fill_list.tcl \
	  -- $(OPENROAD) flow/nel/hold_eco.tcl
	@$(HOLD_RUN) flow/stage.sh final build/nel/6_final.gds build/nel/hold_eco.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/final.tcl \
	  -- $(OPENROAD) flow/nel/final.tcl

# the target on the ECO database: make fails while any endpoint is under it
hold-count: hold-eco
	@$(HOLD_RUN) flow/stage.sh hold_count build/nel/reports/hold_eco.txt \
	  build/nel/final.sha256 $(HOLD_COUNT_SCRIPTS) \
	  -- scripts/hold_counts.sh eco build/nel/6_final.odb build/nel/6_final.spef --require
	@cat $(HOLD_BUILD)/reports/hold_eco.txt

# the hand-off views of the ECO database, as the views stage writes them for the released one
hold-views: hold-eco
	@$(HOLD_RUN) flow/stage.sh views build/nel/views/nel.lef build/nel/final.sha256 \
	  $(OPENROAD_SCRIPTS) flow/nel/views.tcl flow/nel/clock_gates.tcl \
	  -- sh -c 'rm -rf build/nel/views && mkdir -p build/nel/views && \
	  for mode in func shift capture; do for corner in slow typical fast; do echo $$mode $$corner; done; done | \
	  xargs -P $(NUM_CORES) -n 2 sh -c "NEL_VIEW_MODE=\$$0 NEL_VIEW_CORNER=\$$1 $(OPENROAD) -threads 1 flow/nel/views.tcl \
	  > build/nel/logs/views_\$$0_\$$1.log 2>&1 && echo views: \$$0 \$$1 done || { tail -n 20 build/nel/logs/views_\$$0_\$$1.log; exit 1; }"'

# sign-off of signoff/nel_hold.toml and the own scripts on the ECO database
hold-signoff: hold-count hold-views
	scripts/signoff_hold.sh

# where the hold buffers landed, as red squares over the cell outlines and macros
hold-picture: hold-eco
	NEL_MARKERS=$(HOLD_BUILD)/reports/hold_buffers.txt \
	  NEL_HIDDEN_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 LVT SLVT" \
	  $${PYTHON_EXE:-python3} scripts/layout_png.py $(HOLD_BUILD)/6_final.def runs/nel_hold.png \
	  $(PICTURE_LEFS) > $(HOLD_BUILD)/logs/hold_picture.log 2>&1

# the margin table of a finished hold ECO run into runs/margin.rst; the floorplan and the
# feed points are the released build's
.PHONY: hold-reports
hold-reports:
	@test -n "$(RUN)" && test -n "$(COMMIT)" || { echo "hold-reports: give RUN and COMMIT"; exit 1; }
	python3 scripts/margin_report.py runs/margin.rst --run $(RUN) --commit $(COMMIT) --config signoff/nel_hold.toml \
	  --signoff-dir build/signoff/nel_hold --reports $(HOLD_BUILD)/reports --steps build/signoff/steps_hold \
	  --floorplan-log $(BUILD)/logs/floorplan.log --power-sources $(BUILD)/reports/nel.power.toml

# the worst hold paths at FF in func before and after the ECO, for the run record's excerpts
.PHONY: hold-paths
hold-paths: hold-eco
	$(HOLD_RUN) NEL_DB=build/nel/released.odb NEL_SPEF=build/nel/released.spef NEL_HOLD_MODE=func \
	  NEL_HOLD_CORNER=fast NEL_HOLD_PATHS=build/nel/reports/hold_paths_released.txt \
	  $(OPENROAD) scripts/hold_paths.tcl > $(HOLD_BUILD)/logs/hold_paths_released.log 2>&1
	$(HOLD_RUN) NEL_DB=build/nel/6_final.odb NEL_SPEF=build/nel/6_final.spef NEL_HOLD_MODE=func \
	  NEL_HOLD_CORNER=fast NEL_HOLD_PATHS=build/nel/reports/hold_paths_eco.txt \
	  $(OPENROAD) scripts/hold_paths.tcl > $(HOLD_BUILD)/logs/hold_paths_eco.log 2>&1
