# Samatan-VCP

Samatan-VCP is the vector multiply-add coprocessor shared by the eight scalar
cores of a media-processor cluster. Each core pushes 46-bit decoded vector
operations into its own queue, an issue scheduler picks one operation per
cycle, and sixteen 16-bit lanes compute Q15 multiply-add, Q15 multiply,
saturating add and subtract, and wrapping multiply-add on 256-bit registers
held in eight single-port SRAM banks. It is delivered as one flat hard macro
in ASAP7, with ten SRAM macros, at three levels built from one checkout and
one RTL:

- `vcp`, at 1.11 GHz in an L-shaped outline of 196.56 um by 195.0 um whose
  north-east corner is left to the cluster's DMA engine;
- `vcp_1g25`, the 1.25 GHz speed grade in the same outline, with the same
  pins and LEF footprint, so that the cluster places either grade in one
  floorplan;
- `vcp_compact`, a derivative at 1.11 GHz in an L of 142.344 um by
  242.1 um, 10.1 % smaller, with the DMA engine's notch kept at its size and
  the pin names, sides and order of `vcp`.

<img src="runs/r48_final_vcp_compact.png" alt="vcp_compact layout of release 1.5, run r48" width="280">

In `vcp_compact` the west column of five banks and the east column of three
below the notch face one channel, where the operand selection, the lanes
and write-back stand, and both queue macros stand in its upper part beside
the issue logic. The picture shows `vcp_compact` in run r48
([`vcp`](runs/r48_final_vcp.png) and
[`vcp_1g25`](runs/r48_final_vcp_1g25.png) in the same run).

## Status

**Release 1.5: sign-off passes `vcp` and `vcp_1g25` with every goal, and
passes every group of `vcp_compact` but its goals, of which it misses one,
the standard-cell power (25.74 mW against 25.10 mW). `vcp_compact` is
therefore not signed off.** The tables below give run r48, a clean
`make -j3 signoff SIGNOFF_FLAGS=--record RECORD_RUN=r48 SIGNOFF_PARALLEL=3
SIGNOFF_JOBS=3` of the three levels at commit 6cb4c0f from an empty build
folder; the commits after it change documents only. It gave SIGNOFF PASS
with 28 groups at `vcp` (10 of 10 goals) and
`vcp_1g25` (9 of 9 goals), and SIGNOFF OPEN at `vcp_compact`, whose power
goal is the one open item of its sign-off. Each level's final netlist is
proved equal to the RTL of that commit. `signoff run
--release` on the same builds gave SIGNOFF PASS with 29 groups and the
record check 19 of 19 at `vcp` and `vcp_1g25`, and failed `vcp_compact` on
its open goal alone (28 groups pass, record 19 of 19). The record is
[runs/r48_release.rst](runs/r48_release.rst), and the sign-off figures of
every level are in [runs/signoff.csv](runs/signoff.csv), taken from r48's
own reports.

Three goals of the release are missed and stand in
[signoff/pending](signoff/pending) with their causes and attempts: the power
of `vcp_compact` above, its standard-cell leakage at TT (31.1 uW against
30.05 uW, 28.5 uW in r44), and the 1,026 hold cells of `vcp` against 1,000,
the cost of the derived hold margin of 16 ps at the data inputs. The
leakage has had no attempt of its own.
Every target of the specification is met at every level.

## Targets and results

The following table compares the specification's targets with the figures
of run r48 at commit 6cb4c0f.

| Target | Specification | `vcp` | `vcp_1g25` | `vcp_compact` | Source |
|---|---|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +33.8 ps (functional, SS) | +25.1 ps | +30.4 ps | sign-off |
| Hold, both modes, SS and FF | slack >= 0 | +13.0 ps (FF) | +12.0 ps | +11.8 ps | sign-off |
| Clock skew over both clocks, from the ports | <= 60 ps | 38.6 ps SS, 27.9 ps FF | 39.3, 24.7 ps | 42.5, 31.4 ps | own skew check |
| Clock transition | <= 72 ps at SS and FF, <= 60 ps at TT | 68.7 / 50.9 ps, 36.3 ps TT | 68.6 / 58.5, 37.3 ps | 70.0 / 46.5, 38.2 ps | own clock slew check, sign-off |
| SLVT share of cells | <= 32 % | 2.8 % of 54,271 | 6.8 % of 55,184 | 3.8 % of 54,471 | own SLVT check |
| Static IR drop per rail | <= 3 % | VDD 2.42 %, VSS 1.90 % | 2.71, 2.14 % | 1.41, 0.92 % | sign-off, on the SRAM estimates |
| Workload throughput | >= 75 % | 99.86 % | 99.86 % | 99.86 % | bench in sign-off |
| Stall slack at SS and FF, no exception | > 0 | +86.8 / +452.1 ps | +60.7 / +383.8 ps | +114.2 / +431.1 ps | own stall and broadcast report |
| Broadcast slack at SS and FF, no exception | > 0 | +102.3 / +487.7 ps | +98.9 / +422.8 ps | +104.4 / +488.4 ps | own stall and broadcast report |
| Outline | L; 38,330 um2, 34,475 um2 for `vcp_compact` | 38,329 um2 | 38,329 um2 | 34,461.5 um2 | sign-off goals |
| Utilization over the L | 62 % frozen; 70 % or more for `vcp_compact` | 63.7 % final | 64.1 % final | 70.1 % at the floorplan, 72.2 % final | own floorplan check |
| Slew, capacitance, router, DRC, LVS | limits, clean | 0 over, 0 violations, pass | the same | the same | sign-off |
| Hand-off views | GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC, pin order | models within 1.0 ps of STA, LEF routes all 1,084 pins | the same | the same | own view and LEF checks |

