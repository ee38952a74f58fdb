# ----------------------------------------------------------------------
# ci.mk    Test targets run by continuous integration
# ----------------------------------------------------------------------

SIGNOFF ?= signoff
CI_OUT  ?= build/ci

.PHONY: ci ci-model ci-function ci-early ci-floorplan xprop

ci: ci-model ci-flow ci-early ci-floorplan ci-function xprop

# Reference model and generated cases
ci-model:
	python3 -m pytest -q tests

# Bench, coverage and mutants on the RTL, both levels
ci-function:
	$(SIGNOFF) run signoff/gorai_dms.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/gorai_dms.function
	$(SIGNOFF) run signoff/dms_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/dms_tile.function

# Constraints and taps before routing: the tile on its placed database,
# the top on its synthesized netlist
ci-early: build/dms_tile/3_place.odb build/gorai_dms/1_synth.v
	$(SIGNOFF) run signoff/dms_tile.toml --early build/dms_tile/3_place.odb --out $(CI_OUT)/dms_tile.early
	$(SIGNOFF) run signoff/gorai_dms.toml --early build/gorai_dms/1_synth.v --out $(CI_OUT)/gorai_dms.early

# Floorplan and scan targets on the legalized tile
ci-floorplan: build/dms_tile/3_place.odb
	CHECK_LEVEL=dms_tile CHECK_DB=build/dms_tile/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Four-state simulation of the top after reset
xprop:
	XPROP_OUT=$(CI_OUT)/xprop scripts/xprop_sim.sh
