# ============================================================================
# flat_timing.mk  Flat timing of the top and its tiles
# ============================================================================

# Runs alone (make -f checks/flat_timing.mk) or included by the Makefile
ifndef ROOT
ROOT      := $(CURDIR)
BUILD     := $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
include flow/common/asap7.mk
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
FLAT_TOP_NETLIST  ?= $(BUILD)/btr_top/final/btr_top.v
FLAT_TILE_NETLIST ?= $(BUILD)/btr_tile/final/btr_tile.v
FLAT_TOP_DEF      ?= $(dir $(FLAT_TOP_NETLIST))btr_top.def
FLAT_TILE_DEF     ?= $(dir $(FLAT_TILE_NETLIST))btr_tile.def

# Parasitics of sign-off's extraction. The default runs are the whole runs
# of make signoff, and CI names runs of the parasitics check alone. Each run
# must have judged the DEF beside the netlist. FLAT_TOP_SPEF and
# FLAT_TILE_SPEF name one file for every corner instead, with no run check.
FLAT_TOP_RUN      ?= $(BUILD)/signoff/btr_top
FLAT_TILE_RUN     ?= $(BUILD)/signoff/btr_tile
FLAT_TOP_SPEF     ?=
FLAT_TILE_SPEF    ?=
FLAT_SRAM_LIB     ?= $(KIT_LIB_DIR)/fakeram7_256x34.lib
FLAT_SDC_DIR      ?= $(ROOT)/constraints
FLAT_TILES        ?= u_tile_g*

# The port budgets count from the top's reference register of each clock,
# which sign-off's timing run of the top names in the constraints that it
# writes out for each mode and corner (timing/<mode>/<corner>/effective.sdc
# of the run). FLAT_REFERENCE_SDC_DIR names a folder of such files instead,
# btr_top_<mode>_<corner>.sdc, as the hand-off holds them.
FLAT_REFERENCE_SDC_DIR ?=

FLAT_LIBS_slow    ?= $(SLOW_LIBS)
FLAT_LIBS_typical ?= $(TYP_LIBS)
FLAT_LIBS_fast    ?= $(FAST_LIBS)

FLAT_MODES   ?= func tiles_off shift
FLAT_CORNERS ?= slow fast

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# One session per mode and corner. The router's executable takes the same
# timing commands as OpenROAD's sta, and unlike sta it joins the top and tile
# parasitics of the nets that cross a tile pin.
FLAT_EXE     ?= $(LAYOUT_EXE)
FLAT_THREADS ?= 4
FLAT_SCRATCH ?= $(BUILD)/checks/flat_timing
FLAT_PLANT   ?=

FLAT_RUNS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),flat-run-$(mode)-$(corner)))

.PHONY: $(FLAT_RUNS)
$(FLAT_RUNS): flat-run-%:
	@mode=$(firstword $(subst -, ,$*)); corner=$(lastword $(subst -, ,$*)); \
	run=$(FLAT_SCRATCH)/$$mode/$$corner; \
	rm -rf $$run; mkdir -p $$run; \
	case $$corner in slow) libs='$(FLAT_LIBS_slow)'; code=SS ;; typical) libs='$(FLAT_LIBS_typical)'; code=TT ;; \
	    fast) libs='$(FLAT_LIBS_fast)'; code=FF ;; *) libs=; code=none ;; esac; \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$$run FLAT_LIBS="$$libs" \
	FLAT_SDC=$(FLAT_SDC_DIR)/btr_top_$$mode.sdc FLAT_TILES='$(FLAT_TILES)' \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(FLAT_TOP_RUN)/parasitics/$$code.spef) \
	FLAT_TILE_SPEF=$(or $(FLAT_TILE_SPEF),$(FLAT_TILE_RUN)/parasitics/$$code.spef) \
	FLAT_REFERENCE_SDC=$(if $(FLAT_REFERENCE_SDC_DIR),$(FLAT_REFERENCE_SDC_DIR)/btr_top_$${mode}_$$corner.sdc,$(FLAT_TOP_RUN)/timing/$$mode/$$code/effective.sdc) \
	FLAT_TOP_REPORT=$(if $(FLAT_TOP_SPEF),,$(FLAT_TOP_RUN)/report.json) FLAT_TOP_DEF=$(FLAT_TOP_DEF) \
	FLAT_TILE_REPORT=$(if $(FLAT_TILE_SPEF),,$(FLAT_TILE_RUN)/report.json) FLAT_TILE_DEF=$(FLAT_TILE_DEF) \
	FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_PLANT=$(FLAT_PLANT) \
	$(FLAT_EXE) -threads $(FLAT_THREADS) -no_init -exit $(ROOT)/checks/flat_timing.tcl > $$run/flat_timing.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^flat-timing (PASS|FAIL) ' $$run/flat_timing.log | tail -1); \
	if [ -z "$$line" ]; then line="flat-timing FAIL $$mode $$corner: no result (exit $$status, see $$run/flat_timing.log)"; \
	elif [ $$status -ne 0 ] && [ "$${line#flat-timing PASS}" != "$$line" ]; then \
	    line="flat-timing FAIL $$mode $$corner: exit $$status after a pass"; fi; \
	case $$line in "flat-timing FAIL $$mode $$corner: no result"* | *"after a pass") \
	    echo "flat-timing fault: $$mode $$corner, $${line#*: }" >> $$run/flat_timing.log ;; esac; \
	echo "$$line" > $$run/result; \
	grep -E '^flat-timing (reference|worst|miss|fault): ' $$run/flat_timing.log; \
	echo "$$line"

# Every run writes one result line, and a run without one fails
.PHONY: check-flat-timing
check-flat-timing: $(FLAT_RUNS)
	@lines=0; failed=0; \
	for run in $(FLAT_RUNS:flat-run-%=%); do \
	    mode=$${run%-*}; corner=$${run##*-}; \
	    file=$(FLAT_SCRATCH)/$$mode/$$corner/result; \
	    if [ -s $$file ]; then lines=$$((lines + 1)); else failed=1; fi; \
	    grep -q '^flat-timing PASS ' $$file 2>/dev/null || failed=1; \
	done; \
	echo "flat-timing: $$lines of $(words $(FLAT_RUNS)) runs reported, results in $(FLAT_SCRATCH)"; \
	exit $$failed
