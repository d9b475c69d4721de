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

## Release 1.3

Release 1.3 keeps the function and the cycle behaviour of release 1.2 and
lowers the power of the standard cells. It lays the block out again in the
frozen outline, with the same pin order and constraints, and removes the
listed weaknesses of the layout of release 1.1. The power analysis of
release 1.2 (record [runs/r27_power_analysis.rst](runs/r27_power_analysis.rst),
Design Specification section 17) came first, and one review round of the
changed plan (design review P1 to P5) before the release run.

- Clock gates on quiet registers. Each core's row of scoreboard busy bits is
  clocked only in reset and in cycles that set or clear one of its bits, and
  each core's load order entries only when a load of the core issues. The
  power analysis of release 1.2 found these registers changing in under 1 %
  of the workload's cycles while their ungated clock pins took 0.70 and
  0.52 mW. This is the only RTL change, and the locked testbench passes on it.
- Power recovery. After the ECO's repair, `repair_timing -recover_power`
  gives the setup slack beyond 30 ps at SS to smaller cells and higher
  threshold voltages. The electrical repair of the `scan_en` tree runs last,
  with its case analysis lifted, since the timer cannot see that net.
- Hold cells. The scan chains are shared out again along the clock tree once
  it stands, each chain one stretch of it, so that a shift path mostly joins
  two flops of one leaf net. Each data input whose hold slack at FF is under
  40 ps on the tree gets a delay cell as its port buffer, which later repair
  keeps.
- Macro grid. Every macro's supply pins reach the M9 straps of both
  supplies wherever the macro stands, and the south queue macro is back in
  the middle of the widened south channel.
- Clock tree. The bank lead of 15 ps at SS is derived from the paths into
  and out of the banks (Design Specification section 8.2) and built with
  OpenROAD's commands, by hanging each bank clock pin on the tree through a
  buffer of its own. The `axi_clk` delay chain is balanced in either sign at
  SS and FF, in the tree stage and again in the ECO. The port clock check,
  the skew check and the integration notes count from the clock's edge at
  its own port.
- Placement runs from four seeds of the placer and keeps the trial with the
  lowest routing estimate.

The targets of release 1.3 against release 1.2 are given below, from r33
(record [runs/r33_release.rst](runs/r33_release.rst)). Where sign-off gives
the figure it is a goal in [signoff/vcp.toml](signoff/vcp.toml); the others
are own checks (`make checks`, `make power-breakdown`).

| Figure | Release 1.2 (r27) | Target | Release 1.3 (r33) | Result |
|---|---|---|---|---|
| Standard-cell power on the workload at TT (`power_mw` less `macro_power_mw`) | 29.59 mW | at least 5 % lower (28.11 mW) | 25.36 mW, 14.3 % lower | met |
| Standard-cell leakage at TT | 42.93 uW | at least 30 % lower (30.05 uW) | 24.51 uW, 42.9 % lower; SS 229.4 uW against 350.1 uW | met |
| Hold cells, buffers and delay cells | 1,828 (release 1.1) | at most 1,000 | 936: 280 hold buffers and 656 delay cells | met |
| Global-route overflow | 1,883 tracks (release 1.1) | below 1,521 tracks | 2,098 tracks | missed, listed |
| Bank lead at SS | 23.1 ps, router-only option | within 5 ps of the derived 15 ps, by OpenROAD's commands | 17.3 ps (14.2 to 20.3), bank clock pins hung on the tree | met |
| `axi_clk` offset from the `clk` mean | +10.3 to +11.4 ps SS | within 10 ps, SS and FF | +0.3 to +1.2 ps SS, +0.5 to +1.2 ps FF | met |
| Sign-off setup at SS, both modes | +36.5 ps | at least +20 ps | +31.5 ps | met |
| Sign-off hold at FF, both modes | +10.2 ps | at least +8 ps | +10.0 ps | met |
| Skew at SS, both clocks, from the ports | 43.0 ps | at most 50 ps | 32.7 ps | met |
| Clock slew, own check | 56.9 / 47.7 ps | within 72 ps at SS and FF, both modes | 58.6 / 36.8 ps | met |
| Free choice and workload throughput | 77.31 % and 99.86 % | no lower | 77.31 % and 99.86 % | met |
| Accumulate chain | 92.99 % | reported, with seeds 1 to 6 | 94.12, 92.99, 92.35, 91.63, 86.87 and 92.87 % | reported |
| Standard-cell area, `cell_area_um2` | 8,428.1 um2 | no higher | 8,235.6 um2 | met |
| Stall and broadcast, farthest lane | +132.6 / +460.3 and +194.4 / +535.8 ps | positive at SS and FF | +90.6 / +454.8 and +121.6 / +493.6 ps | met |
| Coverage, mutants | 99.81 / 99.60 %; 30 of 30, control 19 of 20 | no lower | 99.81 / 99.59 %, the same single point uncovered; 30 of 30, 19 of 20 | met in points, see below |
| Router | 0 violations | 0 violations | 0 violations | met |

