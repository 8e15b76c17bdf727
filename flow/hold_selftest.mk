# the hold ECO's own checks on bad inputs, from a released database with its extraction and the
# grade folder beside it
HOLD_SELFTEST_DB ?= $(BUILD)/6_final.odb
HOLD_SELFTEST_SPEF ?= $(HOLD_SELFTEST_DB:.odb=.spef)
HOLD_SELFTEST_ROOT ?= build/hold_selftest
HOLD_SELFTEST_OPENROAD := $(shell command -v openroad)

# a project root for one case, laid out as hold-root lays out build/hold
define hold_selftest_root
test -f $(HOLD_SELFTEST_DB) && test -f $(HOLD_SELFTEST_SPEF) && test -d $(dir $(HOLD_SELFTEST_DB))grade || \
  { echo "hold-selftest: $(HOLD_SELFTEST_DB), $(HOLD_SELFTEST_SPEF) or the grade folder beside them is missing"; exit 1; }
rm -rf $(1) && mkdir -p $(1)/build/nel/logs $(1)/build/nel/reports
ln -sfn $(CURDIR)/flow $(1)/flow
ln -sfn $(CURDIR)/scripts $(1)/scripts
ln -sfn $(abspath $(dir $(HOLD_SELFTEST_DB)))/grade $(1)/build/nel/grade
ln -sfn $(abspath $(HOLD_SELFTEST_DB)) $(1)/build/nel/released.odb
ln -sfn $(abspath $(HOLD_SELFTEST_SPEF)) $(1)/build/nel/released.spef
endef

.PHONY: hold-selftest hold-selftest-moved hold-selftest-removed hold-selftest-attempts

hold-selftest: hold-selftest-moved hold-selftest-removed hold-selftest-attempts
	@echo "hold-selftest: the repair check and the routing loop stopped the hold ECO as expected"

# a released cell moved or removed behind the repair's legalisation. The last line of the log must
# be the repair's error, with the cell and the states that the fault script printed.
hold-selftest-moved hold-selftest-removed: hold-selftest-%:
	$(call hold_selftest_root,$(HOLD_SELFTEST_ROOT)/$*)
	@start=$$(date +%s); cd $(HOLD_SELFTEST_ROOT)/$* && \
	  if NEL_HOLD_FAULT=$* NEL_ECO_IN=build/nel/released.odb NEL_ECO_SPEF=build/nel/released.spef \
	    NEL_ECO_REPORT=build/nel/reports/eco.txt $(OPENROAD) -threads $(NUM_CORES) \
	    $(CURDIR)/tests/faults/hold_moved_cell.tcl > build/nel/logs/hold_repair.log 2>&1; then \
	    echo "hold-selftest: hold_repair.tcl passed a $* released cell"; exit 1; fi; \
	  expected=$$(sed -n 's/^hold_moved_cell: expected error: //p' build/nel/logs/hold_repair.log); \
	  if [ -z "$$expected" ]; then echo "hold-selftest: the fault script did not damage the database"; exit 1; fi; \
	  tail -n 1 build/nel/logs/hold_repair.log | sed 's/^Error: hold_moved_cell\.tcl, [0-9]* //' | grep -Fx -- "$$expected" || \
	    { tail -n 5 build/nel/logs/hold_repair.log; echo "hold-selftest: hold_repair.tcl did not end in: $$expected"; exit 1; }; \
	  echo "hold-selftest: $* cell stopped hold_repair.tcl in $$(( $$(date +%s) - start )) s"

# a pin lost in every routing attempt. Every call of openroad from hold_eco.tcl goes to the
# stand-in, while hold_eco.tcl itself runs in the real one. Exactly six attempts must have run,
# each stopped on a released cell.
hold-selftest-attempts:
	$(call hold_selftest_root,$(HOLD_SELFTEST_ROOT)/attempts)
	@test -n "$(HOLD_SELFTEST_OPENROAD)" || { echo "hold-selftest: openroad is not in PATH"; exit 1; }
	@start=$$(date +%s); cd $(HOLD_SELFTEST_ROOT)/attempts && \
	  if PATH=$(CURDIR)/tests/faults/hold_attempts:$$PATH $(HOLD_SELFTEST_OPENROAD) -no_init -no_splash -exit \
	    flow/nel/hold_eco.tcl > build/nel/logs/hold_eco.log 2>&1; then \
	    echo "hold-selftest: hold_eco.tcl finished with a pin lost in every attempt"; exit 1; fi; \
	  tail -n 1 build/nel/logs/hold_eco.log | grep -Ex 'Error: hold_eco\.tcl, [0-9]+ hold_eco: not routed in 6 attempts' || \
	    { tail -n 5 build/nel/logs/hold_eco.log; echo "hold-selftest: hold_eco.tcl did not end in the attempt limit"; exit 1; }; \
	  attempts=$$(ls build/nel/logs/eco_route_1_*.log | wc -l); \
	  stops=$$(grep -c '^hold_eco: attempt [1-6] stopped with DRT-1231 on released_cell_[1-6]/A, cell unchanged$$' \
	    build/nel/reports/eco.txt); \
	  if [ $$attempts -ne 6 ] || [ $$stops -ne 6 ]; then \
	    echo "hold-selftest: $$attempts routing sessions and $$stops DRT-1231 stops, not 6 of each"; exit 1; fi; \
	  echo "hold-selftest: hold_eco.tcl stopped after $$attempts attempts in $$(( $$(date +%s) - start )) s"
