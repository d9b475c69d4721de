# ==============================================================================
# checks.mk: the project's own checks beside sign-off
# ==============================================================================

# Levels and the design file of each; the checks of a level read its own
# build, limits and clock period
GRADES                  := vcp vcp_1g25 vcp_compact
DESIGN_FILE.vcp         := design.json
DESIGN_FILE.vcp_1g25    := designs/vcp_1g25.json
DESIGN_FILE.vcp_compact := designs/vcp_compact.json
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE '$(GRADE)' is none of the levels $(GRADES))
endif
DESIGN_FILE     := $(DESIGN_FILE.$(GRADE))
CLK_PERIOD_NS   := $(shell python3 -c 'import json; print(next(clock["period_ns"] for clock in \
                       json.load(open("$(DESIGN_FILE)"))["clocks"] if clock["port"] == "clk"))')

CHECKS          := build/checks/$(GRADE)
CASES           := $(CHECKS)/cases
CHECK_DEF       ?= $(BUILD_DIR)/9_final.def
CTS_DEF         ?= $(BUILD_DIR)/6_cts.def
PLACED_DEF      ?= $(BUILD_DIR)/5_place.def
CHECK_SPEF      ?=
CHECK_THREADS   ?= 2
SCAN_CHAIN_FILE ?= $(BUILD_DIR)/scan_chains.txt
SYNTH_NETLIST   ?= $(BUILD_DIR)/1_synth.v
RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

CHECK_TIMER     := openroad -threads $(CHECK_THREADS) -exit
MACRO_MODELS    := models/fakeram7_64x256.sv models/fakeregfile_32x46.sv
CELL_LIBS       := $(filter-out $(foreach macro,$(MACROS),%$(macro).lib),$(LIBS_SLOW))

.PHONY: checks check-skew check-slvt check-stall check-scan check-reset-x check-reset-x-netlist \
        check-clock-slew check-cases case-slvt case-stall case-skew case-scan case-reset-x case-clock-slew \
        case-floorplan check-lanes8 case-skew-goal case-bank-lead case-bank-lead-one case-axi-offset

checks: check-skew check-slvt check-stall check-scan check-reset-x check-reset-x-netlist check-clock-slew \
        check-port-clocks check-power-grid check-lanes8 check-overflow check-routed check-designs

$(CHECKS) $(CASES):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Result of a check
# ------------------------------------------------------------------------------

# check_result NAME LOG: prints the summary and figures, and passes only when
# the command exited 0 and its summary says PASS
check_result = status=$$?; grep -E '^(FIGURE |$(1)( [a-z]+)?: )' $(2); \
    if [ $$status -ne 0 ] || ! grep -qE '^$(1)( [a-z]+)?: PASS' $(2); then \
        grep -qE '^$(1)( [a-z]+)?: FAIL' $(2) || echo "$(1): FAIL no result, exit status $$status, see $(2)"; \
        exit 1; \
    fi

# expect_failure NAME LOG PATTERN: a bad input must fail, with PATTERN in the log
expect_failure = status=$$?; \
    if [ $$status -eq 0 ]; then echo "$(1): FAIL the bad input passed, see $(2)"; exit 1; fi; \
    if grep -qE '$(3)' $(2); then echo "$(1): PASS fails as it must: $$(grep -m1 -E '$(3)' $(2))"; \
    else echo "$(1): FAIL failed without '$(3)', see $(2)"; exit 1; fi

# ------------------------------------------------------------------------------
# Clock skew, SS and FF
# ------------------------------------------------------------------------------

check-skew: check-skew-slow check-skew-fast

# Clock goals of release 1.4: skew (the specification allows 60 ps), every
# axi_clk register within 10 ps of the clk register mean, and the lead of
# every bank on that mean at SS and at FF, whose bounds stand in
# flow/settings.mk. A bank needs 5.6 ps of lead at FF for hold at its
# inputs, which is about 10 ps at SS. At 800 ps setup into the banks leaves
# at most 33.5 ps at SS (57.5 ps at zero lead on the first trial, less the
# ECO's floor of 24 ps), and the skew goal about 35 ps, so 30 ps is the most
# at SS for both grades. The tree aims at 15 ps at SS.
SKEW_GOAL               := 50
AXI_OFFSET_LIMIT        := 10
BANK_LEAD_slow.vcp         := $(BANK_LEAD_SLOW)
BANK_LEAD_fast.vcp         := $(BANK_LEAD_FAST)
BANK_LEAD_slow.vcp_1g25    := $(BANK_LEAD_SLOW)
BANK_LEAD_fast.vcp_1g25    := $(BANK_LEAD_FAST)
BANK_LEAD_slow.vcp_compact := $(BANK_LEAD_SLOW)
BANK_LEAD_fast.vcp_compact := $(BANK_LEAD_FAST)

check-skew-%: $(CHECK_DEF) scripts/clock_skew.tcl scripts/load_corner.tcl | $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$* CHECK_SCRATCH=$(CHECKS)/skew \
	    SKEW_LIMIT=$(SKEW_GOAL) BANK_LEAD_RANGE="$(BANK_LEAD_$*.$(GRADE))" AXI_OFFSET_LIMIT=$(AXI_OFFSET_LIMIT) \
	    $(CHECK_TIMER) scripts/clock_skew.tcl > $(CHECKS)/clock_skew_$*.log 2>&1; \
	    $(call check_result,clock_skew,$(CHECKS)/clock_skew_$*.log)

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-slvt: $(CHECK_DEF) scripts/slvt_share.py | $(CHECKS)
	@python3 scripts/slvt_share.py $(CHECK_DEF) > $(CHECKS)/slvt_share.log 2>&1; \
	    $(call check_result,slvt_share,$(CHECKS)/slvt_share.log)

# ------------------------------------------------------------------------------
# Stall and broadcast nets, SS and FF
# ------------------------------------------------------------------------------

check-stall: check-stall-slow check-stall-fast

check-stall-%: $(CHECK_DEF) scripts/stall_broadcast.tcl scripts/load_corner.tcl | $(CHECKS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$* CHECK_SCRATCH=$(CHECKS)/stall \
	    $(CHECK_TIMER) scripts/stall_broadcast.tcl > $(CHECKS)/stall_broadcast_$*.log 2>&1; \
	    $(call check_result,stall_broadcast,$(CHECKS)/stall_broadcast_$*.log)

# ------------------------------------------------------------------------------
# Slack by path group, both modes, SS and FF
# ------------------------------------------------------------------------------

# A report, not a check: every endpoint's worst path on the hand-off
# parasitics, with views across the groups, the bank lead and the worst
# path classes. SIGNOFF_TIMING names a sign-off run's timing folder to set
# beside it. make views must have run.
TIMING_GROUPS   := $(CHECKS)/timing_groups
TIMING_RUNS     := func-slow func-fast shift-slow shift-fast
TIMING_THREADS  ?= 4
SIGNOFF_TIMING  ?=

.PHONY: timing-groups

timing-groups: $(addprefix timing-groups-,$(TIMING_RUNS)) scripts/timing_groups.py
	@python3 scripts/timing_groups.py $(TIMING_GROUPS) $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) \
	    > $(TIMING_GROUPS)/tables.log 2>&1; \
	    $(call check_result,timing_groups,$(TIMING_GROUPS)/tables.log)

