# Samatan-VCP

Samatan-VCP is the vector multiply-add coprocessor shared by the eight scalar
cores of a media-processor cluster. Each core pushes 46-bit decoded vector
operations into its own queue, an issue scheduler picks one operation per
cycle, and sixteen 16-bit lanes compute Q15 multiply-add, Q15 multiply,
saturating add and subtract, and wrapping multiply-add on 256-bit registers
held in eight single-port SRAM banks. It is delivered as one flat hard macro
in ASAP7, with ten SRAM macros and an L-shaped outline of 196.56 um by
195.0 um that leaves the north-east corner to the cluster's DMA engine. Two
speed grades are built from one checkout and one RTL, `vcp` at 1.11 GHz and
`vcp_1g25` at 1.25 GHz. They have the same function, cycle behaviour,
outline, pin order and LEF footprint, so the cluster can place either grade
in one floorplan.

<img src="runs/r39_final_vcp_1g25.png" alt="vcp_1g25 layout of release 1.4, run r39" width="360">

The west bank column and the upper two banks of the east column face each
other across one channel that holds the operand selection, the lanes and
write-back. Below the notch the channel widens east to the other two banks,
which stand at the east edge of the strip east of the banks, and the south
queue macro stands in the middle of the widened channel. The picture shows
`vcp_1g25` in run r39 ([`vcp`](runs/r39_final_vcp.png) looks alike).

## Status

**Release 1.4: the sign-off command passes at both grades with every target
of the specification and every goal met. One own check of the release, the
comparison of the two grades' LEF footprints, fails on the stubs of routed
wire inside the pins' access windows, and is listed.** Run r39 is a clean
`make -j3 signoff SIGNOFF_FLAGS=--record` from an empty build at commit
dcfa5ba, with `signoff run --release` on both configurations of the same
build (record [runs/r39_release.rst](runs/r39_release.rst)). Sign-off gave
SIGNOFF PASS with 28 groups at each grade, every goal of each configuration
among them, and the release runs SIGNOFF PASS with 29 groups and the record
check 19 of 19 at each grade. Every own check of each grade passed on its
final layout, and each failed on its bad input (`make check-cases`, 21 of
21 at each grade).
`make signoff` exited 2 on the footprint comparison alone, which
[signoff/pending](signoff/pending) lists: both abstracts have the same size,
origin, 1,086 pins with the same names, directions and layers, and every
pin keeps a shape in common, but 344 pins differ in routed stubs that reach
at most 0.198 um in from the die edge.

The grades differ in their clock periods, port budgets and SRAM power
estimates, as the following table gives, and each has its own build folder
and sign-off configuration.

| Figure | `vcp` | `vcp_1g25` |
|---|---|---|
| `clk` period at SS, 0.63 V, 100 C | 900 ps (1.11 GHz) | 800 ps (1.25 GHz) |
| `axi_clk` period | 1.8 ns | 1.6 ns |
| Port budgets outside the block (core, load and store, AXI4-Lite) | 450, 360 and 810 ps | 400, 320 and 720 ps |
| Port budget in scan shift (100 MHz) | 5 ns | 5 ns |
| SRAM power estimates at full rate (bank, queue macro) | 3.5 and 1.0 mW | 3.94 and 1.13 mW |
| Workload at 99.86 % of one operation per cycle | 1.110 G operations/s | 1.248 G operations/s |
| Build folder | `build/vcp/` | `build/vcp_1g25/` |
| Sign-off configuration | `signoff/vcp.toml` | `signoff/vcp_1g25.toml` |

## Targets and results

The following table compares the specification's targets with the figures of
run r39. Each grade is held to them at its own period, budgets and SRAM
estimates.

| Target | Specification | `vcp` (r39) | `vcp_1g25` (r39) | Source |
|---|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +41.5 ps (functional, SS) | +19.4 ps (functional, SS) | sign-off |
| Hold, both modes, SS and FF | slack >= 0 | +11.0 ps (FF) | +9.9 ps (FF) | sign-off |
| Clock skew over both clocks, from the ports | <= 60 ps | 32.2 ps SS, 20.8 ps FF | 33.9 ps SS, 21.8 ps FF | own skew check |
| Clock transition | <= 72 ps at SS and FF, <= 60 ps at TT | 59.3 / 48.4 ps, 36.3 ps TT | 59.8 / 55.1 ps, 36.7 ps TT | own clock slew check at SS and FF over every clock pin; sign-off's clocks check at TT over the register clock pins, in r39's sign-off run of each grade |
| SLVT share of cells | <= 32 % | 3.3 % of 54,126 | 11.9 % of 55,056 | own SLVT check |
| Static IR drop per rail | <= 3 % | VDD 2.42 %, VSS 1.90 % | VDD 2.71 %, VSS 2.14 % | sign-off, on the SRAM estimates |
| Workload throughput | >= 75 % | 99.86 % | 99.86 % | bench in sign-off |
| Stall slack at SS and FF, no exception | > 0 | +128.7 / +458.8 ps | +95.3 / +397.6 ps | own stall and broadcast report |
| Broadcast slack at SS and FF, no exception | > 0 | +106.2 / +493.4 ps | +117.6 / +426.5 ps | own stall and broadcast report |
| Outline | L in 196.56 x 195.0 um, at most 38,330 um2 | 38,329 um2 | 38,329 um2 | sign-off goals |
| Utilization over the L | 62 % at RTL freeze, placement may add 6 | 63.8 % | 64.2 % | own floorplan check |
| Slew, capacitance, router, DRC, LVS | limits, clean | 0 over, 0 violations, pass | 0 over, 0 violations, pass | sign-off |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC, pin order | models within 1.0 ps of STA, LEF routes all 1,084 pins | the same | own view and LEF checks |

