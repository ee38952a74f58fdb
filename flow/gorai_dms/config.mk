# ----------------------------------------------------------------------
# config.mk    ORFS synthesis settings of the top
# ----------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = gorai_dms
export DESIGN_NICKNAME    = gorai_dms

export VERILOG_FILES      = $(TOP_VERILOG_FILES)
export SDC_FILE           = $(TOP_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# Register arrays are read as plain registers, so that every flip-flop
# keeps a name of the RTL. As memories they would be widened into one
# word (all five row_buffer entries under row_buffer[0]).
export SYNTH_SLANG_ARGS       = --no-implicit-memories
export SYNTH_CANONICALIZE_TCL = $(dir $(DESIGN_CONFIG))synth_keep.tcl

# ======================================================================
# Macros
# ======================================================================

# The tile stands as a black box, taken from its Liberty view.
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(TILE_LEF)
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(TILE_LIB)

# ======================================================================
# Corner and cells
# ======================================================================

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

# ======================================================================
# Mapping
# ======================================================================

export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Units stay modules so that the floorplan can fence each one by its
# instance path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