timing-groups-%: $(CHECK_DEF) scripts/timing_groups.tcl scripts/load_corner.tcl | $(CHECKS)
	@mkdir -p $(TIMING_GROUPS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(call port_clock_spef,$*) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	    CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_SCRATCH=$(TIMING_GROUPS) THREADS=$(TIMING_THREADS) \
	    SDC_FUNC=$(if $(filter shift-%,$*),$(SDC_SHIFT),$(SDC_FUNC)) \
	    $(call run_layout,scripts/timing_groups.tcl,$(TIMING_GROUPS)/$*.log); \
	    status=$$?; grep -E '^timing_groups ' $(TIMING_GROUPS)/$*.log; \
	    [ $$status -eq 0 ] && grep -q '^timing_groups .*: done' $(TIMING_GROUPS)/$*.log || \
	    { echo "timing_groups $*: FAIL see $(TIMING_GROUPS)/$*.log"; exit 1; }

# Threshold voltage trials on the final layout, in the timer alone, each
# step with its slack by group
TIMING_WHATIF   := $(CHECKS)/timing_whatif
WHATIF_STEPS    := layout lvt slvt slvt_floor

.PHONY: timing-whatif

timing-whatif: $(BUILD_DIR)/9_final.odb scripts/timing_whatif.tcl scripts/timing_groups.py | $(CHECKS)
	@mkdir -p $(TIMING_WHATIF)
	@WHATIF_DB=$(BUILD_DIR)/9_final.odb WHATIF_SPEF=$(call port_clock_spef,func-slow) WHATIF_SCRATCH=$(TIMING_WHATIF) \
	    THREADS=$(TIMING_THREADS) $(call run_layout,scripts/timing_whatif.tcl,$(TIMING_WHATIF)/whatif.log); \
	    status=$$?; grep -E '^whatif ' $(TIMING_WHATIF)/whatif.log; \
	    [ $$status -eq 0 ] && grep -q '^timing_whatif: done' $(TIMING_WHATIF)/whatif.log || \
	    { echo "timing_whatif: FAIL see $(TIMING_WHATIF)/whatif.log"; exit 1; }
	@for step in $(WHATIF_STEPS); do \
	    python3 scripts/timing_groups.py $(TIMING_WHATIF)/$$step --runs 1 > $(TIMING_WHATIF)/$$step/tables.log 2>&1 || \
	    { echo "timing_whatif: FAIL no table of $$step"; exit 1; }; done

# ------------------------------------------------------------------------------
# Clock arrival for the cluster and scan_en settling, SS and FF
# ------------------------------------------------------------------------------

PORT_CLOCKS      := $(CHECKS)/port_clocks
PORT_CLOCK_RUNS  := func-slow func-fast shift-slow shift-fast
PORT_CLOCK_LOGS  := $(foreach run,$(PORT_CLOCK_RUNS),$(PORT_CLOCKS)/$(run).log)

.PHONY: check-port-clocks integration-figures case-port-clocks case-scan-enable

check-port-clocks: $(addprefix port-clocks-,$(PORT_CLOCK_RUNS)) scripts/port_clocks_table.py
	@python3 scripts/port_clocks_table.py $(PORT_CLOCK_LOGS) --output $(PORT_CLOCKS)/tables.rst \
	    > $(PORT_CLOCKS)/tables.log 2>&1; \
	    $(call check_result,port_clocks,$(PORT_CLOCKS)/tables.log)

# The parasitics are those of the hand-off views of each corner, which the
# cluster times with. The extraction of load_corner.tcl has no via
# resistance, and its clock arrivals came out up to 8 ps earlier than
# sign-off's on the r24 layout. make views must have run.
port_clock_spef = $(if $(CHECK_SPEF),$(CHECK_SPEF),$(BUILD_DIR)/views/vcp_$(if $(filter %-slow,$(1)),ss,ff).spef)

port-clocks-%: $(CHECK_DEF) scripts/port_clocks.tcl scripts/load_corner.tcl | $(CHECKS)
	@mkdir -p $(PORT_CLOCKS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(call port_clock_spef,$*) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	    CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_SCRATCH=$(PORT_CLOCKS) \
	    $(CHECK_TIMER) scripts/port_clocks.tcl > $(PORT_CLOCKS)/$*.log 2>&1; \
	    $(call check_result,$(if $(filter func-%,$*),port_clocks,scan_enable),$(PORT_CLOCKS)/$*.log)

# The tables of the integration notes, named after the run whose final layout
# was checked: make integration-figures FIGURES_RUN=rNN
integration-figures: check-port-clocks
	@[ -n "$(FIGURES_RUN)" ] || { echo "integration-figures: FAIL name the run in FIGURES_RUN"; exit 1; }
	@python3 scripts/port_clocks_table.py $(PORT_CLOCK_LOGS) --run $(FIGURES_RUN) --grade $(GRADE) --doc doc/integration.rst \
	    > $(PORT_CLOCKS)/doc.log 2>&1; \
	    $(call check_result,port_clocks,$(PORT_CLOCKS)/doc.log)

# Bad input: the placed layout has no clock tree, so there is no reference
case-port-clocks: $(PLACED_DEF) | $(CASES)
	@CHECK_DEF=$(PLACED_DEF) CHECK_MODE=func CHECK_CORNER=slow CHECK_SCRATCH=$(CASES) \
	    $(CHECK_TIMER) scripts/port_clocks.tcl > $(CASES)/port_clocks_placed.log 2>&1; \
	    $(call expect_failure,case-port-clocks,$(CASES)/port_clocks_placed.log,port_clocks slow: FAIL no clock tree)

# Bad input: a 500 MHz shift clock, whose half period is shorter than the
# settling of scan_en at SS
case-scan-enable: $(CHECK_DEF) scripts/port_clocks.tcl tests/cases/scan_en_fast_shift.sdc | $(CASES)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(call port_clock_spef,shift-slow) CHECK_MODE=shift CHECK_CORNER=slow \
	    SDC_SHIFT=tests/cases/scan_en_fast_shift.sdc CHECK_SCRATCH=$(CASES) \
	    $(CHECK_TIMER) scripts/port_clocks.tcl > $(CASES)/scan_en_fast_shift.log 2>&1; \
	    $(call expect_failure,case-scan-enable,$(CASES)/scan_en_fast_shift.log,scan_enable slow: FAIL .*settling [0-9.]+ ps over the limit of 1000.0 ps)

# ------------------------------------------------------------------------------
# Power grid after its stage
# ------------------------------------------------------------------------------

GRID_DB         ?= $(BUILD_DIR)/3_pdn.odb
GRID_LOG        ?= $(BUILD_DIR)/logs/3_pdn.log
GRID_VIA_REPORT ?= $(BUILD_DIR)/reports/pdn_failed_vias.rpt
GRID_CASES      := $(CASES)/power_grid

.PHONY: check-power-grid case-power-grid-vias case-power-grid-reach case-power-grid-stage

check-power-grid: $(GRID_DB) scripts/check_power_grid.tcl | $(CHECKS)
	@GRID_DB=$(GRID_DB) GRID_LOG=$(GRID_LOG) GRID_VIA_REPORT=$(GRID_VIA_REPORT) \
	    $(call run_layout,scripts/check_power_grid.tcl,$(CHECKS)/power_grid.log); \
	    $(call check_result,power_grid,$(CHECKS)/power_grid.log)

# Bad input: the grid stage's log cut before its last line, as a stage that
# stopped inside the grid generator leaves it, with no failed-via report
case-power-grid-stage: $(GRID_DB) scripts/check_power_grid.tcl | $(CASES)
	@rm -rf $(GRID_CASES)/stage
	@mkdir -p $(GRID_CASES)/stage
	@sed '/^pdn: done, /,$$d' $(GRID_LOG) > $(GRID_CASES)/stage/3_pdn.log
	@if cmp -s $(GRID_LOG) $(GRID_CASES)/stage/3_pdn.log; then \
	    echo "case-power-grid-stage: FAIL the cut log equals $(GRID_LOG)"; exit 1; fi
	@GRID_DB=$(GRID_DB) GRID_LOG=$(GRID_CASES)/stage/3_pdn.log GRID_VIA_REPORT=$(GRID_VIA_REPORT) \
	    $(call run_layout,scripts/check_power_grid.tcl,$(GRID_CASES)/stage/power_grid.log); \
	    $(call expect_failure,case-power-grid-stage,$(GRID_CASES)/stage/power_grid.log,power_grid: FAIL .*unknown failed vias.*the grid stage did not run to its end)

# Bad input: the grid built with the south queue macro under a core M5 strap
# and its top edge 0.072 um under a VSS rail, where the grid generator rips
# up the rail's via to that strap. Both nets stay connected. The move (um
# east and north) follows the bank arrangement, which places the straps: in
# the tall one no strap passes over the macro where it stands.
QUEUE_RAIL_SHIFT.strip := 0 4.32
QUEUE_RAIL_SHIFT.tall  := -2.28 0.204

case-power-grid-vias: $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl scripts/check_power_grid.tcl \
                      tests/cases/power_grid_queue_under_rail.tcl | $(CASES)
	@rm -rf $(GRID_CASES)/rail
	@mkdir -p $(GRID_CASES)/rail
	@CASE_FLOORPLAN=$(BUILD_DIR)/2_floorplan.odb CASE_OUT=$(GRID_CASES)/rail/2_floorplan.odb \
	    CASE_SHIFT="$(QUEUE_RAIL_SHIFT.$(FLOORPLAN))" \
	    $(call run_layout,tests/cases/power_grid_queue_under_rail.tcl,$(GRID_CASES)/rail/floorplan.log) && \
	    BUILD_DIR=$(GRID_CASES)/rail $(call run_layout,flow/pdn.tcl,$(GRID_CASES)/rail/pdn.log) || \
	    { echo "case-power-grid-vias: FAIL the bad grid was not built, see $(GRID_CASES)/rail"; exit 1; }
	@GRID_DB=$(GRID_CASES)/rail/3_pdn.odb GRID_LOG=$(GRID_CASES)/rail/pdn.log \
	    GRID_VIA_REPORT=$(GRID_CASES)/rail/reports/pdn_failed_vias.rpt \
	    $(call run_layout,scripts/check_power_grid.tcl,$(GRID_CASES)/rail/power_grid.log); \
	    $(call expect_failure,case-power-grid-vias,$(GRID_CASES)/rail/power_grid.log,power_grid: FAIL VDD connected, VSS connected, 1 failed vias, 20 of 20 .*Ripup - core - M2 -> M5)

# Bad input: the grid with every VSS via from M5 up over the south queue
# macro removed, as a macro grid without that supply's connection would be.
# Its pins keep their vias to M5, so the macro rule must find the cut.
case-power-grid-reach: $(GRID_DB) scripts/check_power_grid.tcl tests/cases/power_grid_macro_supply_cut.tcl | $(CASES)
	@rm -rf $(GRID_CASES)/cut
	@mkdir -p $(GRID_CASES)/cut
	@CASE_GRID=$(GRID_DB) CASE_OUT=$(GRID_CASES)/cut/3_pdn.odb \
	    $(call run_layout,tests/cases/power_grid_macro_supply_cut.tcl,$(GRID_CASES)/cut/cut.log) || \
	    { echo "case-power-grid-reach: FAIL the bad grid was not written, see $(GRID_CASES)/cut"; exit 1; }
	@GRID_DB=$(GRID_CASES)/cut/3_pdn.odb GRID_LOG=$(GRID_LOG) GRID_VIA_REPORT=$(GRID_VIA_REPORT) \
	    $(call run_layout,scripts/check_power_grid.tcl,$(GRID_CASES)/cut/power_grid.log); \
	    $(call expect_failure,case-power-grid-reach,$(GRID_CASES)/cut/power_grid.log,power_grid: FAIL VDD connected, VSS not connected, 0 failed vias, 19 of 20 .*g_queue..1...u_queue.u_body.u_macro VSS: 11 of 11 pin shapes reach no M9 strap)

# ------------------------------------------------------------------------------
# Clock network slew, SS and FF, both modes
# ------------------------------------------------------------------------------

check-clock-slew: check-clock-slew-slow-func check-clock-slew-slow-shift \
                  check-clock-slew-fast-func check-clock-slew-fast-shift

# check-clock-slew-CORNER-MODE
check-clock-slew-%: $(CHECK_DEF) scripts/clock_slew.tcl scripts/load_corner.tcl | $(CHECKS)
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	    CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    SDC_FUNC=$(if $(filter %-shift,$*),$(SDC_SHIFT),$(SDC_FUNC)) CHECK_SCRATCH=$(CHECKS)/clock_slew/$$mode \
	    $(CHECK_TIMER) scripts/clock_slew.tcl > $(CHECKS)/clock_slew_$*.log 2>&1; \
	    $(call check_result,clock_slew,$(CHECKS)/clock_slew_$*.log)

# ------------------------------------------------------------------------------
# Cell models from Liberty
# ------------------------------------------------------------------------------

# The kit's Verilog models hold sequential tables that Verilator can't read.
# Liberty gives every cell but the clock gate, whose model is models/.
$(CHECKS)/cells.v: $(CELL_LIBS) | $(CHECKS)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	    > $(CHECKS)/cells.log 2>&1
	mv $@.new $@

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN := $(CHECKS)/scan

# The netlist is written on every run but replaced only when it differs, so
# the simulator is rebuilt only for a changed layout.
$(SCAN)/vcp.v: $(CHECK_DEF) scripts/write_netlist.tcl FORCE | $(CHECKS)
	@mkdir -p $(SCAN)
	@NETLIST_DEF=$(CHECK_DEF) NETLIST_FILE=$@.new $(CHECK_TIMER) scripts/write_netlist.tcl > $(SCAN)/netlist.log 2>&1 \
	    || { echo "write_netlist: FAIL see $(SCAN)/netlist.log"; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SCAN)/chains.txt: $(SCAN)/vcp.v $(SCAN_CHAIN_FILE) scripts/scan_chains.py
	@python3 scripts/scan_chains.py $(SCAN)/vcp.v $(SCAN_CHAIN_FILE) $@ > $(SCAN)/chains.log 2>&1; \
	    $(call check_result,scan_chains,$(SCAN)/chains.log)

# The ECO gives a clock gate under the setup floor its SLVT variant, so the
# final netlist may hold either.
GATE_MODELS := models/ICGx1_ASAP7_75t_L.sv models/ICGx1_ASAP7_75t_SL.sv

$(SCAN)/obj/vcp_scan_tb: $(SCAN)/vcp.v $(CHECKS)/cells.v tb/vcp_scan_tb.sv $(GATE_MODELS) $(MACRO_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(CHECK_THREADS) \
	    --x-initial unique --x-assign unique --top-module vcp_scan_tb -Mdir $(SCAN)/obj -o vcp_scan_tb \
	    $(SCAN)/vcp.v $(CHECKS)/cells.v $(GATE_MODELS) $(MACRO_MODELS) tb/vcp_scan_tb.sv \
	    > $(SCAN)/build.log 2>&1 || { tail -20 $(SCAN)/build.log; exit 1; }

check-scan: $(SCAN)/obj/vcp_scan_tb $(SCAN)/chains.txt
	@grep -E '^scan_chains: ' $(SCAN)/chains.log
	@$(SCAN)/obj/vcp_scan_tb +chains=$(SCAN)/chains.txt +verilator+rand+reset+2 > $(SCAN)/shift.log 2>&1; \
	    $(call check_result,scan_shift,$(SCAN)/shift.log)

FORCE:

# ------------------------------------------------------------------------------
# No unknown control output after reset, four states
# ------------------------------------------------------------------------------

RESET_X := $(CHECKS)/reset_x

check-reset-x: $(RTL_FILES) tb/vcp_reset_x_tb.sv | $(CHECKS)
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(RTL_FILES) models/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) tb/vcp_reset_x_tb.sv > $(RESET_X)/rtl.f
	@$(call run_sim4,$(RESET_X)/rtl.f,vcp_reset_x_tb,$(RESET_X)/rtl.log,+view=rtl); \
	    $(call check_result,reset_x,$(RESET_X)/rtl.log)

check-reset-x-netlist: $(SYNTH_NETLIST) $(CHECKS)/cells.v tb/vcp_reset_x_tb.sv | $(CHECKS)
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(SYNTH_NETLIST) $(CHECKS)/cells.v models/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) \
	    tb/vcp_reset_x_tb.sv > $(RESET_X)/netlist.f
	@$(call run_sim4,$(RESET_X)/netlist.f,vcp_reset_x_tb,$(RESET_X)/netlist.log,+view=netlist); \
	    $(call check_result,reset_x,$(RESET_X)/netlist.log)

# ------------------------------------------------------------------------------
# Global-route overflow of the route stage
# ------------------------------------------------------------------------------

# Release 1.3 must stay below 1,521 tracks (release 1.1: 1,883)
OVERFLOW_LIMIT := 1521
ROUTE_LOG      ?= $(BUILD_DIR)/logs/7_route.log

check-overflow: $(ROUTE_LOG) scripts/route_overflow.py | $(CHECKS)
	@python3 scripts/route_overflow.py $(ROUTE_LOG) $(OVERFLOW_LIMIT) > $(CHECKS)/route_overflow.log 2>&1; \
	    $(call check_result,route_overflow,$(CHECKS)/route_overflow.log)

case-overflow: $(ROUTE_LOG) scripts/route_overflow.py tests/cases/route_overflow_over.sed | $(CASES)
	@sed -f tests/cases/route_overflow_over.sed $(ROUTE_LOG) > $(CASES)/route_overflow_over.log
	@python3 scripts/route_overflow.py $(CASES)/route_overflow_over.log $(OVERFLOW_LIMIT) > $(CASES)/route_overflow.log 2>&1; \
	    $(call expect_failure,case-overflow,$(CASES)/route_overflow.log,route_overflow: FAIL 1600 tracks)

# ------------------------------------------------------------------------------
# Macros, routed nets and slack of the final layout
# ------------------------------------------------------------------------------

# Slack is the finish stage's own, on its extracted wires, and a negative
# figure passes only where signoff/pending lists the level's slack.
FINISH_LOG ?= $(BUILD_DIR)/logs/9_finish.log
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: check-routed case-routed

check-routed: $(CHECK_DEF) $(FINISH_LOG) scripts/check_routed.py | $(CHECKS)
	@python3 scripts/check_routed.py $(CHECK_DEF) $(FINISH_LOG) --lef $(MACRO_LEFS) --level $(GRADE) \
	    > $(CHECKS)/routed.log 2>&1; \
	    $(call check_result,routed,$(CHECKS)/routed.log)

# Bad input: the final layout with bank 1 moved out of the outline and one
# net without its wires, and the finish log with negative setup slack at SS.
# Each damage must show in its own item.
ROUTED_CASE := $(CASES)/routed
ROUTED_CASE_MESSAGES := \
    'routed macros: FAIL .*u_regfile.g_bank..1...u_bank.u_macro leaves the outline' \
    'routed nets: FAIL 1 of [0-9]+ nets of two pins or more unrouted, first _000002_' \
    'routed slack: FAIL negative and not in signoff/pending: slow setup -3.2 ps'

case-routed: $(CHECK_DEF) $(FINISH_LOG) scripts/check_routed.py tests/cases/routed_damaged.sed \
             tests/cases/routed_slack_negative.sed | $(CASES)
	@mkdir -p $(ROUTED_CASE)
	@sed -f tests/cases/routed_damaged.sed $(CHECK_DEF) > $(ROUTED_CASE)/9_final.def
	@sed -f tests/cases/routed_slack_negative.sed $(FINISH_LOG) > $(ROUTED_CASE)/9_finish.log
	@if cmp -s $(CHECK_DEF) $(ROUTED_CASE)/9_final.def || cmp -s $(FINISH_LOG) $(ROUTED_CASE)/9_finish.log; then \
	    echo "case-routed: FAIL a bad input equals the final one"; exit 1; fi
	@python3 scripts/check_routed.py $(ROUTED_CASE)/9_final.def $(ROUTED_CASE)/9_finish.log --lef $(MACRO_LEFS) \
	    --level $(GRADE) > $(ROUTED_CASE)/routed.log 2>&1; \
	    status=$$?; \
	    for message in $(ROUTED_CASE_MESSAGES); do \
	        grep -qE "$$message" $(ROUTED_CASE)/routed.log || \
	            { echo "case-routed: FAIL no '$$message' in $(ROUTED_CASE)/routed.log"; exit 1; }; \
	    done; \
	    (exit $$status); \
	    $(call expect_failure,case-routed,$(ROUTED_CASE)/routed.log,^routed: FAIL 3 of 3 items)

# ------------------------------------------------------------------------------
# Both grades: LEF footprint and design files
# ------------------------------------------------------------------------------

# The cluster places either grade in one floorplan, so the two abstracts
# must agree in outline, origin, every pin and the obstructions of every
# access window. The compact level has its own outline and keeps the pin
# names, directions, sides and order of vcp.
GRADE_CHECKS   := build/checks/grades
FOOTPRINT_LEFS ?= build/vcp/views/vcp.lef build/vcp_1g25/views/vcp.lef
COMPACT_LEFS   ?= build/vcp/views/vcp.lef build/vcp_compact/views/vcp.lef
DESIGN_FILES   := $(foreach level,$(GRADES),$(DESIGN_FILE.$(level)))

compare_footprints = python3 scripts/compare_footprints.py --tech $(TECH_LEF)

.PHONY: compare-footprints case-footprints case-footprints-window compare-pin-order case-pin-order \
        case-views-window check-designs case-designs

$(GRADE_CHECKS):
	mkdir -p $@

compare-footprints: scripts/compare_footprints.py | $(GRADE_CHECKS)
	@$(compare_footprints) $(FOOTPRINT_LEFS) > $(GRADE_CHECKS)/footprints.log 2>&1; \
	    $(call check_result,compare_footprints,$(GRADE_CHECKS)/footprints.log)

compare-pin-order: scripts/compare_footprints.py | $(GRADE_CHECKS)
	@$(compare_footprints) --names-sides-order $(COMPACT_LEFS) > $(GRADE_CHECKS)/pin_order.log 2>&1; \
	    $(call check_result,compare_footprints,$(GRADE_CHECKS)/pin_order.log)

# bad_abstract CASE SED: this grade's abstract through the sed script, into
# $(GRADE_CHECKS)/$(GRADE)_SED.lef
bad_abstract = sed -f tests/cases/$(2).sed $(BUILD_DIR)/views/vcp.lef > $(GRADE_CHECKS)/$(GRADE)_$(2).lef || \
    { echo "$(1): FAIL cannot read $(BUILD_DIR)/views/vcp.lef"; exit 1; }; \
    if cmp -s $(BUILD_DIR)/views/vcp.lef $(GRADE_CHECKS)/$(GRADE)_$(2).lef; then \
        echo "$(1): FAIL the bad abstract equals $(BUILD_DIR)/views/vcp.lef"; exit 1; fi

# The bad abstracts that move pins edit the coordinates of the level's
# outline, so the compact level has its own.
PIN_CASE_OUTLINE  := $(if $(filter vcp_compact,$(GRADE)),_compact)
PIN_MOVED         := lef_pin_moved$(PIN_CASE_OUTLINE)
PIN_ORDER_CHANGED := lef_pin_order_changed$(PIN_CASE_OUTLINE)

# Bad input: this grade's abstract with one pin moved along its edge
case-footprints: scripts/compare_footprints.py tests/cases/$(PIN_MOVED).sed | $(GRADE_CHECKS)
	@$(call bad_abstract,case-footprints,$(PIN_MOVED))
	@$(compare_footprints) $(BUILD_DIR)/views/vcp.lef $(GRADE_CHECKS)/$(GRADE)_$(PIN_MOVED).lef \
	    > $(GRADE_CHECKS)/$(GRADE)_$(PIN_MOVED).log 2>&1; \
	    $(call expect_failure,case-footprints,$(GRADE_CHECKS)/$(GRADE)_$(PIN_MOVED).log,compare_footprints: FAIL .*: 1 of [0-9]+ pins differ \(axi_araddr\[0\]\))

# Bad input: this grade's abstract with the obstruction beside one pin's
# lane narrowed
case-footprints-window: scripts/compare_footprints.py tests/cases/lef_window_opened.sed | $(GRADE_CHECKS)
	@$(call bad_abstract,case-footprints-window,lef_window_opened)
	@$(compare_footprints) $(BUILD_DIR)/views/vcp.lef $(GRADE_CHECKS)/$(GRADE)_lef_window_opened.lef \
	    > $(GRADE_CHECKS)/$(GRADE)_lef_window_opened.log 2>&1; \
	    $(call expect_failure,case-footprints-window,$(GRADE_CHECKS)/$(GRADE)_lef_window_opened.log,compare_footprints: FAIL .*: obstructions differ in 1 of [0-9]+ access windows \(ld_ready\[7\]\))

# Bad input: this grade's abstract with two pins swapped along the south
# edge and one moved from the east edge to the west
case-pin-order: scripts/compare_footprints.py tests/cases/$(PIN_ORDER_CHANGED).sed | $(GRADE_CHECKS)
	@$(call bad_abstract,case-pin-order,$(PIN_ORDER_CHANGED))
	@$(compare_footprints) --names-sides-order $(BUILD_DIR)/views/vcp.lef \
	    $(GRADE_CHECKS)/$(GRADE)_$(PIN_ORDER_CHANGED).lef > $(GRADE_CHECKS)/$(GRADE)_$(PIN_ORDER_CHANGED).log 2>&1; \
	    $(call expect_failure,case-pin-order,$(GRADE_CHECKS)/$(GRADE)_$(PIN_ORDER_CHANGED).log,compare_footprints order: FAIL .*: 1 of [0-9]+ pins on another side \(scan_out\[0\]\); order differs on the south side from ld_ready\[7\])

# Bad input: this grade's final layout with a VSS shape in the lane of one
# pin and one too wide under a window obstruction, which the views must
# refuse to write
VIEWS_CASE := $(CASES)/views_window_metal

case-views-window: $(BUILD_DIR)/9_final.gds flow/views.tcl tests/cases/views_window_metal.tcl | $(CASES)
	@mkdir -p $(VIEWS_CASE)
	@CASE_DB=$(BUILD_DIR)/9_final.odb CASE_OUT=$(VIEWS_CASE)/9_final.odb \
	    $(call run_layout,tests/cases/views_window_metal.tcl,$(VIEWS_CASE)/case_db.log) || \
	    { echo "case-views-window: FAIL the bad layout was not written, see $(VIEWS_CASE)/case_db.log"; exit 1; }
	@BUILD_DIR=$(VIEWS_CASE) VIEWS_DIR=$(VIEWS_CASE)/views THREADS=$(VIEWS_THREADS) \
	    $(call run_layout,flow/views.tcl,$(VIEWS_CASE)/views.log); \
	    $(call expect_failure,case-views-window,$(VIEWS_CASE)/views.log,views: 2 block shapes in the access windows .*VSS M7 39.424 0.09 39.456 0.13 in the lane of pin ld_ready.7.*VSS M5 39.216 0.1 39.264 0.17 wider)

# The levels share RTL, bench and flow, and differ at most in their clock
# periods: each design file against that of vcp
check-designs: scripts/compare_designs.py $(DESIGN_FILES) $(SDC_FUNC) | $(GRADE_CHECKS)
	@status=0; rm -f $(GRADE_CHECKS)/designs.log; \
	    $(foreach level,$(filter-out vcp,$(GRADES)), \
	        python3 scripts/compare_designs.py $(DESIGN_FILE.vcp) $(DESIGN_FILE.$(level)) --grades vcp $(level) \
	            --sdc $(SDC_FUNC) >> $(GRADE_CHECKS)/designs.log 2>&1 || status=1;) \
	    (exit $$status); \
	    $(call check_result,compare_designs,$(GRADE_CHECKS)/designs.log)

# Bad input: the 1.25 GHz design file with another seed for one bench run
case-designs: scripts/compare_designs.py tests/cases/design_grade_bench_changed.sed | $(GRADE_CHECKS)
	@sed -f tests/cases/design_grade_bench_changed.sed $(word 2,$(DESIGN_FILES)) > $(GRADE_CHECKS)/design_bench_changed.json
	@if cmp -s $(word 2,$(DESIGN_FILES)) $(GRADE_CHECKS)/design_bench_changed.json; then \
	    echo "case-designs: FAIL the bad design file equals $(word 2,$(DESIGN_FILES))"; exit 1; fi
	@python3 scripts/compare_designs.py $(word 1,$(DESIGN_FILES)) $(GRADE_CHECKS)/design_bench_changed.json \
	    --sdc $(SDC_FUNC) > $(GRADE_CHECKS)/design_bench_changed.log 2>&1; \
	    $(call expect_failure,case-designs,$(GRADE_CHECKS)/design_bench_changed.log,compare_designs: FAIL .*bench.plusargs.1. is "\+test=arith \+seed=2" against "\+test=arith \+seed=3")

# ------------------------------------------------------------------------------
# Short run of the 8-lane build
# ------------------------------------------------------------------------------

LANES8       := $(CHECKS)/lanes8
LANES8_RUNS  := +test=arith+seed=2 +test=banks+seed=3 +test=stall+seed=7
LANES8_FILES  = $(shell python3 -c 'import json; design = json.load(open("$(DESIGN_FILE)")); \
                    print(" ".join(design["files"] + ["models/ICGx1_ASAP7_75t_L.sv"] + design["bench"]["files"]))')

# build_lanes8 DIR FILES
build_lanes8 = mkdir -p $(1) && \
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 +define+VCP_LANES=8 \
        --top-module vcp_tb -Mdir $(1)/obj -o vcp_tb $(2) > $(1)/build.log 2>&1 || \
    { tail -20 $(1)/build.log; exit 1; }

# run_lanes8 DIR RUNS: a verdict line for each run, at the level's clk period
run_lanes8 = status=0; for run in $(2); do \
        log=$(1)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
        $(1)/obj/vcp_tb $$(echo $$run | sed 's/+/ +/g') +period_ns=$(CLK_PERIOD_NS) > $$log 2>&1; \
        if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
            echo "lanes8 $$run: PASS"; else echo "lanes8 $$run: FAIL see $$log"; status=1; fi; \
    done; (exit $$status)

$(LANES8)/obj/vcp_tb: $(RTL_FILES) $(DESIGN_FILE) tb/vcp_tb.sv tb/vcp_ref.sv | $(CHECKS)
	$(call build_lanes8,$(LANES8),$(LANES8_FILES))

check-lanes8: $(LANES8)/obj/vcp_tb
	@[ -n "$(CLK_PERIOD_NS)" ] || { echo "lanes8: FAIL no clk period in $(DESIGN_FILE)"; exit 1; }
	@$(call run_lanes8,$(LANES8),$(LANES8_RUNS))

# Bad input: the 8-lane result with its two halves swapped at write-back, a
# line that the 16-lane build leaves out, so that only this run can
# find it
LANES8_CASE := $(CASES)/lanes8

case-lanes8: rtl/vcp_writeback.sv tests/cases/lanes8_halves_swapped.sed | $(CASES)
	@mkdir -p $(LANES8_CASE)
	@sed -f tests/cases/lanes8_halves_swapped.sed rtl/vcp_writeback.sv > $(LANES8_CASE)/vcp_writeback.sv
	@if cmp -s rtl/vcp_writeback.sv $(LANES8_CASE)/vcp_writeback.sv; then \
	    echo "case-lanes8: FAIL the bad RTL equals rtl/vcp_writeback.sv"; exit 1; fi
	@$(call build_lanes8,$(LANES8_CASE),$(patsubst rtl/vcp_writeback.sv,$(LANES8_CASE)/vcp_writeback.sv,$(LANES8_FILES)))
	@{ $(call run_lanes8,$(LANES8_CASE),+test=arith+seed=2); } > $(LANES8_CASE)/result.log 2>&1; \
	    $(call expect_failure,case-lanes8,$(LANES8_CASE)/result.log,lanes8 \+test=arith\+seed=2: FAIL)

# ------------------------------------------------------------------------------
# Bad inputs: each check must fail on its own
# ------------------------------------------------------------------------------

CHECK_CASES := case-slvt case-stall case-skew case-skew-goal case-scan case-reset-x case-port-clocks case-scan-enable \
               case-clock-slew case-floorplan case-power-grid-vias case-power-grid-reach case-power-grid-stage \
               case-power-breakdown case-power-limits case-power-leakage case-overflow case-bank-lead case-bank-lead-one \
               case-axi-offset case-footprints case-footprints-window case-pin-order case-views-window case-designs \
               case-lef case-compare-views case-lanes8 case-routed case-constraints-grade case-synth-constraints

# Every case runs, and a case counts as passed only where it printed its
# PASS line, so that one that stopped early counts as failed
check-cases: | $(CASES)
	@$(MAKE) --no-print-directory -k $(CHECK_CASES) 2>&1 | tee $(CASES)/check_cases.log; \
	    passed=0; failed=0; missed=""; \
	    for case in $(CHECK_CASES); do \
	        if grep -q "^$$case: PASS" $(CASES)/check_cases.log; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); missed="$$missed $$case"; fi; \
	    done; \
	    [ -z "$$missed" ] || echo "cases failed:$$missed"; \
	    echo "check-cases: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

