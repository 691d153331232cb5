# ============================================================================
# tools.mk  Commands of the team's synthesis, layout and checks
# ============================================================================

TOOLS_DIR := $(ROOT)/tools
THREADS   ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,FILES,INCLUDE,SDC,OUT)
define synthesize
	mkdir -p $(5)
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_INCLUDE='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_DONT_USE='$(DONT_USE_CELLS)' \
	SYNTH_DONT_TOUCH='$(DONT_TOUCH_CELLS)' SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(5)/run.json $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 \
	    || { tail -40 $(5)/synth.log; exit 1; }
endef

# Reference of the RTL for the equivalence check
# $(call reference,TOP,FILES,INCLUDE,OUT,REMOVED_PORTS,OPTIONS)
define reference
	mkdir -p $(4)
	gatesyn ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -I $(3) \
	    $(foreach port,$(5),--remove-port $(port)) $(6) \
	    --findings $(4)/ref.findings -o $(4)/ref.v $(2) > $(4)/ref.log 2>&1 \
	    || { tail -20 $(4)/ref.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses symbolic links and inputs in its own folder, so the job runs
# in the real folder with its inputs one level below.
# $(call equivalence,TOP,JOB_DIR,NETLIST,STAGES,CLOCKS,CONSTANTS,JOB_LINE)
define equivalence
	mkdir -p $(2)/inputs
	cp $(3) $(2)/inputs/netlist.v
	rm -rf $(2)/inputs/stages
	cp -r $(4) $(2)/inputs/stages
	cp $(2)/ref.v $(2)/inputs/ref.v
	if [ -f $(2)/ref.v.boxes ]; then cp $(2)/ref.v.boxes $(2)/inputs/; else : > $(2)/inputs/ref.v.boxes; fi
	sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(5)|g' -e 's|@CONSTANTS@|$(6)|g' -e 's|@JOB_LINE@|$(7)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))|" \
	    $(TOOLS_DIR)/equivalence.yaml.in > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -30 eqcheck.log; exit 1; }
	tail -3 $(2)/eqcheck.log
endef

# ----------------------------------------------------------------------------
# Equivalence of the routed top
# ----------------------------------------------------------------------------
# Tiles and SRAMs are black boxes, compared at their pins. The job takes
# both clocks only with the control rule off, so glitches and the clk to
# pclk crossings go unchecked here. Scan is held off (scan_en and test_mode
# at 0). The scan outputs come off the reference and a copy of the netlist,
# because every chain ends on them through gates that layout inserts, which
# the RTL does not hold.
TOP_EQUIV_DIR     ?= $(BUILD)/btr_top/equiv_final
TOP_EQUIV_NETLIST ?= $(BUILD)/btr_top/final/btr_top.v
TOP_EQUIV_STAGES  ?= $(BUILD)/btr_top/synth/stages
TOP_EQUIV_BOXES   := --blackbox btr_tile --blackbox fakeram7_256x34 --all-boxes

# The boxes are read from the tile's slow view and the SRAM's Liberty, after
# the kit's, which sets the units.
$(TOP_EQUIV_DIR)/ref.v top-equiv: SLOW_LIBS = $(call kit_libs,SS) $(TOP_TILE_SLOW_LIB) $(SRAM_LIB)

$(TOP_EQUIV_DIR)/ref.v: $(BUILD)/btr_top/synth/inputs.sha
	$(call reference,btr_top,$(TOP_RTL),$(TOP_INCLUDE),$(TOP_EQUIV_DIR),scan_out,$(TOP_EQUIV_BOXES))

$(TOP_EQUIV_DIR)/final.v: $(TOP_EQUIV_NETLIST)
	mkdir -p $(@D)
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[35:0\] scan_out;/ wire [35:0] scan_out;/' $< > $@
	! grep -qE 'output.*scan_out|^ *scan_out,' $@
	grep -qE '^ wire \[35:0\] scan_out;' $@

.PHONY: top-equiv
top-equiv: $(TOP_EQUIV_DIR)/ref.v $(TOP_EQUIV_DIR)/final.v
	$(call equivalence,btr_top,$(TOP_EQUIV_DIR),$(TOP_EQUIV_DIR)/final.v,$(TOP_EQUIV_STAGES),'clk'$(comma) 'pclk',scan_en: 0$(comma) test_mode: 0,control_rule: off)

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# laypnr takes OpenROAD's commands and runs the stock flow's scripts.
LAYOUT_EXE := /usr/local/bin/laypnr
export OPENROAD_EXE := $(LAYOUT_EXE)

# Pictures and DEF exchange use the open tool, which can't read the router's
# database but reads its DEF.
PICTURE_EXE := openroad
