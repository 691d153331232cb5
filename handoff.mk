# ============================================================================
# handoff.mk  Hand-off views of the top and their read-back
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# HANDOFF_SOURCE is a build folder that holds the routed levels. The timing
# run gives the parasitics and the constraints of each mode and corner, the
# drop run the static drop, and the tile run the tile's share of both. Each
# must have judged the layout that HANDOFF_SOURCE holds.
HANDOFF_SOURCE     ?= $(BUILD)
HANDOFF_TIMING_RUN ?= $(HANDOFF_SOURCE)/signoff/btr_top
HANDOFF_IR_RUN     ?= $(HANDOFF_TIMING_RUN)
HANDOFF_TILE_RUN   ?= $(HANDOFF_SOURCE)/signoff/btr_tile

HANDOFF_TOP_DEF    := $(HANDOFF_SOURCE)/btr_top/final/btr_top.def
HANDOFF_TOP_FINAL  := $(HANDOFF_SOURCE)/btr_top/final
HANDOFF_TOP_ODB    := $(HANDOFF_SOURCE)/btr_top/flow/results/$(PLATFORM)/btr_top/base/6_final.odb
HANDOFF_TILE_DEF   := $(HANDOFF_SOURCE)/btr_tile/final/btr_tile.def
HANDOFF_TILE_FINAL := $(HANDOFF_SOURCE)/btr_tile/final
HANDOFF_TILE_VIEWS := $(HANDOFF_SOURCE)/btr_tile/views

HANDOFF       := $(BUILD)/handoff
HANDOFF_WORK  := $(BUILD)/handoff_work
HANDOFF_CHECK := $(BUILD)/handoff_check

HANDOFF_MODES   := func tiles_off shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_THREADS ?= 4

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPEN_EXE       ?= openroad
STA_EXE        ?= sta

# Corner names of the kit, the tile views and the sign-off run
handoff_kit_slow         = $(SLOW_LIBS)
handoff_kit_typical      = $(TYP_LIBS)
handoff_kit_fast         = $(FAST_LIBS)
handoff_tile_slow       := slow
handoff_tile_typical    := typ
handoff_tile_fast       := fast
handoff_signoff_slow    := SS
handoff_signoff_typical := TT
handoff_signoff_fast    := FF

# $(call handoff_libs,CORNER): kit first for the units, SRAM last
handoff_libs = $(handoff_kit_$(1)) $(HANDOFF_TILE_VIEWS)/btr_tile_$(handoff_tile_$(1)).lib $(SRAM_LIB)

# $(call handoff_warned,LOG,ALLOWED): prints the warning and error lines of a
# log that ALLOWED does not match, and succeeds only if there are any
handoff_warned = grep -E '^\[(WARNING|ERROR) |^(Warning|Error)( [0-9]+)?:' $(1) | grep -vE '$(or $(2),no warning is allowed)'

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The views take their parasitics and drop from the sign-off runs of the
# layout, which make signoff makes. A run is never started here, since a run
# into a level's own folder would replace its whole run's report. Whether a
# run judged this layout is checked below by its DEF's hash.
$(BUILD)/signoff/%/report.json:
	@echo "handoff: no sign-off report $@; run make signoff, or name other runs with HANDOFF_TIMING_RUN, HANDOFF_IR_RUN and HANDOFF_TILE_RUN"; exit 1

$(HANDOFF_WORK)/runs.sha: $(HANDOFF_TOP_DEF) $(HANDOFF_TILE_DEF) $(HANDOFF_TIMING_RUN)/report.json \
        $(HANDOFF_IR_RUN)/report.json $(HANDOFF_TILE_RUN)/report.json scripts/handoff_manifest.py
	mkdir -p $(@D)
	python3 scripts/handoff_manifest.py runs --stamp $@ \
	    --run $(HANDOFF_TIMING_RUN) build/btr_top/final/btr_top.def $(HANDOFF_TOP_DEF) \
	    --run $(HANDOFF_IR_RUN) build/btr_top/final/btr_top.def $(HANDOFF_TOP_DEF) \
	    --run $(HANDOFF_TILE_RUN) build/btr_tile/final/btr_tile.def $(HANDOFF_TILE_DEF)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The top's final GDS is the stream that the sign-off run reads: the flow's
