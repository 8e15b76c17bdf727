NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
FWD_DEPTH ?=
export NUM_CORES FLOW_HOME

BUILD := build/nel
STAGE := flow/stage.sh

# rtl from design.json when it lists files, else every file in rtl/
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(wildcard rtl/*.v)
endif
NEL_RTL_FILES ?= $(RTL_FILES)
NEL_FWD_DEPTH := $(FWD_DEPTH)
export NEL_RTL_FILES NEL_FWD_DEPTH

SETTINGS := flow/nel/settings.tcl
OPENROAD_SCRIPTS := $(SETTINGS) flow/nel/setup.tcl flow/nel/checks.tcl flow/nel/nel.sdc
OPENROAD := openroad -no_init -no_splash -exit

.PHONY: grade synth floorplan place check-floorplan clean-flow

grade:
	@$(STAGE) grade $(BUILD)/grade/flow.tcl flow/nel/grade.tcl $(SETTINGS) \
	  -- tclsh flow/nel/grade.tcl $(BUILD)/grade

synth:
	@$(STAGE) synth $(BUILD)/1_synth.v flow/nel/synth.tcl $(SETTINGS) $(NEL_RTL_FILES) \
	  -- yosys -c flow/nel/synth.tcl

floorplan: grade synth
	@$(STAGE) floorplan $(BUILD)/2_floorplan.odb $(BUILD)/synth.sha256 $(BUILD)/grade/flow.tcl \
	  $(OPENROAD_SCRIPTS) flow/nel/floorplan.tcl flow/nel/macros.tcl flow/nel/pins.tcl flow/nel/pdn.tcl flow/nel/scan.tcl \
	  -- $(OPENROAD) flow/nel/floorplan.tcl

place: floorplan
	@$(STAGE) place $(BUILD)/3_place.odb $(BUILD)/floorplan.sha256 $(BUILD)/grade/flow.tcl \
	  $(OPENROAD_SCRIPTS) flow/nel/place.tcl flow/nel/place_mirror.tcl flow/nel/pins.tcl flow/nel/scan.tcl \
	  -- sh -c '$(OPENROAD) flow/nel/place.tcl && $(OPENROAD) flow/nel/place_mirror.tcl'

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

.PHONY: ci model-test depths four-state

ci:
	scripts/ci.sh

model-test:
	python3 model/nel_model.py --self-test

depths:
	tests/run_depths.sh

four-state:
	scripts/four_state.sh

-include flow/backend.mk
-include flow/hold.mk
-include flow/hold_selftest.mk
-include flow/manifest.mk

# layout picture for the README, from the placed database
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_256x256.lef

.PHONY: picture
picture: place
	echo 'read_db $(BUILD)/3_place.odb; write_def $(BUILD)/3_place.def' > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(BUILD)/3_place.def runs/nel_place.png $(PICTURE_LEFS) >> $(BUILD)/logs/picture.log 2>&1

# routed layout for the README, M2 to M7 with the power straps above and the cell fill below left out
.PHONY: picture-final
picture-final: final
	NEL_HIDDEN_LAYERS="LVT SLVT M1 V1 M8 M9 V8 OUTLINE" $${PYTHON_EXE:-python3} scripts/layout_png.py $(BUILD)/6_final.def runs/nel_final.png \
	  $(PICTURE_LEFS) > $(BUILD)/logs/picture_final.log 2>&1

.PHONY: scan-shift

scan-shift: place
	scripts/scan_shift.py

# tables of a finished run: margins into runs/, cells by stage, pins and area by unit under build/
.PHONY: reports
reports:
	@test -n "$(RUN)" && test -n "$(COMMIT)" || { echo "reports: give RUN and COMMIT"; exit 1; }
	python3 scripts/margin_report.py runs/margin.rst --run $(RUN) --commit $(COMMIT)
	NEL_RUN=$(RUN) $(OPENROAD) -threads 1 scripts/stage_cells.tcl > $(BUILD)/logs/stage_cells.log
	python3 scripts/pin_map.py --run $(RUN) --output $(BUILD)/reports/pin_map.rst
	python3 scripts/area_account.py --run $(RUN) --output $(BUILD)/reports/area_account.rst