Coverage leaves the same single point uncovered as release 1.2, but the
percentages are 0.0004 and 0.003 points lower, since the change removed one
line and two branches from the count (536 lines and 246 branches, against
537 and 248).

The standard-cell power fell by 4.23 mW: the clock network from 7.25 to
4.45 mW, the registers from 10.03 to 8.95 mW and the logic from 12.31 to
11.96 mW. The steps could not be measured one at a time on one placement,
because the clock tree follows each placement: on one netlist at the same
settings the tree took 5.76 and 6.67 mW. The clock gates took about 2.2 mW
off a trial of the flow, and the recovery 0.14 mW of logic on one placement
(record r33, section 2).

The global-route overflow goal is missed after three attempts (record
[runs/r31_integration.rst](runs/r31_integration.rst), section 4): the scan
chains shared out along the tree (2,434 to 2,121 tracks on one netlist),
placement densities of 0.55 to 0.75 (1,773 to 3,655 tracks, unstable above
0.60), and the best of four placer seeds by its routing estimate. The best
figure of the trials was 1,773 tracks. The tightest gcells lie at the lower
corner of the pin edge of bank 5, where the wires of the upper channel turn
into the widened south channel, at 107 % of what detailed routing can fill,
with 0.9 % of the die above 100 %. The overflow moves by several hundred
tracks with small changes of one netlist's placement, scan order or tree.
Detailed routing ends with no violation.

Closed in release 1.3: the weaknesses of release 1.1's layout on the `axi_clk`
offset, the bank lead and its router-only option, the delay cells chosen by
port name, the south queue macro off the channel's middle and the port clock
reference (section Release 1.1), and the power analysis and recovery plan.
Open: the overflow goal, listed in [signoff/pending](signoff/pending). The
following weaknesses of release 1.3 are listed:

- The clock network's power depends on the placement: the tree builder made
  881 to 990 buffers at the same settings in the trials of this release,
  against 1,440 in r27, and none of its options lowered the clock power
  reliably (record r31, section 2).
- The power recovery is judged in the flow's timer. Its margins (30 ps of
  setup, a setup floor of 24 ps, 12 ps of hold) rest on the correlation of
  the flow with sign-off in r27 and r30 (design review P5); the crossing
  paths were not compared on their own.
- The timer cannot see `scan_en` under its case analysis. In r33 the ECO
  took the drivers of the `scan_en` leaves with more than 16 pins to BUFx6f
  by count (166), after a trial read 321.9 ps of slew there at sign-off
  where the flow read under 272 ps. Record
  [runs/r36_scan_en.rst](runs/r36_scan_en.rst) traces such a gap on a new
  trial layout (207.1 ps in the flow, 309.8 ps at sign-off) to tree nets
  that the flow's last repair timed without their wires. The flow now sizes
  the tree once with the case lifted, keeps it from later repair and checks
  every pin of it on the wires extracted after the ECO. The tree is not
  repaired after routing, so a pin that the reroute takes over the limit
  stops the flow.
- The placement trials use the router's own seed option
  ([tools/README.rst](tools/README.rst), section 4).
- The stall slack at SS fell from +132.6 to +90.6 ps and the setup of the
  `core_op_data` and `ld_data` inputs by 18 and 20 ps against r26; the
  causes were not traced.
- Static IR drop on VDD rose from 1.23 to 2.41 %, since the north queue
  macro is fed through one VDD M8 strap of the macro grid (record r28).
- The accumulate figure depends on the bench's random draw: seed 5 gives
  86.87 %.

## Release 1.2

Release 1.2 reads a source register once, however many of the fields `va`,
`vb` and `vc` name it, and only distinct registers in one bank serialize.
Release 1.1 read a register once for each field that named it, so an
operation that named one register twice held issue for a cycle that it did
not need. The interface specification (section 4.1) gives the outcome of
every pattern of sources in both releases, and the design specification
(section 16) describes the change and how release 1.2 was built.

