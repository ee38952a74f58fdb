# ----------------------------------------------------------------------
# gorai_dms.mk    Build rules of the top level
# ----------------------------------------------------------------------

TOP_DIR        ?= build/gorai_dms
TOP_RTL         = $(filter-out rtl/dms_tile%.sv,$(wildcard rtl/*.sv))
TOP_FUNC_SDC    = constraints/gorai_dms_func.sdc
TOP_SHIFT_SDC   = constraints/gorai_dms_shift.sdc
TOP_STAMPS      = $(TOP_DIR)/stamps
TOP_LOGS        = $(TOP_DIR)/logs
TOP_REPORTS     = $(TOP_DIR)/reports
TOP_ORFS        = $(TOP_DIR)/orfs

# The tile's abstract, written by the tile flow
TILE_VIEWS     ?= build/dms_tile/views
TILE_LEF       ?= $(TILE_VIEWS)/dms_tile.lef
TILE_LIB_SLOW  ?= $(TILE_VIEWS)/dms_tile_slow.lib
TILE_LIB_FAST  ?= $(TILE_VIEWS)/dms_tile_fast.lib

TOP_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ENV = TOP_DIR=$(TOP_DIR) TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
          TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
          PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES)

.PHONY: top-synth top-floorplan top-place top-groute top-place-check

top-synth:     $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place:     $(TOP_DIR)/3_place.odb
top-groute:    $(TOP_DIR)/4_groute.odb

# ======================================================================
# Synthesis
# ======================================================================

TOP_SYNTH_SETTINGS = "DONT_USE=$(TOP_DONT_USE)" FLOW_HOME=$(FLOW_HOME)

# Synthesis takes the tile as a black box, so its netlist follows the
# tile's ports (its RTL) and not the timing of its views. The views must
# exist, and are built first where they come from the tile's flow.
$(TOP_STAMPS)/synth: FORCE | $(TILE_LEF)
	@flow/common/stamp.py $@ $(TOP_SYNTH_SETTINGS) -- $(TOP_RTL) $(TOP_FUNC_SDC) \
	    flow/gorai_dms/config.mk flow/common/orfs_synth.sh rtl/dms_tile.sv

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS)
	flow/common/orfs_synth.sh $(abspath flow/gorai_dms/config.mk) $(abspath $(TOP_ORFS)) \
	    "$(TOP_DONT_USE)" $(TOP_DIR) \
	    TOP_VERILOG_FILES="$(abspath $(TOP_RTL))" TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) \
	    TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB=$(abspath $(TILE_LIB_SLOW)) \
	    > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -30 $(TOP_LOGS)/1_synth.log; exit 1)

# ======================================================================
# Floorplan, power grid and bump sources
# ======================================================================

TOP_COMMON_INPUTS = $(TOP_FUNC_SDC) flow/gorai_dms/setup.tcl flow/common/util.tcl \
                    $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/1_synth.v $(TOP_COMMON_INPUTS) flow/gorai_dms/floorplan.tcl \
                       flow/gorai_dms/pdn.tcl $(wildcard flow/common/scan_swap.tcl) scripts/bump_sources.py

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v FORCE
	@flow/common/stamp.py $@ $(TOP_FLOORPLAN_INPUTS)

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(TOP_ENV) $(OPENROAD) flow/gorai_dms/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1)
	python3 scripts/bump_sources.py $(TOP_DIR)/2_floorplan.def > $(TOP_DIR)/bump_sources.toml

# ======================================================================
# Placement and scan chains
# ======================================================================

TOP_PLACE_INPUTS = $(TOP_DIR)/2_floorplan.odb $(TOP_COMMON_INPUTS) flow/gorai_dms/place.tcl flow/gorai_dms/fences.tcl \
                   $(wildcard flow/common/scan_stitch.tcl)

$(TOP_STAMPS)/place: $(TOP_DIR)/2_floorplan.odb FORCE
	@flow/common/stamp.py $@ $(TOP_PLACE_INPUTS)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_ENV) $(OPENROAD) flow/gorai_dms/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/3_place.log; exit 1)

# ======================================================================
# Global route and congestion
# ======================================================================

$(TOP_STAMPS)/groute: $(TOP_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TOP_DIR)/3_place.odb $(TOP_COMMON_INPUTS) flow/gorai_dms/groute.tcl \
	    flow/gorai_dms/pictures.py

$(TOP_DIR)/4_groute.odb: $(TOP_STAMPS)/groute
	$(TOP_ENV) $(OPENROAD) flow/gorai_dms/groute.tcl > $(TOP_LOGS)/4_groute.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/4_groute.log; exit 1)
	python3 flow/gorai_dms/pictures.py $(TOP_REPORTS)

# ======================================================================
# Checks
# ======================================================================

top-place-check: $(TOP_DIR)/3_place.odb
	$(TOP_ENV) TOP_CHECK_DB=$(TOP_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan_top.tcl