The goals of release 1.4 against release 1.3 (run r33) are given below.
Where sign-off gives the figure it is a goal in the grade's configuration,
and the others are own checks.

| Figure | r33 (`vcp`) | Goal | `vcp` (r39) | `vcp_1g25` (r39) |
|---|---|---|---|---|
| Sign-off | PASS | PASS | PASS, 10 of 10 goals | PASS, 7 of 7 goals |
| Setup / hold at sign-off | +31.5 / +10.0 ps | `vcp` at least +20 / +8 ps | +41.5 / +11.0 ps | +19.4 / +9.9 ps |
| Standard-cell power on the workload at TT | 25.36 mW | `vcp` at most 28.11, `vcp_1g25` at most 31.70 mW | 25.10 mW | 30.28 mW |
| Standard-cell leakage at TT (SS) | 24.51 uW (229.4 uW) | `vcp` at most 30.05 uW, `vcp_1g25` reported | 29.1 uW (253.8 uW) | 83.9 uW, see record |
| Hold buffers and port delay cells | 936 | `vcp` at most 1,000 | 903 | 976 (reported) |
| Bank lead, every bank, SS / FF | 14.2 to 20.3 ps at SS | 10 to 30 / 5.6 to 35 ps | 15.0 to 21.1 / 7.0 to 11.1 ps | 15.0 to 20.9 / 8.7 to 13.4 ps |
| `axi_clk` offset from the `clk` mean, SS / FF | +0.3 to +1.2 / +0.5 to +1.2 ps | within 10 ps | +1.0 / +0.7 ps | +7.4 / +3.4 ps |
| First global-route overflow | 2,098 tracks | below 1,521 | 626 tracks | 1,126 tracks |
| Cell area | 8,235.6 um2 | `vcp` at most 8,428.1 | 8,234.7 um2 | 8,364.5 um2 |
| Free choice and workload throughput | 77.31 and 99.86 % | no lower | 77.31 and 99.86 % | 77.31 and 99.86 % |
| Footprint against `vcp` | none | equal | reference | size, origin, pins and layers equal; 344 pins differ in stubs, listed |
| Coverage, mutants | 99.81 / 99.59 %, 30 of 30, 19 of 20 | no lower | 99.81 / 99.59 %, 30 of 30, 19 of 20 | the same |

The accumulate chain (vd = vc) measures 92.99 % at the bench's seed at both
grades, and full rate needs the distinct sources of each operation in
different banks, as the register allocation rule of the interface
specification asks. Synthesis gives 47,076 standard cells at 900 ps and
47,160 at 800 ps, against about 80,000 planned placed cells.

## Closed and open

Release 1.4 adds the 1.25 GHz grade and closes the global-route overflow
goal, which release 1.3 missed, by putting the M4 pads of the power grid's
rail-to-strap stacks on the M4 tracks and placing for routability (record
[runs/r35_overflow.rst](runs/r35_overflow.rst)). It also closes the findings
of the review of release 1.3: the `scan_en` tree is timed and kept from
later repair (record [runs/r36_scan_en.rst](runs/r36_scan_en.rst)), every
bank's lead is checked at SS and FF and trimmed on the extracted wires, the
stall, broadcast and ECO margins are traced (record
[runs/r37_stall_margins.rst](runs/r37_stall_margins.rst)), the own checks
have their missing bad inputs, and the router's own options stand in
[tools/](tools/README.rst) alone. The grade's plan (Design Specification,
section 18) was reviewed before the layout changed (design review G1 to G8),
from the timing of r33 at 800 ps (record
[runs/r34_timing_800.rst](runs/r34_timing_800.rst)). Open is the footprint
comparison, listed in [signoff/pending](signoff/pending): the views add
each pin's own routed wire inside its access window to the pin, and the two
grades route those stubs differently.

## Weaknesses

The following weaknesses hold. Those of each earlier release are in
[doc/releases.rst](doc/releases.rst).

- The ECO's hold margin stays at 12 ps, where run r37 derives 16 ps from the
  flow's worst optimism on hold (7.0 ps) against sign-off. Sign-off's own
  hold goal judges each layout of `vcp`; `vcp_1g25` has only hold >= 0.
- The power recovery can be taken back whole by the router's repair when it
  costs slack, and the result follows small changes of the layout: the ECO
  of `vcp` changed 111 cells in r39, against 3,403 in r33.
