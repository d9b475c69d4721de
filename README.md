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

<img src="runs/r24_final.png" alt="vcp layout, run r24" width="360">

The two bank columns face each other across one channel that holds the operand
selection, the lanes and write-back. The strip east of the banks below the
notch carries only the scan pins.

**Status: signed off, release 1.0.** The figures below come from run r24, a clean
`make signoff` from an empty build at commit eb57e4e, and from the release
run on the same build (record [runs/r24_release.rst](runs/r24_release.rst)).
The RTL is frozen at 99b76ae, and the outline at 196.56 um by 195.0 um.

## Targets and results

The table compares the specification's targets with the figures of run r24.

| Target | Specification | Measured (run r24) | Source |
|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +38.6 ps worst (functional, SS); shift mode +4,498 ps | sign-off |
| Hold, both modes, SS and FF | slack >= 0 | +2.7 ps worst (shift, FF); functional +3.1 ps at FF | sign-off |
| Clock skew in the core domain, register, latch and macro clock pins | <= 60 ps | 54.1 ps SS, 30.6 ps FF (clk and axi_clk together) | own skew check |
| SLVT share of cells | <= 32 % | 5.6 % of 55,611 | own SLVT check |
| Static IR drop per rail | <= 3 % | VDD 2.57 % (18 mV), VSS 1.43 % (10 mV), on the SRAM power estimates | sign-off |
| Throughput, workload (sources of each operation in three banks) | >= 75 % | 99.86 % | bench run workload in sign-off |
| Stall and broadcast, no timing exception | slack > 0 at SS and FF | stall +112.5 ps SS, +449.1 ps FF (latest arrival at the farthest lane 843.2 and 469.1 ps); broadcast +134.0 ps SS, +510.1 ps FF (950.0 and 495.1 ps) | own stall and broadcast report |
| Outline | L in 196.56 x 195.0 um, die area <= 38,330 um2 | 38,329 um2 | sign-off goals |
| Utilization over the L | 62 % at RTL freeze, placement may add 6 | 64.4 % final (63.0 % placed in r23, which has no record) | own floorplan check |
| Slew and capacitance | Liberty and SDC limits | 0 pins over, worst 304.1 ps of 320 ps at SS | sign-off |
| Router, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond stock blocks, LVS pass | sign-off |
| Hand-off views | GDS, LEF, netlist, Liberty at SS and FF, SPEF, SDC, pin order | built by `make signoff`; each model within 1.0 ps of STA at 37 figures | own view comparison |

For information, with no target: with registers drawn freely the same
streams measure 75.00 %, and an accumulate chain (each core streams
multiply-adds into one register, vd = vc) measures 86.92 %. Full rate needs
each operation's sources in different banks, which the interface
specification states as a register allocation rule. The size was planned at
about 80,000 placed cells before the RTL existed. At 16 lanes, the largest
lane count, synthesis gives 46,714 standard cells and the final layout
55,470 (55,611 with tie cells), with nothing added and no function cut. Power
on the workload is 97.26 mW at TT, of which 68.95 mW is the SRAM estimates.
Coverage is 99.8 % of lines and 99.6 % of branches, and the mutants score
30 of 30 and 19 of 20 in the control logic. The survivor is equivalent, as
`make proof-age-mutant` proves (design review V1).

## Release 1.0

Release 1.0 is the design of commit eb57e4e, built and signed off by run r24
from an empty build folder. Later commits change only documents, run records
and one testbench comment. Sign-off gave SIGNOFF PASS, every target of the
specification is met, the stall and broadcast report is positive at SS and FF,
the workload sustains 99.86 % of peak, and the hand-off views come from the
same run.
The release run (`signoff run --release`) on the same build also gave SIGNOFF
PASS, and its record check passed against the figures that r24 recorded.

Nothing is open in [signoff/pending](signoff/pending). The following
weaknesses stay listed:

- Hold at FF keeps 2.7 ps. The rows west of the west bank column, where the
  core port registers stand, are about 99 % full from the clock tree on, so
  further hold repair there has to cross the bank column (run r20).
- The clock slew at TT reaches 59.2 ps against the 60 ps of sign-off's clock
  check, at the latest core port register.
- Power, IR drop and the paths into the SRAMs rest on estimates, since the
  SRAM views are typical only and their power is the specification's
  estimate.
- The equivalence proofs hold scan off. The chains are checked by the scan
  shift simulation instead.

The hand-off LEF now opens an access window at every signal pin and carries
its supply pins on M9 only; `make check-lef` routes a top floorplan to all
1,084 signal pins of the r24 layout with no router violation. The integration
notes give the clock arrival that the cluster's registers need on each port
group and the settling time of `scan_en`, from the r24 layout
(`make check-port-clocks`). The layout scripts keep to OpenROAD's commands;
the router's own options stand in [tools/](tools/README.rst).

## Towards release 1.1

Release 1.1 is built with `make RELEASE=1.1` and is not signed off yet, so the
default stays 1.0. It moves the lower two east banks into the strip east of
the banks, clocks the banks 15 ps early, buffers the data inputs with delay
cells, orders the scan chains by clock arrival after the tree and pads only
the ends that miss hold. Against r24, the candidate of this commit measures
1,521 tracks of global-route overflow (25,703), 882 hold buffers (3,304),
+12.1 ps flow hold at FF (+3.8) and 47.2 ps skew at SS (54.1), with clean
detailed routing ([runs/r25_strip.rst](runs/r25_strip.rst)). Open for 1.1: a
clean `make signoff`, an overflow of 0 (missed by three attempts), and the
72 ps clock-path transition limit with its own check, which changes the 1.0
tree and so enters with the 1.1 default.

To rebuild release 1.0 exactly, check out commit eb57e4e. To rebuild, run `make signoff` in a clean checkout with the tools of
[tools/README.rst](tools/README.rst); it builds every result, the views in
`build/vcp/views/` included. Run r24 took 50 minutes with the flow's 8
threads and `SIGNOFF_JOBS=6`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run`): function sign-off (lock, design, bench, coverage, mutants) beside the layout flow at full size through detailed routing, ECO and GDS; the floorplan and scan check, the early sign-off and the proof of the synthesized netlist beside routing; then the constrained check, the layout and slack checks of sign-off, the proof of the routed netlist after the ECO and its bad-input case. 30 to 33 minutes (runs r22 and r24) |
| `make RELEASE=1.1` | the same flow with the floorplan, tree and repair of release 1.1; `make groute RELEASE=1.1` stops before detailed routing |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, hold ECO and GDS in `build/vcp/` |
| `make views` | the hand-off views in `build/vcp/views/`: GDS, LEF, netlist, Liberty and SPEF at SS and FF, SDC of both modes, pin order |
| `make signoff` | the views, the whole sign-off run, the project's own checks, the floorplan check on the final layout, the comparison of the timing models with the block's own timing and the LEF check; `SIGNOFF_FLAGS=--record` or `--release` is passed on |
| `make checks` | the project's own checks: clock skew, SLVT share, stall and broadcast report, scan shift, reset X check, clock arrival at the ports and scan_en settling |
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
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the list of open items |
