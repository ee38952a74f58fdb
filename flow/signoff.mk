# ----------------------------------------------------------------------
# signoff.mk    Whole sign-off of both levels and the own checks
# ----------------------------------------------------------------------

SIGNOFF ?= signoff

.PHONY: signoff signoff-tile signoff-top

# The tile's run stands in build/signoff/dms_tile, where the top's check
# of its levels finds it. A check that fails does not stop the rest: run
# with make -k, and read each report.
signoff: signoff-tile signoff-top signoff-checks

signoff-tile: $(TILE_DIR)/views/dms_tile.lef $(TILE_DIR)/6_final.gds
	$(SIGNOFF) run signoff/dms_tile.toml --out build/signoff/dms_tile

signoff-top: signoff-tile $(TOP_DIR)/6_final.gds $(TOP_DIR)/views/gorai_dms.lef
	$(SIGNOFF) run signoff/gorai_dms.toml --out build/signoff/gorai_dms
