# ==============================================================================
# tools.mk: tool commands, scripts and log excerpts of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT       := laypnr
EQUIV        := eqcheck
SIMULATOR    := poppy

# Commands that the flow, the checks and sign-off need from the machine
TOOL_COMMANDS := $(SYNTH) $(LAYOUT) $(EQUIV) $(SIMULATOR) verilator signoff

# run_synth NETLIST STAGES LOG: gatesyn takes a constraint that matches
# nothing, or that it cannot run, as a warning (SDC-002) and carries on, so
# the run stops on that warning here and removes the netlist
run_synth  = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(RTL_FILES) > $(3) 2>&1 && \
    { ! grep -q 'SDC-002' $(3) || { rm -f $(1); \
      echo "synthesis: FAIL constraints match nothing or did not run, first: $$(grep -m1 'SDC-002' $(3))" | tee -a $(3); \
      exit 1; }; }

# run_layout SCRIPT LOG
run_layout = $(LAYOUT) -exit $(1) > $(2) 2>&1

# ------------------------------------------------------------------------------
# Placement trials
# ------------------------------------------------------------------------------

# Global placement runs from each seed of the placer side by side, on a fixed
# thread count so that each trial repeats exactly. Each trial is then routed
# globally on the route stage's reserves, and the one of lowest overflow is
# kept.
PLACE_SEEDS         ?= 1 2 3 4
PLACE_TRIAL_THREADS := 2

# run_place_trials LOG_DIR: the place stage and its probe route from each
# seed, each writing its own database and logs; the trial of lowest probe
# overflow becomes 5_place.odb, and its log 5_place.log
run_place_trials = rm -f $(BUILD_DIR)/5_place_seed*.odb $(1)/5_place_seed*.log $(1)/probe_seed*.log; \
    pids=""; for seed in $(PLACE_SEEDS); do \
        ( PLACE_SEED=$$seed PLACE_DB=$(BUILD_DIR)/5_place_seed$$seed.odb THREADS=$(PLACE_TRIAL_THREADS) \
              $(LAYOUT) -exit flow/place.tcl > $(1)/5_place_seed$$seed.log 2>&1 && \
          PROBE_DB=$(BUILD_DIR)/5_place_seed$$seed.odb PROBE_NAME=probe_seed$$seed THREADS=$(PLACE_TRIAL_THREADS) \
              $(LAYOUT) -exit flow/probe_route.tcl > $(1)/probe_seed$$seed.log 2>&1 ) & pids="$$pids $$!"; \
    done; \
    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
    [ $$status -eq 0 ] || { echo "place: a trial failed, see $(1)/5_place_seed*.log and probe_seed*.log"; exit 1; }; \
    best=$$(python3 tools/pick_placement.py $(1)/probe_seed*.log) || exit 1; \
    echo "place: seed $$best kept"; \
    cp $(BUILD_DIR)/5_place_seed$$best.odb $(BUILD_DIR)/5_place.odb; \
    cp $(1)/5_place_seed$$best.log $(1)/5_place.log

# run_equiv NETLIST STAGES WORK LOG: ends with the line "equivalence NAME:
# PASS|FAIL ...", NAME being the last folder of WORK
EQUIV_SCRIPT  := tools/eqcheck.sh
EQUIV_THREADS := 4
run_equiv  = EQUIV_THREADS=$(EQUIV_THREADS) $(EQUIV_SCRIPT) $(1) $(2) $(3) > $(4) 2>&1

# run_open SCRIPT LOG: OpenROAD stands in for laypnr, which draws no picture
# (laypnr_picture.log)
run_open   = QT_QPA_PLATFORM=offscreen openroad -exit $(1) > $(2) 2>&1

# run_sim4 FILE_LIST TOP LOG PLUSARGS: four-state run of a bench, exit 1 on
# $error or $fatal
run_sim4   = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 $(4) > $(3) 2>&1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Skew bound of the tree builder (ps), passed by cts_skew.tcl
export CTS_MAX_SKEW := 30

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# hold_repair.tcl pads only the ends under the margin, in the tree and route
# stages and the ECO; 0 pads the others as well.
export HOLD_MISSED_ONLY ?= 1

# ------------------------------------------------------------------------------
# Cells barred in synthesis
# ------------------------------------------------------------------------------

export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* \
                         SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
