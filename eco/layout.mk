# ==============================================================================
# layout.mk: functional ECO on the final layout of release 1.1
# ==============================================================================

ECO_DIR   ?= build/vcp_eco
ECO_EDITS ?= $(ECO_DIR)/edits.eco
ECO_LOGS  := $(ECO_DIR)/logs

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Setup slack at SS that the repair keeps on the changed paths (ps): the
# release target of 20 ps and 5 ps for the difference between the flow's
# extraction and sign-off's (2 ps on the final layout of run r26).
export ECO_SETUP_TARGET  ?= 25
export ECO_REPAIR_PASSES ?= 4
export ECO_TIMER_PASSES  ?= 10

# Patched RTL and its synthesized netlist, for the reset check
ECO_RTL_DIR       ?= $(ECO_DIR)/rtl
ECO_RTL_FILES     ?= $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))
ECO_SYNTH_NETLIST ?= $(ECO_DIR)/1_synth.v

.PHONY: eco-layout eco-views eco-checks case-eco-edits

# The views and checks below call make again on the ECO build, so its rules
# are left out there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_DIR)))

ECO_BASE := $(BUILD)
ECO_DEPS := eco/layout.mk eco/common.tcl flow/load.tcl flow/settings.mk tools/tools.mk $(SDC_FILES)

# run_eco SCRIPT LOG
run_eco   = ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) ECO_EDITS=$(ECO_EDITS) $(call run_layout,$(1),$(2)) || \
    { tail -5 $(2); exit 1; }

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

eco-layout: $(ECO_DIR)/9_final.gds

$(ECO_DIR)/eco_1_place.odb: $(ECO_BASE)/9_final.gds $(ECO_EDITS) eco/place.tcl $(ECO_DEPS)
	mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	$(call run_eco,eco/place.tcl,$(ECO_LOGS)/eco_1_place.log)
	grep '^eco ' $(ECO_LOGS)/eco_1_place.log

$(ECO_DIR)/eco_2_route.odb: $(ECO_DIR)/eco_1_place.odb eco/route.tcl flow/route_reserves.tcl $(ECO_DEPS)
	$(call run_eco,eco/route.tcl,$(ECO_LOGS)/eco_2_route.log)
	grep '^reroute' $(ECO_LOGS)/eco_2_route.log

$(ECO_DIR)/eco_3_repair.odb: $(ECO_DIR)/eco_2_route.odb eco/repair.tcl tools/eco_setup_repair.tcl flow/route_reserves.tcl $(ECO_DEPS)
	$(call run_eco,eco/repair.tcl,$(ECO_LOGS)/eco_3_repair.log)
	grep -E '^(eco |reroute)' $(ECO_LOGS)/eco_3_repair.log

# The size report comes ahead of the GDS, so that a failed comparison leaves
# no final layout behind.
$(ECO_DIR)/9_final.gds: $(ECO_DIR)/eco_3_repair.odb eco/finish.tcl eco/eco_size.py flow/reports.tcl \
                        flow/merge_gds.py $(ECO_DEPS)
	$(call run_eco,eco/finish.tcl,$(ECO_LOGS)/eco_4_finish.log)
	grep -E '^(eco |final )' $(ECO_LOGS)/eco_4_finish.log
	python3 eco/eco_size.py $(ECO_BASE)/9_final.def $(ECO_DIR)/9_final.def > $(ECO_DIR)/reports/eco_size.txt
	cat $(ECO_DIR)/reports/eco_size.txt
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/9_final.def $@ $(CELL_GDS)

# Bad input: a pin that is connected again without a disconnect
case-eco-edits: $(ECO_BASE)/9_final.gds tests/cases/eco_edits_connected.eco eco/place.tcl
	@mkdir -p $(ECO_DIR)/cases
	@ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR)/cases ECO_EDITS=tests/cases/eco_edits_connected.eco \
	    $(call run_layout,eco/place.tcl,$(ECO_DIR)/cases/eco_edits_connected.log); \
	    $(call expect_failure,case-eco-edits,$(ECO_DIR)/cases/eco_edits_connected.log,line 7: .*D is already on net)

# ------------------------------------------------------------------------------
# Views and own checks on the ECO build
# ------------------------------------------------------------------------------

# -o keeps make from rebuilding the stages before the ECO, which the ECO
# build does not have, but it also hides a newer layout from the views: views
# older than the layout are removed first.
ECO_MAKE = $(MAKE) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/9_final.gds

eco-views: $(ECO_DIR)/9_final.gds
	@for view in $(ECO_DIR)/views/*; do [ ! -e $$view ] || [ $$view -nt $< ] || rm -f $$view; done
	$(ECO_MAKE) views

# The chains are those of release 1.1, since the ECO changes no scan flop.
$(ECO_DIR)/scan_chains.txt: $(ECO_BASE)/scan_chains.txt
	cp $< $@

eco-checks: eco-views $(ECO_DIR)/scan_chains.txt
	$(ECO_MAKE) -o $(ECO_SYNTH_NETLIST) checks check-floorplan compare-views check-lef \
	    CHECKS=$(ECO_DIR)/checks CHECK_DEF=$(ECO_DIR)/9_final.def \
	    RTL_FILES='$(ECO_RTL_FILES)' SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) GRID_DB=$(ECO_BASE)/3_pdn.odb SKEW_LIMIT=50

endif