# merge of the kit cells, the tile stream and the empty SRAM cell, with each
# cell drawn once (flow/top/gds_single.py).
$(HANDOFF)/btr_top.gds: $(HANDOFF_TOP_DEF) $(HANDOFF_TILE_DEF) scripts/handoff_gds.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_TOP_FINAL)/btr_top.gds \
	    --tile $(HANDOFF_TILE_FINAL)/btr_tile.gds --out $@

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
$(HANDOFF)/btr_top.lef: $(HANDOFF_TOP_DEF) flow/handoff/write_abstract.tcl flow/top/bumps.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	TOP_GRID=$(TOP_GRID) VIEW_ODB=$(HANDOFF_TOP_ODB) VIEW_LEF=$@ \
	$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/write_abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }
	grep '^abstract:' $(HANDOFF_WORK)/abstract.log

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The views are written from the sign-off constraints of each mode without
# the port drivers, which the model writer would count into every arc, and
# with the additions of constraints/btr_top_views.sdc.
$(HANDOFF_WORK)/sdc/ports.sdc: constraints/btr_top_ports.sdc
	mkdir -p $(@D)
	{ echo "# generated by handoff.mk from constraints/btr_top_ports.sdc, port drivers left out"; \
	  grep -v '^set_driving_cell' $<; } > $@

$(HANDOFF_WORK)/sdc/%.sdc: constraints/btr_top_%.sdc $(HANDOFF_WORK)/sdc/ports.sdc constraints/btr_top_views.sdc
	{ echo "# generated by handoff.mk from constraints/btr_top_$*.sdc"; \
	  sed 's|^source constraints/btr_top_ports.sdc$$|source $(HANDOFF_WORK)/sdc/ports.sdc|' $<; \
	  echo "source $(ROOT)/constraints/btr_top_views.sdc"; } > $@
	grep -q '^source $(HANDOFF_WORK)/sdc/ports.sdc$$' $@

# $(call timing_view,MODE,CORNER)
define timing_view
$(HANDOFF)/lib/btr_top_$(1)_$(2).lib: $(HANDOFF_WORK)/sdc/$(1).sdc $(HANDOFF_WORK)/runs.sha \
        $(HANDOFF_TILE_VIEWS)/btr_tile.lef flow/handoff/write_timing.tcl
	mkdir -p $$(@D)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$(call handoff_libs,$(2))' VIEW_ODB=$(HANDOFF_TOP_ODB) \
	VIEW_SPEF=$(HANDOFF_TIMING_RUN)/parasitics/$(handoff_signoff_$(2)).spef VIEW_SDC=$(HANDOFF_WORK)/sdc/$(1).sdc \
	VIEW_LAYOUT="btr_top.def sha256 $$$$(sha256sum $(HANDOFF_TOP_DEF) | cut -c1-16)" \
	VIEW_SPEF_NAME="sign-off extraction $(handoff_signoff_$(2)).spef" \
	VIEW_SDC_NAME="constraints/btr_top_$(1).sdc with constraints/btr_top_views.sdc" \
	VIEW_LIB=$$@ $(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -exit -no_init flow/handoff/write_timing.tcl \
	    > $(HANDOFF_WORK)/timing_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/timing_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep '^timing view:' $(HANDOFF_WORK)/timing_$(1)_$(2).log | head -1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
# Both levels are extracted by the sign-off run with one rule set, which the
# kit has for every corner, so each corner's file holds the same parasitics.
# The constraints are those that the run held after reading each mode's SDC,
# in ns and fF, with the units stated on top.
$(HANDOFF)/netlist/btr_top.v: $(HANDOFF_TOP_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_TOP_FINAL)/btr_top.v $@