- The change lies in the decode of a queue head (`decode_head` in
  [rtl/vcp_pkg.sv](rtl/vcp_pkg.sv)). The testbench of release 1.2 adds 136
  directed cases to the banks run, each checking retire times and the
  CONFLICT counter. The directed run fails on the RTL of release 1.1, as it
  must: 46 of the cases at 16 and at 8 lanes, with the log lines in
  [runs/r27_release.rst](runs/r27_release.rst), section 6.
- Release 1.2 was signed off as a functional ECO on the final layout of
  release 1.1 (run r27, commit e3dd170). The build patched a copy of the
  sources and synthesized it, and a generator compared that netlist with
  the final netlist of release 1.1 by simulation on random words and wrote
  the edit list: 192 head register inputs change, 483 cells are added and
  212 removed. The list was committed, and the build stopped when a list
  derived again differed.
- The ECO stage placed the new cells next to their loads with every cell of
  release 1.1 locked and routed the 978 nets with new or changed pins again.
  Its setup repair then resized cells on the changed paths, and the
  legalization that followed moved 28 of the 101 resized cells of release
  1.1, by up to 3.78 um. The router also rerouted 981 nets whose pins did
  not change. Fill and extraction came last. The ECO netlist was proved
  equal to the patched RTL, and sign-off's equiv and rtl checks passed
  against the patched copy's synthesis.
- The sign-off configuration of the ECO (`vcp-eco`) included the locked
  limits, froze ports, pins, pin order, outline and clock tree against the
  final layout of release 1.1, and held the ECO's targets as goals. Its
  frozen table left placement out, giving as reason that the ECO removes
  cells, although the table's `except` list could have named the 212
  removed and the 28 moved cells.

The targets of the ECO against release 1.1 are given below.

| Figure | Release 1.1 (r26) | Target | Release 1.2 (r27) | Result |
|---|---|---|---|---|
| Free choice, `bench_random_throughput_pct` | 75.00 % | at least 77.0 % | 77.31 % | met |
| Workload, `bench_throughput_pct` | 99.86 % | no lower | 99.86 % | met |
| Accumulate chain | 86.92 % | no lower | 92.99 % | met |
| Sign-off setup at SS, both modes | +37.5 ps | at least +20 ps | +36.5 ps | met |
| Sign-off hold at FF, both modes | +10.5 ps | at least +8 ps | +10.2 ps | met |
| Skew at SS, both clocks, from the ports | 42.9 ps | at most 50 ps | 43.0 ps | met |
| Clock slew, own check | 57.0 / 47.6 ps | within 72 ps at SS and FF | 56.9 / 47.7 ps | met |
| Frozen items | none | pass | 5 of 5 (ports, pins, pin order, outline, clock tree) | met |
| ECO size | none | reported | 483 cells added, 212 removed, 101 resized, 28 moved; 1,959 nets routed again by the stage's count, 2,171 by sign-off's | reported |
| Router | 0 violations | 0 violations | 0 violations | met |

The ECO took 7 minutes 49 seconds of layout in r27 (derivation of the edit
list 2 minutes 43 seconds beside it). Each added cell is logic of the
change, since the ECO's repair resized cells and added no buffer or delay
cell. The accumulate figure rose because the earlier phases of the arith run
issue differently and so leave other accumulators. In bench runs outside
sign-off with seeds 1 to 6, it ranged from 86.9 to 94.1 % in release 1.2 and
from 86.9 to 92.8 % in release 1.1, and seed 5 gave 86.87 % in release 1.2,
under the 86.92 % of release 1.1, so the target holds at the configured seed
only.

The following weaknesses of the ECO stay listed with release 1.2:

- Only the placement step held the cells of release 1.1. The repair's
  legalization then moved 28 resized cells, the router rerouted 981 nets
  whose pins did not change (22 of them clock nets), and the frozen table
  did not check placement with an `except` list for the removed and moved
  cells.
- The start layout was not pinned to r26's by a hash. The ECO took the
  final DEF found in the build, and r27 compared its SHA-256 with r26's by
  hand.
- The setup goal of +20 ps let the ECO give up to 17.5 ps of release 1.1's
  +37.5 ps on paths that it did not change, since its repair worked only on
  the paths through changed nets. In r27 the worst path lost 1.0 ps.
- The proof of the ECO netlist against the patched RTL ran only after the
  ECO's layout, so a wrong edit list showed there and not before. CI's
  sign-off runs of the ECO left out equiv and rtl, which ran only in
  `make signoff`.
- The allowance of gate levels by which a reused net may lie deeper than in
  synthesis (2) came from the environment and is not written in the edit
  list's header.
- A changed net with no load only gave a warning. No such net occurred in
  r27.
- The edit list of the ECO rested on simulation with random words. A change
  point that no word showed, or a net reused on a chance match of words,
  would have been found only by the proof of the ECO netlist against the
  patched RTL. The generator's early versions missed up to 16 of the 192
  changed registers on one seed (design review E1).
- The ECO's setup repair sized one cell at a time, on one thread, and took
  about 6 of the stage's 8 minutes.
- The accumulate figure depends on the bench's random draw, and one of six
  seeds gave 86.87 % in release 1.2, under release 1.1's 86.92 %.

The testbench of release 1.2 is locked until release 1.3 and has the
following known weaknesses:

- At 8 lanes the starvation probe looks for a retire of the other cores in
  every second cycle only, from the starved head's free retire slot, and
  asserts nothing of the cycles between.
- At 8 lanes the CONFLICT count expected after the probe is the head's
  waited cycles halved and rounded up, so waits of 65 cycles (as in the
  banks run of `make check-lanes8`) and 66 cycles both expect 33, and a
  one-cycle error there passes.
- The random run counts the operations that name one register in two or
  three source fields (1,881 of 4,410 at its sign-off seed on the RTL of
  release 1.2) but checks no minimum share. It also counts equal fields
  that the opcode does not read.

## Release 1.1

Release 1.1 is the design of commit 6e8dc54, built and signed off by run
r26 from an empty build folder. Its RTL and layout scripts are unchanged
up to commit e7b415a, and run r27 rebuilt it at commit e3dd170 with the
same final layout and sign-off figures. It keeps the RTL and the outline
of release 1.0 and changes the floorplan, the clock tree and the hold repair:

- Banks 1 and 3 stand in the strip east of the banks, 0.54 um inside the
  core edge, and the channel widens below the notch to them. The south queue
  macro stands in the widened channel between two M9 straps.
- The banks are clocked ahead of the registers by a latency that the tree
  builds as skew, 23.1 ps at SS and 13.2 ps at FF on the mean register
  arrival. Of the 656 data inputs, 558 pass a delay cell at the port. The
  scan chains are ordered by clock arrival after the tree, and hold repair
  pads only the ends that miss.
- The constraints limit the clock-network transition to 72 ps (Design
  Specification, section 8.1), and the tree meets it at SS and FF.
- The LEF opens an access window at every signal pin, with supply pins on
  M9 only, and `make check-lef` routes a top floorplan to all 1,084 signal
  pins. The integration notes give the clock arrival that the cluster must
  give its registers on each port group and the settling time of `scan_en`.
- The layout scripts keep to OpenROAD's commands; the router's own options
  stand in [tools/](tools/README.rst).

The goals of the release against release 1.0 (r24) are given below.

