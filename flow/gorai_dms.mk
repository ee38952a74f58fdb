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

# The tile's views, written by the tile flow. Every stage takes the final
# LEF, which the layout must be made with. Synthesis, floorplan and
# placement run with ideal clocks and take the timing views of the placed
# tile (early views, ideal clocks too); the clock tree and every later
# stage take the final timing views, whose clock latency the tree
# balances.
TILE_VIEWS       ?= build/dms_tile/views
TILE_LEF         ?= $(TILE_VIEWS)/dms_tile.lef
TILE_LIB_SLOW    ?= $(TILE_VIEWS)/dms_tile_slow.lib
TILE_LIB_FAST    ?= $(TILE_VIEWS)/dms_tile_fast.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/dms_tile_typical.lib
TILE_GDS         ?= build/dms_tile/6_final.gds
TILE_EARLY       ?= build/dms_tile/views_early

TOP_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ENV_BASE = TOP_DIR=$(TOP_DIR) TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
               PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(NUM_CORES)
TOP_EARLY_ENV = $(TOP_ENV_BASE) TILE_LEF=$(TILE_LEF) \
                TILE_LIB_SLOW=$(TILE_EARLY)/dms_tile_slow.lib TILE_LIB_FAST=$(TILE_EARLY)/dms_tile_fast.lib \
                TILE_LIB_TYPICAL=$(TILE_EARLY)/dms_tile_typical.lib
TOP_ENV = $(TOP_ENV_BASE) TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
          TILE_LIB_TYPICAL=$(TILE_LIB_TYPICAL)

.PHONY: top-synth top-floorplan top-place top-groute top-cts top-grt top-route top-eco top-repair top-final top-gds \
        top-views top-place-check

top-synth:     $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-place:     $(TOP_DIR)/3_place.odb
top-groute:    $(TOP_DIR)/4_groute.odb
top-cts:       $(TOP_DIR)/4_cts.odb
top-grt:       $(TOP_DIR)/5_1_grt.odb
top-route:     $(TOP_DIR)/5_2_route.odb
top-eco:       $(TOP_DIR)/5_3_eco.odb
top-repair:    $(TOP_DIR)/5_4_repair.odb
top-final:     $(TOP_DIR)/6_final.odb
top-gds:       $(TOP_DIR)/6_final.gds
top-views:     $(TOP_DIR)/views/gorai_dms.lef

# ======================================================================
# Synthesis
# ======================================================================

TOP_SYNTH_SETTINGS = "DONT_USE=$(TOP_DONT_USE)" FLOW_HOME=$(FLOW_HOME)

# Synthesis takes the tile as a black box, so its netlist follows the
# tile's ports (its RTL) and not the timing of its views. The views must
# exist: the tile's flow builds them where they are missing, and
# `make signoff` builds the tile to its final views before the top.
$(TOP_STAMPS)/synth: FORCE | $(if $(wildcard $(TILE_EARLY)/dms_tile.lef),,$(TILE_EARLY)/dms_tile.lef)
	@flow/common/stamp.py $@ $(TOP_SYNTH_SETTINGS) -- $(TOP_RTL) $(TOP_FUNC_SDC) \
	    flow/gorai_dms/config.mk flow/gorai_dms/synth_keep.tcl flow/common/orfs_synth.sh rtl/dms_tile.sv

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS)
	flow/common/orfs_synth.sh $(abspath flow/gorai_dms/config.mk) $(abspath $(TOP_ORFS)) \
	    "$(TOP_DONT_USE)" $(TOP_DIR) \
	    TOP_VERILOG_FILES="$(abspath $(TOP_RTL))" TOP_FUNC_SDC=$(abspath $(TOP_FUNC_SDC)) \
	    TILE_LEF=$(abspath $(TILE_EARLY)/dms_tile.lef) TILE_LIB=$(abspath $(TILE_EARLY)/dms_tile_slow.lib) \
	    > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -30 $(TOP_LOGS)/1_synth.log; exit 1)

# ======================================================================
# Floorplan, power grid and bump sources
# ======================================================================

