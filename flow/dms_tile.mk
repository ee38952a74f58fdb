# ----------------------------------------------------------------------
# dms_tile.mk    Build rules of the CNN tile
# ----------------------------------------------------------------------

TILE_RTL_DIR   ?= rtl
TILE_DIR       ?= build/dms_tile
TILE_RTL        = $(addprefix $(TILE_RTL_DIR)/,dms_tile.sv dms_tile_lane.sv dms_tile_neuron.sv dms_clock_gate.sv)
TILE_FUNC_SDC   = constraints/dms_tile_func.sdc
TILE_SHIFT_SDC  = constraints/dms_tile_shift.sdc
TILE_STAMPS     = $(TILE_DIR)/stamps
TILE_LOGS       = $(TILE_DIR)/logs
TILE_ORFS       = $(TILE_DIR)/orfs

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list is given on make's command line.
TILE_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ENV = TILE_DIR=$(TILE_DIR) TILE_FUNC_SDC=$(TILE_FUNC_SDC) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) \
           PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES)

.PHONY: tile-synth tile-floorplan tile-place tile-views tile-place-check ci-flow

tile-synth:     $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place:     $(TILE_DIR)/3_place.odb
tile-views:     $(TILE_DIR)/views/dms_tile.lef

# ======================================================================
# Synthesis
# ======================================================================

TILE_SYNTH_SETTINGS = "DONT_USE=$(TILE_DONT_USE)" FLOW_HOME=$(FLOW_HOME)

$(TILE_STAMPS)/synth: FORCE
	@flow/common/stamp.py $@ $(TILE_SYNTH_SETTINGS) -- $(TILE_RTL) $(TILE_FUNC_SDC) \
	    flow/dms_tile/config.mk flow/common/orfs_synth.sh

$(TILE_DIR)/1_synth.v: $(TILE_STAMPS)/synth
	@mkdir -p $(TILE_LOGS)
	flow/common/orfs_synth.sh $(abspath flow/dms_tile/config.mk) $(abspath $(TILE_ORFS)) \
	    "$(TILE_DONT_USE)" $(TILE_DIR) \
	    TILE_VERILOG_FILES="$(abspath $(TILE_RTL))" TILE_FUNC_SDC=$(abspath $(TILE_FUNC_SDC)) \
	    > $(TILE_LOGS)/1_synth.log 2>&1 || (tail -30 $(TILE_LOGS)/1_synth.log; exit 1)

# ======================================================================
# Floorplan, power grid and scan flops
# ======================================================================

TILE_FLOORPLAN_INPUTS = $(TILE_DIR)/1_synth.v $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                        flow/dms_tile/floorplan.tcl flow/dms_tile/pdn.tcl flow/common/scan_swap.tcl \
                        flow/common/util.tcl

$(TILE_STAMPS)/floorplan: $(TILE_DIR)/1_synth.v FORCE
	@flow/common/stamp.py $@ $(TILE_FLOORPLAN_INPUTS)

$(TILE_DIR)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	@mkdir -p $(TILE_LOGS)
	$(TILE_ENV) $(OPENROAD) flow/dms_tile/floorplan.tcl > $(TILE_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/2_floorplan.log; exit 1)

# ======================================================================
# Global placement and scan chains
# ======================================================================

TILE_GLOBAL_PLACE_INPUTS = $(TILE_DIR)/2_floorplan.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                           flow/dms_tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/util.tcl

$(TILE_STAMPS)/global_place: $(TILE_DIR)/2_floorplan.odb FORCE
	@flow/common/stamp.py $@ $(TILE_GLOBAL_PLACE_INPUTS)

$(TILE_DIR)/3_1_place_gp.odb: $(TILE_STAMPS)/global_place
	$(TILE_ENV) $(OPENROAD) flow/dms_tile/global_place.tcl > $(TILE_LOGS)/3_1_place_gp.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/3_1_place_gp.log; exit 1)

# ======================================================================
# Timing repair and detailed placement
# ======================================================================

TILE_PLACE_INPUTS = $(TILE_DIR)/3_1_place_gp.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                    flow/dms_tile/place.tcl flow/dms_tile/report.tcl flow/common/util.tcl

$(TILE_STAMPS)/place: $(TILE_DIR)/3_1_place_gp.odb FORCE
	@flow/common/stamp.py $@ $(TILE_PLACE_INPUTS)

# Repair sees the slow corner alone, because with the fast one loaded as
# well it made no progress in 15 minutes. The report takes both.
$(TILE_DIR)/3_place.odb: $(TILE_STAMPS)/place
	$(TILE_ENV) TILE_CORNERS=slow $(OPENROAD) flow/dms_tile/place.tcl > $(TILE_LOGS)/3_place.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/3_place.log; exit 1)
	$(TILE_ENV) TILE_REPORT_STAGE=3_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/dms_tile/report.tcl \
	    > $(TILE_DIR)/reports/3_place.rpt 2>&1 || (tail -30 $(TILE_DIR)/reports/3_place.rpt; exit 1)

# ======================================================================
# Abstract views
# ======================================================================

TILE_CORNERS = slow fast typical

$(TILE_STAMPS)/views: $(TILE_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/3_place.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
	    flow/dms_tile/abstract.tcl

$(TILE_DIR)/views/dms_tile.lef: $(TILE_STAMPS)/views
	@mkdir -p $(TILE_DIR)/views
	$(foreach corner,$(TILE_CORNERS),$(TILE_ENV) TILE_VIEW_CORNER=$(corner) TILE_VIEW_SOURCE=3_place \
	    $(OPENROAD) flow/dms_tile/abstract.tcl > $(TILE_LOGS)/views_$(corner).log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/views_$(corner).log; exit 1);)

# ======================================================================
# Checks
# ======================================================================

# CI takes the tile through global placement and stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: $(TILE_DIR)/3_1_place_gp.odb
	$(TILE_ENV) TILE_CI_DB=$(TILE_DIR)/3_1_place_gp.odb $(OPENROAD) flow/dms_tile/ci.tcl \
	    > $(TILE_LOGS)/ci.log 2>&1 || (grep -E 'CI-FAIL|ERROR' $(TILE_LOGS)/ci.log | head -40; exit 1)
	@grep CI-PASS $(TILE_LOGS)/ci.log

tile-place-check: $(TILE_DIR)/3_place.odb
	CHECK_LEVEL=dms_tile CHECK_DB=$(TILE_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl
