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
outline, pin order and LEF footprint.

<img src="runs/r33_final.png" alt="vcp layout of release 1.3, run r33" width="360">

The west bank column and the upper two banks of the east column face each
other across one channel that holds the operand selection, the lanes and
write-back. Below the notch the channel widens east to the other two banks,
which stand at the east edge of the strip east of the banks, and the south
queue macro stands in the middle of the widened channel. The picture shows
`vcp` in run r33.

## Status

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
| Workload at 99.86 % of one operation per cycle (r33) | 1.110 G operations/s | 1.248 G operations/s |
| Build folder | `build/vcp/` | `build/vcp_1g25/` |
| Sign-off configuration | `signoff/vcp.toml` | `signoff/vcp_1g25.toml` |
| Status | release 1.3, run r33, not signed off at the overflow goal | not yet built or signed off |

**`vcp`, release 1.3: the sign-off command passes with every target of the
specification met. One goal of the release, the global-route overflow, is
missed and listed, so release 1.3 is not signed off at that goal.**

Run r33 is a clean `make signoff SIGNOFF_FLAGS=--record` at commit b84d099
with `signoff run --release` on the same build (record
[runs/r33_release.rst](runs/r33_release.rst)). Sign-off gave SIGNOFF PASS
with 28 groups and all ten goals, and the release run 29 groups with the
record check 19 of 19. Every own check passed but the overflow, 2,098
tracks against a goal below 1,521 (best trial 1,773), which three attempts
missed. [signoff/pending](signoff/pending) lists it with its cause, and
`make signoff` exits 2 on it. Later commits add the second grade and leave
the constraints of `vcp` unchanged, but no run has rebuilt `vcp` since.

