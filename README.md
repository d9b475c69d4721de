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

<img src="runs/r19_final.png" alt="vcp layout, run r19" width="360">

The two bank columns face each other across one channel that holds the operand
selection, the lanes and write-back; the strip east of the banks below the
notch carries only the scan pins.

**Status: not signed off.** The figures below come from run r19 at commit
e0fb332 (layout) and its full sign-off run. The RTL is frozen at 99b76ae,
and the outline is fixed at 196.56 um by 195.0 um.

## Targets and results

The table compares the specification's targets with the measured figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS and FF | slack >= 0 | +35.4 ps worst | sign-off run on r19 |
| Hold, both modes, SS and FF | slack >= 0 | +3.7 ps worst | sign-off run on r19 |
| Clock skew in the core domain, register, latch and macro clock pins | <= 60 ps | 54.0 ps SS, 30.5 ps FF (clk and axi_clk together) | own skew check on r19 |
| SLVT share of cells | <= 32 % | 5.4 % | own SLVT check on r19 |
| Static IR drop per rail | <= 3 % | 2.59 % (18.1 mV) | sign-off run on r19 |
| Stall and broadcast slack at the farthest lane | > 0 at SS and FF | stall +110.2 ps SS, +449.0 ps FF; broadcast +115.2 ps SS, +501.9 ps FF | own stall and broadcast report on r19 |
| Throughput, workload | >= 75 % | 99.81 % (random registers 74.91 %, for information) | bench run workload |
| Utilization over the L | 62 % at RTL freeze | 61.8 % from the frozen netlist, 63.0 % placed | floorplan stage, own floorplan check on r19 |
| Slew, capacitance, fanout | Liberty and SDC limits | 2 pins over 320 ps at SS (341 ps worst) | sign-off run on r19, **open** |
| Router, DRC, LVS | clean | 0 router violations, 0 DRC markers beyond stock blocks, LVS pass | sign-off run on r19 |
| Cells | about 80,000 placed (estimate) | 46,714 synthesized, 57,273 placed | synthesis, sign-off run on r19 |

The sign-off run on r19 ended SIGNOFF FAIL only because its open-item list
still named misses that this layout no longer has; with the list brought up
to date, the slew item is the one open check. Coverage (99.8 % of lines, 99.6 %
of branches) and mutants (30 of 30, control 19 of 20, one survivor in the head
age counter) pass; gate simulation, equivalence, crossings and power
(97.5 mW on the workload) pass.

Open items, each with its figure, are listed in [signoff/pending](signoff/pending).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off (lock, design, bench, coverage, mutants), the layout flow at full size through detailed routing, ECO and GDS, the layout and slack checks of sign-off, the floorplan and scan check, the early sign-off of the constraints and equivalence of the synthesized netlist |
| `make` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, hold ECO and GDS in `build/vcp/` |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make checks` | the project's own checks: clock skew, SLVT share, stall and broadcast report, scan shift, reset X check |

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
| [doc/interface.rst](doc/interface.rst) | ports, transfers, register map and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for the cluster integrator and the hand-off views |
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the list of open items |