TOP_EARLY_INPUTS  = $(TOP_FUNC_SDC) flow/gorai_dms/setup.tcl flow/common/util.tcl \
                    $(TILE_LEF) $(addprefix $(TILE_EARLY)/,dms_tile_slow.lib dms_tile_fast.lib)
TOP_COMMON_INPUTS = $(TOP_FUNC_SDC) flow/gorai_dms/setup.tcl flow/common/util.tcl \
                    $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST)
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/1_synth.v $(TOP_EARLY_INPUTS) flow/gorai_dms/floorplan.tcl \
                       flow/gorai_dms/pdn.tcl flow/gorai_dms/rail_vias.tcl $(wildcard flow/common/scan_swap.tcl)

$(TOP_STAMPS)/floorplan: $(TOP_DIR)/1_synth.v FORCE
	@flow/common/stamp.py $@ $(TOP_FLOORPLAN_INPUTS)

$(TOP_DIR)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	$(TOP_EARLY_ENV) $(OPENROAD) flow/gorai_dms/floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/2_floorplan.log; exit 1)

# The bump sources follow the outline and the M9 straps. The sign-off
# reads the committed copy; this target writes it anew from the floorplan.
.PHONY: top-bumps
top-bumps: $(TOP_DIR)/2_floorplan.odb
	python3 scripts/bump_sources.py $(TOP_DIR)/2_floorplan.def > signoff/gorai_dms_bumps.toml

# ======================================================================
# Placement and scan chains
# ======================================================================

TOP_PLACE_INPUTS = $(TOP_DIR)/2_floorplan.odb $(TOP_EARLY_INPUTS) flow/gorai_dms/place.tcl flow/gorai_dms/fences.tcl \
                   $(wildcard flow/common/scan_stitch.tcl)

$(TOP_STAMPS)/place: $(TOP_DIR)/2_floorplan.odb FORCE
	@flow/common/stamp.py $@ $(TOP_PLACE_INPUTS)

$(TOP_DIR)/3_place.odb: $(TOP_STAMPS)/place
	$(TOP_EARLY_ENV) $(OPENROAD) flow/gorai_dms/place.tcl > $(TOP_LOGS)/3_place.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/3_place.log; exit 1)

# ======================================================================
# Global route and congestion
# ======================================================================

$(TOP_STAMPS)/groute: $(TOP_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TOP_DIR)/3_place.odb $(TOP_EARLY_INPUTS) flow/gorai_dms/groute.tcl flow/gorai_dms/congestion.tcl \
	    flow/gorai_dms/pictures.py

$(TOP_DIR)/4_groute.odb: $(TOP_STAMPS)/groute
	$(TOP_EARLY_ENV) $(OPENROAD) flow/gorai_dms/groute.tcl > $(TOP_LOGS)/4_groute.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/4_groute.log; exit 1)
	python3 flow/gorai_dms/pictures.py $(TOP_REPORTS)

# ======================================================================
# Clock trees
# ======================================================================

TOP_CTS_INPUTS = $(TOP_DIR)/3_place.odb $(TOP_COMMON_INPUTS) flow/gorai_dms/cts.tcl flow/gorai_dms/fences.tcl \
                 flow/gorai_dms/port_balance.tcl flow/gorai_dms/clock_cells.tcl flow/gorai_dms/leaf_outliers.tcl flow/gorai_dms/gate_balance.tcl \
                 flow/gorai_dms/tile_trunk.tcl flow/gorai_dms/hold_cells.tcl flow/gorai_dms/legalize.tcl \
                 flow/gorai_dms/clock_rule.tcl

$(TOP_STAMPS)/cts: $(TOP_DIR)/3_place.odb FORCE
	@flow/common/stamp.py $@ $(TOP_CTS_INPUTS)

$(TOP_DIR)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ENV) $(OPENROAD) flow/gorai_dms/cts.tcl > $(TOP_LOGS)/4_cts.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/4_cts.log; exit 1)

# ======================================================================
# Routing
# ======================================================================

