# ==============================================================================
# Makefile: synthesis, layout and checks of vcp
# ==============================================================================

include flow/settings.mk
include tools/tools.mk

# A stage that fails leaves no database that a later make would take as done.
.DELETE_ON_ERROR:

BUILD     := $(BUILD_DIR)
LOGS      := $(BUILD)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: ci signoff all synth floorplan pdn scan place cts route finish eco probe-route \
        signoff-early check-floorplan groute route-demand equivalence equivalence-synth equivalence-final \
        case-equivalence clean

all: finish

$(LOGS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk | $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(call run_synth,$@,$(BUILD)/synth_stages,$(LOGS)/1_synth.log)

# ------------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/4_scan.odb
place:     $(BUILD)/5_place.odb
cts:       $(BUILD)/6_cts.odb
route:     $(BUILD)/7_route.odb
eco:       $(BUILD)/8_eco.odb
finish:    $(BUILD)/9_final.gds

LAYOUT_DEPS := flow/load.tcl flow/settings.mk tools/tools.mk $(SDC_FILES) | $(LOGS)

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/pin_order.txt $(LAYOUT_DEPS)
	$(call run_layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# The failed-via report is written only when a via fails, so an old one is
# removed first. make check-power-grid reads it.
$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(LAYOUT_DEPS)
	rm -f $(BUILD)/reports/pdn_failed_vias.rpt
	$(call run_layout,flow/pdn.tcl,$(LOGS)/3_pdn.log)

# The chain list of the stitched chains is kept, because the tree stage of
# release 1.1 orders the chains again and rewrites scan_chains.txt.
$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb flow/scan.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/scan.tcl,$(LOGS)/4_scan.log)
	cp $(BUILD)/scan_chains.txt $(BUILD)/scan_chains_placed.txt

$(BUILD)/5_place.odb: $(BUILD)/4_scan.odb flow/place.tcl tools/place_repair.tcl tools/place_seed.tcl \
                      tools/pick_placement.py flow/probe_route.tcl flow/route_reserves.tcl flow/reports.tcl \
                      $(LAYOUT_DEPS)
	$(call run_place_trials,$(LOGS))

$(BUILD)/6_cts.odb: $(BUILD)/5_place.odb flow/cts.tcl flow/axi_balance.tcl flow/scan_order.tcl tools/cts_skew.tcl flow/hold.tcl tools/hold_repair.tcl \
                    flow/reports.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/cts.tcl,$(LOGS)/6_cts.log)

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb flow/route.tcl tools/route_repair.tcl flow/route_reserves.tcl flow/hold.tcl tools/hold_repair.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/route.tcl,$(LOGS)/7_route.log)

$(BUILD)/8_eco.odb: $(BUILD)/7_route.odb flow/eco.tcl flow/axi_balance.tcl flow/bank_lead.tcl flow/scan_en.tcl flow/hold.tcl tools/hold_repair.tcl \
                    flow/route_reserves.tcl flow/reports.tcl $(LAYOUT_DEPS)
	$(call run_layout,flow/eco.tcl,$(LOGS)/8_eco.log)

