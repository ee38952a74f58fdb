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

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-views \
        tile-place-check ci-flow

tile-synth:     $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-place:     $(TILE_DIR)/3_place.odb
tile-cts:       $(TILE_DIR)/4_cts.odb
tile-groute:    $(TILE_DIR)/5_1_grt.odb
tile-route:     $(TILE_DIR)/5_2_route.odb
tile-eco:       $(TILE_DIR)/5_3_eco.odb
tile-final:     $(TILE_DIR)/6_final.gds
tile-views:     $(TILE_DIR)/views/dms_tile.lef
tile-early-views: $(TILE_DIR)/views_early/dms_tile.lef

# Each stage's log ends with its wall time and peak memory.
TILE_TIME = /usr/bin/time -f 'FIGURE wall_s %e peak_kB %M'

# Report of a stage after the clock tree: timing, clocks, cells and
# picture. It is not a stage input, so that a new report reruns no stage.
define tile_report
	@mkdir -p $(TILE_DIR)/reports
	$(TILE_ENV) TILE_REPORT_STAGE=$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/dms_tile/report_clocked.tcl \
	    > $(TILE_DIR)/reports/$(1).rpt 2>&1 || (tail -30 $(TILE_DIR)/reports/$(1).rpt; exit 1)
endef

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
# Clock tree and post-tree repair
# ======================================================================

TILE_CTS_INPUTS = $(TILE_DIR)/3_place.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                  flow/dms_tile/cts.tcl flow/common/util.tcl

$(TILE_STAMPS)/cts: $(TILE_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TILE_CTS_INPUTS)

$(TILE_DIR)/4_1_cts.odb: $(TILE_STAMPS)/cts
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/cts.tcl > $(TILE_LOGS)/4_1_cts.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/4_1_cts.log; exit 1)

TILE_CTS_REPAIR_INPUTS = $(TILE_DIR)/4_1_cts.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                         flow/dms_tile/cts_repair.tcl flow/common/util.tcl

$(TILE_STAMPS)/cts_repair: $(TILE_DIR)/4_1_cts.odb FORCE
	@flow/common/stamp.py $@ $(TILE_CTS_REPAIR_INPUTS)

$(TILE_DIR)/4_cts.odb: $(TILE_STAMPS)/cts_repair
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/cts_repair.tcl > $(TILE_LOGS)/4_cts.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/4_cts.log; exit 1)
	$(call tile_report,4_cts)

# ======================================================================
# Global routing
# ======================================================================

TILE_GROUTE_INPUTS = $(TILE_DIR)/4_cts.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                     flow/dms_tile/groute.tcl flow/common/util.tcl

$(TILE_STAMPS)/groute: $(TILE_DIR)/4_cts.odb FORCE
	@flow/common/stamp.py $@ $(TILE_GROUTE_INPUTS)

$(TILE_DIR)/5_1_grt.odb: $(TILE_STAMPS)/groute
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/groute.tcl > $(TILE_LOGS)/5_1_grt.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/5_1_grt.log; exit 1)
	$(call tile_report,5_1_grt)

# ======================================================================
# Detailed routing
# ======================================================================

$(TILE_STAMPS)/route: $(TILE_DIR)/5_1_grt.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/5_1_grt.odb flow/dms_tile/setup.tcl flow/dms_tile/route.tcl \
	    flow/common/util.tcl

$(TILE_DIR)/5_2_route.odb: $(TILE_STAMPS)/route
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/route.tcl > $(TILE_LOGS)/5_2_route.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/5_2_route.log; exit 1)

# ======================================================================
# ECO on the routed tile
# ======================================================================

# Port buffers, threshold swaps and hold buffers judged on the extracted
# tile, which then is routed again.
TILE_ECO_INPUTS = $(TILE_DIR)/5_2_route.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
                  flow/dms_tile/eco.tcl flow/common/util.tcl

$(TILE_STAMPS)/eco: $(TILE_DIR)/5_2_route.odb FORCE
	@flow/common/stamp.py $@ $(TILE_ECO_INPUTS)

$(TILE_DIR)/5_3_eco.odb: $(TILE_STAMPS)/eco
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/eco.tcl > $(TILE_LOGS)/5_3_eco.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/5_3_eco.log; exit 1)

# ======================================================================
# Fill, final database and GDS
# ======================================================================

$(TILE_STAMPS)/fill: $(TILE_DIR)/5_3_eco.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/5_3_eco.odb flow/dms_tile/setup.tcl flow/dms_tile/fill.tcl \
	    flow/common/util.tcl