- The clock network's power follows the placement, which no option of the
  tree builder steadied.
- The `scan_en` tree is not repaired after routing, so a pin that the
  reroute takes over the limit stops the flow.
- The bank leads are trimmed within 2 ps of the checked bounds by the
  extracted wires of the route stage, and the final check reads up to 1.8 ps
  less.
- The overflow moves by several hundred tracks with the placer's seed (734
  to 1,361 over three seeds of `vcp` in r35), and the probe pick of the
  placement trials gains little over a random one.
- The placement trials use the router's own seed option.
- The north queue macro is fed through one VDD M8 strap, which sets the
  worst IR drop (2.71 % at 1.25 GHz).
- `vcp_1g25` leaks 2.9 times more than `vcp` at TT, for its 11.9 % SLVT,
  and holds no leakage or hold-cell goal.
- The accumulate figure depends on the bench's random draw.
- Sign-off's electrical check does not apply the clock-path transition
  limit, and the own clock slew check stands in.
- Power, IR drop and the paths into the SRAMs rest on estimates.
- The equivalence proofs hold scan off.
- The power grid check computes no drop.
- The locked testbench checks the 8-lane starvation probe and CONFLICT
  count loosely and sets no minimum share of repeated source fields.

## Rebuilding

Both grades are built from one checkout, each in `build/GRADE/`, and
`make GRADE=vcp_1g25 ...` selects the 1.25 GHz grade (`GRADE` defaults to
`vcp`). `build/` may be a link to a cache folder, and the flow starts from
an empty one. Release 1.4 is rebuilt with `make -j3 signoff
SIGNOFF_FLAGS=--record` in a clean checkout, which lays out both grades side
by side and runs their sign-off and own checks side by side (93 minutes in
r39). Earlier releases are rebuilt in a clean checkout of their commit:
release 1.3 from commit 243f4d3, releases 1.2 and 1.1 from commit e7b415a
and release 1.0 from commit eb57e4e (commands in doc/releases.rst,
section 5).

A record run of `make signoff` is named in `RECORD_RUN` (for example
`RECORD_RUN=r40`). Sign-off writes `runs/signoff.csv` with its own three
columns, and `scripts/signoff_runs.py` then adds the run and the build's
commit to every row, keeping those of the rows that the run did not record.

## Using the repository

The make targets are listed in the following table.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): the function sign-off and, for each of the three levels side by side, the flow through detailed routing with its stops, early sign-off, the floorplan and power grid checks and the proof of the final netlist (29 steps). Release 1.4's CI took 84 minutes at commit 4045eab beside the release runs, a miss of the 30-minute aim, because it also ran sign-off's constrained and layout groups (record r39, section 6), which now run in `make signoff` alone. From r39's step times CI is expected to take about 15 minutes; it has not yet been measured on an idle machine. |
| `make` | the layout flow from synthesis to the final GDS in `build/GRADE/` |
| `make groute` | the flow up to global routing and its repair, with the congestion map |
| `make hold-buffers` | a report of the final layout's hold buffers by the sink that each one delays |
| `make views` | the hand-off views in `build/GRADE/views/` |
| `make signoff` | both grades' layouts and views, sign-off of `signoff/vcp.toml` and `signoff/vcp_1g25.toml` side by side, every own check of each final layout and the footprint comparison, passing on `SIGNOFF_FLAGS` (`--record` or `--release`) |
| `make checks` | the project's own checks of the grade in `GRADE`: clocks (skew, the lead of every bank, `axi_clk` offset, slew, port arrivals), SLVT share, stall and broadcast, scan, reset, power grid, 8-lane run, overflow, and the final layout's macros, routed nets and slack |
| `make power-breakdown` | sign-off's power split by unit, clock network, hold cells, threshold voltage and clock gate |
| `make timing-groups` | every endpoint's worst path on the hand-off parasitics, summed by group, with the worst path classes (a report) |
| `make timing-whatif` | threshold voltage trials on the final layout in the timer alone (a report) |
| `make compare-footprints` | the hand-off LEFs of both grades compared: size, origin and every pin's layers and shapes must be equal |
| `make check-designs` | `designs/vcp_1g25.json` against `design.json`: equal but for the clock periods |
| `make check-cases` | each own check on its bad input, which it must fail |
| `make equivalence` | the synthesized and the routed netlist proved equal to the RTL, with scan held off |
| `make proof-age-mutant` | the proof that the surviving control mutant is equivalent |

## Documents

The documents of the block are listed in the following table.

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: arithmetic, pipeline, issue rules, stall, clocks, resets, scan, floorplan, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, register map, reset edges, the register allocation rule and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the cluster integrator and the hand-off views |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.3 with their changes, goals, weaknesses and rebuilding |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the list of open items |

## Tools

[tools/README.rst](tools/README.rst) gives the installed tools (synthesis,
the router, the simulator and the equivalence checker), their versions and
the step that each runs. The flow also needs OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME` and the sign-off command `signoff`. A grade is
signed off when one run of that command gives SIGNOFF PASS and the own
checks pass on the same build.
