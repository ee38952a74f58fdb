# ----------------------------------------------------------------------
# ci.mk    Test targets run by continuous integration
# ----------------------------------------------------------------------

SIGNOFF ?= signoff
CI_OUT  ?= build/ci

.PHONY: ci ci-model ci-function ci-faults ci-early ci-floorplan ci-top-floorplan xprop

ci: ci-model ci-flow ci-early ci-floorplan ci-top-floorplan ci-function ci-faults xprop

# Reference model and generated cases
ci-model:
	python3 -m pytest -q tests

# Bench, coverage and mutants on the RTL, both levels
ci-function:
	$(SIGNOFF) run signoff/gorai_dms.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/gorai_dms.function
	$(SIGNOFF) run signoff/dms_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/dms_tile.function

# The top's bench on the RTL as it is and on a copy with each fault of
# tests/cases/faults: the runs that a case names pass on the first and
# one of them fails on the second
ci-faults:
	FAULT_OUT=$(CI_OUT)/faults scripts/fault_bench.sh

# Constraints and taps before routing: the tile on its placed database,
# the top on its synthesized netlist
ci-early: build/dms_tile/3_place.odb build/gorai_dms/1_synth.v
	$(SIGNOFF) run signoff/dms_tile.toml --early build/dms_tile/3_place.odb --out $(CI_OUT)/dms_tile.early
	$(SIGNOFF) run signoff/gorai_dms.toml --early build/gorai_dms/1_synth.v --out $(CI_OUT)/gorai_dms.early

# Floorplan and scan targets on the legalized tile
ci-floorplan: build/dms_tile/3_place.odb
	CHECK_LEVEL=dms_tile CHECK_DB=build/dms_tile/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The top's floorplan in a folder of its own, on the placed tile's views:
# macro legality and supplies, then orientation, pin sides,
# keep-outs, fences and routing layers. Chains and the placed fill are
# judged on the final top by make signoff.
CI_TOP_DIR = $(CI_OUT)/gorai_dms
CI_TOP_ENV = $(TOP_EARLY_ENV) TOP_DIR=$(CI_TOP_DIR) TILE_LEF=$(TILE_EARLY)/dms_tile.lef

ci-top-floorplan: build/gorai_dms/1_synth.v
	@mkdir -p $(CI_TOP_DIR)/logs
	cp build/gorai_dms/1_synth.v $(CI_TOP_DIR)/1_synth.v
	$(CI_TOP_ENV) $(OPENROAD) flow/gorai_dms/floorplan.tcl > $(CI_TOP_DIR)/logs/2_floorplan.log 2>&1 \
	    || (tail -30 $(CI_TOP_DIR)/logs/2_floorplan.log; exit 1)
	$(CI_TOP_ENV) TOP_CI_DB=$(CI_TOP_DIR)/2_floorplan.odb $(OPENROAD) flow/gorai_dms/ci.tcl \
	    > $(CI_TOP_DIR)/logs/ci.log 2>&1 || (grep -E 'CI-FAIL|ERROR' $(CI_TOP_DIR)/logs/ci.log | head -40; exit 1)
	@grep CI-PASS $(CI_TOP_DIR)/logs/ci.log
	$(CI_TOP_ENV) TOP_CHECK_DB=$(CI_TOP_DIR)/2_floorplan.odb TOP_CHECK_STAGE=floorplan \
	    $(OPENROAD) scripts/check_floorplan_top.tcl < /dev/null

# Each case edits a copy of the floorplan script, and the top's check
# must fail on it with the item that the case names. Outside make ci.
CI_TOP_CASES = $(basename $(notdir $(wildcard tests/cases/top_floorplan/*.sed)))

.PHONY: ci-top-floorplan-fails
ci-top-floorplan-fails: build/gorai_dms/1_synth.v
	@failed=0; for case in $(CI_TOP_CASES); do \
	    dir=$(CI_OUT)/top_floorplan_$$case; rm -rf $$dir; mkdir -p $$dir/script $$dir/logs; \
	    cp flow/gorai_dms/*.tcl $$dir/script/; cp build/gorai_dms/1_synth.v $$dir/; \
	    sed -f tests/cases/top_floorplan/$$case.sed flow/gorai_dms/floorplan.tcl > $$dir/script/floorplan.tcl; \
	    expect=$$(sed -n 's/^# expect: //p' tests/cases/top_floorplan/$$case.sed); \
	    if cmp -s flow/gorai_dms/floorplan.tcl $$dir/script/floorplan.tcl; then \
	        echo "$$case: the case changes nothing"; failed=1; continue; fi; \
	    if ! $(CI_TOP_ENV) TOP_DIR=$$dir $(OPENROAD) $$dir/script/floorplan.tcl > $$dir/logs/2_floorplan.log 2>&1; then \
	        echo "$$case: the floorplan did not run"; tail -5 $$dir/logs/2_floorplan.log; failed=1; continue; fi; \
	    $(CI_TOP_ENV) TOP_DIR=$$dir TOP_CHECK_DB=$$dir/2_floorplan.odb TOP_CHECK_STAGE=floorplan \
	        $(OPENROAD) scripts/check_floorplan_top.tcl < /dev/null > $$dir/logs/check.log 2>&1; \
	    if grep -q "^FAIL $$expect " $$dir/logs/check.log; then \
	        echo "$$case: fails as expected"; grep "^FAIL" $$dir/logs/check.log; \
	    else echo "$$case: the check did not fail on $$expect"; grep -E "^(PASS|FAIL)" $$dir/logs/check.log; failed=1; fi; \
	done; exit $$failed

# Four-state simulation of the top after reset
xprop:
	XPROP_OUT=$(CI_OUT)/xprop scripts/xprop_sim.sh