$(TILE_DIR)/6_1_fill.odb: $(TILE_STAMPS)/fill
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/fill.tcl > $(TILE_LOGS)/6_1_fill.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/6_1_fill.log; exit 1)

$(TILE_STAMPS)/final: $(TILE_DIR)/6_1_fill.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/6_1_fill.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
	    flow/dms_tile/final.tcl flow/common/util.tcl

$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.sdc &: $(TILE_STAMPS)/final
	$(TILE_ENV) $(TILE_TIME) $(OPENROAD) flow/dms_tile/final.tcl > $(TILE_LOGS)/6_final.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/6_final.log; exit 1)
	$(call tile_report,6_final)

# The stream is written as ORFS's def2stream does it, with a run-time copy
# of the platform's technology file whose LEF paths count from the DEF's
# folder; from elsewhere the GDS would lose its vias with only a warning.
TILE_PLATFORM = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE   ?= python3
TILE_KLAYOUT  = $(TILE_DIR)/klayout
TILE_LEFS     = $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_GDS_IN   = $(foreach vt,R L SL,$(TILE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def
	@mkdir -p $(TILE_KLAYOUT)
	cp $(TILE_PLATFORM)/KLayout/asap7.lyp $(TILE_KLAYOUT)/asap7.lyp
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TILE_PLATFORM)/KLayout/asap7.lyt \
	    --output $(TILE_KLAYOUT)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE_DIR)
	$(TILE_TIME) klayout -zz -rd design_name=dms_tile -rd in_def=$(TILE_DIR)/6_final.def \
	    -rd in_files="$(TILE_GDS_IN)" -rd seal_file="" -rd out_file=$@ \
	    -rd tech_file=$(TILE_KLAYOUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TILE_LOGS)/6_gds.log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/6_gds.log; exit 1)
	@! grep -E '\[ERROR\]|WARN.*[Vv]ia' $(TILE_LOGS)/6_gds.log

# ======================================================================
# Abstract views
# ======================================================================

TILE_CORNERS = slow fast typical

$(TILE_STAMPS)/views: $(TILE_DIR)/6_final.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.sdc \
	    $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl flow/dms_tile/abstract.tcl

$(TILE_DIR)/views/dms_tile.lef: $(TILE_STAMPS)/views $(TILE_DIR)/6_final.gds
	@mkdir -p $(TILE_DIR)/views
	$(foreach corner,$(TILE_CORNERS),$(TILE_ENV) TILE_VIEW_CORNER=$(corner) TILE_VIEW_SOURCE=6_final \
	    $(OPENROAD) flow/dms_tile/abstract.tcl > $(TILE_LOGS)/views_$(corner).log 2>&1 \
	    || (tail -30 $(TILE_LOGS)/views_$(corner).log; exit 1);)
	cp $(TILE_DIR)/6_final.v $(TILE_DIR)/views/dms_tile.v
	cp $(TILE_DIR)/6_final.sdc $(TILE_DIR)/views/dms_tile.sdc
	cp $(TILE_DIR)/6_final.gds $(TILE_DIR)/views/dms_tile.gds

# ======================================================================
# Early views
# ======================================================================

# The top's floorplan and placement run with ideal clocks, so they take
# views of the placed tile, also with ideal clocks. The top's clock tree
# and later stages take the final views above.
TILE_EARLY_DIR = $(TILE_DIR)/views_early

$(TILE_STAMPS)/early_views: $(TILE_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TILE_DIR)/3_place.odb $(TILE_FUNC_SDC) flow/dms_tile/setup.tcl \
	    flow/dms_tile/abstract.tcl

$(TILE_EARLY_DIR)/dms_tile.lef: $(TILE_STAMPS)/early_views
	@mkdir -p $(TILE_EARLY_DIR)
	$(foreach corner,$(TILE_CORNERS),$(TILE_ENV) TILE_VIEW_CORNER=$(corner) TILE_VIEW_SOURCE=3_place \
	    TILE_VIEW_DIR=$(TILE_EARLY_DIR) $(OPENROAD) flow/dms_tile/abstract.tcl \
	    > $(TILE_LOGS)/views_early_$(corner).log 2>&1 || (tail -30 $(TILE_LOGS)/views_early_$(corner).log; exit 1);)

# ======================================================================
# IR sources
# ======================================================================

# The tile's IR sources are the top's M8 via stacks over the worst-aligned
# copy, from the top's floorplan and the tile's LEF.
.PHONY: tile-ir-sources
tile-ir-sources: build/gorai_dms/2_floorplan.def $(TILE_DIR)/views/dms_tile.lef
	scripts/tile_ir_sources.py $^ > signoff/dms_tile_ir.toml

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