$(HANDOFF)/netlist/btr_tile.v: $(HANDOFF_TILE_DEF)
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_FINAL)/btr_tile.v $@

$(HANDOFF)/spef/btr_top_%.spef: $(HANDOFF_WORK)/runs.sha
	mkdir -p $(@D)
	cp $(HANDOFF_TIMING_RUN)/parasitics/$(handoff_signoff_$*).spef $@

$(HANDOFF)/spef/btr_tile_%.spef: $(HANDOFF_WORK)/runs.sha
	mkdir -p $(@D)
	cp $(HANDOFF_TILE_RUN)/parasitics/$(handoff_signoff_$*).spef $@

# $(call mode_sdc,MODE,CORNER)
define mode_sdc
$(HANDOFF)/sdc/btr_top_$(1)_$(2).sdc: $(HANDOFF_WORK)/runs.sha
	mkdir -p $$(@D)
	{ echo "# Generated by handoff.mk from the constraints of mode $(1) at corner $(handoff_signoff_$(2)) as the sign-off run held them"; \
	  echo "# ($(HANDOFF_TIMING_RUN)). Times are in ns and loads in fF."; \
	  echo "set_units -time ns -capacitance fF"; \
	  cat $(HANDOFF_TIMING_RUN)/timing/$(1)/$(handoff_signoff_$(2))/effective.sdc; } > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

$(HANDOFF)/upf/btr_top.upf: upf/btr_top.upf
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Pin order and static drop
# ----------------------------------------------------------------------------
# The pin order table is committed. The hand-off fails while it differs from
# the layout's, and handoff-pins writes it again.
$(HANDOFF)/btr_top_pins.rst: $(HANDOFF_TOP_DEF) scripts/pin_order.py doc/pin_order.rst
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(HANDOFF_TOP_DEF) --out $@
	cmp -s $@ doc/pin_order.rst || { echo "doc/pin_order.rst differs from the layout's pins: make handoff-pins"; \
	    rm -f $@; exit 1; }

.PHONY: handoff-pins
handoff-pins: $(HANDOFF_TOP_DEF)
	python3 scripts/pin_order.py --def $(HANDOFF_TOP_DEF) --out doc/pin_order.rst

$(HANDOFF)/btr_top_ir.rst: $(HANDOFF_WORK)/runs.sha scripts/handoff_ir.py checks/ir_per_rail.py
	mkdir -p $(@D)
	python3 scripts/handoff_ir.py --top-report $(HANDOFF_IR_RUN)/report.json \
	    --tile-report $(HANDOFF_TILE_RUN)/report.json --top-def $(HANDOFF_TOP_DEF) \
	    --tile-def $(HANDOFF_TILE_DEF) --out $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF_VIEWS := $(HANDOFF)/btr_top.gds $(HANDOFF)/btr_top.lef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
        $(HANDOFF)/lib/btr_top_$(mode)_$(corner).lib $(HANDOFF)/sdc/btr_top_$(mode)_$(corner).sdc)) \
    $(HANDOFF)/netlist/btr_top.v $(HANDOFF)/netlist/btr_tile.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/btr_top_$(corner).spef $(HANDOFF)/spef/btr_tile_$(corner).spef) \
    $(HANDOFF)/upf/btr_top.upf $(HANDOFF)/btr_top_pins.rst $(HANDOFF)/btr_top_ir.rst

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py manifest --dir $(HANDOFF) --out $@ \
	    --source top-def $(HANDOFF_TOP_DEF) --source tile-def $(HANDOFF_TILE_DEF) \
	    --source timing-run $(HANDOFF_TIMING_RUN)/report.json --source ir-run $(HANDOFF_IR_RUN)/report.json \
	    --source tile-run $(HANDOFF_TILE_RUN)/report.json

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read by the kind of tool that takes it at the chip level, and
# a check fails on any warning or error that its tool prints, but those
# listed with it.
HANDOFF_CHECKS := handoff-check-gds handoff-check-views handoff-check-timing handoff-check-flat \
    handoff-check-upf handoff-check-pins