TOP_GRT_INPUTS = $(TOP_DIR)/4_cts.odb $(TOP_COMMON_INPUTS) flow/gorai_dms/grt.tcl flow/gorai_dms/fences.tcl \
                 flow/gorai_dms/congestion.tcl flow/gorai_dms/pictures.py flow/gorai_dms/legalize.tcl \
                 flow/gorai_dms/hold_cells.tcl flow/gorai_dms/branch_balance.tcl flow/gorai_dms/clock_rule.tcl

$(TOP_STAMPS)/grt: $(TOP_DIR)/4_cts.odb FORCE
	@flow/common/stamp.py $@ $(TOP_GRT_INPUTS)

$(TOP_DIR)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_ENV) $(OPENROAD) flow/gorai_dms/grt.tcl > $(TOP_LOGS)/5_1_grt.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_1_grt.log; exit 1)
	python3 flow/gorai_dms/pictures.py $(TOP_REPORTS) 5_1_grt

# Router passes. The router stops early once a pass leaves no violation.
# The first full run of the top was bounded to 8 passes to reach sign-off
# in one session (top run 7). Top runs 10 and 11 were routed with
# TOP_ROUTE_ITERATIONS=4 (five passes; in top run 11 the first left
# 25,665 violations and the fifth 189) and their ECOs with 3. These are
# the defaults, so that a plain make signoff builds what those runs built.
TOP_ROUTE_ITERATIONS ?= 4

# The detailed router's result depends on its thread count, which is
# therefore fixed for the route and the ECO.
TOP_ROUTE_THREADS    ?= 14
TOP_ROUTE_OPENROAD    = openroad -no_splash -no_init -exit -threads $(TOP_ROUTE_THREADS)

$(TOP_STAMPS)/route: $(TOP_DIR)/5_1_grt.odb FORCE
	@flow/common/stamp.py $@ TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) -- $(TOP_DIR)/5_1_grt.odb \
	    $(TOP_COMMON_INPUTS) flow/gorai_dms/route.tcl flow/gorai_dms/rail_vias.tcl

$(TOP_DIR)/5_2_route.odb: $(TOP_STAMPS)/route
	$(TOP_ENV) NUM_CORES=$(TOP_ROUTE_THREADS) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_OPENROAD) flow/gorai_dms/route.tcl > $(TOP_LOGS)/5_2_route.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_2_route.log; exit 1)

# ======================================================================
# Timing ECO on the routed database
# ======================================================================

# Extraction runs in a session of its own, since it rewrites the
# router's patches in the loaded database.
# The ECO's router passes; its first pass works over the whole die again,
# about as long as the route stage's first (33 minutes on a trial ECO of
# top run 9). Top run 13's ECO left 4,418, 851, 758 and 20 violations
# after its 4 passes.
# The router cuts a wire where it leaves a worker's box; its third pass
# sets the boxes 5 gcells off, and with 7 passes (top runs 14 to 16) the
# sixth sets them so again and loads the cuts that the third made. A cut
# on a pin whose access points lie across the line stops the router
# (DRT-1231), as the route stage's cuts stopped the ECOs of top runs 14 to
# 16 in their third pass; pin_splits.tcl now reroutes those. With 5
# passes the ECO repeats the route stage's pattern of boxes, which has
# not stopped in any top or tile route stage.
# The ECO's fallback, a route of the whole die when the router stops
# (eco.tcl), takes the route stage's passes (44 violations after the
# route stage's 5 on top run 15).
# The router keeps the wires of untouched nets in its first three passes
# and from the fourth reroutes only around its violations, so a pass
# there is short: the route stage's fifth took 6.8 min for 536 to 130 on
# top run 19, against 21 to 49 min for each of the first four. With 5
# passes the ECOs of top runs 17 and 19 ended at 56 and more violations,
# which a reroute stage then met only after three more whole-die passes
# (40 min for the first on top run 17). The ECO now goes on until no
# violation is left, or 25 passes; the router stops at the first pass
# that leaves none.
TOP_ECO_ROUTE_ITERATIONS ?= 24

