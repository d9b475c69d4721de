# ==============================================================================
# settings.mk: layout settings of vcp by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN        := vcp
export FLOW_HOME     ?= /opt/orfs/flow
export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export THREADS       := 8

# Level: vcp at 1.11 GHz, vcp_1g25 at 1.25 GHz or the compact derivative
# vcp_compact, from one RTL; the constraints take their period and budgets
# from it. A setting that follows the level is set with := so that a make
# of one level started from a make of another does not inherit it through
# the environment.
export GRADE         ?= vcp
export BUILD_DIR     := build/$(GRADE)

export MACROS        := fakeram7_64x256 fakeregfile_32x46
export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS     := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export CELL_GDS      := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

lib_groups = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
macro_libs = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export LIBS_SLOW     := $(foreach vt,LVT SLVT RVT,$(call lib_groups,$(vt),SS)) $(macro_libs)
export LIBS_FAST     := $(foreach vt,LVT SLVT RVT,$(call lib_groups,$(vt),FF)) $(macro_libs)

export SDC_FUNC      := constraints/vcp_func.sdc
export SDC_SHIFT     := constraints/vcp_shift.sdc


# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline: an L, the bounding box less its north-east corner. The width was
# derived once from the frozen netlist (RTL at 99b76ae) with scan flops at the
# utilization below, and is fixed from RTL freeze on.
export UTILIZATION           := 62
export UTILIZATION_TOLERANCE := 1
export UTILIZATION_GROWTH    := 6
export DIE_HEIGHT            := 195.0
export DIE_WIDTH             := 196.56
export NOTCH_WIDTH_SHARE     := 0.35
export NOTCH_HEIGHT_SHARE    := 0.40

# Compact derivative: the same netlist at 70 % over a smaller L, whose notch
# keeps the size of vcp's (68.80 um by 78.09 um) rather than its shares. The
# west column holds five banks and sets H, and the east column's three stand
# at the east edge below the notch (design specification, section 19).
export NOTCH_WIDTH           :=
export NOTCH_HEIGHT          :=
ifeq ($(GRADE),vcp_compact)
export UTILIZATION           := 70
export UTILIZATION_TOLERANCE := 0
export DIE_HEIGHT            := 242.1
export DIE_WIDTH             := 142.344
export NOTCH_WIDTH           := 68.80
export NOTCH_HEIGHT          := 78.09
endif

# Core inside the die, in sites and rows
export CORE_MARGIN_SITES  := 10
export CORE_MARGIN_ROWS   := 2

# Bank arrangement: columns (release 1.0), or strip, with the lower two
# banks of the east column in the strip east of the banks, at its east edge
# or at the notch line, or tall (the derivative), with EAST_BANKS banks in
# the east column at the east edge below the notch
export FLOORPLAN          := $(if $(filter vcp_compact,$(GRADE)),tall,strip)
export EAST_BANKS         ?= 3
export BANK_STRIP_ALIGN   ?= east

# Strip banks at the east edge stand this far inside the core, within their
# halo. Flush with the core edge, the router's grid generator dropped the M4
# to M5 vias of both queue macros (tools/README.rst, section 3).
export BANK_STRIP_INSET   ?= 0.54

# Bank columns (um from the die's origin); the channel is the rest of the
# width west of the notch
export BANK_WEST          ?= 5.0
export BANK_BOTTOM        := 2.688

# Stacked banks keep a gap, so that a wire to the lowest pin of one bank
# clears the obstruction of the bank below. It is a whole number of M4
# tracks, so that the pins stay on the track grid.
export BANK_GAP           := 0.96
export QUEUE_SOUTH_WIDE   ?= 1

# Height of each queue macro's middle, as a share of H, for cores 0 to 3
# and 4 to 7. The derivative stacks both in the upper channel beside the
# issue logic, which keeps the pick loop short and the main channel free of
# macros. At 0.76 H the grid generator dropped three M5 to M8 vias at the
# lower macro's south edge, and at 0.750, 0.755, 0.765, 0.770 and 0.775 H
# none.
export QUEUE_SHARES       := $(if $(filter vcp_compact,$(GRADE)),0.86 0.765,0.75 0.25)
export MACRO_HALO         := 1.0

