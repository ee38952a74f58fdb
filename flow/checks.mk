# ----------------------------------------------------------------------
# checks.mk    Scan shift, flat timing and target checks
# ----------------------------------------------------------------------

CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 3
CHECK_OPENROAD   = openroad -no_splash -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA        = sta -no_splash -threads $(CHECK_THREADS) -exit

# Final databases of both levels
CHECK_TILE_DB   ?= build/dms_tile/6_final.odb
CHECK_TOP_DB    ?= build/gorai_dms/6_final.odb

# Sign-off runs of both levels, which hold the extracted parasitics
# (SS with maximum RC, FF with minimum RC) and the IR figures
CHECK_TILE_SIGNOFF ?= build/signoff/dms_tile
CHECK_TOP_SIGNOFF  ?= build/signoff/gorai_dms

# The corner targets stay off .PHONY, since make applies no pattern rule
# to a phony target.
.PHONY: checks check-scan-shift check-flat-timing check-targets check-tile-wells check-tile-wells-fails \
        check-top-floorplan

checks: check-scan-shift check-flat-timing check-targets check-tile-wells check-top-floorplan

# ======================================================================
# Scan shift
# ======================================================================

check-scan-shift:
	python3 scripts/scan_shift_sim.py --top-db $(CHECK_TOP_DB) --tile-db $(CHECK_TILE_DB) \
	    --out $(CHECKS_DIR)/scan_shift --threads $(CHECK_THREADS)

# ======================================================================
# Flat timing
# ======================================================================

# A SPEF is named for each level and corner; "none" times that level
# without parasitics, which only serves before routing. Before a sign-off
# run, the SPEF of a level's views (build/NAME/views/NAME_CORNER.spef)
# can stand in, extracted with the one rule set for every corner.
CHECK_TOP_SPEF_slow  ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_fast  ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef
CHECK_TILE_SPEF_slow ?= $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef
CHECK_TILE_SPEF_fast ?= $(CHECK_TILE_SIGNOFF)/parasitics/FF.spef
CHECK_TILE_LIB_slow  ?= build/dms_tile/views/dms_tile_slow.lib
CHECK_TILE_LIB_fast  ?= build/dms_tile/views/dms_tile_fast.lib
CHECK_PROPAGATED     ?= 1

check-flat-timing: check-flat-timing-slow check-flat-timing-fast

CHECK_NETLISTS = $(CHECKS_DIR)/netlists

# The netlists are written afresh from the databases, so that the flat run
# times exactly the layout that they hold; the checks never rebuild a
# database. Then one corner a session: the tile alone, the top on the
# tile's view, and the flat design, which compares itself with the two.

check-flat-timing-%: FORCE
	@mkdir -p $(CHECKS_DIR)/flat_timing $(CHECK_NETLISTS)
	SCAN_DB=$(CHECK_TILE_DB) SCAN_NETLIST=$(CHECK_NETLISTS)/dms_tile.v SCAN_ENDS=$(CHECK_NETLISTS)/dms_tile.ends \
	    $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl < /dev/null > $(CHECK_NETLISTS)/dms_tile.log 2>&1 \
	    || (tail -20 $(CHECK_NETLISTS)/dms_tile.log; exit 1)
	SCAN_DB=$(CHECK_TOP_DB) SCAN_NETLIST=$(CHECK_NETLISTS)/gorai_dms.v SCAN_ENDS=$(CHECK_NETLISTS)/gorai_dms.ends \
	    $(CHECK_OPENROAD) scripts/scan_shift_sim.tcl < /dev/null > $(CHECK_NETLISTS)/gorai_dms.log 2>&1 \
	    || (tail -20 $(CHECK_NETLISTS)/gorai_dms.log; exit 1)
	$(foreach view,tile top flat,FLAT_VIEW=$(view) FLAT_CORNER=$* FLAT_OUT=$(CHECKS_DIR)/flat_timing \
	    FLAT_TOP_NETLIST=$(CHECK_NETLISTS)/gorai_dms.v FLAT_TILE_NETLIST=$(CHECK_NETLISTS)/dms_tile.v \
	    FLAT_TOP_SPEF="$(CHECK_TOP_SPEF_$*)" FLAT_TILE_SPEF="$(CHECK_TILE_SPEF_$*)" \
	    FLAT_TILE_LIB=$(CHECK_TILE_LIB_$*) FLAT_PROPAGATED=$(CHECK_PROPAGATED) FLOW_HOME=$(FLOW_HOME) \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$(view)_$*.log 2>&1 \
	    || (grep -h 'FAIL\|MISS\|Error' $(CHECKS_DIR)/flat_timing/$(view)_$*.log; exit 1);)
	@grep -h FIGURE $(CHECKS_DIR)/flat_timing/flat_$*.log
	@cat $(CHECKS_DIR)/flat_timing/difference_$*.txt