.PHONY: handoff-check $(HANDOFF_CHECKS)
handoff-check: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_CHECK)/logs; \
	failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	    log=$(HANDOFF_CHECK)/logs/$$check.log; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	    printf '%-22s %s  %s\n' $$check $$result $$log; \
	    grep -E '^ *(handoff-[a-z]+|flat-timing) (PASS|FAIL)|^handoff-[a-z]+: (PASS|FAIL)|unexpected:' $$log | sed 's/^ */    /'; \
	done; \
	exit $$failed

# GDS, by KLayout: hierarchy, tile cells, outline and a label on every pin
handoff-check-gds:
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF)/btr_top.gds \
	    --tile $(HANDOFF_TILE_FINAL)/btr_tile.gds --lef $(HANDOFF)/btr_top.lef

# LEF and Liberty, in a timing session of an empty top that holds the block
handoff-check-views:
	@mkdir -p $(HANDOFF_CHECK)/views; \
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_CHECK)/views/$${mode}_$$corner.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(HANDOFF)/btr_top.lef \
	    CHECK_LIB=$(HANDOFF)/lib/btr_top_$${mode}_$$corner.lib CHECK_HOLDER=flow/handoff/btr_top_holder.v \
	    CHECK_SOURCES=$(TOP_SOURCES) $(OPEN_EXE) -threads $(HANDOFF_THREADS) -no_init -exit \
	        flow/handoff/check_views.tcl > $$log 2>&1 || status=1; \
	    grep '^handoff-views ' $$log || { echo "handoff-views FAIL $$mode $$corner: no result in $$log"; status=1; }; \
	    if $(call handoff_warned,$$log) | sed 's/^/    unexpected: /' | grep .; then status=1; fi; \
	done; done; \
	exit $$status

# Top netlist, SPEF and SDC, timed as the sign-off run timed them. OpenSTA
# passes no clock through a clock gate whose test enable is held high, since
# the falling arc of the gated clock carries a condition on the enable that
# it cannot settle. In shift the registers behind every gate would then go
# unclocked, so the check reads copies of the kit's sequential libraries
# without that condition. The chip's own timing of shift in OpenSTA needs
# the same copies.
HANDOFF_SEQ_LIBS := $(notdir $(foreach lib,$(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))

$(HANDOFF_WORK)/liberty/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/^ *cell \(/ { gate = 0 } \
	     /pin \(GCLK\)/ { gate = 1; falling = 0 } \
	     gate && /timing_type : combinational_fall;/ { falling = 1 } \
	     gate && falling && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { gate = 0; falling = 0; next } \
	     { print }' $< > $@
	test $$(grep -c clock_gating_integrated_cell $<) -eq $$(($$(wc -l < $<) - $$(wc -l < $@)))

# $(call handoff_sta_libs,CORNER)
handoff_sta_libs = $(foreach lib,$(call handoff_libs,$(1)), \
    $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/liberty/$(notdir $(lib)),$(lib)))

handoff-check-timing: $(addprefix $(HANDOFF_WORK)/liberty/,$(HANDOFF_SEQ_LIBS))
	@mkdir -p $(HANDOFF_CHECK)/timing; \
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_CHECK)/timing/$${mode}_$$corner.log; \
	    case $$corner in \
	        slow) libs='$(call handoff_sta_libs,slow)'; code=SS ;; \
	        typical) libs='$(call handoff_sta_libs,typical)'; code=TT ;; \
	        fast) libs='$(call handoff_sta_libs,fast)'; code=FF ;; \
	    esac; \
	    report=$(HANDOFF_TIMING_RUN)/report.json; \
	    setup=$$(python3 scripts/handoff_manifest.py figure --report $$report --key setup_slack_$${mode}_$${code}_ns) \
	        && hold=$$(python3 scripts/handoff_manifest.py figure --report $$report --key hold_slack_$${mode}_$${code}_ns) \
	        || { echo "handoff-timing FAIL $$mode $$corner: no sign-off figures"; status=1; continue; }; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SETUP_NS=$$setup CHECK_HOLD_NS=$$hold CHECK_LIBS="$$libs" \
	    CHECK_NETLIST=$(HANDOFF)/netlist/btr_top.v CHECK_SPEF=$(HANDOFF)/spef/btr_top_$$corner.spef \
	    CHECK_SDC=$(HANDOFF)/sdc/btr_top_$${mode}_$$corner.sdc \
	    $(STA_EXE) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/check_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^timing: |^handoff-timing ' $$log || { echo "handoff-timing FAIL $$mode $$corner: no result in $$log"; status=1; }; \
	    if $(call handoff_warned,$$log) | sed 's/^/    unexpected: /' | grep .; then status=1; fi; \
	done; done; \
	exit $$status