**`vcp_1g25`, release 1.4: not yet built or signed off, and no figure of it
exists.** Its configuration holds the specification's targets at 800 ps and
the grade's goals: standard-cell power on the workload at TT at most
31.70 mW (1.25 times r33's 25.36 mW), both throughputs no lower than in r33,
no router violation and sign-off skew within 50 ps. At this commit
`make signoff`, `make signoff-early` and CI run `signoff/vcp.toml` whatever
`GRADE` is set to, so they cover `vcp` alone.

## Targets and results

The following table compares the specification's targets with the figures of
`vcp` in run r33. The targets of `vcp_1g25` are the same at its own period,
port budgets and SRAM estimates, and it has no figures yet.

| Target | Specification | Measured (run r33) | Source |
|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +31.5 ps worst (functional, SS), shift mode +4,486 ps | sign-off |
| Hold, both modes, SS and FF | slack >= 0 | +10.0 ps worst (shift, FF), functional +10.1 ps | sign-off |
| Clock skew over both clocks, from the ports | <= 60 ps | 32.7 ps SS, 22.1 ps FF | own skew check |
| Clock transition | <= 72 ps at SS and FF, <= 60 ps at TT | 58.6 ps SS, 36.8 ps FF, 37.7 ps TT | own clock slew check, sign-off |
| SLVT share of cells | <= 32 % | 2.5 % of 54,212 | own SLVT check |
| Static IR drop per rail | <= 3 % | VDD 2.41 % (16.9 mV), VSS 1.90 % (13.3 mV) | sign-off, on the SRAM estimates |
| Workload throughput (sources in three banks) | >= 75 % | 99.86 % | bench in sign-off |
| Stall and broadcast slack at SS and FF, no exception | > 0 | stall +90.6 and +454.8 ps, broadcast +121.6 and +493.6 ps | own stall and broadcast report |
| Latest arrival at the farthest lane, SS and FF | reported | stall 855.6 and 481.6 ps, broadcast 982.4 and 519.0 ps | own stall and broadcast report |
| Outline | L in 196.56 x 195.0 um, at most 38,330 um2 | 38,329 um2 | sign-off goals |
| Utilization over the L | 62 % at RTL freeze, placement may add 6 | 63.8 % final | own floorplan check |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | sign-off |
| Router, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond stock blocks, LVS pass | sign-off |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC, pin order | models within 1.0 ps of STA at 37 figures, LEF routes all 1,084 pins | own view and LEF checks |

Full rate needs the distinct sources of each operation in different banks,
as the register allocation rule of the interface specification asks. With
registers drawn freely the streams measure 77.31 %, and an accumulate chain
(vd = vc) 92.99 % (86.87 to 94.12 % over seeds 1 to 6). Planned at about
80,000 placed cells, the block has 47,076 standard cells after synthesis and
54,212 in the final layout. Power on the workload is 94.50 mW at TT, 69.14 mW
of it the SRAM estimates. Coverage is 99.81 % of lines and 99.59 % of
branches, and the mutants score 30 of 30 and 19 of 20 in the control logic,
whose survivor `make proof-age-mutant` proves equivalent.

## Closed and open

Release 1.3 closed the power analysis and recovery plan and the weaknesses
of release 1.1's layout on the `axi_clk` offset, the router-only bank lead,
the delay cells chosen by port name, the south queue macro's place and the
port clock reference. Open are the overflow goal, listed in
[signoff/pending](signoff/pending), and the build and sign-off of `vcp_1g25`.

## Weaknesses

The following weaknesses still hold. The full lists of each release are in
[doc/releases.rst](doc/releases.rst).

- The clock network's power follows the placement, which no option of the
  tree builder steadied.
- The power recovery is judged in the flow's timer, on margins that rest on
  its correlation with sign-off in r27 and r30.
- The timer does not time `scan_en` under its case analysis. The ECO sizes
  its tree once with the case lifted, keeps it from later repair and checks
  every pin on the wires extracted after its last edit (record
  [runs/r36_scan_en.rst](runs/r36_scan_en.rst)); the tree is not repaired
  after routing, so a pin that the reroute takes over the limit stops the
  flow.
- The placement trials use the router's own seed option.
- The stall slack at SS and the setup slack of `core_op_data` and `ld_data`
  fell against r26, for causes not traced.
- The north queue macro is fed through one VDD M8 strap, which raised the
  static IR drop on VDD to 2.41 %.
- The accumulate figure depends on the bench's random draw.
- Sign-off's electrical check does not apply the clock-path transition
  limit, and the own clock slew check stands in.
- Power, IR drop and the paths into the SRAMs rest on estimates.
- The equivalence proofs hold scan off.
- The power grid check computes no drop and reads a missing failed-via
  report as no failed via.
- The locked testbench checks the 8-lane starvation probe and CONFLICT
  count loosely and sets no minimum share of repeated source fields.

## Rebuilding

Both grades are built from one checkout, each in `build/GRADE/`, and
`make GRADE=vcp_1g25 ...` selects the 1.25 GHz grade (`GRADE` defaults to
`vcp`). `build/` may be a link to a cache folder, and the flow starts from
an empty one. A release is rebuilt in a clean checkout of its commit:
release 1.3 from commit 243f4d3 with `make -j3 signoff SIGNOFF_FLAGS=--record`
(43 minutes in r33), releases 1.2 and 1.1 from commit e7b415a and release
1.0 from commit eb57e4e (commands in doc/releases.rst, section 5).

## Using the repository

The make targets are listed in the following table.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`), 13 steps from function sign-off and the layout flow to the proofs of both netlists (doc/releases.rst, section 2.5) |
| `make` | the layout flow from synthesis to the final GDS in `build/GRADE/` |
| `make groute` | the flow up to global routing and its repair, with the congestion map |
| `make hold-buffers` | a report of the final layout's hold buffers by the sink that each one delays |
| `make views` | the hand-off views in `build/GRADE/views/` |
| `make signoff` | both grades' layouts and views, sign-off of `signoff/vcp.toml` and `signoff/vcp_1g25.toml` one after the other, every own check of each final layout and the footprint comparison, passing on `SIGNOFF_FLAGS` (`--record` or `--release`) |
| `make checks` | the project's own checks of the grade in `GRADE`: clocks (skew, the lead of every bank, `axi_clk` offset, slew, port arrivals), SLVT share, stall and broadcast, scan, reset, power grid, 8-lane run and overflow |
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