case-slvt: | $(CASES)
	@python3 scripts/slvt_share.py tests/cases/slvt_over.def > $(CASES)/slvt_over.log 2>&1; \
	    $(call expect_failure,case-slvt,$(CASES)/slvt_over.log,slvt_share: FAIL 40.0 %)

case-stall: $(PLACED_DEF) | $(CASES)
	@SDC_FUNC=tests/cases/stall_false_path.sdc CHECK_DEF=$(PLACED_DEF) CHECK_CORNER=slow CHECK_SCRATCH=$(CASES) \
	    $(CHECK_TIMER) scripts/stall_broadcast.tcl > $(CASES)/stall_false_path.log 2>&1; \
	    $(call expect_failure,case-stall,$(CASES)/stall_false_path.log,stall: 1 exceptions touch the nets)

# Bad input: the functional constraints read with GRADE unset, which must stop
# the timer rather than time the layout at another level's period
case-constraints-grade: $(PLACED_DEF) $(SDC_FUNC) | $(CASES)
	@env -u GRADE CHECK_DEF=$(PLACED_DEF) CHECK_CORNER=slow CHECK_SCRATCH=$(CASES) \
	    $(CHECK_TIMER) scripts/stall_broadcast.tcl > $(CASES)/constraints_no_grade.log 2>&1; \
	    $(call expect_failure,case-constraints-grade,$(CASES)/constraints_no_grade.log,GRADE is not set)

