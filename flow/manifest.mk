# checksums of a release build: runs/manifest_RELEASE.txt for build/nel and, for a release
# built with the hold ECO, runs/manifest_RELEASE_hold.txt for build/hold/build/nel; RUN and
# ECO_RUN name the runs of the two parts in the head lines

MANIFEST_BUILD ?= $(BUILD)
MANIFEST_HOLD_BUILD ?= build/hold/build/nel
HOLD_RELEASES := 1.1 1.2 1.3
MANIFEST_SCRIPT := python3 scripts/manifest.py

.PHONY: manifest-write manifest-check manifest-selftest

manifest-write:
	@test -n "$(RELEASE)" || { echo "manifest-write: give RELEASE"; exit 1; }
ifneq ($(filter $(RELEASE),$(HOLD_RELEASES)),)
	@test -f $(MANIFEST_HOLD_BUILD)/6_final.odb || \
	  { echo "manifest-write: release $(RELEASE) needs the hold ECO's $(MANIFEST_HOLD_BUILD)/6_final.odb"; exit 1; }
	$(MANIFEST_SCRIPT) write $(MANIFEST_HOLD_BUILD) runs/manifest_$(RELEASE)_hold.txt --flow hold \
	  --release $(RELEASE) $(if $(ECO_RUN),--run $(ECO_RUN))
endif
	$(MANIFEST_SCRIPT) write $(MANIFEST_BUILD) runs/manifest_$(RELEASE).txt --flow main \
	  --release $(RELEASE) $(if $(RUN),--run $(RUN))

# the hold part is checked when its manifest lies beside the main one, and both are always run
MANIFEST_HOLD = $(MANIFEST:.txt=_hold.txt)
MANIFEST_RELEASE = $(patsubst manifest_%.txt,%,$(notdir $(MANIFEST)))

manifest-check:
	@test -n "$(MANIFEST)" || { echo "manifest-check: give MANIFEST"; exit 1; }
ifneq ($(filter $(MANIFEST_RELEASE),$(HOLD_RELEASES)),)
	@test -f $(MANIFEST_HOLD) || { echo "manifest-check: release $(MANIFEST_RELEASE) has no $(MANIFEST_HOLD)"; exit 1; }
endif
	@status=0; \
	$(MANIFEST_SCRIPT) check $(MANIFEST_BUILD) $(MANIFEST) || status=1; \
	if [ -f $(MANIFEST_HOLD) ]; then \
	  $(MANIFEST_SCRIPT) check $(MANIFEST_HOLD_BUILD) $(MANIFEST_HOLD) || status=1; \
	fi; \
	exit $$status

# the check must fail at cts on a copy of the build with one cell of 4_cts.odb mirrored
MANIFEST_SELFTEST := build/selftest/manifest
MIRROR_CELL ?= cfg_applied_reg

manifest-selftest:
	rm -rf $(MANIFEST_SELFTEST) && mkdir -p $(MANIFEST_SELFTEST)
	cp -rl $(MANIFEST_BUILD) $(MANIFEST_SELFTEST)/nel
	$(MANIFEST_SCRIPT) write $(MANIFEST_BUILD) $(MANIFEST_SELFTEST)/manifest.txt --flow main --release selftest

# unlink first, or write_db writes through the hard link into the source build
	rm $(MANIFEST_SELFTEST)/nel/4_cts.odb
	NEL_DB=$(MANIFEST_BUILD)/4_cts.odb NEL_MIRROR_CELL='$(MIRROR_CELL)' NEL_MIRRORED_DB=$(MANIFEST_SELFTEST)/nel/4_cts.odb \
	  $(OPENROAD) -threads 1 tests/faults/mirror_one_cell.tcl

	if $(MANIFEST_SCRIPT) check $(MANIFEST_SELFTEST)/nel $(MANIFEST_SELFTEST)/manifest.txt \
	  > $(MANIFEST_SELFTEST)/check.log 2>&1; then \
	  cat $(MANIFEST_SELFTEST)/check.log; echo "manifest-selftest: the check passed a mirrored cell"; exit 1; fi
	cat $(MANIFEST_SELFTEST)/check.log
	grep -qx "manifest: FAIL, first stage that differs: cts" $(MANIFEST_SELFTEST)/check.log
	@echo "manifest-selftest: the check failed at cts on the mirrored cell"