The goals of release 1.5 are given below. Where sign-off gives the figure
it is a goal in the level's configuration, and the others are own checks.

| Figure | Goal | `vcp` | `vcp_1g25` | `vcp_compact` |
|---|---|---|---|---|
| Sign-off | PASS | PASS, 10 of 10 goals | PASS, 9 of 9 goals | 27 groups pass, goals 8 of 9 |
| Setup / hold at sign-off | at least +20 / +8 ps | +33.8 / +13.0 ps | +25.1 / +12.0 ps | +30.4 / +11.8 ps |
| Standard-cell power on the workload at TT | at most 28.11, 31.70 and 25.10 mW | 25.06 mW | 29.70 mW | **25.74 mW, missed** |
| Standard-cell leakage at TT | at most 30.05 uW for `vcp` and `vcp_compact` | 25.2 uW | 50.3 uW, reported | **31.1 uW, missed** |
| Hold buffers and port delay cells | `vcp` at most 1,000 | **1,026, missed** | 1,174, reported | 959, reported |
| Skew from the ports, SS and FF | at most 50 ps | 38.6, 27.9 ps | 39.3, 24.7 ps | 42.5, 31.4 ps |
| Bank lead, every bank, SS / FF | 18 to 35 (30 at 800 ps) / 9.6 to 35 ps | 20.6 to 27.4 / 10.6 to 18.2 ps | 22.9 to 27.1 / 12.2 to 15.5 ps | 20.0 to 27.9 / 11.2 to 18.5 ps |
| `axi_clk` offset from the `clk` mean, SS / FF | within 10 ps | +0.4 / +0.2 ps | +3.7 / +2.0 ps | -0.5 / +1.1 ps |
| First global-route overflow | below 1,521 tracks | 761 | 848 | 811 |
| Router violations | 0 | 0 | 0 | 0 |
| Free choice and workload throughput | 77.31 and 99.86 % | 77.31, 99.86 % | the same | the same |
| Footprint | `vcp_1g25` equal to `vcp`; `vcp_compact` with the pin names, sides and order of `vcp` | reference | equal in every pin and every window's obstruction | names, sides and order equal |
| Clock at the ports | one cluster target for every level | 290 ps at SS and 178 ps at FF: all 48 windows of the three levels hold, the nearest by 3.6 ps | | |
| Coverage, mutants | no lower than release 1.4 | 99.81 / 99.59 %, 30 of 30, 19 of 20 | the same | the same |

## Closed and open

Release 1.5 adds the compact derivative `vcp_compact` (Design
Specification, section 19), reviewed before its layout (design review C1 to
C10), whose floorplan was chosen by placement trials (record r42). It
closes the findings of the review of release 1.4. The two grades' LEF
abstracts are written from the placed pins alone and are equal (record
r40), one cluster clock target serves every level (record r41, Integration
Notes, section 3.1), the ECO repairs hold to the derived margin of 16 ps and
setup to the goal of every level, each level records its ten worst paths
beside the flow's slack (record r41 traces r39's +19.4 ps of `vcp_1g25`),
every own check has a bad input that it fails at every level, the
constraints stop without a level, and the router's options stand in
[tools/](tools/README.rst) alone. After the trials of record r45 the skew of
`vcp_compact` (57.7 ps in r44) and the FF lead of bank 2 of `vcp_1g25`
(9.2 ps in r43) are within their goals. At 8 lanes, CONFLICT and the head
age count the cycles held by same-bank serialization, as Design
Specification section 6.6 gives (the 8-lane banks run checks it), and the
sign-off record names a run only for rows that equal that run's own
reports. Open are the goals of
[signoff/pending](signoff/pending) above: the power of `vcp_compact` after
five measured attempts, the hold cells of `vcp` after three, and the
leakage of `vcp_compact`, newly over its goal, after none.

## Weaknesses

The following weaknesses hold. Those of earlier releases are in
[doc/releases.rst](doc/releases.rst).

- The standard-cell power of `vcp_compact` moves by up to 0.6 mW from one
  placement to another at the same settings (25.107 to 25.825 mW over the
  trials of record r45), with the number of clock buffers that its
  registers' spread asks; no setting was found that holds it under the goal.
