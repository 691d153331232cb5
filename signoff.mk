# ============================================================================
# signoff.mk  Sign-off run and the project's own checks
# ============================================================================

-include checks/flat_timing.mk

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECK_TILE_DEF     ?= $(BUILD)/btr_tile/final/btr_tile.def
CHECK_TOP_DEF      ?= $(BUILD)/btr_top/final/btr_top.def
CHECK_TILE_NETLIST ?= $(BUILD)/btr_tile/final/btr_tile.v
CHECK_TOP_NETLIST  ?= $(BUILD)/btr_top/final/btr_top.v
CHECK_TILE_VIEWS   ?= $(BUILD)/btr_tile/views
CHECK_TILE_REPORT  ?= $(BUILD)/signoff/btr_tile/report.json
CHECK_TOP_REPORT   ?= $(BUILD)/signoff/btr_top/report.json

CHECK_BUILD   ?= $(BUILD)/checks
CHECK_THREADS ?= 4
SIGNOFF_JOBS  ?= 4

# Any non-empty value runs every check on its planted miss instead
CHECK_PLANT ?=

plant_flag = $(if $(CHECK_PLANT),--plant)

check_env = CHECK_SCRATCH=$(CHECK_BUILD)/scratch CHECK_THREADS=$(CHECK_THREADS) \
    CHECK_PLANT=$(if $(CHECK_PLANT),1,0) CHECK_TILE_VIEWS=$(CHECK_TILE_VIEWS)
sim_env = SIM_BUILD=$(CHECK_BUILD)/sim SIM_THREADS=$(CHECK_THREADS)

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
# No target names a layout product as a prerequisite, so a check never starts
# a layout stage. A missing input fails the check instead.
.PHONY: checks-clamps checks-slvt checks-utilization checks-clock-slew checks-port-skew checks-ir

checks-clamps:
	python3 checks/clamps_domains.py --def $(CHECK_TOP_DEF) \
	    --tile-lef $(CHECK_TILE_VIEWS)/btr_tile.lef $(plant_flag)

checks-slvt:
	python3 checks/slvt_share.py --tile $(CHECK_TILE_DEF) --top $(CHECK_TOP_DEF) $(plant_flag)

checks-utilization:
	python3 checks/utilization.py --tile $(CHECK_TILE_DEF) --top $(CHECK_TOP_DEF) \
	    --tile-lef $(CHECK_TILE_VIEWS)/btr_tile.lef $(plant_flag)

checks-clock-slew:
	@status=0; \
	$(check_env) CHECK_LEVEL=btr_tile CHECK_DEF=$(CHECK_TILE_DEF) tclsh checks/clock_slew.tcl || status=1; \
	$(check_env) CHECK_LEVEL=btr_top CHECK_DEF=$(CHECK_TOP_DEF) tclsh checks/clock_slew.tcl || status=1; \
	exit $$status

checks-port-skew:
	$(check_env) CHECK_LEVEL=btr_top CHECK_DEF=$(CHECK_TOP_DEF) tclsh checks/port_skew.tcl

checks-ir:
	python3 checks/ir_per_rail.py --tile $(CHECK_TILE_REPORT) --top $(CHECK_TOP_REPORT) $(plant_flag)

# ----------------------------------------------------------------------------
# Simulations of the final netlists
# ----------------------------------------------------------------------------
.PHONY: sim-power-off sim-scan-shift sim-four-state

sim-power-off:
	@status=0; \
	$(sim_env) tests/power_off/run.sh $(if $(CHECK_PLANT),--plant early) \
	    $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) || status=1; \
	$(sim_env) tests/power_off/run.sh --test-mode $(if $(CHECK_PLANT),--plant early) \
	    $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) || status=1; \
	exit $$status

sim-scan-shift:
	@status=0; \
	$(sim_env) tests/scan_shift/run.sh $(plant_flag) $(CHECK_TILE_NETLIST) || status=1; \
	$(sim_env) tests/scan_shift/run.sh $(plant_flag) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) || status=1; \
	exit $$status

sim-four-state:
	@status=0; \
	$(sim_env) tests/four_state/run.sh $(plant_flag) tile $(CHECK_TILE_NETLIST) || status=1; \
	$(sim_env) tests/four_state/run.sh $(plant_flag) top $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs whatever the others gave. Each prints one line here, and
# its whole output stays in the log beside it.
CHECKS := checks-clamps checks-slvt checks-utilization checks-clock-slew checks-port-skew \
    checks-ir sim-power-off sim-scan-shift sim-four-state

.PHONY: checks
checks:
	@mkdir -p $(CHECK_BUILD)/logs; \
	failed=0; \
	for check in $(CHECKS); do \
	    log=$(CHECK_BUILD)/logs/$$check.log; \
	    if $(MAKE) --no-print-directory $$check > $$log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	    passed=$$(grep -cE '^[a-z_-]+: PASS' $$log); \
	    missed=$$(grep -cE '^[a-z_-]+: FAIL' $$log); \
	    printf '%-20s %s  %d passed, %d failed  %s\n' $$check $$result $$passed $$missed $$log; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level's whole run is a stage that stands while the content of its
# inputs and of its report is that of the run that last ended with a verdict.
# A working session can end at any time, so a run is recorded as done only
# after it has printed its verdict, and a run that was cut off starts again.
SIGNOFF_LAYOUT := tile-final tile-views top-final
SIGNOFF_AFTER  := checks check-flat-timing tile-equiv tile-equiv-final top-equiv
SIGNOFF_FAILED := $(CHECK_BUILD)/signoff.failed
SIGNOFF_STAGES := $(BUILD)/signoff_stages