$(TOP_STAMPS)/eco: $(TOP_DIR)/5_2_route.odb FORCE
	@flow/common/stamp.py $@ TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
	    TOP_ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) -- $(TOP_DIR)/5_2_route.odb \
	    $(TOP_COMMON_INPUTS) flow/gorai_dms/extract.tcl flow/gorai_dms/eco.tcl flow/gorai_dms/clock_rule.tcl flow/gorai_dms/pin_splits.tcl flow/gorai_dms/rule_layers.tcl flow/gorai_dms/fences.tcl \
	    flow/gorai_dms/legalize.tcl flow/gorai_dms/branch_balance.tcl flow/gorai_dms/port_gate_hop.tcl

$(TOP_DIR)/5_3_eco.odb: $(TOP_STAMPS)/eco
	@mkdir -p $(TOP_DIR)/eco
	$(TOP_ENV) TOP_EXTRACT_SOURCE=5_2_route TOP_EXTRACT_SPEF=$(TOP_DIR)/eco/before.spef \
	    $(OPENROAD) flow/gorai_dms/extract.tcl > $(TOP_LOGS)/5_2_route_extract.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_2_route_extract.log; exit 1)
	$(TOP_ENV) NUM_CORES=$(TOP_ROUTE_THREADS) TOP_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
	    TOP_FULL_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_OPENROAD) flow/gorai_dms/eco.tcl \
	    > $(TOP_LOGS)/5_3_eco.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_3_eco.log; exit 1)
	$(TOP_ENV) TOP_EXTRACT_SOURCE=5_3_eco TOP_EXTRACT_SPEF=$(TOP_DIR)/eco/after.spef \
	    $(OPENROAD) flow/gorai_dms/extract.tcl > $(TOP_LOGS)/5_3_eco_extract.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_3_eco_extract.log; exit 1)

# ======================================================================
# Reroute of the last violations
# ======================================================================

# The ECO router's last violations gather where its passes ran out (56
# by the weight banks after top run 17's ECO). Their nets are routed
# again on the ECO's database, with more passes than a stage takes.
TOP_REPAIR_ROUTE_ITERATIONS ?= 10

$(TOP_STAMPS)/repair: $(TOP_DIR)/5_3_eco.odb FORCE
	@flow/common/stamp.py $@ TOP_REPAIR_ROUTE_ITERATIONS=$(TOP_REPAIR_ROUTE_ITERATIONS) -- $(TOP_DIR)/5_3_eco.odb \
	    $(TOP_DIR)/reports/5_3_eco_drc.rpt $(TOP_COMMON_INPUTS) flow/gorai_dms/repair_route.tcl \
	    flow/gorai_dms/pin_splits.tcl flow/gorai_dms/rule_layers.tcl

$(TOP_DIR)/5_4_repair.odb: $(TOP_STAMPS)/repair
	$(TOP_ENV) NUM_CORES=$(TOP_ROUTE_THREADS) TOP_REPAIR_ROUTE_ITERATIONS=$(TOP_REPAIR_ROUTE_ITERATIONS) \
	    $(TOP_ROUTE_OPENROAD) flow/gorai_dms/repair_route.tcl > $(TOP_LOGS)/5_4_repair.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_4_repair.log; exit 1)

# ======================================================================
# Threshold swaps after the ECO
# ======================================================================

# Slew and hold misses that the ECO's own extraction reads after its
# router are met by swaps between threshold flavours, which keep every
# wire (vt_swap.tcl): slew to 300 ps at SS against sign-off's 320, setup
# to 10 ps at SS, keeping 10 ps of hold at FF through a sped-up cell, and
# hold to 3 ps at FF, keeping 30 ps of setup at SS through a slowed cell.
# The setup margin covers the difference between the ECO's extraction
# and sign-off's (+1.9 against -1.0 ps on top run 21).
SWAP_SETTINGS = SWAP_SLEW_PS=300 SWAP_HOLD_PS=3 SWAP_SETUP_KEEP_PS=30 SWAP_SETUP_PS=10 SWAP_SETUP_HOLD_KEEP_PS=10

