# ============================================================================
# Makefile  Build of the Weka-BTR engine
# ============================================================================

ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: tile-place

include flow/common/asap7.mk
include tools/tools.mk
include flow/tile/tile.mk
-include flow/top/top.mk
include ci.mk
include tests/bench/bench.mk
include signoff.mk
include handoff.mk

.PHONY: FORCE
FORCE:
