# Osmanthus-MHP

Osmanthus-MHP is the illumination-compensated multi-hypothesis inter predictor of the decoder test chip.
For each block it fits a local illumination compensation model per reference list from the block's
templates, applies it to the L0 and L1 prediction samples, forms the weighted bi-prediction, blends up to
two extra hypotheses over an intermediate buffer and sends 10-bit predictions, eight samples per cycle.
It is one flat ASAP7 hard macro, `osmanthus_mhp`, with six RAM macros.
The chip clocks it at 1.188 GHz, and the faster speed grade at 1.30 GHz.
Release 2.2 signs release 2.1's layout, which cut the workload power by clock gating, off at both clocks;
releases 2.0 and 2.1 were signed off at 1.30 GHz and releases 1.0 to 1.2 at 1.188 GHz.

![floorplan of the routed layout: lane cells by colour, control cells grey, RAMs dark, spare clusters magenta, pin fields black](doc/layout.png)

The picture is the routed layout of run 10 (release 2.1, and so release 2.2), drawn by `make picture`: the cells of lanes 0
to 7 from west to east in their own colours, the control field's cells grey, the six RAMs dark, the 89
spare-cell clusters magenta (drawn taller than their row), and the pin fields on the north edge
(streams, in the neighbor's order) and the west edge (register port, scan, clocks and resets) black.

## Releases

Each release names the commit whose flow made its layout and the commit whose `make signoff` from a
clean checkout rebuilt every stage with the same sign-off figures.
To build a release again, check out the last commit named for it and run `make signoff`; releases 1.0
to 1.2 are built only from their commits, since their configurations left the tree when `rtl/` took
release 1.2's function.
The lock item of such a rebuild compares the old checkout with today's lock, which holds the limits of
both levels and the test cases (the testbench and the pending list left it with release 2.1).
A checkout of release 1.0 to 1.2 lacks the grade's limits and one of release 2.0 has them without
release 2.1's goals, so its lock item reports that file; every other item is that release's own.

| release | run | layout commit | rebuilt by a clean `make signoff` of | verdict |
|---|---|---|---|---|
| 1.0 | 06 ([record](runs/06_closure.rst)) | `e049a86` | `f8c55a5` and `535e045` | SIGNOFF PASS, with the release bars |
| 1.1 | 07 ([record](runs/07_release_1_1.rst)) | `cdc5c9e` | `162f902` | SIGNOFF PASS, with the release bars |
| 1.2 | 08 ([record](runs/08_release_1_2.rst)) | `ce10f4f`, a change in metal on the layout of 1.1 | `ce10f4f` | SIGNOFF PASS, with the release bars |
| 2.0 | 09 ([record](runs/09_release_2_0.rst)) | `5b0831e`; testbench's phase read `a7f13d7` | `63e52b8`; `dc4a35a` rebuilt the layout before the testbench change (SIGNOFF OPEN) | SIGNOFF PASS, with the release bars |
| 2.1 | 10 ([record](runs/10_release_2_1.rst)) | `3367759` | `46c31c6` | SIGNOFF PASS, with the release bars |
| 2.2 | 11 ([record](runs/11_release_2_2.rst)) | `3367759`, release 2.1's; reset rule of the gates `f9ef13f` | `f9ef13f` (`abf87d6` before the reset rule change) | SIGNOFF PASS at both clocks, with the release bars |

**Release 2.2** is the current release: release 2.1's layout, unchanged, signed off at the chip's
clock of 1.188 GHz by `signoff/osmanthus_mhp.toml` on the requirements' limits and at the 1.30 GHz grade
by `signoff/osmanthus_mhp_1300.toml`, from one build, with timing views for each clock
(`osmanthus_mhp_1188mhz_*` and `osmanthus_mhp_1300mhz_*`).
The constraints take clk_core's period from the level, the flow keeps release 2.1's 769.23 ps, and
`make same-layout` holds the final DEF to run 10's.
At 1.188 GHz the workload power at TT is 41.9 mW and setup at SS +102.6 ps.

**Release 2.1** is release 2.0 with clock gates on each RAM clock (enabled by the
RAM's own registered enable pin, so that a RAM sees an edge only on an access) and on 26 register banks
that load rarely, laid out anew with the same flow and plans as a drop-in for release 2.0, with its
function, register map, outline, pins and pin order (`make same-abstract` holds the abstract to
`pins/release_2_0.abstract`).
Its workload power at TT is 45.8 mW, against 70.1 mW for release 2.0 and the goal of 50 mW.
The kit's RAM Liberty charges a clock edge in full with the enable low, so the saving on the RAM clocks
(27.9 mW to 4.9 mW) is larger than a RAM in silicon would show.

**Release 2.0** is the 1.30 GHz grade (769.23 ps), laid out anew with release 1.2's
function and register map (`ID` 0x4D485032) as a drop-in for release 1.2, with its outline, pins and
pin order.
The halt of release 1.2 is ordinary RTL now; the blend forms its read term a stage earlier, the
statistics unit adds its cross products over two stages (template latency 17 cycles), the clock trees
are SLVT, and the reset synchronizers are clocked at the registers' mean arrival.
It is signed off by `signoff/osmanthus_mhp_1300.toml` on the grade's locked limits.

## Targets

Every figure comes from run 11 (release 2.2, layout of commit `3367759`, sign-off runs recorded at
`8bf2dd7`), measured by the `signoff` command at each level unless the last column names one of the
project's own checks; the grade's figures equal run 10's, and release 2.0's stand in
[runs/10_release_2_1.rst](runs/10_release_2_1.rst).
Where a figure follows the layout alone it is given once.
Figures that rest on the RAMs' typical-only Liberty and their stated power (timing through the RAMs,
power and IR drop) are estimates.

| target | limit | 1.188 GHz, the chip | 1.30 GHz, the faster grade | source |
|---|---|---|---|---|
| clk_core period | 841.75 ps, and at least 0.8415 ns as a goal; 769.23 ps at the grade | 841.75 ps in both modes' constraints and the bench's description | 769.23 ps | sdc, goal, `make level-descriptions` |
| workload power at TT | at the grade at most 50 mW, as a goal | 41.9 mW, 22.4 mW of it in the RAMs (17.0 mW stated), 5.0 mW in the clock-tree buffers, 0.93 mW leakage (estimate) | 45.8 mW, 24.4 mW in the RAMs (18.6 mW stated), 5.4 mW in the clock-tree buffers, 0.93 mW leakage (estimate) | power, goal, `make power-breakdown` |
| clk_core setup, func | met at SS, TT, FF with 5% OCV and 25 ps uncertainty; at the grade at least +10 ps at SS as a goal | +102.6 ps SS, +217 TT, +269 FF | +30.1 ps SS, +144 TT, +197 FF; +25.1 and +25.1 ps at SS with placement seeds 2 and 3 (run 10) | slack, goal |
| clk_core setup, shift | 10 ns | +672 ps SS | +600 ps SS | slack |
| hold, both modes | met at SS, TT, FF; +6.1 ps at FF as a goal | +21.4 ps SS (+15.7 in shift), +14.5 TT, +8.2 FF | the same | slack, goal |
| port skew | 5% of the period | 23.6 ps at SS (limit 42.1) | 23.6 ps at SS (limit 38.5) | clocks |
| hand-off SDC | each corner's reference as sign-off resolves it, within 1 ps; periods and bounds as signed off | within 0.05 ps at every corner and mode; 841.75 ps | within 0.05 ps; 769.23 ps | `make views-budgets` |
| final DEF | release 2.1's | SHA-256 `a9fb7d4e...`, run 10's | the same | `make same-layout` |
| throughput | at least 7.76 samples per cycle | 7.992 | 7.992 | bench, goal |
| template latency | at most 24 cycles | 17, measured at the ports and in `LATENCY` | 17 | bench, `make targets` |
| accumulator feedback | one cycle | met: assertion on every run, no multicycle exception | the same | bench, slack |
| static IR drop | 2% per rail; the macro's own share 1.0% as a goal | 0.79% VDD, 0.82% VSS (estimate) | 0.86% VDD, 0.90% VSS (estimate) | ir, goal |
| testbench | every run passes | 12 of 12 on the RTL; 12 of 12 on the synthesized and the final netlist, each from three random starts and from all ones | the same | bench, gatesim |
| coverage | 90% of lines and branches | 100% lines (1,079), 99.4% branches (339 of 341) | the same | coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 in control; four survivors, listed | the same four | mutants |
| clock gates | every gate open in reset, closed with nothing to load, and after a core reset closed until a stream transfer (the register file's four gates: or a register write that the core receives) | 223 gates watched in the four-state reset runs, no fault; the quiet rule judged on 195 cycles without traffic and 11,878 in `test=reset_min` | the same, at 769.23 ps; 195 and 12,674 cycles | `make reset-sim` |
| lanes | 6 to 8 | 8 | | |
| SLVT share | at most 32% of cells | 16.5% | | `make targets` |
| outline | about 2:1, long edge north, 54% at the floorplan | 211.842 x 106.380 um, release 2.0's; 54.24% at the start | | goal, `make targets` |
| drop-in abstract | release 2.0's size, pins, layers and pin order | equal | | `make same-abstract`, `make final-floorplan` |
| placed cells | about 49,000 planned | 43,348 (7,346.6 um2), and 4,546 tap cells | | placement, `make hold-breakdown` |
| spare cells | every register within 15 um of a cluster, 1.5% to 3% of the logic cell area | 89 clusters, farthest register 13.85 um, 150.5 um2 (2.2%) | | `make final-floorplan` |
| signal layers | M1 to M7, supplies to M9 | M2 to M7 used, supplies on M1 to M9 | | routing, `make final-floorplan` |
| every shape inside the die | DEF, GDS and LEF | 0 shapes outside | | `make final-floorplan`, `make views` |
| slice placement | in its lane column, within 2 um of its site | 5,616 registers, all at 0.00 um | | `make final-floorplan` |
| scan | 16 + 1 chains, full scan | 17 chains of 609 to 610 and 120 flops flushed | | `make scan-sim` |
| DRC, LVS, router markers | none beyond a stock block | 0 | 0 | drc, lvs, routing |
| every field of a register write at the edge of the write | the interface description | met on the register file alone | | `make regs-edge` |

The placed cells are made up as follows (`make hold-breakdown`, run 10, the same layout).

| cells | count | area um2 |
|---|---|---|
| logic (synthesis gives 37,630) | 37,882 | 6,720.1 |
| spare cells, 89 clusters of 14 | 1,246 | 146.6 |
| tie cells of the spare clusters | 89 | 3.9 |
| hold buffers | 1,027 | 80.1 |
| repair buffers | 1,717 | 152.7 |
| port buffers | 636 | 46.1 |
| clock-tree buffers (SLVT) | 751 | 197.1 |
| placed cells, the sign-off count | 43,348 | 7,346.6 |
| tap cells, outside that count | 4,546 | 132.6 |

## Status

**Release 2.2 is signed off at both clocks.** A `make signoff` with `SIGNOFF_ARGS=--release` from a
clean clone of `f9ef13f`, with an empty HOME and the locked files beside it, rebuilt every stage from
synthesis, gave a final DEF identical to run 10's (SHA-256 `a9fb7d4e...`) and SIGNOFF PASS with the
release bars at both levels: `osmanthus_mhp` at 1.188 GHz (30 passed, faults 7 of 7, record 18 of 18)
and `osmanthus_mhp_1300` at 1.30 GHz (30 passed, faults 25 of 25, record 18 of 18); frozen, antenna,
rebuilt and levels were not applicable. Every own check passed, at each level where it reads a clock.
The two levels ran side by side, and the whole run took 50 minutes.
`make ci` through `.ci/run` passed 11 of 11 in a fresh clone of `395d832` with an empty HOME.
The reset rules of `f9ef13f` keep every clock gate outside the register file closed after a core reset
until a stream transfer, and the register file's four until a stream transfer or a register write that
the core receives; the fault `solver_gate_after_read` fails them (run 11's record, section "Quiet rule
of the register file's gates").
The release run of `abf87d6`, before that change, gave the same verdicts with 24 faults at the grade.

Run 11 (`make signoff` with `--record` at `8bf2dd7`, layout of `3367759`) rebuilt the flow from synthesis
on the changed constraint source to run 10's final DEF, and gave SIGNOFF PASS at the grade (29 passed,
faults 24 of 24). The chip clock's level passed every check but faults, which stopped with an error on
an entry that planted a fault for the period goal, a check that the command does not take faults on;
the entry left the configuration at `732b7bb`, the goal was seen to fail on the grade's period and
description in a run of its own, and the level's faults then passed 7 of 7.
Every own check passed at both levels.
No pending row is left.

Closed:
- sign-off at the chip's clock of 1.188 GHz on the requirements' limits, beside the 1.30 GHz grade, on
  one build whose final DEF is run 10's (`make same-layout`);
- one constraint source, with clk_core's period and the bounds of one period from the level, and a
  design description for each level that `make level-descriptions` holds to `design.json`;
- the period goal of the chip clock's level (at least 0.8415 ns), seen to fail on the grade's period;
- hand-off Liberty and SDC views for each clock, named by it, each read back, and held by
  `make views-budgets` to the periods, bounds and reference registers that sign-off read at its level;
  a fault that puts the grade's view in place of the chip clock's fails it;
- the testbench, gate simulation, coverage, mutants, power and drop at both clocks, and the reset rules
  in traffic at each level's period;
- the workload power at TT at both clocks (41.9 mW and 45.8 mW) with its breakdown by class in
  [doc/integration.rst](doc/integration.rst), section "Release 2.2", and the chip's views named there;
- everything that release 2.1 closed on this layout: power at the grade under its 50 mW goal, the RAM
  and bank clock gates, setup at three seeds at the grade, hold and drop margins, the drop-in abstract,
  design for test, slice placement and spare clusters.

Open:
- no layout of its own at 841.75 ps: the chip's clock has 72.5 ps more setup margin at SS than the
  grade, which this release does not spend;
- the faults of the checks that read no clock are planted at the grade's level only, and the fault
  `phase_from_time_product` was not tried at the chip's clock;
- the kit's RAM Liberty charges a clock edge in full with the enable low, so the 23 mW saved on the RAM
  clocks is larger than a RAM in silicon would show, and the power figures are estimates;
- the template RAMs' clock pins stay 14 to 22 ps short of their 40 ps lead, as in release 2.0, and six
  hold buffers stand on RAM inputs where release 2.0 had none;
- the clock tree's size follows the placement (747 to 976 buffers over release 2.1's layouts), which
  moves the power by up to 1 mW;
- four mutant survivors that no test at the ports can see, of the kinds that the four-state reset run
  catches, listed in [doc/verification.rst](doc/verification.rst);
- the top-level testbench cannot tell the edge at which the core receives a write: it passes a
  `CTRL.CLEAR` that takes effect a cycle late, which only `make regs-edge` catches on the register file
  alone, and a crossing that starts an access only at every other core edge, which the interface
  description allows;
- DRC is judged on the windows that the sign-off command draws, and the RAMs are black boxes for DRC and
  LVS;
- the SPEFs are identical at every corner;
- 659 hold buffers remain at the port registers, set by the 0 ps minimum input delay of the limits.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It checks the levels' descriptions, runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the model tests, the register file's own bench, the flow through detailed
placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF at both levels, the floorplan check, the scan shift and four-state reset simulations and the
target check.

`make signoff` builds release 2.2 from a clean checkout to the GDS and the hand-off views of both
clocks, runs the sign-off command at both levels side by side (`signoff/osmanthus_mhp.toml` at
1.188 GHz, `signoff/osmanthus_mhp_1300.toml` at 1.30 GHz, 7 cores each), and then the project's own
checks, those that read a clock at each level; `SIGNOFF_ARGS=--release` adds the release bars.
Checks of one level take `LEVEL=osmanthus_mhp` (the default) or `LEVEL=osmanthus_mhp_1300`, such as
`make views-budgets`, `make reset-sim`, `make targets` and `make power-breakdown`.
`make flow` stops after detailed placement, `make views` builds the hand-off views and reads each one
back, `make bench` runs the testbench in the project's simulator build, `make regs-edge` runs the
register file's own bench, `make realtime-probe` prints the `$realtime` probe in both simulators,
`make census` sorts the setup endpoints of a stage's database by class of logic, `make hold-breakdown`
counts the hold buffers by endpoint class and the placed cells by origin, `make power-breakdown` splits
a sign-off run's workload power by class, unit and clock gate, `make bank-selection` lists the register
banks that can take a clock gate, `make path-trace` takes the
worst setup paths apart, and `make picture` draws the picture above.
`PLACE_SEED` sets the placement seed, and `THREADS` must stay at 4 for a layout to repeat exactly.

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS counts as
signed off.
The synthesis, layout, simulation and equivalence tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, spare cells, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): release 2.2 for chip integration, at both clocks: pins, power, clocks,
  resets, scan, timing exceptions, the hand-off views and the spare cells
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/verification.rst](doc/verification.rst): testbench runs, own checks and mutants
- [runs/runs.rst](runs/runs.rst): the runs and their records
