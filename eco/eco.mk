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