# Bad input: synthesis with constraints whose load of the memory outputs
# names a misspelt port group
SYNTH_CASE := $(CASES)/synth

case-synth-constraints: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) tests/cases/constraints_no_match.sed | $(CASES)
	@rm -rf $(SYNTH_CASE)
	@mkdir -p $(SYNTH_CASE)/constraints
	@cp constraints/*.sdc $(SYNTH_CASE)/constraints/
	@sed -f tests/cases/constraints_no_match.sed constraints/vcp_common.sdc > $(SYNTH_CASE)/constraints/vcp_common.sdc
	@if cmp -s constraints/vcp_common.sdc $(SYNTH_CASE)/constraints/vcp_common.sdc; then \
	    echo "case-synth-constraints: FAIL the bad constraints equal constraints/vcp_common.sdc"; exit 1; fi
	@(SDC_FUNC=$(SYNTH_CASE)/constraints/vcp_func.sdc \
	    $(call run_synth,$(SYNTH_CASE)/1_synth.v,$(SYNTH_CASE)/stages,$(SYNTH_CASE)/synth.log)); \
	    $(call expect_failure,case-synth-constraints,$(SYNTH_CASE)/synth.log,synthesis: FAIL .*st_dta)

case-skew: $(CTS_DEF) | $(CASES)
	@CASE_DEF=$(CTS_DEF) CASE_OUT=$(CASES)/skew_bank_on_root.def \
	    $(CHECK_TIMER) tests/cases/skew_bank_on_root.tcl > $(CASES)/skew_bank_on_root_def.log 2>&1 \
	    || { echo "case-skew: FAIL the bad layout was not written, see $(CASES)/skew_bank_on_root_def.log"; exit 1; }
	@CHECK_DEF=$(CASES)/skew_bank_on_root.def CHECK_CORNER=slow CHECK_SCRATCH=$(CASES) \
	    $(CHECK_TIMER) scripts/clock_skew.tcl > $(CASES)/skew_bank_on_root.log 2>&1; \
	    $(call expect_failure,case-skew,$(CASES)/skew_bank_on_root.log,earliest u_regfile.g_bank\[0\].u_bank.u_macro/clk)

# Bad input: the same layout against a bank lead range of 36 to 46 ps, above
# every bank of every level, must fail
case-bank-lead: $(CHECK_DEF) scripts/clock_skew.tcl | $(CASES)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=slow CHECK_SCRATCH=$(CASES)/skew \
	    BANK_LEAD_RANGE="36 46" $(CHECK_TIMER) scripts/clock_skew.tcl > $(CASES)/bank_lead.log 2>&1; \
	    $(call expect_failure,case-bank-lead,$(CASES)/bank_lead.log,clock_skew slow: FAIL .*bank lead outside 36 to 46 ps at 8 of 8 banks)

# Bad inputs of the clock goals, each the final layout with one clock cell
# given a slower master and checked against that goal alone:
# swap_clock_cell CASE NAME SELECTION CELL writes $(CASES)/NAME.def
swap_clock_cell = CASE_DEF=$(CHECK_DEF) CASE_OUT=$(CASES)/$(2).def $(3) CASE_CELL=$(4) \
    $(CHECK_TIMER) tests/cases/clock_cell_swapped.tcl > $(CASES)/$(2)_def.log 2>&1 \
    || { echo "$(1): FAIL the bad layout was not written, see $(CASES)/$(2)_def.log"; exit 1; }

# The bad layouts are timed with the parasitics of the final layout. The
# extractor leaves a net without its pins where a new master's pin misses
# the routed wire, and its SPEF then cannot be read. The kit has one set of
# RC rules, so the parasitics extracted for SS serve FF as well.
CASE_SPEF := $(CASES)/final/clock_skew_slow.spef

$(CASE_SPEF): $(CHECK_DEF) scripts/clock_skew.tcl scripts/load_corner.tcl | $(CASES)
	@CHECK_DEF=$(CHECK_DEF) CHECK_CORNER=slow CHECK_SCRATCH=$(CASES)/final \
	    $(CHECK_TIMER) scripts/clock_skew.tcl > $(CASES)/final_parasitics.log 2>&1; \
	    grep -q 'parasitics extracted from the routed wires' $(CASES)/final_parasitics.log && [ -s $@ ] || \
	    { echo "case parasitics: FAIL the final layout was not extracted, see $(CASES)/final_parasitics.log"; exit 1; }

# The leaf buffer of the latest clk register at SS of this layout, as the
# check of the final layout names it, as a BUFx2 of RVT. That of r33's
# latest register put the skew at 55.1 ps in r33 and 61.0 ps on vcp in r43,
# and left it at 42.5 ps on vcp_compact in r47, whose latest register lay
# elsewhere. The check runs at the goal, so the case asks for any skew over
# it.
LATEST_REGISTER_LOG := $(CASES)/final_parasitics.log

case-skew-goal: $(CHECK_DEF) $(CASE_SPEF) scripts/clock_skew.tcl tests/cases/clock_cell_swapped.tcl | $(CASES)
	@pin=$$(sed -n 's/.*, latest \(.*\) (register)$$/\1/p' $(LATEST_REGISTER_LOG) | head -1 | sed 's/\[/\\[/g; s/\]/\\]/g'); \
	    [ -n "$$pin" ] || { echo "case-skew-goal: FAIL no latest register in $(LATEST_REGISTER_LOG)"; exit 1; }; \
	    echo "case-skew-goal: leaf of $$pin weakened"; \
	    $(call swap_clock_cell,case-skew-goal,skew_leaf_weak,CASE_PIN="$$pin",BUFx2_ASAP7_75t_R)
	@CHECK_DEF=$(CASES)/skew_leaf_weak.def CHECK_SPEF=$(CASE_SPEF) CHECK_CORNER=slow CHECK_SCRATCH=$(CASES)/skew_leaf_weak \
	    SKEW_LIMIT=$(SKEW_GOAL) \
	    $(CHECK_TIMER) scripts/clock_skew.tcl > $(CASES)/skew_leaf_weak.log 2>&1; \
	    $(call expect_failure,case-skew-goal,$(CASES)/skew_leaf_weak.log,clock_skew slow: FAIL [0-9]+\.[0-9] ps in clk.*limit $(SKEW_GOAL) ps.*over: clk skew)

# Bank 0 clocked through a BUFx4 of RVT instead of its own buffer, about
# 9 ps later at FF (a lead of 0.1 ps in r33), while the mean stays inside
# the bounds (9.3 ps)
case-bank-lead-one: $(CHECK_DEF) $(CASE_SPEF) scripts/clock_skew.tcl tests/cases/clock_cell_swapped.tcl | $(CASES)
	@$(call swap_clock_cell,case-bank-lead-one,bank_buffer_weak,CASE_PIN='u_regfile.g_bank\[0\].u_bank.u_macro/clk',BUFx4_ASAP7_75t_R)
	@CHECK_DEF=$(CASES)/bank_buffer_weak.def CHECK_SPEF=$(CASE_SPEF) CHECK_CORNER=fast CHECK_SCRATCH=$(CASES)/bank_buffer_weak \
	    BANK_LEAD_RANGE="$(BANK_LEAD_fast.$(GRADE))" $(CHECK_TIMER) scripts/clock_skew.tcl \
	    > $(CASES)/bank_buffer_weak.log 2>&1; \
	    $(call expect_failure,case-bank-lead-one,$(CASES)/bank_buffer_weak.log,clock_skew fast: FAIL .*bank lead outside $(subst $() ,$() to ,$(BANK_LEAD_fast.$(GRADE))) ps at 1 of 8 banks .u_regfile.g_bank.0.)

# The first cell of the axi_clk delay chain as an HB2xp67, about 13 ps
# later at FF than the BUFx2 of SLVT that the balance chose
case-axi-offset: $(CHECK_DEF) $(CASE_SPEF) scripts/clock_skew.tcl tests/cases/clock_cell_swapped.tcl | $(CASES)
	@$(call swap_clock_cell,case-axi-offset,axi_chain_slow,CASE_PORT=axi_clk,HB2xp67_ASAP7_75t_R)
	@CHECK_DEF=$(CASES)/axi_chain_slow.def CHECK_SPEF=$(CASE_SPEF) CHECK_CORNER=fast CHECK_SCRATCH=$(CASES)/axi_chain_slow \
	    AXI_OFFSET_LIMIT=$(AXI_OFFSET_LIMIT) \
	    $(CHECK_TIMER) scripts/clock_skew.tcl > $(CASES)/axi_chain_slow.log 2>&1; \
	    $(call expect_failure,case-axi-offset,$(CASES)/axi_chain_slow.log,clock_skew fast: FAIL .*over: axi_clk offset [0-9.]+ ps over $(AXI_OFFSET_LIMIT) ps)

# The final layout against a 40 ps clock-path limit at SS
case-clock-slew: $(CHECK_DEF) tests/cases/clock_slew_tight.sdc | $(CASES)
	@SDC_FUNC=tests/cases/clock_slew_tight.sdc CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=slow \
	    CHECK_MODE=func CHECK_SCRATCH=$(CASES)/clock_slew $(CHECK_TIMER) scripts/clock_slew.tcl \
	    > $(CASES)/clock_slew_tight.log 2>&1; \
	    $(call expect_failure,case-clock-slew,$(CASES)/clock_slew_tight.log,clock_slew: FAIL slow func.*limit 40 ps.. [1-9][0-9]* of)

# The placed layout with banks, a scan pin and the south queue macro
# misplaced, in a bad input of the level's bank arrangement. The strip's
# also puts a blockage into the strip, and the tall one's, whose check has
# no blockage rule, moves the fifth bank of the west column off its row.
# Each damage must show in its own item.
FLOORPLAN_CASE := $(CASES)/floorplan_$(FLOORPLAN)_damaged
FLOORPLAN_CASE_MESSAGES.strip := \
    'FAIL bank_strip: .*g_bank..1...u_bank.u_macro MY not R0' \
    'FAIL bank_strip: .*g_bank..3...u_bank.u_macro east edge [0-9.]+, core edge [0-9.]+ less 0.540' \
    'FAIL bank_strip: .*blockage x 170.00 to 196.56, y 100.00 to 116.91 in the strip' \
    'FAIL pin_rules: .*scan_en at [0-9. ]+, beside u_regfile.g_bank..3...u_bank.u_macro' \
    'FAIL queue_macros: .*g_queue..1...u_queue.u_body.u_macro -1.7[0-9] um off the channel middle'
FLOORPLAN_CASE_MESSAGES.tall := \
    'FAIL bank_columns: .*g_bank..1...u_bank.u_macro MY not R0' \
    'FAIL bank_columns: .*g_bank..3...u_bank.u_macro east edge [0-9.]+, core edge [0-9.]+ less 0.540' \
    'FAIL bank_columns: .*g_bank..7...u_bank.u_macro at y 193.998, not row 4 at 193.728' \
    'FAIL pin_rules: .*scan_en at [0-9. ]+, beside u_regfile.g_bank..5...u_bank.u_macro' \
    'FAIL queue_macros: .*g_queue..1...u_queue.u_body.u_macro -1.7[0-9] um off the channel middle'

case-floorplan: $(PLACED_DEF) scripts/check_floorplan.tcl tests/cases/floorplan_$(FLOORPLAN)_damaged.sed | $(CASES)
	@sed -f tests/cases/floorplan_$(FLOORPLAN)_damaged.sed $< > $(FLOORPLAN_CASE).def
	@if cmp -s $< $(FLOORPLAN_CASE).def; then \
	    echo "case-floorplan: FAIL the bad layout equals the placed one"; exit 1; fi
	@CHECK_DEF=$(FLOORPLAN_CASE).def SCAN_CHAIN_FILE=$(BUILD_DIR)/scan_chains_placed.txt \
	    $(call run_layout,scripts/check_floorplan.tcl,$(FLOORPLAN_CASE).log); \
	    status=$$?; \
	    for message in $(FLOORPLAN_CASE_MESSAGES.$(FLOORPLAN)); do \
	        grep -qE "$$message" $(FLOORPLAN_CASE).log || \
	            { echo "case-floorplan: FAIL no '$$message' in $(FLOORPLAN_CASE).log"; exit 1; }; \
	    done; \
	    (exit $$status); \
	    $(call expect_failure,case-floorplan,$(FLOORPLAN_CASE).log,^floorplan check: [0-9]+ passed, [1-9][0-9]* failed); \
	    grep -E '^FAIL' $(FLOORPLAN_CASE).log

case-scan: $(SCAN)/obj/vcp_scan_tb | $(CASES)
	@$(SCAN)/obj/vcp_scan_tb +chains=tests/cases/scan_chains_wrong.txt +verilator+rand+reset+2 \
	    > $(CASES)/scan_chains_wrong.log 2>&1; \
	    $(call expect_failure,case-scan,$(CASES)/scan_chains_wrong.log,scan_shift: FAIL [0-9]+ of 16 chains)

case-reset-x: tests/cases/vcp_unknown_ready.sv tb/vcp_reset_x_tb.sv | $(CASES)
	@printf '%s\n' tests/cases/vcp_unknown_ready.sv tb/vcp_reset_x_tb.sv > $(CASES)/reset_x.f
	@$(call run_sim4,$(CASES)/reset_x.f,vcp_reset_x_tb,$(CASES)/vcp_unknown_ready.log,+view=case); \
	    $(call expect_failure,case-reset-x,$(CASES)/vcp_unknown_ready.log,reset_x case: FAIL [1-9])

# ------------------------------------------------------------------------------
# Equivalence of the surviving head age mutant, outside make checks
# ------------------------------------------------------------------------------

AGE_PROOF := $(CHECKS)/proofs/age_mutant

.PHONY: proof-age-mutant proof-age-mutant-output

proof-age-mutant: tests/proofs/age_mutant/age_mutant.sby tests/proofs/age_mutant/age_mutant.sv
	@mkdir -p $(AGE_PROOF)
	@cd tests/proofs/age_mutant && sby -f -d $(abspath $(AGE_PROOF))/planted age_mutant.sby planted \
	    > $(abspath $(AGE_PROOF))/planted.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(abspath $(AGE_PROOF))/planted.log; then \
	        echo "proof_age_mutant: PASS starved bit equal under the input mutant, see $(AGE_PROOF)/planted.log"; \
	    else \
	        echo "proof_age_mutant: FAIL exit status $$status, see $(AGE_PROOF)/planted.log"; exit 1; \
	    fi

# The same bit inverted at the adder's output changes the starved bit, so the
# proof must fail there.
proof-age-mutant-output: tests/proofs/age_mutant/age_mutant.sby tests/proofs/age_mutant/age_mutant.sv
	@mkdir -p $(AGE_PROOF)
	@cd tests/proofs/age_mutant && sby -f -d $(abspath $(AGE_PROOF))/output age_mutant.sby output \
	    > $(abspath $(AGE_PROOF))/output.log 2>&1; \
	    $(call expect_failure,proof-age-mutant-output,$(abspath $(AGE_PROOF))/output.log,DONE .FAIL)

# ------------------------------------------------------------------------------
# Cluster clock target, every level
# ------------------------------------------------------------------------------

# One arrival at which the cluster clocks its own registers on the port
# paths of every level, clk and axi_clk alike, counted from the clock's edge
# at the block's port. Each level's windows come from the tables of its make
# check-port-clocks. The cluster register is taken to spread between its
# early and late arrival as the level's reference register does, so an
# output window narrows by that spread. With r39's layouts the common ranges
# were 259.5 to 302.6 ps at SS and 168.1 to 188.4 ps at FF. The target keeps
# the FF arrival at 0.61 of the SS arrival, as the levels' own trees scale.
CLUSTER_LEVELS   ?= $(GRADES)
CLUSTER_CLOCK_SS := 290
CLUSTER_CLOCK_FF := 178

cluster_clock_table = build/checks/$(1)/port_clocks/tables.rst
cluster_clock_args  = --target-ss $(CLUSTER_CLOCK_SS) --target-ff $(CLUSTER_CLOCK_FF)

.PHONY: check-cluster-clock case-cluster-clock case-cluster-clock-missing

check-cluster-clock: scripts/cluster_clock.py | $(GRADE_CHECKS)
	@python3 scripts/cluster_clock.py $(foreach level,$(CLUSTER_LEVELS),$(level)=$(call cluster_clock_table,$(level))) \
	    $(cluster_clock_args) > $(GRADE_CHECKS)/cluster_clock.log 2>&1; \
	    $(call check_result,cluster_clock,$(GRADE_CHECKS)/cluster_clock.log)

# Bad input: vcp's table with every clk arrival at SS 30 ps earlier, as a
# shorter tree would give, which puts the target past the late end of the
# load inputs' range
case-cluster-clock: scripts/cluster_clock.py tests/cases/port_clocks_shifted.py | $(GRADE_CHECKS)
	@python3 tests/cases/port_clocks_shifted.py $(call cluster_clock_table,vcp) $(GRADE_CHECKS)/port_clocks_clk_early.rst \
	    clk SS -30 > $(GRADE_CHECKS)/port_clocks_clk_early.log 2>&1 || \
	    { echo "case-cluster-clock: FAIL the bad table was not written, see $(GRADE_CHECKS)/port_clocks_clk_early.log"; exit 1; }
	@python3 scripts/cluster_clock.py vcp=$(GRADE_CHECKS)/port_clocks_clk_early.rst \
	    $(foreach level,$(filter-out vcp,$(CLUSTER_LEVELS)),$(level)=$(call cluster_clock_table,$(level))) \
	    $(cluster_clock_args) > $(GRADE_CHECKS)/cluster_clock_early.log 2>&1; \
	    $(call expect_failure,case-cluster-clock,$(GRADE_CHECKS)/cluster_clock_early.log,cluster_clock: FAIL .*vcp ld_\* inputs at SS: target [0-9.]+ ps is [0-9.]+ ps outside [0-9.]+ to [0-9.]+ ps on the late side)

# Bad input: the levels and one more whose tables were never written
case-cluster-clock-missing: scripts/cluster_clock.py | $(GRADE_CHECKS)
	@python3 scripts/cluster_clock.py $(foreach level,$(CLUSTER_LEVELS),$(level)=$(call cluster_clock_table,$(level))) \
	    unbuilt=$(GRADE_CHECKS)/unbuilt/tables.rst $(cluster_clock_args) > $(GRADE_CHECKS)/cluster_clock_missing.log 2>&1; \
	    $(call expect_failure,case-cluster-clock-missing,$(GRADE_CHECKS)/cluster_clock_missing.log,cluster_clock: FAIL .*unbuilt: no port clock table)

CHECK_CASES += case-cluster-clock case-cluster-clock-missing

# ------------------------------------------------------------------------------
# Worst paths, sign-off beside the flow
# ------------------------------------------------------------------------------

# A report of the final layout: the ten worst setup endpoints at SS and hold
# endpoints at FF of both modes in sign-off's timing, each beside the flow's
# slack of the same endpoint on the finish stage's own extraction. It fails
# where either source is missing or an endpoint is in one of them only.
# Sign-off of the grade must have run.
WORST_PATHS   := $(CHECKS)/worst_paths
WORST_RUNS    := func-slow shift-slow func-fast shift-fast
WORST_SPEF    ?= $(BUILD_DIR)/9_final.spef
WORST_SIGNOFF ?= build/signoff/$(GRADE)/timing
WORST_RUN     ?= this build

.PHONY: worst-paths case-worst-paths

worst-paths: $(addprefix worst-paths-,$(WORST_RUNS)) scripts/worst_paths.py
	@python3 scripts/worst_paths.py $(WORST_PATHS) $(WORST_SIGNOFF) --grade $(GRADE) --run '$(WORST_RUN)' \
	    --output $(WORST_PATHS)/worst_paths.rst > $(WORST_PATHS)/tables.log 2>&1; \
	    status=$$?; grep -E '^(func|shift) ' $(WORST_PATHS)/tables.log; (exit $$status); \
	    $(call check_result,worst_paths,$(WORST_PATHS)/tables.log)

worst-paths-%: $(CHECK_DEF) $(WORST_SPEF) scripts/worst_paths.tcl scripts/load_corner.tcl | $(CHECKS)
	@mkdir -p $(WORST_PATHS)
	@CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(WORST_SPEF) CHECK_MODE=$(word 1,$(subst -, ,$*)) \
	    CHECK_CORNER=$(word 2,$(subst -, ,$*)) CHECK_SCRATCH=$(WORST_PATHS) THREADS=$(CHECK_THREADS) \
	    SDC_FUNC=$(if $(filter shift-%,$*),$(SDC_SHIFT),$(SDC_FUNC)) \
	    $(call run_layout,scripts/worst_paths.tcl,$(WORST_PATHS)/$*.log); \
	    status=$$?; grep -E '^worst_paths .*endpoints' $(WORST_PATHS)/$*.log; \
	    [ $$status -eq 0 ] && grep -q '^worst_paths .*: done' $(WORST_PATHS)/$*.log || \
	    { echo "worst_paths $*: FAIL see $(WORST_PATHS)/$*.log"; exit 1; }

# Bad input: sign-off's tables with every setup endpoint renamed, so that
# none of the worst ten is found in the flow's tables
WORST_CASE := $(CASES)/worst_paths_renamed

case-worst-paths: $(addprefix worst-paths-,$(WORST_RUNS)) scripts/worst_paths.py | $(CASES)
	@rm -rf $(WORST_CASE)
	@for run in func/SS func/FF shift/SS shift/FF; do \
	    mkdir -p $(WORST_CASE)/$$run; \
	    sed -E 's/^(slack\tmax\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*)/\1_renamed/' $(WORST_SIGNOFF)/$$run/sta.tsv \
	        > $(WORST_CASE)/$$run/sta.tsv || { echo "case-worst-paths: FAIL cannot read $(WORST_SIGNOFF)/$$run/sta.tsv"; exit 1; }; \
	done
	@python3 scripts/worst_paths.py $(WORST_PATHS) $(WORST_CASE) --grade $(GRADE) > $(WORST_CASE)/tables.log 2>&1; \
	    $(call expect_failure,case-worst-paths,$(WORST_CASE)/tables.log,worst_paths: FAIL .*func SS setup: [^;]*_renamed is in one source only)

CHECK_CASES += case-worst-paths

# The ECO's setup repair on a stage's database and extraction in the timer
# alone, then the repair with cells allowed to grow, then the clock gates
# under the floor as SLVT (a trial, which writes no database). The stage
# 7_route gives the ECO's own starting point.
WHATIF_STAGE ?= 8_eco

.PHONY: setup-floor-whatif

setup-floor-whatif: $(BUILD_DIR)/$(WHATIF_STAGE).odb $(BUILD_DIR)/$(WHATIF_STAGE).spef scripts/setup_floor_whatif.tcl | $(CHECKS)
	@WHATIF_DB=$(BUILD_DIR)/$(WHATIF_STAGE).odb WHATIF_SPEF=$(BUILD_DIR)/$(WHATIF_STAGE).spef SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
	    THREADS=$(TIMING_THREADS) $(call run_layout,scripts/setup_floor_whatif.tcl,$(CHECKS)/setup_floor_whatif_$(WHATIF_STAGE).log); \
	    status=$$?; grep -E '^whatif ' $(CHECKS)/setup_floor_whatif_$(WHATIF_STAGE).log; \
	    [ $$status -eq 0 ] && grep -q '^setup_floor_whatif: done' $(CHECKS)/setup_floor_whatif_$(WHATIF_STAGE).log || \
	    { echo "setup_floor_whatif: FAIL see $(CHECKS)/setup_floor_whatif_$(WHATIF_STAGE).log"; exit 1; }

# ------------------------------------------------------------------------------
# Run and commit columns of the sign-off record
# ------------------------------------------------------------------------------

# Bad inputs: a record whose vcp rows hold figures other than the run's
# report (an earlier run's values), and a record that already has run and
# commit columns, so that no sign-off run with --record wrote it. The record
# with the report's own figures must pass.
SIGNOFF_RUNS_CASE := $(CASES)/signoff_runs
SIGNOFF_RUNS_ARGS := --run r0 --commit 0000000 --names vcp --reports tests/cases/signoff_runs \
                     --previous tests/cases/signoff_runs/record_own.csv

case-signoff-runs: scripts/signoff_runs.py | $(CASES)
	@mkdir -p $(SIGNOFF_RUNS_CASE)
	@for input in own stale labelled; do cp tests/cases/signoff_runs/record_$$input.csv $(SIGNOFF_RUNS_CASE)/; done
	@python3 scripts/signoff_runs.py $(SIGNOFF_RUNS_CASE)/record_own.csv $(SIGNOFF_RUNS_ARGS) \
	    > $(SIGNOFF_RUNS_CASE)/own.log 2>&1 || \
	    { echo "case-signoff-runs: FAIL the record with the report's own figures failed, see $(SIGNOFF_RUNS_CASE)/own.log"; exit 1; }
	@python3 scripts/signoff_runs.py $(SIGNOFF_RUNS_CASE)/record_labelled.csv $(SIGNOFF_RUNS_ARGS) \
	    > $(SIGNOFF_RUNS_CASE)/labelled.log 2>&1; \
	    $(call expect_failure,case-signoff-runs-labelled,$(SIGNOFF_RUNS_CASE)/labelled.log,signoff_runs: FAIL .* has the columns name.figure.value.run.commit)
	@python3 scripts/signoff_runs.py $(SIGNOFF_RUNS_CASE)/record_stale.csv $(SIGNOFF_RUNS_ARGS) \
	    > $(SIGNOFF_RUNS_CASE)/stale.log 2>&1; \
	    $(call expect_failure,case-signoff-runs,$(SIGNOFF_RUNS_CASE)/stale.log,signoff_runs: FAIL vcp cell_area_um2: 8213.58 in .*record_stale.csv. 8210.41 in)

CHECK_CASES += case-signoff-runs