| Figure | r24 | Goal | r26 | Result |
|---|---|---|---|---|
| Overflow of the final congestion report of global routing, at r24's layer reserves | 25,703 tracks | 0 | 1,883 tracks | missed |
| Hold buffers, tree, route and ECO | 3,304 (1,099 at core port registers), no port delay cells | at most 2,000 | 1,270 hold buffers (315, 367 and 588; 149 at core port registers) and 558 delay cells at data input ports, 1,828 in all | met |
| Sign-off hold at FF, both modes | +2.7 ps | at least +8 ps | +10.5 ps | met |
| Skew at SS, both clocks | 54.1 ps | at most 50 ps | 42.9 ps counted from the clock ports (50.6 ps counted from the first pin behind each port, as r24's check did; r24 reads 54.0 ps both ways) | met |
| Sign-off setup at SS, both modes | +38.6 ps | at least +20 ps | +37.5 ps | met |
| Clock slew | 59.2 of 60 ps at TT | within 72 ps at SS and FF, both modes | 57.0 ps SS, 47.6 ps FF; 26.5 ps at TT | met |

The overflow goal is missed after three attempts: the strip arrangement
(1,938 tracks), lower placement density (1,688 and 1,785) and the south
queue macro in the widened channel (1,521 on the candidate; 1,883 once it
moved 1.74 um to reach both supplies). The tightest gcells lie at the lower
corner of bank 5's pin edge, where the upper channel's wires turn into the
widened south channel, at 106 % of what detailed routing can fill; 0.6 % of
the die is above 100 %. Detailed routing ends with no violation (runs r25
and r26).

The following weaknesses were listed with releases 1.1 and 1.2, whose
layout keeps release 1.1's but for the ECO's cells. Release 1.3 removes the
`axi_clk` offset, the router-only bank lead and its shortfall, the delay
cells chosen by port name, the south queue macro off the channel's middle
and the unsettled port clock reference; the others still hold:

- On release 1.1's testbench the 8-lane banks run fails 16 checks of its
  starvation probe, which expected one retire in each cycle. The testbench
  of release 1.2 mends the probe, and its 8-lane short run passes on the
  RTL of release 1.2 (`make check-lanes8`). No 8-lane run of release 1.1
  passed.
- The port clock check, and with it the clock windows of the integration
  notes, counts each clock from the first pin behind its port, where the
  skew check counts from the port. The windows therefore start later by the
  wire from the port (8.9 ps on `clk` at SS). Which reference the cluster
  should use is not settled.

- Sign-off's electrical check does not apply the clock-path transition
  limit of the constraints: on the r24 layout, with the limit in its
  constraints, it passed where the own clock slew check found 25 clock pins
  over 72 ps at SS. The own check stands in (`make check-clock-slew`).
- The `axi_clk` registers lie 10.3 to 11.4 ps after the mean arrival of
  the `clk` registers at SS (mean 10.8 ps), beyond the 10 ps that
  the tree plan allows (Design Specification, section 8.2), and -0.8 to
  +0.2 ps from it at FF. The tree stage balances the trees on placement
  estimates, and its loop adds delay cells only while `axi_clk` is early,
  so it stops on a late gap of any size (10.3 ps on its estimates in r26).
  A loop that stops within 10 ps on either side is left for a later release.
- The banks lead the mean register arrival by 23.1 ps at SS and 13.2 ps at
  FF, short of the 30 ps that the specification plans, and at FF the latest
  bank is clocked 1.1 ps after the earliest register. The bank inputs keep
  21.2 ps of hold slack at FF, with no hold buffer on a bank input net.
- The bank lead is built by an option that only the router has.
  [tools/README.rst](tools/README.rst) (section 4) lists it and gives no
  equivalent in OpenROAD's commands, so the tree plan depends on the router.
- Each of the 656 data input bits gets a delay cell at placement, chosen by
  port name and not by its hold slack at FF. The electrical repair resized
  98 of them to buffers, and 558 remain. Each costs its bit the delay of
  the cell in setup slack, which the cluster's input window gives up:
  103 to 176 ps at SS on `ld_data`. The `ld_data` bits keep 216.7 ps at SS,
  and the 116.0 ps window of the load inputs at SS is set by `ld_core`,
  which has no delay cell (record r26, section 8).
- The south queue macro stands 1.74 um west of the middle of the widened
  south channel, between two M9 straps, so that it lies under both
  supplies. The move raised the global-route overflow from 1,521 tracks
  (r25 candidate) to 1,883. A macro grid that reaches both supplies at any
  place would let the macro stay in the middle.
- Power, IR drop and the paths into the SRAMs rest on estimates, since the
  SRAM views are typical only and their power is the specification's
  estimate.
- The equivalence proofs hold scan off. The chains are checked by the scan
  shift simulation instead.
- The power grid check judges the grid's connections after its stage and
  computes no drop, which only sign-off measures. It reads a missing
  failed-via report as no failed via, because the grid generator writes the
  report only when a via fails.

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
| `make ci` | the test command (`.ci/run`), 13 steps: function sign-off (lock, design, bench, coverage, mutants) and the 8-lane short run, beside the layout flow at full size through detailed routing, hold ECO and GDS; the floorplan and scan check, the power grid check, the early sign-off and the proof of the synthesized netlist beside routing; then the constrained check, the layout and slack checks of sign-off, and the proof of the routed netlist and its bad-input case. At commit b84d099 (run r33's) all 13 passed in 38 minutes beside the release run on the same machine, and at 4e8b435 in 31 minutes beside a clean `make signoff`; the constrained check is the longest step (33 minutes under that load) |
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
| [runs/](runs/) | run table and records of the runs that decided something |
| [signoff/](signoff/) | sign-off configuration, locked limits and the list of open items |
