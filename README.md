# Osmanthus-MHP

Osmanthus-MHP is the illumination-compensated multi-hypothesis inter predictor of the decoder test chip.
For each block it fits a local illumination compensation model per reference list from the block's
templates, applies it to the L0 and L1 prediction samples, forms the weighted bi-prediction, blends up to
two extra hypotheses over an intermediate buffer and sends 10-bit predictions, eight samples per cycle.
It is one flat ASAP7 hard macro, `osmanthus_mhp`, clocked at 1.188 GHz, with six RAM macros.

![floorplan of the routed layout: lane cells by colour, control cells grey, RAMs dark, spare clusters magenta, pin fields black](doc/layout.png)

The picture is the routed layout of run 07 (release 1.1), drawn by `make picture`: the cells of lanes 0
to 7 from west to east in their own colours, the control field's cells grey, the six RAMs dark, the 89
spare-cell clusters magenta (drawn taller than their row), and the pin fields on the north edge
(streams, in the neighbor's order) and the west edge (register port, scan, clocks and resets) black.
Release 1.2 keeps every cell where release 1.1 placed it, so the picture stands for it too.

## Releases

Each release names the commit whose flow made its layout and the commit whose `make signoff` from a
clean checkout rebuilt every stage with the same sign-off figures.
To build a release again, check out the last commit named for it and run `make signoff`.

| release | run | layout commit | rebuilt by a clean `make signoff` of | verdict |
|---|---|---|---|---|
| 1.0 | 06 ([record](runs/06_closure.rst)) | `e049a86` | `f8c55a5` and `535e045` | SIGNOFF PASS, with the release bars |
| 1.1 | 07 ([record](runs/07_release_1_1.rst)) | `cdc5c9e` | `162f902` | SIGNOFF PASS, with the release bars |
| 1.2 | 08 ([record](runs/08_release_1_2.rst)) | `ce10f4f`, a change in metal on the layout of 1.1 | `ce10f4f` | SIGNOFF PASS, with the release bars |

**Release 1.2** is the current release: release 1.1's layout with a change made in metal alone.
It adds `CTRL.HALT`, which stops the descriptor port at the first malformed descriptor, `STATUS.HALTED`
and `ID` 0x4D485032 (the interface description, section "Halt on a malformed descriptor"), on 26 of
release 1.1's spare cells, with every cell, fill cell, pin and the outline kept.
`rtl/` and the flow still build release 1.1, which `make base-check` holds to its recorded final DEF;
the RTL and bench of the change are patches in `eco/`, and the change is a script on release 1.1's
routed database (`make eco`), signed off by `signoff/osmanthus_mhp_eco.toml`.
Its abstract is release 1.1's file and the pin order is unchanged; the other views are written again.

Release 1.1 added the spare cells, hold repair only at the ends under the margin, and one hand-off SDC
per mode and corner with the port budgets that sign-off resolves there.

## Targets

Every figure comes from run 08 (release 1.2, commit `ce10f4f`), measured by the `signoff` command unless
the last column names one of the project's own checks; run 07 (release 1.1) gave the same figures where
the table shows one value, as [runs/08_release_1_2.rst](runs/08_release_1_2.rst) lists.
Figures that rest on the RAMs' typical-only Liberty and their stated power (timing through the RAMs,
power and IR drop) are estimates.

| target | limit | measured, run 08 | source |
|---|---|---|---|
| clk_core setup, func | 841.75 ps at SS, TT, FF with 5% OCV; releases 1.1 and 1.2 at least +24.4 ps at SS | +38.7 ps SS, +175 TT, +238 FF | slack, goal |
| clk_core setup, shift | 10 ns | +687 ps SS | slack |
| hold, both modes | met at SS, TT, FF; releases 1.1 and 1.2 at least +6.1 ps at FF | +14.2 ps SS, +14.3 TT, +7.9 FF (release 1.1: +14.6, +14.3, +8.1) | slack, goal |
| clock skew / port skew | ASAP7: 30 ps of the mean | 22.2 ps / 12.8 ps | clocks |
| port budgets of the hand-off SDC | each corner's reference as sign-off resolves it, within 1 ps | within 0.03 ps at every corner and mode | `make views-budgets` |
| throughput | at least 7.76 samples per cycle | 7.992 | bench, goal |
| template latency | at most 24 cycles | 16, measured at the ports and in `LATENCY` | bench, `make targets` |
| accumulator feedback | one cycle | met: assertion on every run, no multicycle exception | bench, slack |
| lanes | 6 to 8 | 8 | |
| SLVT share | at most 32% of cells | 8.2% | `make targets` |
| outline | about 2:1, long edge north, 54% at the floorplan | 211.842 x 106.380 um fixed at the freeze, 1.99:1, 54.0% | goal, `make targets` |
| placed cells | about 49,000 planned | 43,918 (7,410 um2), and 4,546 tap cells | placement, `make hold-breakdown` |
| spare cells | every register within 15 um of a cluster, 1.5% to 3% of the logic cell area | 89 complete clusters, farthest register 13.85 um, 150.5 um2 (2.25%); 26 taken by release 1.2 | `make final-floorplan` |
| signal layers | M1 to M7, supplies to M9 | M2 to M7 used, supplies on M1 to M9 | routing, `make final-floorplan` |
| static IR drop | 2% per rail; the macro's own budget 1.0% | 0.86% VDD, 0.76% VSS (estimate) | ir, goal |
| metal-only change | no cell added, removed, moved or resized; base layers, pins, pin order, outline, ports, V7 to M9 frozen | 0 moved, 0 resized; the taken flip-flop counts as 1 removed and 1 added under its register name; 26 spares taken, 5 pins rewired, 50 nets rerouted; layers changed M1 to M7 and V1 to V6 | frozen, goal, `make eco-gds-compare` |
| every shape inside the die | DEF, GDS and LEF | 0 shapes outside | `make final-floorplan`, `make views` |
| slice placement | in its lane column, within 2 um of its site | 5,584 registers, all at 0.00 um | `make final-floorplan` |
| scan | 16 + 1 chains, full scan | 17 chains of 601 to 602 and 120 flops flushed; 177 free spare flops and `CTRL.HALT`, a taken spare, off the chains | `make scan-sim` |
| DRC, LVS, router markers | none beyond a stock block | 0 | drc, lvs, routing |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | mutants |
| workload power | | 63.5 mW at TT, 43.6 mW of it in the RAMs, 0.86 mW leakage (estimate) | power |