# Both netlists and both SPEF files, timed flat by the project's own check,
# with the port budgets counted from the registers that the hand-off's
# constraints name. The flat run links from Liberty alone, and says so.
handoff-check-flat:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(MAKE) --no-print-directory check-flat-timing FLAT_CORNERS=$$corner \
	        FLAT_TOP_NETLIST=$(HANDOFF)/netlist/btr_top.v FLAT_TILE_NETLIST=$(HANDOFF)/netlist/btr_tile.v \
	        FLAT_TOP_SPEF=$(HANDOFF)/spef/btr_top_$$corner.spef FLAT_TILE_SPEF=$(HANDOFF)/spef/btr_tile_$$corner.spef \
	        FLAT_REFERENCE_SDC_DIR=$(HANDOFF)/sdc \
	        FLAT_SCRATCH=$(HANDOFF_CHECK)/flat || status=1; \
	    for mode in $(HANDOFF_MODES); do \
	        log=$(HANDOFF_CHECK)/flat/$$mode/$$corner/flat_timing.log; \
	        if $(call handoff_warned,$$log,LPN-0068) | sed 's/^/    unexpected: /' | grep .; then status=1; fi; \
	    done; \
	done; \
	exit $$status

# UPF, by the layout tool, on the final netlist. OpenROAD's own UPF reader
# stops at upf_version.
handoff-check-upf:
	@mkdir -p $(HANDOFF_CHECK)/upf; \
	log=$(HANDOFF_CHECK)/upf/upf.log; \
	CHECK_LEFS='$(KIT_TECH_LEF) $(KIT_LEFS) $(KIT_DIR)/lef/fakeram7_256x34.lef $(HANDOFF_TILE_VIEWS)/btr_tile.lef' \
	CHECK_LIBS='$(call handoff_libs,slow)' CHECK_NETLIST=$(HANDOFF)/netlist/btr_top.v CHECK_UPF=$(HANDOFF)/upf/btr_top.upf \
	$(LAYOUT_EXE) -threads $(HANDOFF_THREADS) -no_init -exit flow/handoff/check_upf.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^upf: |^handoff-upf ' $$log || { echo "handoff-upf FAIL: no result in $$log"; status=1; }; \
	if $(call handoff_warned,$$log) | sed 's/^/    unexpected: /' | grep .; then status=1; fi; \
	exit $$status

# Pin order, written again from the DEF and held to the committed table
handoff-check-pins:
	@mkdir -p $(HANDOFF_CHECK)/pins; \
	python3 scripts/pin_order.py --def $(HANDOFF_TOP_DEF) --out $(HANDOFF_CHECK)/pins/pin_order.rst \
	    && cmp $(HANDOFF_CHECK)/pins/pin_order.rst $(HANDOFF)/btr_top_pins.rst \
	    && cmp $(HANDOFF)/btr_top_pins.rst doc/pin_order.rst \
	    && echo "handoff-pins: PASS  the committed table equals the layout's" \
	    || { echo "handoff-pins: FAIL  the table differs from the layout's"; exit 1; }
