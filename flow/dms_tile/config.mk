# ----------------------------------------------------------------------
# config.mk    ORFS synthesis settings of the CNN tile
# ----------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = dms_tile
export DESIGN_NICKNAME    = dms_tile

export VERILOG_FILES      = $(TILE_VERILOG_FILES)
export SDC_FILE           = $(TILE_FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# ======================================================================
# Corner and cells
# ======================================================================

export CORNER             = WC

# The first flavor gives the flops and clock buffers. Offered SLVT, ABC
# put 39% of the cells on it, above the limit of 35%, so synthesis maps to
# LVT and RVT and timing repair takes SLVT only on the critical paths.
export ASAP7_USE_VT       = LVT RVT

# ======================================================================
# Mapping
# ======================================================================

# The stock full- and half-adder map (FAx1, HAxp5) leaves the 9 x 8
# multipliers too slow at the SS corner, so ABC maps the adders instead.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0

# Lanes and neurons stay modules through mapping, so that ABC maps each
# 9 x 8 multiply-accumulate on its own and cells keep their lane's name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