# ======================================================================
# Targets
# ======================================================================

# Every target is measured even after a miss, and the step fails at the
# end. The top's total Vt share needs the tile's counts, which are
# written afresh each time.
check-targets:
	@mkdir -p $(CHECKS_DIR)/targets
	@rm -f $(CHECKS_DIR)/targets/dms_tile.counts
	@failed=0; \
	TARGET_LEVEL=dms_tile TARGET_DB=$(CHECK_TILE_DB) TARGET_COUNTS=$(CHECKS_DIR)/targets/dms_tile.counts \
	    $(CHECK_OPENROAD) scripts/targets.tcl < /dev/null > $(CHECKS_DIR)/targets/dms_tile.log 2>&1 \
	    || failed=1; \
	grep -v '^\[INFO' $(CHECKS_DIR)/targets/dms_tile.log; \
	TARGET_LEVEL=gorai_dms TARGET_DB=$(CHECK_TOP_DB) TARGET_TILE_COUNTS=$(CHECKS_DIR)/targets/dms_tile.counts \
	    $(CHECK_OPENROAD) scripts/targets.tcl < /dev/null > $(CHECKS_DIR)/targets/gorai_dms.log 2>&1 \
	    || failed=1; \
	grep -v '^\[INFO' $(CHECKS_DIR)/targets/gorai_dms.log; \
	python3 scripts/targets_ir.py --tile $(CHECK_TILE_SIGNOFF) --top $(CHECK_TOP_SIGNOFF) || failed=1; \
	exit $$failed

# ======================================================================
# Floorplan of the final top
# ======================================================================

# Macro legality and orientation, pin sides, keep-outs, fences, routing
# layers and chains of the routed top
check-top-floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan
	set -o pipefail; $(TOP_ENV) TOP_CHECK_DB=$(CHECK_TOP_DB) $(CHECK_OPENROAD) scripts/check_floorplan_top.tcl \
	    < /dev/null 2>&1 | tee $(CHECKS_DIR)/floorplan/gorai_dms.log | grep -E '^(PASS|FAIL|SKIP|     |FLOORPLAN|\[ERROR)'

# ======================================================================
# Tile n-wells
# ======================================================================

# The lvs run of the top reports every n-well inside the tiles as
# untapped, since it does not look at a hardened block's taps. This stands
# in for that item: each reported n-well must be one of the tiles' own,
# whose taps the tile's own lvs run judges.
check-tile-wells:
	python3 scripts/check_tile_wells.py $(CHECK_TOP_SIGNOFF)/report.json $(TOP_DIR)/6_final.def \
	    $(TILE_DIR)/6_final.def

# The same check on a report with one place moved outside the tiles must fail.
check-tile-wells-fails:
	! python3 scripts/check_tile_wells.py tests/cases/tile_wells/outside_tile.json $(TOP_DIR)/6_final.def \
	    $(TILE_DIR)/6_final.def