# Inputs of each whole run
SIGNOFF_TILE_INPUTS := \
    $(TILE_DIR)/final/btr_tile.gds $(TILE_DIR)/final/btr_tile.def $(TILE_DIR)/final/btr_tile.v $(TILE_NETLIST) \
    $(sort $(wildcard rtl/common/*.v rtl/common/*.vh rtl/tile/*.v)) \
    tests/bench/btr_tile_tb.sv designs/btr_tile.json \
    signoff/btr_tile.toml signoff/btr_tile.limits.toml $(sort $(wildcard constraints/btr_tile_*.sdc))

SIGNOFF_TOP_INPUTS := \
    $(TOP_DIR)/final/btr_top.gds $(TOP_DIR)/final/btr_top.def $(TOP_DIR)/final/btr_top.v $(TOP_NETLIST) \
    $(TOP_TILE_GDS) $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) $(TILE_VIEWS)/btr_tile_typ.lib \
    $(sort $(wildcard rtl/common/*.v rtl/common/*.vh rtl/tile/*.v rtl/top/*.v)) \
    tests/bench/btr_top_tb.sv $(sort $(wildcard tests/cases/*.hex)) design.json \
    signoff/btr_top.toml signoff/btr_top.limits.toml $(sort $(wildcard flow/top/power_sources*.toml)) \
    $(sort $(wildcard constraints/btr_top_*.sdc))

# The open items count by their keys alone. Their reasons are rewritten with
# every run's figures, and only the keys move a verdict.
signoff_open_keys = =$$(awk '$$1 ~ /:/ { print $$1 }' signoff/pending | sort)

# Content stamps. They are written even under make -n, so that -n shows
# which stages are due, and they change only with the content.
$(SIGNOFF_STAGES)/btr_tile.inputs: $(TILE_DIR)/final/btr_tile.def FORCE
	+@scripts/stamp.sh $@ $(SIGNOFF_TILE_INPUTS) "$(signoff_open_keys)"

# The top's levels check reads the tile's verdict, so the verdict is an input.
$(SIGNOFF_STAGES)/btr_top.inputs: $(SIGNOFF_STAGES)/btr_tile.done $(TOP_DIR)/final/btr_top.def FORCE
	+@scripts/stamp.sh $@ $(SIGNOFF_TOP_INPUTS) "$(signoff_open_keys)" \
	    "=tile $$(sed -n 's/^verdict //p' $(SIGNOFF_STAGES)/btr_tile.done 2>/dev/null)"

# A stage is due unless its record holds the current inputs and report. The
# mark is dated now when it is due and far back when its run stands, so that
# make compares content through the mark's date alone.
$(SIGNOFF_STAGES)/%.due: $(SIGNOFF_STAGES)/%.inputs FORCE
	+@record=$(SIGNOFF_STAGES)/$*.done; \
	inputs="inputs $$(sha256sum < $<)"; \
	report="report $$(cat $(BUILD)/signoff/$*/report.json 2>/dev/null | sha256sum)"; \
	if [ -e $$record ] && grep -qxF "$$inputs" $$record && grep -qxF "$$report" $$record; then \
	    touch -d 2000-01-01 $@; \
	else \
	    touch $@; \
	fi

# $(call whole_run,NAME)
define whole_run
	rm -f $@ $(SIGNOFF_STAGES)/$(1).status
	sha256sum < $(SIGNOFF_STAGES)/$(1).inputs > $(SIGNOFF_STAGES)/$(1).started
	signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STAGES)/$(1).status
	@status=$$(cat $(SIGNOFF_STAGES)/$(1).status); \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/$(1)/report.json 2>/dev/null); \
	case $$status/$$verdict in \
	    [01]/PASS | [01]/OPEN | [01]/FAIL) ;; \
	    *) echo "$(1): the whole run ended without a verdict (exit $$status), so it is due again"; exit 1 ;; \
	esac; \
	{ echo "inputs $$(cat $(SIGNOFF_STAGES)/$(1).started)"; \
	  echo "report $$(sha256sum < $(BUILD)/signoff/$(1)/report.json)"; \
	  echo "status $$status"; \
	  echo "verdict $$verdict"; } > $@.part; \
	mv $@.part $@
endef

$(SIGNOFF_STAGES)/btr_tile.done: $(SIGNOFF_STAGES)/btr_tile.due
	$(call whole_run,btr_tile)

$(SIGNOFF_STAGES)/btr_top.done: $(SIGNOFF_STAGES)/btr_top.due
	$(call whole_run,btr_top)

# Verdict of each level, from the run just made or the one that stands
.PHONY: signoff-tile signoff-top
signoff-tile: $(SIGNOFF_STAGES)/btr_tile.done
signoff-top: $(SIGNOFF_STAGES)/btr_top.done
signoff-tile signoff-top:
	@echo "$(notdir $(basename $<)): SIGNOFF $$(sed -n 's/^verdict //p' $<)," \
	    "whole run ended $$(date -r $< '+%Y-%m-%d %H:%M'), exit $$(sed -n 's/^status //p' $<)"
	@python3 scripts/open_checks.py $(BUILD)/signoff/$(notdir $(basename $<))/report.json \
	    --verdict "$$(sed -n 's/^verdict //p' $<)"

# The two whole runs each take most of the memory, so they run one after
# the other. A failed step leaves a mark and the later steps still run, and
# the target fails at the end. Each step is a recipe line of its own because
# make runs every line that calls make even under -n, and a sign-off run on
# such a line would start and empty its report folder.
.PHONY: signoff
signoff:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-tile || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory signoff-top || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_AFTER) || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi
	@echo "signoff: PASS"
