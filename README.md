# Samatan-VCP

Samatan-VCP is the vector multiply-add coprocessor shared by the eight scalar
cores of a media-processor cluster. Each core pushes 46-bit decoded vector
operations into its own queue, an issue scheduler picks one operation per
cycle, and sixteen 16-bit lanes compute Q15 multiply-add, Q15 multiply,
saturating add and subtract, and wrapping multiply-add on 256-bit registers
held in eight single-port SRAM banks. It is delivered as one flat hard macro,
`vcp`, in ASAP7 at 1.11 GHz (900 ps at SS, 0.63 V, 100 C), with ten SRAM macros
and an L-shaped outline that leaves the north-east corner to the cluster's DMA
engine.

<img src="runs/r33_final.png" alt="vcp layout of release 1.3, run r33" width="360">

The west bank column and the upper two banks of the east column face each
other across one channel that holds the operand selection, the lanes and
write-back. Below the notch the channel widens east to the other two banks,
which stand at the east edge of the strip east of the banks, and the south
queue macro stands in the middle of the widened channel.

**Status: release 1.3, SIGNOFF PASS; the global-route overflow goal is
missed and listed.** Release 1.3 lays out the RTL of release 1.2 again in the
frozen outline, with the same pin order and constraints, to lower the power
of the standard cells, and adds clock gates to two groups of quiet
registers. The figures below come from run r33, a clean
`make signoff SIGNOFF_FLAGS=--record` from an empty build at commit b84d099,
and from `signoff run --release` on the same build (record
[runs/r33_release.rst](runs/r33_release.rst)). Sign-off gave SIGNOFF PASS
with 28 groups and all ten goals of the release, and the release run on the
same build SIGNOFF PASS with 29 groups, the record check 19 of 19. Every own check passed but
the global-route overflow (2,098 tracks against a goal below 1,521), which
three attempts missed and which [signoff/pending](signoff/pending) lists, so
`make signoff` exits with that check's failure. Later commits change only
documents, records and the pending list. Releases 1.2 and 1.1 are rebuilt
from commit e7b415a and release 1.0 from commit eb57e4e (section
Rebuilding). The outline is 196.56 um by 195.0 um.

## Targets and results

The table compares the specification's targets with the figures of release
1.3 in run r33.

| Target | Specification | Measured (release 1.3, run r33) | Source |
|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +31.5 ps worst (functional, SS); shift mode +4,486 ps | sign-off |
| Hold, both modes, SS and FF | slack >= 0 | +10.0 ps worst (shift, FF; functional +10.1 ps) | sign-off |
| Clock skew, register, latch and macro clock pins of both clocks | <= 60 ps | 32.7 ps SS, 22.1 ps FF across clk and axi_clk, counted from the clock ports | own skew check |
| Clock transition on the clock network | <= 72 ps at SS and FF (constraints), <= 60 ps at TT at clock pins (sign-off) | 58.6 ps SS, 36.8 ps FF, both modes; 37.7 ps at TT | own clock slew check; sign-off |
| SLVT share of cells | <= 32 % | 2.5 % of 54,212 | own SLVT check |
| Static IR drop per rail | <= 3 % | VDD 2.41 % (16.9 mV), VSS 1.90 % (13.3 mV), on the SRAM power estimates | sign-off |
| Throughput, workload (sources of each operation in three banks) | >= 75 % | 99.86 % | bench run workload in sign-off |
| Stall and broadcast, no timing exception | slack > 0 at SS and FF | stall +90.6 ps SS, +454.8 ps FF (latest arrival at the farthest lane 855.6 and 481.6 ps); broadcast +121.6 ps SS, +493.6 ps FF (982.4 and 519.0 ps) | own stall and broadcast report |
| Outline | L in 196.56 x 195.0 um, die area <= 38,330 um2 | 38,329 um2 | sign-off goals |
| Utilization over the L | 62 % at RTL freeze, placement may add 6 | 63.8 % final | own floorplan check |
| Slew and capacitance | Liberty and SDC limits | 0 pins over | sign-off |
| Router, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond stock blocks, LVS pass | sign-off |
| Hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC, pin order | built by `make signoff` in `build/vcp/views/`; each timing model within 1.0 ps of STA at 37 figures of its corner; the LEF routes to all 1,084 signal pins | own view comparison and LEF check |

