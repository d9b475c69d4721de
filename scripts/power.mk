# ==============================================================================
# power.mk: power breakdown, leakage and VT swap estimate
# ==============================================================================

POWER_SIGNOFF ?= build/signoff/$(GRADE)
POWER_NETLIST ?= $(BUILD_DIR)/9_final.v
POWER_DEF     ?= $(BUILD_DIR)/9_final.def
POWER_RUN     ?=
POWER_THREADS ?= 4
POWER_OUT     := build/power/$(GRADE)
POWER_CASES   := $(POWER_OUT)/cases
POWER_TIMER   := openroad -no_splash -threads $(POWER_THREADS) -exit

# The typical Liberty files differ from the slow ones only in the corner of
# their names.
LIBS_TYPICAL  := $(subst _SS_,_TT_,$(LIBS_SLOW))

# Sign-off's parasitics of a corner and the workload's activity, where its
# folder holds them
power_spef     = $(wildcard $(POWER_SIGNOFF)/parasitics/$(1).spef)
power_activity = $(wildcard $(POWER_SIGNOFF)/activity/activity.tcl)

# power_result NAME LOG: prints the report, and fails when the command did or
# the report has no summary line
power_result = status=$$?; grep -vE '^\[(INFO|WARNING) ' $(2); \
    if [ $$status -ne 0 ] || grep -q '^$(1): FAIL' $(2) || ! grep -q '^$(1): ' $(2); then \
        grep -q '^$(1): FAIL' $(2) || echo "$(1): FAIL no result, exit status $$status, see $(2)"; \
        exit 1; \
    fi

breakdown = python3 scripts/power_breakdown.py --signoff $(1) --netlist $(POWER_NETLIST) \
    --delay-inputs '$(DELAY_INPUTS)' $(if $(POWER_RUN),--run $(POWER_RUN))

# Limits by grade, release 1.3's goals for vcp: standard-cell leakage at TT
# 30 % under release 1.2's 42.93 uW, and at most 1,000 hold buffers and port
# delay cells. Release 1.4 sets neither for vcp_1g25, which reports both,
# and release 1.5 holds vcp_compact to the leakage limit of vcp and reports
# its hold cells.
LEAKAGE_LIMIT_UW.vcp         := 30.05
LEAKAGE_LIMIT_UW.vcp_1g25    :=
LEAKAGE_LIMIT_UW.vcp_compact := 30.05
LEAKAGE_LIMIT_UW             := $(LEAKAGE_LIMIT_UW.$(GRADE))
HOLD_CELL_LIMIT.vcp          := 1000
HOLD_CELL_LIMIT.vcp_1g25     :=
HOLD_CELL_LIMIT.vcp_compact  :=
HOLD_CELL_LIMIT              := $(HOLD_CELL_LIMIT.$(GRADE))
limits = $(if $(LEAKAGE_LIMIT_UW),--max-leakage-uw $(LEAKAGE_LIMIT_UW)) $(if $(HOLD_CELL_LIMIT),--max-hold-cells $(HOLD_CELL_LIMIT))

.PHONY: power-breakdown power-vt-swap power-leakage-ss power-leakage-tt case-power-breakdown case-power-limits \
        case-power-leakage

$(POWER_OUT) $(POWER_CASES):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Breakdown of sign-off's power run
# ------------------------------------------------------------------------------

power-breakdown: scripts/power_breakdown.py | $(POWER_OUT)
	@$(call breakdown,$(POWER_SIGNOFF)) $(limits) > $(POWER_OUT)/breakdown.log 2>&1; \
	    $(call power_result,power_breakdown,$(POWER_OUT)/breakdown.log)

# Bad input: the same run against a hold cell limit of 100 must fail
case-power-limits: scripts/power_breakdown.py | $(POWER_CASES)
	@$(call breakdown,$(POWER_SIGNOFF)) --max-hold-cells 100 > $(POWER_CASES)/hold_limit.log 2>&1; \
	    $(call expect_failure,case-power-limits,$(POWER_CASES)/hold_limit.log,power_breakdown: FAIL [0-9]+ hold cells over 100)

# Bad input: sign-off's power table with one cell leaking 10 uW, beside the
# run's own report, script and activity, against the leakage limit. A grade
# whose leakage is only reported is held to vcp's limit here, so that the
# limit's check still runs.
LEAKY_CASE  := $(POWER_CASES)/leaky_cell
LEAKY_LIMIT := $(or $(LEAKAGE_LIMIT_UW),$(LEAKAGE_LIMIT_UW.vcp))