$(TOP_STAMPS)/swap: $(TOP_DIR)/5_3_eco.odb FORCE
	@flow/common/stamp.py $@ $(SWAP_SETTINGS) -- $(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/eco/after.spef \
	    $(TOP_COMMON_INPUTS) flow/gorai_dms/vt_swap.tcl

$(TOP_DIR)/5_5_swap.odb: $(TOP_STAMPS)/swap
	$(TOP_ENV) $(SWAP_SETTINGS) TOP_SWAP_SOURCE=5_3_eco TOP_SWAP_SPEF=$(TOP_DIR)/eco/after.spef \
	    $(OPENROAD) flow/gorai_dms/vt_swap.tcl > $(TOP_LOGS)/5_5_swap.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/5_5_swap.log; exit 1)

# ======================================================================
# Fill, final database and GDS
# ======================================================================

# The final stage starts from the threshold swaps on the ECO database
# (top run 19: the ECO's router ended with no violation, and the swaps
# took sign-off's slew misses from 3 pins to none). The reroute stage
# (top-repair) has not run to its end on any top run and is no longer
# needed while the ECO's router ends clean; TOP_FINAL_SOURCE=5_3_eco
# signs off the ECO without the swaps, and TOP_FINAL_SOURCE=5_2_route a
# route stage without an ECO.
TOP_FINAL_SOURCE ?= 5_5_swap

$(TOP_STAMPS)/final: $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb FORCE
	@flow/common/stamp.py $@ $(TOP_DIR)/$(TOP_FINAL_SOURCE).odb $(TOP_COMMON_INPUTS) flow/gorai_dms/final.tcl

$(TOP_DIR)/6_final.odb: $(TOP_STAMPS)/final
	$(TOP_ENV) TOP_FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(OPENROAD) flow/gorai_dms/final.tcl \
	    > $(TOP_LOGS)/6_final.log 2>&1 || (tail -30 $(TOP_LOGS)/6_final.log; exit 1)

TOP_CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef \
                fakeram_256x128.lef) $(abspath $(TILE_LEF))
TOP_CELL_GDS  = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
                asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds) $(abspath $(TILE_GDS))

$(TOP_STAMPS)/gds: $(TOP_DIR)/6_final.odb FORCE
	@flow/common/stamp.py $@ $(TOP_DIR)/6_final.odb $(TILE_GDS) $(TILE_LEF) flow/common/stream_gds.sh

# The SRAM models of the platform have no layout.
$(TOP_DIR)/6_final.gds: $(TOP_STAMPS)/gds
	GDS_ALLOW_EMPTY='fakeram_.*' flow/common/stream_gds.sh gorai_dms $(abspath $(TOP_DIR)/6_final.def) \
	    $(abspath $@) "$(TOP_CELL_LEFS)" "$(TOP_CELL_GDS)" > $(TOP_LOGS)/6_gds.log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/6_gds.log; exit 1)

# ======================================================================
# Hand-off views
# ======================================================================

TOP_VIEW_CORNERS = slow fast typical

$(TOP_STAMPS)/views: $(TOP_DIR)/6_final.odb FORCE
	@flow/common/stamp.py $@ $(TOP_DIR)/6_final.odb $(TOP_COMMON_INPUTS) $(TILE_LIB_TYPICAL) \
	    flow/gorai_dms/views.tcl

$(TOP_DIR)/views/gorai_dms.lef: $(TOP_STAMPS)/views
	@mkdir -p $(TOP_DIR)/views
	$(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ENV) TOP_VIEW_CORNER=$(corner) \
	    $(OPENROAD) flow/gorai_dms/views.tcl > $(TOP_LOGS)/views_$(corner).log 2>&1 \
	    || (tail -30 $(TOP_LOGS)/views_$(corner).log; exit 1);)

# ======================================================================
# Checks
# ======================================================================

top-place-check: $(TOP_DIR)/3_place.odb
	$(TOP_ENV) TOP_CHECK_DB=$(TOP_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan_top.tcl