For information, with no target: with registers drawn freely the same
streams measure 77.31 %, and an accumulate chain (each core streams
multiply-adds into one register, vd = vc) measures 92.99 % at the bench's
seed (86.87 to 94.12 % over seeds 1 to 6). Full rate needs the distinct
sources of each operation in different banks, which the interface
specification states as a register allocation rule. The size was planned at
about 80,000 placed cells before the RTL existed. At 16 lanes, the largest
lane count, synthesis gives 47,076 standard cells and the final layout
54,212, with nothing added and no function cut. Power on the workload is
94.50 mW at TT, of which 69.14 mW is the SRAM estimates. Coverage leaves one
point uncovered (99.81 % of lines, 99.59 % of branches), and the mutants
score 30 of 30 and 19 of 20 in the control logic. The survivor is
equivalent, as `make proof-age-mutant` proves (design review V1).

## Releases

The changes, goals and weaknesses of releases 1.1 to 1.3 are recorded in
[doc/releases.rst](doc/releases.rst), with the commands that rebuild each
release.

## Rebuilding

Release 1.3 is rebuilt on main: `make -j3 signoff SIGNOFF_FLAGS=--record` in
a clean checkout with the tools of [tools/README.rst](tools/README.rst)
lays out the RTL, runs sign-off and the own checks, and writes the hand-off
views in `build/vcp/views/`. Run r33 took 43 minutes with `-j3`,
the flow's 8 threads and `SIGNOFF_JOBS=8`.

Releases 1.2 and 1.1 are rebuilt from commit e7b415a. Run
`git checkout e7b415a` and `make -j3 signoff` in a clean checkout. It builds
and signs off release 1.1 in `build/vcp/` and then release 1.2, the ECO on
it, in `build/vcp_eco/`, each with its views (85 minutes in r27). At that
commit `make signoff-1.1` alone rebuilds release 1.1, whose layout equals
that of its sign-off commit 6e8dc54. To rebuild release 1.0, check out
commit eb57e4e and run `make signoff` (50 minutes in r24).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`), 13 steps of function sign-off, the layout flow through GDS, early sign-off, floorplan, power grid and proofs (doc/releases.rst, section 2.5) |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, hold ECO and GDS in `build/vcp/` |
| `make groute` | the flow up to global routing and its repair, with the congestion map, before detailed routing |
| `make hold-buffers` | a report of the final layout's hold buffers by the sink that each one delays |
| `make views` | the hand-off views in `build/vcp/views/`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes, pin order |
| `make signoff` | the views, the whole sign-off run, the project's own checks (kept going past a failure), the floorplan check on the final layout, the comparison of the timing models with the block's own timing, the LEF check, and the power breakdown and leakage at SS of sign-off's power run; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make checks` | the project's own checks: clock skew with the release's goals (50 ps, bank lead at SS 10 to 20 ps, `axi_clk` within 10 ps of the `clk` mean), SLVT share, stall and broadcast report, scan shift, reset X check, clock slew against the constraints' clock-path limit, clock arrival at the ports, scan_en settling against half the shift period, the power grid after its stage, the 8-lane short run of the arith, banks and stall runs (`make check-lanes8`) and the global-route overflow against 1,521 tracks (`make check-overflow`) |
| `make power-breakdown` | sign-off's power split by unit, clock network, hold cells, threshold voltage and clock gate, held to at most 30.05 uW of standard-cell leakage and 1,000 hold cells; `make power-leakage-ss` gives the leakage at SS |
| `make check-cases` | each of the project's own checks on its bad input, which it must fail |
| `make equivalence` | the synthesized and the routed netlist proved equal to the RTL, with scan held off |
| `make proof-age-mutant` | the proof that the surviving control mutant is equivalent (design review V1) |

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst)
(synthesis, the router, the simulator and the equivalence checker, each behind
the make include there), OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`,
and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS counts as signed off. `build/` may be a link to a cache folder;
the flow starts from an empty one.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | design specification: arithmetic, pipeline, issue rules, stall, clocks, resets, scan, floorplan, power and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, transfers, register map, reset edges, the register allocation rule and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the cluster integrator and the hand-off views |
| [doc/releases.rst](doc/releases.rst) | releases 1.0 to 1.3: changes, goals against the release before, weaknesses and rebuilding |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the list of open items |