$(BUILD)/9_final.gds: $(BUILD)/8_eco.odb flow/finish.tcl flow/merge_gds.py $(LAYOUT_DEPS)
	$(call run_layout,flow/finish.tcl,$(LOGS)/9_finish.log)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/9_final.def $@ $(CELL_GDS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

export RTL_FILES

EQUIV := $(BUILD)/equivalence

equivalence: equivalence-synth equivalence-final

equivalence-synth: $(BUILD)/1_synth.v $(EQUIV_SCRIPT) | $(LOGS)
	@$(call run_equiv,$<,$(BUILD)/synth_stages,$(EQUIV)/synth,$(LOGS)/equivalence_synth.log); \
	    $(call check_result,equivalence,$(LOGS)/equivalence_synth.log)

# The routed netlist after the ECO and fill, with scan held off
equivalence-final: $(BUILD)/9_final.gds $(EQUIV_SCRIPT) | $(LOGS)
	@$(call run_equiv,$(BUILD)/9_final.v,$(BUILD)/synth_stages,$(EQUIV)/final,$(LOGS)/equivalence_final.log); \
	    $(call check_result,equivalence,$(LOGS)/equivalence_final.log)

# One gate of the routed netlist changes function, and the proof must find it
case-equivalence: $(BUILD)/9_final.gds tests/cases/equivalence_gate_swapped.sed $(EQUIV_SCRIPT)
	@mkdir -p $(CASES)
	@sed -f tests/cases/equivalence_gate_swapped.sed $(BUILD)/9_final.v > $(CASES)/equivalence_gate_swapped.v
	@if cmp -s $(BUILD)/9_final.v $(CASES)/equivalence_gate_swapped.v; then \
	    echo "case-equivalence: FAIL the bad netlist equals the routed one"; exit 1; fi
	@$(call run_equiv,$(CASES)/equivalence_gate_swapped.v,$(BUILD)/synth_stages,$(EQUIV)/case,$(CASES)/equivalence.log); \
	    $(call expect_failure,case-equivalence,$(CASES)/equivalence.log,equivalence case: FAIL not equivalent)

# The sign-off target names the final layout on make's command line; the
# placed layout is judged against the chains as stitched.
FLOORPLAN_DEF    := $(if $(filter command line,$(origin CHECK_DEF)),$(CHECK_DEF),$(BUILD)/5_place.def)
FLOORPLAN_CHAINS := $(if $(filter command line,$(origin CHECK_DEF)),$(BUILD)/scan_chains.txt,$(BUILD)/scan_chains_placed.txt)

check-floorplan: $(FLOORPLAN_DEF) scripts/check_floorplan.tcl | $(LOGS)
	@CHECK_DEF=$< SCAN_CHAIN_FILE=$(FLOORPLAN_CHAINS) \
	    $(call run_layout,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log); \
	    status=$$?; grep -E '^(PASS|FAIL|floorplan check)' $(LOGS)/check_floorplan.log; \
	    [ $$status -eq 0 ] || { tail -5 $(LOGS)/check_floorplan.log; exit 1; }

signoff-early: $(BUILD)/5_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Global route and its repair from the tree, judged before detailed routing
groute: $(BUILD)/6_cts.odb flow/route.tcl flow/route_reserves.tcl scripts/congestion_map.py $(BUILD)/6_cts.def
	ROUTE_GLOBAL_ONLY=1 $(call run_layout,flow/route.tcl,$(LOGS)/7_groute.log)
	grep -A12 'GRT-0096' $(LOGS)/7_groute.log
	python3 scripts/congestion_map.py $(BUILD)/reports/route.guide $(BUILD)/6_cts.def \
	    $(BUILD)/reports/groute_congestion.png

# Demand and capacity of the route stage's first global route by layer and
# net group, at the neck below bank 5 and in the widened south channel (a
# report); run after make groute or make route
route-demand: $(BUILD)/6_cts.odb scripts/route_demand.tcl scripts/route_demand.py flow/route_reserves.tcl
	DEMAND_DB=$(BUILD)/6_cts.odb DEMAND_OUT=$(BUILD)/reports/route_demand.txt \
	    $(call run_layout,scripts/route_demand.tcl,$(LOGS)/route_demand.log)
	python3 scripts/route_demand.py $(BUILD)/reports/route_demand.txt $(BUILD)/reports/route.guide \
	    $(BUILD)/reports/congestion.rpt $(LOGS)/route_demand.log > $(LOGS)/route_demand_table.log; \
	    status=$$?; cat $(LOGS)/route_demand_table.log; exit $$status

# Global route of the placed design, judged before the tree is built
probe-route: $(BUILD)/5_place.odb $(BUILD)/5_place.def flow/probe_route.tcl flow/route_reserves.tcl scripts/congestion_map.py
	$(call run_layout,flow/probe_route.tcl,$(LOGS)/probe_route.log)
	grep -A12 'GRT-0096' $(LOGS)/probe_route.log
	python3 scripts/congestion_map.py $(BUILD)/reports/probe.guide $(BUILD)/5_place.def \
	    $(BUILD)/reports/probe_congestion.png

# ------------------------------------------------------------------------------
# DEF views and pictures
# ------------------------------------------------------------------------------

$(BUILD)/%.def: $(BUILD)/%.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(call run_layout,flow/write_def.tcl,$(LOGS)/$*_def.log)

$(BUILD)/%.png: $(BUILD)/%.def scripts/layout_picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_POWER=$(PICTURE_POWER) PICTURE_RESOLUTION=0.25 \
	    $(call run_open,scripts/layout_picture.tcl,$(LOGS)/$*_png.log)
	@[ -s $@ ] || { echo "no picture written, see $(LOGS)/$*_png.log"; exit 1; }

PICTURE_POWER ?= false

# Hold buffers of the final layout by the sink that they delay (a report)
.PHONY: hold-buffers
hold-buffers: $(BUILD)/8_eco.odb scripts/hold_buffers.tcl
	HOLD_DB=$(BUILD)/8_eco.odb $(call run_layout,scripts/hold_buffers.tcl,$(LOGS)/hold_buffers.log) || \
	    { tail -3 $(LOGS)/hold_buffers.log; exit 1; }
	grep -E '^(  |hold_buffers:)' $(LOGS)/hold_buffers.log

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

.PHONY: views compare-views case-compare-views check-lef case-lef

VIEWS         := $(BUILD)/views
VIEWS_THREADS ?= 4
VIEW_LAYOUT   := $(BUILD)/9_final.gds $(LAYOUT_DEPS)

views: $(addprefix $(VIEWS)/,vcp.gds vcp.lef vcp.v vcp_func.sdc vcp_shift.sdc \
                             vcp_ss.lib vcp_ff.lib vcp_ss.spef vcp_ff.spef pin_order.txt)

$(VIEWS)/vcp.gds: $(BUILD)/9_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vcp.lef $(VIEWS)/vcp.v &: flow/views.tcl tools/wire_shapes.tcl $(VIEW_LAYOUT)
	VIEWS_DIR=$(VIEWS) THREADS=$(VIEWS_THREADS) $(call run_layout,flow/views.tcl,$(LOGS)/views.log) || \
	    { tail -5 $(LOGS)/views.log; exit 1; }
	grep '^views:' $(LOGS)/views.log

$(VIEWS)/vcp_%.sdc: flow/views_sdc.tcl $(VIEW_LAYOUT)
	VIEWS_DIR=$(VIEWS) VIEW_MODE=$* THREADS=$(VIEWS_THREADS) \
	    $(call run_layout,flow/views_sdc.tcl,$(LOGS)/views_sdc_$*.log) || \
	    { tail -5 $(LOGS)/views_sdc_$*.log; exit 1; }
	grep '^views_sdc:' $(LOGS)/views_sdc_$*.log

# One session for each corner
$(VIEWS)/vcp_%.lib $(VIEWS)/vcp_%.spef: $(VIEWS)/vcp_func.sdc flow/views_corner.tcl $(VIEW_LAYOUT)
	VIEWS_DIR=$(VIEWS) VIEW_CORNER=$(if $(filter ss,$*),slow,fast) THREADS=$(VIEWS_THREADS) \
	    $(call run_layout,flow/views_corner.tcl,$(LOGS)/views_$*.log) || \
	    { tail -5 $(LOGS)/views_$*.log; exit 1; }
	grep '^views_corner' $(LOGS)/views_$*.log

# Top floorplan that reads the abstract and routes a wire to every signal pin
LEF_CHECK     := $(BUILD)/views_check
check_lef      = CHECK_LEF=$(1) CHECK_NETLIST=$(VIEWS)/vcp.v CHECK_SCRATCH=$(2) THREADS=$(VIEWS_THREADS) \
    $(call run_layout,scripts/check_lef_top.tcl,$(2)/check_lef.log)

check-lef: $(VIEWS)/vcp.lef $(VIEWS)/vcp.v scripts/check_lef_top.tcl
	@mkdir -p $(LEF_CHECK)
	@$(call check_lef,$(VIEWS)/vcp.lef,$(LEF_CHECK)); \
	    $(call check_result,lef_top,$(LEF_CHECK)/check_lef.log)

# Bad input: the obstructions of release 1.0 over the pin layers
case-lef: $(VIEWS)/vcp.lef $(VIEWS)/vcp.v scripts/check_lef_top.tcl tests/cases/lef_pins_blocked.sed
	@mkdir -p $(LEF_CHECK)/case
	@sed -f tests/cases/lef_pins_blocked.sed $< > $(LEF_CHECK)/case/vcp.lef
	@if cmp -s $< $(LEF_CHECK)/case/vcp.lef; then \
	    echo "case-lef: FAIL the bad abstract equals the hand-off one"; exit 1; fi
	@$(call check_lef,$(LEF_CHECK)/case/vcp.lef,$(LEF_CHECK)/case); \
	    $(call expect_failure,case-lef,$(LEF_CHECK)/case/check_lef.log,lef_top: FAIL .*[0-9]+ pins under or beside an obstruction)

# Models against STA of the hand-off netlist and parasitics at a few ports
COMPARE       := $(BUILD)/views_compare
COMPARE_PORTS := core_op_valid[0] core_op_data[0] core_op_data[367] core_ret_credit[7] \
                 ld_valid ld_core[2] ld_data[0] ld_data[255] st_ready \
                 axi_awvalid axi_wdata[31] axi_araddr[11] axi_rready \
                 core_op_ready[0] core_ret_valid[7] ld_ready[3] st_valid st_reg[5] st_data[0] st_data[255] \
                 axi_awready axi_bvalid axi_rvalid axi_rdata[0]

# compare_sta CORNER SDC NO_DRIVERS PORTS LOG
compare_sta = COMPARE_CORNER=$(1) COMPARE_SDC=$(2) COMPARE_NO_DRIVERS=$(3) COMPARE_PORTS='$(4)' \
    COMPARE_NETLIST=$(VIEWS)/vcp.v COMPARE_SPEF=$(VIEWS)/vcp_$*.spef COMPARE_SCRATCH=$(COMPARE) \
    THREADS=$(VIEWS_THREADS) $(call run_layout,scripts/compare_views.tcl,$(5)) || \
    { tail -5 $(5); exit 1; }

compare-views: compare-views-ss compare-views-ff

compare-views-%: views scripts/compare_views.tcl scripts/compare_views.py
	mkdir -p $(COMPARE)
	$(call compare_sta,$(if $(filter ss,$*),slow,fast),$(VIEWS)/vcp_func.sdc,1,$(COMPARE_PORTS),$(COMPARE)/sta_$*.log)
	$(call compare_sta,$(if $(filter ss,$*),slow,fast),$(SDC_FUNC),0,$(COMPARE_PORTS),$(COMPARE)/sta_signoff_$*.log)
	$(call compare_sta,$(if $(filter ss,$*),slow,fast),$(VIEWS)/vcp_shift.sdc,0,,$(COMPARE)/sta_shift_$*.log)
	grep '^compare_views slack' $(COMPARE)/sta_shift_$*.log
	python3 scripts/compare_views.py --corner $* --lib $(VIEWS)/vcp_$*.lib --sdc $(VIEWS)/vcp_func.sdc \
	    --sta $(COMPARE)/sta_$*.log --signoff-sta $(COMPARE)/sta_signoff_$*.log --ports '$(COMPARE_PORTS)' \
	    > $(COMPARE)/compare_$*.log 2>&1; status=$$?; cat $(COMPARE)/compare_$*.log; exit $$status

# Bad input: the FF model against STA at SS must fail
case-compare-views: compare-views-ss
	@python3 scripts/compare_views.py --corner ff --lib $(VIEWS)/vcp_ff.lib --sdc $(VIEWS)/vcp_func.sdc \
	    --sta $(COMPARE)/sta_ss.log --ports '$(COMPARE_PORTS)' > $(COMPARE)/case_ff_against_ss.log 2>&1; \
	    $(call expect_failure,case-compare-views,$(COMPARE)/case_ff_against_ss.log,compare_views ff: FAIL [0-9]+ differences)

# ------------------------------------------------------------------------------
# Sign-off and continuous integration
# ------------------------------------------------------------------------------

include scripts/checks.mk
include scripts/power.mk

# SIGNOFF_FLAGS takes --record or --release. A record run is named in
# RECORD_RUN, which goes into the run column of runs/signoff.csv with the
# commit of the build (marked dirty where files other than the record, which
# the run itself rewrites, differ from it). Each level's rows must equal the
# figures of its report in build/signoff.
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=
SIGNOFF_CONFIG := signoff/$(GRADE).toml
RECORD_RUN     ?=

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifneq ($(filter --record,$(SIGNOFF_FLAGS)),)
ifeq ($(RECORD_RUN),)
$(error make signoff with --record needs the run's name in RECORD_RUN, such as RECORD_RUN=r40)
endif
endif
endif

.PHONY: signoff-grade layouts $(addprefix layout-,$(GRADES))

# Every level: its layout and views, then its sign-off run and own checks,
# and the comparisons between levels. One sign-off run at 4 jobs peaked at
# about 25 GB with other work beside it, so no more than two run at once on
# the machine's 48 GB.
SIGNOFF_PARALLEL ?= 2

signoff: layouts
	@printf '%s\n' $(GRADES) | xargs -P $(SIGNOFF_PARALLEL) -I '{}' \
	        sh -c '$(MAKE) GRADE={} signoff-grade > build/signoff_{}.log 2>&1'; \
	    status=$$?; [ $$status -eq 0 ] || status=1; \
	    for grade in $(GRADES); do echo "== $$grade"; grep -E '^SIGNOFF|^[a-z_]+( [a-z]+)?: (PASS|FAIL)|Error' build/signoff_$$grade.log; done; \
	    $(MAKE) -k compare-footprints compare-pin-order check-designs check-cluster-clock || status=1; \
	    $(if $(filter --record,$(SIGNOFF_FLAGS)),commit=$$(git rev-parse --short=7 HEAD); \
	        [ -z "$$(git status --porcelain -- . ':!runs/signoff.csv')" ] || commit=$$commit-dirty; \
	        python3 scripts/signoff_runs.py runs/signoff.csv --run $(RECORD_RUN) \
	        --commit $$commit --names $(GRADES) --reports build/signoff || status=1;) \
	    echo "signoff: $(words $(GRADES)) levels done, exit $$status"; exit $$status

layouts: $(addprefix layout-,$(GRADES))

$(addprefix layout-,$(GRADES)): layout-%:
	$(MAKE) GRADE=$* views

# One grade: sign-off, then the own checks of its final layout
signoff-grade: $(BUILD)/9_final.gds views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1; \
	    status=$$?; tail -40 $(LOGS)/signoff.log; \
	    $(MAKE) -k checks check-floorplan compare-views check-lef power-breakdown power-leakage-ss worst-paths CHECK_DEF=$(BUILD)/9_final.def || status=1; \
	    exit $$status

ci:
	bash scripts/ci.sh

# The installed commands that the project needs
.PHONY: check-tools
check-tools:
	@missing=""; for command in $(TOOL_COMMANDS); do \
	    command -v $$command >/dev/null 2>&1 || missing="$$missing $$command"; done; \
	    [ -z "$$missing" ] || { echo "check-tools: FAIL not installed:$$missing"; exit 1; }; \
	    echo "check-tools: PASS $(words $(TOOL_COMMANDS)) commands installed"