- The worst clock slew of every level now lies at a bank clock buffer, 68.6
  to 70.0 ps at SS against the limit of 72 ps, since the trim may take the
  x6f size.
- The hold margin of 16 ps costs `vcp` 123 hold cells over r39.
- The ECO's route of the recovered cells can take more than the recovery
  margin from a path, which a second setup round on the extracted wires
  makes up.
- The cluster clock target assumes that the cluster's registers spread as
  the block's reference register does.
- Power, IR drop and the paths into the SRAMs rest on estimates, and the
  equivalence proofs hold scan off.
- CI runs no DRC, LVS or antenna check, which only `make signoff` runs.

## Rebuilding

Every level is built from one checkout in `build/LEVEL/`, and `make
GRADE=LEVEL ...` selects the level (`GRADE` defaults to `vcp`). `build/`
may be a link to a cache folder, and the flow starts from an empty one.
Release 1.5 is rebuilt with `make -j3 signoff SIGNOFF_FLAGS=--record
RECORD_RUN=rNN SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=3` in a clean checkout, which
lays out the three levels side by side, runs their sign-off side by side
and then every own check and the comparisons between levels (123 minutes in
r48). Earlier releases are
rebuilt in a clean checkout of their commit: release 1.4 from commit
dcfa5ba, release 1.3 from commit 243f4d3, releases 1.2 and 1.1 from commit
e7b415a and release 1.0 from commit eb57e4e (commands in
doc/releases.rst, section 6).

## Using the repository

The make targets are listed in the following table. `GRADE` names the level
(`vcp`, `vcp_1g25` or `vcp_compact`) and defaults to `vcp`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): the function sign-off and, for each of the three levels side by side, the flow through detailed routing and the ECO with its stops, early sign-off, the floorplan, power grid and routed-layout checks and the proof of the final netlist (29 steps, 14.2 minutes at commit a065ef3 beside three sign-off runs, record r48, section 8; 7.8 minutes at 4bdb8e8 on an idle machine, record r43) |
| `make` | the layout flow from synthesis to the final GDS in `build/GRADE/` |
| `make groute` | the flow up to global routing and its repair, with the congestion map |
| `make probe-route` | the placer's own global route of the placed design, with the congestion map |
| `make hold-buffers` | a report of the final layout's hold buffers by the sink that each one delays |
| `make views` | the hand-off views in `build/GRADE/views/` |
| `make signoff` | every level's layout and views, sign-off of `signoff/LEVEL.toml` for each, every own check of each final layout, and the comparisons between levels (footprints of the two grades, pin names, sides and order of `vcp_compact` against `vcp`, design files, one cluster clock target), passing on `SIGNOFF_FLAGS` (`--record` with `RECORD_RUN=rNN`, or `--release`) |
| `make checks` | the project's own checks of the level in `GRADE`: clocks (skew, the lead of every bank, `axi_clk` offset, slew, port arrivals), SLVT share, stall and broadcast, scan, reset, power grid, 8-lane run, overflow, and the final layout's macros, routed nets and slack |
| `make worst-paths` | the ten worst setup and hold paths of each mode, sign-off's slack beside the flow's (a report) |
| `make power-breakdown` | sign-off's power split by unit, clock network, hold cells, threshold voltage and clock gate |
| `make timing-groups` | every endpoint's worst path on the hand-off parasitics, summed by group, with the worst path classes (a report) |
| `make timing-whatif` | threshold voltage trials on the final layout in the timer alone (a report) |
| `make compare-footprints` | the hand-off LEFs of both grades compared: size, origin, every pin and the obstructions of every access window must be equal |
| `make compare-pin-order` | the pin names, directions, sides and order of `vcp_compact`'s LEF against those of `vcp` |
| `make check-cluster-clock` | every level's port windows at one clock target for the cluster's registers |
| `make check-designs` | every level's design file against `design.json`: equal but for the clock periods |
| `make check-cases` | each own check on its bad input, which it must fail |
| `make equivalence` | the synthesized and the routed netlist proved equal to the RTL, with scan held off |
| `make proof-age-mutant` | the proof that the surviving control mutant is equivalent |

## Documents

The documents of the block are listed in the following table.

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: arithmetic, pipeline, issue rules, stall, clocks, resets, scan, floorplan, power, budgets, the 1.25 GHz grade (section 18) and the compact derivative (section 19) |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, register map, reset edges, the register allocation rule and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the cluster integrator and the hand-off views of every level |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.4 with their changes, goals, weaknesses and rebuilding |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configurations, locked limits and the list of open items |

## Tools

[tools/README.rst](tools/README.rst) gives the installed tools (synthesis,
the router, the simulator and the equivalence checker), their versions and
the step that each runs. The flow also needs OpenROAD-flow-scripts' ASAP7
platform in `$FLOW_HOME` and the sign-off command `signoff`. A level is
signed off when one run of that command gives SIGNOFF PASS and the own
checks pass on the same build.