The spare cells and their tie cells add 1.45 uW of leakage at TT (`make hold-breakdown`), 0.17% of the
macro's leakage, and no switching power, since every input is tied and the spare flops are not clocked.
The planned size of about 49,000 placed cells is corrected to the measured one: eight lanes is the
most that the requirements accept, and no logic was added or removed to reach a size.
The placed cells are made up as follows (`make hold-breakdown`, run 07).

| cells | count | area um2 |
|---|---|---|
| logic (synthesis gives 38,103) | 38,213 | 6,731.5 |
| spare cells, 89 clusters of 14 | 1,246 | 146.6 |
| tie cells of the spare clusters | 89 | 3.9 |
| hold buffers | 1,376 | 102.0 |
| repair buffers | 1,461 | 142.2 |
| port buffers | 626 | 45.4 |
| clock-tree buffers | 907 | 238.0 |
| placed cells, the sign-off count | 43,918 | 7,409.7 |
| tap cells, outside that count | 4,546 | 132.6 |

## Status

**Signed off, release 1.2**: the whole sign-off run of run 08 gives SIGNOFF PASS, with and without the
release bars, and the project's own checks pass. A `make signoff` from a clean clone of `ce10f4f`
rebuilt release 1.1 (identical final DEF), the change (identical final DEF) and the same figures.
The same clone, brought to `464de41` (the reset rules in traffic and the documents), ran `make signoff`
again with SIGNOFF PASS, the record of 18 figures met, and every own check passing.
Releases 1.0 and 1.1 stay buildable from the commits in the table above.

Closed:
- the specification, interface, design review and verification plan (doc/), with the spare-cell plan
  and the change of release 1.2 in the specification's section "Spare cells";
- the whole RTL at eight lanes, frozen at `31ec9cb`, with the six RAMs behind wrappers, and the change
  of release 1.2 as a patch in `eco/`;
- the reference model and the self-checking testbench, bit-exact on every run, with the template
  latency measured at the ports, the halt cases of release 1.2, coverage and mutants;
- constraints for the functional and scan-shift modes, with a reason beside every exception;
- the flow to GDS, scripted from synthesis to the routed repair, and the metal-only change as a script
  on release 1.1's routed database, with only the changed nets routed and every other wire held;
- the hand-off views, each read back by `make views`, with one SDC per mode and corner and the spare
  listing, which marks the taken spares ([doc/integration.rst](doc/integration.rst));
- the project's own checks: scan shift, four-state reset and the reset rules in mid-traffic, targets,
  the floorplan, slice, spare-cell and die-boundary check with the change record, the port budgets
  against sign-off, the base check and the GDS comparison of releases.

Open:
- five mutant survivors that no test at the ports can see, each caught by the four-state reset run,
  listed in [doc/verification.rst](doc/verification.rst);
- DRC is judged on the windows that the sign-off command draws (49 of 242), and the RAMs are black boxes
  for DRC and LVS;
- release 1.2 changed M5 to M7 as well, through the old wires of five existing nets that the router
  took up again; the patch logic is written by hand and proved by equivalence, not derived by a tool;
- `CTRL.HALT` is on no scan chain, its 42 stuck-at faults are lost, and no ATPG run states the
  coverage of the changed layout;
- 795 hold buffers remain at the port registers, set by the 0 ps minimum input delay of the limits;
- the worst setup slack of one layout moves by about 10 ps with the placement seed, so a rebuilt
  layout with another seed or thread count needs its own sign-off run.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model tests, the flow
through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan check, the scan shift and four-state reset simulations and the
target check.

`make signoff` builds release 1.1 from a clean checkout to the GDS and the hand-off views, makes the
change of release 1.2 on it, and runs the sign-off command and the project's own checks on the changed
layout; `make signoff-base` signs off release 1.1 alone. `make eco-timing` gives the worst paths through
the taken spares after a sign-off run.
`make flow` stops after detailed placement, `make views` builds the hand-off views and reads each one
back, `make bench` runs the testbench for development, `make hold-breakdown` counts the hold buffers by
endpoint class and the placed cells by origin with the spares' leakage, `make path-trace` takes the
worst setup paths apart (clock arrivals, stage delays, added buffers, placement), and `make picture`
draws the picture above.

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS counts as
signed off.
The synthesis, layout, simulation and equivalence tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, spare cells, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): release 1.1 for chip integration: pins, power, clocks,
  resets, scan, timing exceptions, the hand-off views and the spare cells with the steps of a metal-only
  change
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/verification.rst](doc/verification.rst): testbench runs, own checks and mutants
- [runs/runs.rst](runs/runs.rst): the runs and their records
