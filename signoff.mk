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
# The two sign-off runs each take most of the memory, so they run one after
# the other. A failed step leaves a mark and the later steps still run, and
# the target fails at the end. Each step is a recipe line of its own because
# make runs every line that calls make even under -n, and a sign-off run on
# such a line would start and empty its report folder.
SIGNOFF_LAYOUT := tile-final tile-views top-final
SIGNOFF_AFTER  := checks check-flat-timing tile-equiv tile-equiv-final top-equiv
SIGNOFF_FAILED := $(CHECK_BUILD)/signoff.failed

.PHONY: signoff
signoff:
	@mkdir -p $(CHECK_BUILD)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUT) || touch $(SIGNOFF_FAILED)
	signoff run signoff/btr_tile.toml --record -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/btr_top.toml --record -j $(SIGNOFF_JOBS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k $(SIGNOFF_AFTER) || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL, see the lines above"; exit 1; fi
	@echo "signoff: PASS"