# Taps
export TAP_CELL           := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       := 25

# Pins
export PIN_ORDER          := flow/pin_order.txt

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_STRAP_PITCH    := 10.8
# The derivative's M8 and M9 pitch puts two M8 straps of each net across
# every queue macro (16.8 um tall, so at most 8.128 um), because with one,
# as at 10.8 um, sign-off read 3.18 % of static drop on VSS at both queue
# macros of r43 and at most 0.84 % elsewhere.
export PDN_MESH_PITCH     := $(if $(filter vcp_compact,$(GRADE)),8.1,10.8)

# Layers of the rail-to-strap stacks whose pads stand on routing tracks. On
# M4 they free a track at each rail in every gcell column of an M5 strap.
export PDN_RAIL_VIA_ONGRID ?= M4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS        := 16
export SCAN_LOCKUP_CELL   := DLLx1_ASAP7_75t_L

# Chains are stitched again along the clock tree once it stands
export SCAN_ORDER_BY_TREE ?= 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Every level places at 0.60. The derivative took 0.52, the least density
# that the placer accepts, by the overflow of the probe before the tree;
# spread that evenly, its registers gave the tree 922 buffers against 814
# at 0.60, and at the route stage 0.60 read 869 tracks of overflow against
# 1,417 (record r45).
export PLACE_DENSITY      := 0.60

# Partial blockage of global placement west of the lower corner of bank 5's
# pin edge: the highest cell density in percent (0 for none), and its width
# and half height (um)
export NECK_DENSITY       ?= 0
export NECK_WIDTH         := 10.0
export NECK_HEIGHT        := 6.0

# Routability-driven global placement swells cells where the placer's own
# global routes need more than this share of the capacity (empty for none).
# At the placer's default of 1.0 it left the placement unchanged.
export PLACE_ROUTABILITY  ?= 0.8

# Repair adds no sequential cells and none of the weakest sizes.
export LAYOUT_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHL* DLL* ICG*

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_L
export CTS_CLUSTER_SIZE     := 24
export CTS_CLUSTER_DIAMETER := 40
export CTS_AXI_TOLERANCE    := 10

# axi_clk offset from the clk registers aimed at on placement estimates
# (ps), and the cells that the balance adds at its root or swaps among
export CTS_AXI_AIM          := -3
export CTS_DELAY_CELLS      := BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# Tree plan: lead of the bank clock pins on the mean arrival of the clk
# registers at SS (ps), the sizes of each bank's own clock buffer, and the
# reach (um) within which it taps the tree. A BUFx6f of RVT gave the bank
# pin net 69.9 ps of transition at SS in a try, so 8 is the least size. The
# sizes between 8 and 16 in all three threshold voltages give steps of 2 to
# 8 ps at the bank pin, so that the ECO can trim each lead on the extracted
# wires; with x8, x12f and x16f alone one bank of a 1.25 GHz trial had
# nothing between 6.7 and 23.5 ps. The aim is the middle of the window that
# the trim's guard leaves at 800 ps (design specification, section 8.2).
export TREE_PLAN            ?= 1
export TREE_BANK_LEAD       ?= 24

# Least and most lead of each bank at SS and at FF (ps), which the skew
# check holds for every level (design specification, sections 8.2 and
# 18.4), and the guard within which the ECO's trim keeps each bank, because
# the check's parasitics read up to 1.8 ps less lead than the ECO's did in a
# 1.25 GHz trial. With the hold margin of 16 ps the bank inputs need 9.6 ps
# at FF, which is 18 ps at SS at the least ratio of the two (0.53). At SS
# the skew goal of 50 ps leaves 35 ps, and at 800 ps setup into the banks
# leaves 30 ps.
export BANK_LEAD_SLOW       := 18 $(if $(filter vcp_1g25,$(GRADE)),30,35)
export BANK_LEAD_FAST       := 9.6 35
export BANK_LEAD_GUARD      := 2
# Skew goal of the release (ps), which the ECO's trim keeps from the earliest
# bank to the latest register, less its own guard: in a trial of vcp_compact
# the check read the latest register 1.9 ps later and a bank 0.5 ps earlier
# than the ECO had (skew 50.4 ps against a trim to 48 ps).
export BANK_SKEW_GOAL       := 50
export BANK_SKEW_GUARD      := 4
# Bank clock buffers: the sizes from x4f give the leads under those of x8,
# which the skew bound asked of one bank in that trial (28.1 ps with x8 in
# RVT, against a bound of 26.3 ps), and the slew check passes by a size
# whose slew is over the limit.
export CTS_BANK_BUFFERS     := $(foreach vt,L R SL,$(foreach size,4f 6f 8 10 12 12f 16f,BUFx$(size)_ASAP7_75t_$(vt)))
export CTS_BANK_REACH       := 40

