# ----------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels and the own checks
# ----------------------------------------------------------------------

SIGNOFF ?= signoff

.PHONY: signoff signoff-tile signoff-top signoff-checks

# Each level's run stands in build/signoff/NAME, where the top's check of
# its levels finds the tile's. A failed run leaves NAME.failed beside its
# folder and make goes on, so that the own checks, which read the
# sign-off's parasitics, still run; the signoff target then fails.
SIGNOFF_RESULTS = build/signoff

signoff: signoff-checks
	@failed=$$(ls $(SIGNOFF_RESULTS)/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "not signed off:" $$failed; exit 1; fi

signoff-tile: $(TILE_DIR)/views/dms_tile.lef $(TILE_DIR)/6_final.gds
	@mkdir -p $(SIGNOFF_RESULTS); rm -f $(SIGNOFF_RESULTS)/dms_tile.failed
	$(SIGNOFF) run signoff/dms_tile.toml --out $(SIGNOFF_RESULTS)/dms_tile \
	    || touch $(SIGNOFF_RESULTS)/dms_tile.failed

signoff-top: signoff-tile $(TOP_DIR)/6_final.gds $(TOP_DIR)/views/gorai_dms.lef
	@rm -f $(SIGNOFF_RESULTS)/gorai_dms.failed
	$(SIGNOFF) run signoff/gorai_dms.toml --out $(SIGNOFF_RESULTS)/gorai_dms \
	    || touch $(SIGNOFF_RESULTS)/gorai_dms.failed

# The project's own scripts: scan shift, flat timing, targets, the
# four-state run and the clock trees of both levels
signoff-checks: signoff-top
	$(MAKE) -k checks xprop clock-report

.PHONY: clock-report
clock-report:
	set -o pipefail; $(foreach corner,slow fast,CLOCK_LEVEL=dms_tile CLOCK_DB=$(TILE_DIR)/6_final.odb CLOCK_CORNER=$(corner) \
	    $(TILE_ENV) $(OPENROAD) scripts/clock_report.tcl | grep -E 'FIGURE|MACRO|FAIL' || exit 1;)
	set -o pipefail; $(foreach corner,slow fast,CLOCK_LEVEL=gorai_dms CLOCK_DB=$(TOP_DIR)/6_final.odb CLOCK_CORNER=$(corner) \
	    $(TOP_ENV) $(OPENROAD) scripts/clock_report.tcl | grep -E 'FIGURE|MACRO|FAIL' || exit 1;)

# ======================================================================
# Pictures
# ======================================================================

# Routed layouts from the GDS, and the static drop of each rail from the
# sign-off's ir reports (limits: tile 0.4%, top 2.0% of 0.7 V).
.PHONY: pictures
pictures:
	klayout -zz -r scripts/layout_picture.py -rd gds=$(TILE_DIR)/6_final.gds \
	    -rd out=doc/images/dms_tile_routed.png -rd width=300
	klayout -zz -r scripts/layout_picture.py -rd gds=$(TOP_DIR)/6_final.gds \
	    -rd out=doc/images/gorai_dms_routed.png -rd width=1200
	$(foreach rail,VDD VSS,python3 scripts/ir_map.py build/signoff/dms_tile/ir/$(rail).voltage.csv 0.7 0.4 \
	    doc/images/dms_tile_ir_$(rail).png 1.0 &&) true
	$(foreach rail,VDD VSS,python3 scripts/ir_map.py build/signoff/gorai_dms/ir/$(rail).voltage.csv 0.7 2.0 \
	    doc/images/gorai_dms_ir_$(rail).png 2.0 &&) true
