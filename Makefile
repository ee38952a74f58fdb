# ----------------------------------------------------------------------
# Makefile    Gorai-DMS implementation flow
# ----------------------------------------------------------------------

SHELL        := /bin/bash
export TMPDIR = /tmp

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
OPENROAD     ?= openroad -no_splash -no_init -exit -threads $(NUM_CORES)

export FLOW_HOME NUM_CORES

.PHONY: all FORCE
all: tile-place

FORCE:

include flow/dms_tile.mk
-include flow/gorai_dms.mk
-include ci.mk
-include flow/checks.mk
-include flow/signoff.mk
