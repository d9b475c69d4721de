# ==============================================================================
# eco.mk: release 1.2, a functional ECO on release 1.1
# ==============================================================================

ECO_BUILD     := build/vcp_eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCH     := eco/release_1_2.patch
ECO_EDITS     := eco/release_1_2.eco
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-edits eco-equivalence eco-function

# The views and checks of the ECO call make again with the ECO build as the
# build folder, and these rules are left out there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

$(ECO_LOGS):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The frozen sources of release 1.1 are copied and patched, and the copy's
# description names the copy's files.
eco-source: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv models/*.sv) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb models design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SRC)/patch.log
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    copy = lambda path: "$(ECO_SRC)/" + path if path.split("/")[0] in ("rtl", "tb", "models") else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    design["model"] = copy(design["model"]); \
	    json.dump(design, open("$@.new", "w"), indent=2)'
	mv $@.new $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy
# ------------------------------------------------------------------------------

eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/design.json $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk | $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/synth_stages
	$(call run_synth,$@,$(ECO_BUILD)/synth_stages,$(ECO_LOGS)/1_synth.log)
	@grep -q 'module $(DESIGN)' $@ || { echo "eco synthesis: FAIL no netlist, see $(ECO_LOGS)/1_synth.log"; exit 1; }

$(ECO_BUILD)/1_synth.v: RTL_FILES := $(ECO_RTL_FILES)

# ------------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------------

# The list is derived from the final layout of release 1.1 and the patched
# synthesis, and must equal the committed one, which the layout stage applies.
$(ECO_BUILD)/start_netlist.txt: $(BUILD)/9_final.gds eco/netlist_dump.tcl | $(ECO_LOGS)
	DUMP_DB=$(BUILD)/9_final.odb DUMP_FILE=$@.new $(call run_layout,eco/netlist_dump.tcl,$(ECO_LOGS)/netlist_dump.log) \
	    || { tail -5 $(ECO_LOGS)/netlist_dump.log; exit 1; }
	mv $@.new $@

$(ECO_BUILD)/edits.eco: $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/start_netlist.txt eco/derive_patch.py
	python3 eco/derive_patch.py --synth $(ECO_BUILD)/1_synth.v --final $(ECO_BUILD)/start_netlist.txt \
	    --liberty $(LIBS_SLOW) --output $@.new > $(ECO_LOGS)/derive_patch.log 2>&1; \
	    status=$$?; cat $(ECO_LOGS)/derive_patch.log; [ $$status -eq 0 ] || exit 1
	mv $@.new $@

eco-edits: $(ECO_BUILD)/edits.eco
	@if cmp -s $< $(ECO_EDITS); then \
	    echo "eco_edits: PASS the derived edit list equals $(ECO_EDITS)"; \
	else \
	    diff $(ECO_EDITS) $< | head -20; \
	    echo "eco_edits: FAIL the derived edit list differs from $(ECO_EDITS); commit $< there once it is understood"; \
	    exit 1; \
	fi

# Bad input: a committed list that lacks its last removal must not pass
.PHONY: case-eco-list

case-eco-list: $(ECO_BUILD)/edits.eco
	@mkdir -p $(ECO_BUILD)/cases
	@sed '$$d' $(ECO_EDITS) > $(ECO_BUILD)/cases/edits_short.eco
	@$(MAKE) --no-print-directory eco-edits ECO_EDITS=$(ECO_BUILD)/cases/edits_short.eco \
	    > $(ECO_BUILD)/cases/eco_list.log 2>&1; \
	    $(call expect_failure,case-eco-list,$(ECO_BUILD)/cases/eco_list.log,eco_edits: FAIL the derived edit list differs)

# ------------------------------------------------------------------------------
# Checks of the patched copy
# ------------------------------------------------------------------------------

# The routed netlist of the ECO against the patched RTL, scan held off
eco-equivalence: $(ECO_BUILD)/9_final.gds $(EQUIV_SCRIPT) | $(ECO_LOGS)
	@RTL_FILES="$(ECO_RTL_FILES)" $(call run_equiv,$(ECO_BUILD)/9_final.v,$(ECO_BUILD)/synth_stages,$(ECO_BUILD)/equivalence/final,$(ECO_LOGS)/equivalence_final.log); \
	    $(call check_result,equivalence,$(ECO_LOGS)/equivalence_final.log)

# Lock, description, bench, coverage and mutants of the patched copy
eco-function: $(ECO_SRC)/design.json
	signoff run signoff/vcp_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco-function

endif

# ------------------------------------------------------------------------------
# Layout, views and own checks of the ECO
# ------------------------------------------------------------------------------

ECO_DIR := $(ECO_BUILD)
include eco/layout.mk

# ------------------------------------------------------------------------------
# Picture of the ECO's layout with its new cells marked
# ------------------------------------------------------------------------------

.PHONY: eco-picture

eco-picture: $(ECO_BUILD)/9_final_eco.png

$(ECO_BUILD)/9_final_eco.png: $(ECO_BUILD)/9_final.gds scripts/layout_picture.tcl scripts/mark_cells.py
	PICTURE_DEF=$(abspath $(ECO_BUILD)/9_final.def) PICTURE_PNG=$(abspath $(ECO_BUILD)/9_final.png) PICTURE_POWER=false \
	    PICTURE_RESOLUTION=0.25 $(call run_open,scripts/layout_picture.tcl,$(ECO_LOGS)/9_final_png.log)
	python3 scripts/mark_cells.py $(ECO_BUILD)/9_final.png $(ECO_BUILD)/9_final.def 'eco_*' $@

# ------------------------------------------------------------------------------
# Short run of the 8-lane build of the patched copy
# ------------------------------------------------------------------------------

LANES8      := $(ECO_BUILD)/lanes8
LANES8_RUNS := +test=arith+seed=2 +test=banks+seed=3 +test=stall+seed=7

.PHONY: eco-lanes8

$(LANES8)/obj/vcp_tb: $(ECO_SRC)/design.json | $(ECO_LOGS)
	mkdir -p $(LANES8)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 +define+VCP_LANES=8 \
	    --top-module vcp_tb -Mdir $(LANES8)/obj -o vcp_tb \
	    $$(python3 -c 'import json; design = json.load(open("$(ECO_SRC)/design.json")); \
	        print(" ".join(design["files"] + ["models/ICGx1_ASAP7_75t_L.sv"] + design["bench"]["files"]))') \
	    > $(LANES8)/build.log 2>&1 || { tail -20 $(LANES8)/build.log; exit 1; }

eco-lanes8: $(LANES8)/obj/vcp_tb
	@status=0; for run in $(LANES8_RUNS); do \
	    log=$(LANES8)/$$(echo $$run | tr -d '+' | tr '=' '_').log; \
	    $(LANES8)/obj/vcp_tb $$(echo $$run | sed 's/+/ +/g') +period_ns=0.9 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "lanes8 $$run: PASS"; else echo "lanes8 $$run: FAIL see $$log"; status=1; fi; \
	done; exit $$status