# Transition limit of the clock paths in the constraints (ps), which the
# ECO's trim of the bank clock buffers keeps with its slew margin
export CLOCK_SLEW_LIMIT     := 72

# Data inputs whose port buffer becomes a delay cell, the smallest that
# serves, where their hold slack at FF on the tree is under the target (ps)
export DELAY_INPUTS         ?= core_op_data* ld_data* axi_wdata*
export DELAY_INPUT_CELLS    := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
export DELAY_INPUT_TARGET   ?= 40

# Hold slack kept at the tree and on global routes (ps). Only ends more than
# 10 ps short are padded there, and the ECO brings every end to its margin on
# extracted wires. With 5 ps, 60 of the 339 ends behind hold buffers in vcp
# of r43 stood 30 ps or more over hold at FF at the end, padded on estimates;
# a trial from r43's placement with -10 ps took 369 hold buffers against 422
# with 5 ps, at the same ECO margin.
export HOLD_MARGIN          := -10

# Delay cells freed for hold repair
export HOLD_CELLS           ?= $(foreach vt,L R,$(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export SIGNAL_LAYERS       := M2-M7
export CLOCK_LAYERS        := M4-M7
export GRT_ADJUST_M2       := 0.50
export GRT_ADJUST_UPPER    := 0.25
export GRT_ADJUST_TOP      ?= 0.25

# Reserve in a strip along each bank's pin edge (um, share)
export GRT_PIN_EDGE_WIDTH  := 3.0
export GRT_PIN_EDGE_ADJUST := 0.60

# ------------------------------------------------------------------------------
# Repair ECO on extracted wires
# ------------------------------------------------------------------------------

# Hold margin: sign-off's 8 ps, the flow's worst optimism against sign-off
# at a near-critical end (7.0 ps) and the ECO's later changes (1.0 ps), from
# record r37. Slew at SS read at most 4.4 % lower in the flow than at
# sign-off at the pins over 200 ps (r19).
export ECO_HOLD_MARGIN     ?= 16
export SLEW_MARGIN         := 5

# The repair with the case on scan_en lifted sizes the scan_en tree, which
# later repair then leaves alone, so it keeps a wider margin for the
# rerouted wires and for sign-off's extraction (record r36).
export ECO_SLEW_MARGIN     := 15

# Setup slack that the ECO's hold padding leaves at SS (ps), and the least
# setup on the ECO's extracted wires, the goal of every level, below which
# the flow stops
export ECO_SETUP_FLOOR     ?= 24
export ECO_SETUP_STOP      ?= 20

# Power recovery after the repair, down to this setup slack at SS (ps). The
# ECO's route of the recovered cells took 12 ps more from a path into a bank
# on a trial of release 1.5, whose bank lead of 24 ps takes 9 ps more from
# those paths than that of release 1.4.
export RECOVER_POWER       ?= 1
export RECOVER_SETUP_MARGIN ?= 40

# Buffer that the ECO puts back at an input whose own buffer the tree
# stage's repair removed: the size and threshold voltage that the repair
# gave the same input of the next core
export ECO_PORT_BUFFER     := BUFx6f_ASAP7_75t_SL

# Scan flop variants of the same size that the repair may swap to
export ECO_FLOP_VARIANTS   := SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

# Each threshold flavour needs fill of its own implant.
export FILL_CELLS         := $(foreach vt,L SL R,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                             DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                             FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