case-power-leakage: scripts/power_breakdown.py tests/cases/power_leaky_cell.sed | $(POWER_CASES)
	@rm -rf $(LEAKY_CASE)
	@mkdir -p $(LEAKY_CASE)/power
	@sed -f tests/cases/power_leaky_cell.sed $(POWER_SIGNOFF)/power/instances.tsv > $(LEAKY_CASE)/power/instances.tsv
	@if cmp -s $(POWER_SIGNOFF)/power/instances.tsv $(LEAKY_CASE)/power/instances.tsv; then \
	    echo "case-power-leakage: FAIL the bad table equals sign-off's"; exit 1; fi
	@ln -s $(abspath $(POWER_SIGNOFF))/report.json $(abspath $(POWER_SIGNOFF))/activity $(LEAKY_CASE)/
	@ln -s $(abspath $(POWER_SIGNOFF))/power/power.tcl $(LEAKY_CASE)/power/
	@$(call breakdown,$(LEAKY_CASE)) --max-leakage-uw $(LEAKY_LIMIT) > $(LEAKY_CASE).log 2>&1; \
	    $(call expect_failure,case-power-leakage,$(LEAKY_CASE).log,power_breakdown: FAIL standard-cell leakage [0-9.]+ uW over $(LEAKY_LIMIT) uW)

# ------------------------------------------------------------------------------
# Standard-cell leakage at SS and TT
# ------------------------------------------------------------------------------

power-leakage-ss power-leakage-tt: power-leakage-%: $(POWER_DEF) scripts/power_leakage.tcl | $(POWER_OUT)
	@corner=$(if $(filter ss,$*),SS,TT); \
	    POWER_DEF=$(POWER_DEF) POWER_CORNER=$$corner \
	    POWER_LIBS="$(if $(filter ss,$*),$(LIBS_SLOW),$(LIBS_TYPICAL))" \
	    POWER_SPEF=$(call power_spef,$(if $(filter ss,$*),SS,TT)) POWER_ACTIVITY=$(power_activity) \
	    POWER_TABLE=$(POWER_OUT)/leakage_$*.tsv THREADS=$(POWER_THREADS) \
	    $(POWER_TIMER) scripts/power_leakage.tcl > $(POWER_OUT)/leakage_$*.log 2>&1; \
	    $(call power_result,power_leakage,$(POWER_OUT)/leakage_$*.log)

# ------------------------------------------------------------------------------
# LVT and SLVT cells by their slack at SS, and what a swap to RVT saves
# ------------------------------------------------------------------------------

power-vt-swap: $(POWER_DEF) scripts/power_vt_slack.tcl scripts/load_corner.tcl scripts/power_breakdown.py \
               | $(POWER_OUT)
	@CHECK_DEF=$(POWER_DEF) CHECK_SPEF=$(call power_spef,SS) CHECK_CORNER=slow CHECK_SCRATCH=$(POWER_OUT) \
	    SLACK_TABLE=$(POWER_OUT)/vt_slack.tsv $(POWER_TIMER) scripts/power_vt_slack.tcl \
	    > $(POWER_OUT)/vt_slack.log 2>&1; \
	    status=$$?; grep -E '^(power_vt_slack|worst slack)' $(POWER_OUT)/vt_slack.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^power_vt_slack: [0-9]' $(POWER_OUT)/vt_slack.log; then \
	        echo "power_vt_slack: FAIL exit status $$status, see $(POWER_OUT)/vt_slack.log"; exit 1; fi
	@$(call breakdown,$(POWER_SIGNOFF)) --slack $(POWER_OUT)/vt_slack.tsv > $(POWER_OUT)/vt_swap.log 2>&1; \
	    $(call power_result,power_breakdown,$(POWER_OUT)/vt_swap.log)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# Sign-off's report without its clock power figure, beside its own power and
# activity folders
POWER_CASE := $(POWER_CASES)/no_clock_figure

case-power-breakdown: scripts/power_breakdown.py tests/cases/power_no_clock_figure.sed | $(POWER_CASES)
	@rm -rf $(POWER_CASE)
	@mkdir -p $(POWER_CASE)
	@sed -f tests/cases/power_no_clock_figure.sed $(POWER_SIGNOFF)/report.json > $(POWER_CASE)/report.json
	@if cmp -s $(POWER_SIGNOFF)/report.json $(POWER_CASE)/report.json; then \
	    echo "case-power-breakdown: FAIL the bad report equals sign-off's"; exit 1; fi
	@ln -s $(abspath $(POWER_SIGNOFF))/power $(abspath $(POWER_SIGNOFF))/activity $(POWER_CASE)/
	@$(call breakdown,$(POWER_CASE)) > $(POWER_CASE).log 2>&1; \
	    $(call expect_failure,case-power-breakdown,$(POWER_CASE).log,power_breakdown: FAIL report.json has no figure clock_power_mw)
