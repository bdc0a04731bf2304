# Osmanthus-MHP

Osmanthus-MHP is the illumination-compensated multi-hypothesis inter predictor of the decoder test chip.
For each block it fits a local illumination compensation model per reference list from the block's
templates, applies it to the L0 and L1 prediction samples, forms the weighted bi-prediction, blends up to
two extra hypotheses over an intermediate buffer and sends 10-bit predictions, eight samples per cycle.
It is one flat ASAP7 hard macro, `osmanthus_mhp`, clocked at 1.188 GHz, with six RAM macros.

![floorplan of the routed layout: lane cells by colour, control cells grey, RAMs dark, pin fields black](doc/layout.png)

The picture is the routed layout of run 06, drawn by `make picture`: the cells of lanes 0 to 7 from
west to east in their own colours, the control field's cells grey, the six RAMs dark, and the pin
fields on the north edge (streams, in the neighbor's order) and the west edge (register port, scan,
clocks and resets) black.

**Release 1.0** is the layout of run 06, built from commit `e049a86` with the RTL frozen at `31ec9cb`
and one change after the freeze in `5b11df8`.
Its whole sign-off run gives SIGNOFF PASS, with the release bars too, and the project's own checks
pass ([runs/06_closure.rst](runs/06_closure.rst)).

## Targets

Every figure comes from run 06 (layout of commit `e049a86`), measured by the `signoff` command unless the
last column names one of the project's own checks.
Figures that rest on the RAMs' typical-only Liberty and their stated power (timing through the RAMs,
power and IR drop) are estimates.

| target | limit | measured, run 06 | source |
|---|---|---|---|
| clk_core setup, func | 841.75 ps at SS, TT, FF with 5% OCV | +24.4 ps SS, +173 TT, +239 FF | slack |
| clk_core setup, shift | 10 ns | +684 ps SS | slack |
| hold, both modes | met at SS, TT, FF | +22.5 ps SS, +13.6 TT, +6.1 FF | slack |
| clock skew / port skew | ASAP7: 30 ps of the mean | 22.3 ps / 12.9 ps | clocks |
| throughput | at least 7.76 samples per cycle | 7.992 | bench, goal |
| template latency | at most 24 cycles | 16, measured at the ports and in `LATENCY` | bench, `make targets` |
| accumulator feedback | one cycle | met: assertion on every run, no multicycle exception | bench, slack |
| lanes | 6 to 8 | 8 | |
| SLVT share | at most 32% of cells | 7.7% | `make targets` |
| outline | about 2:1, long edge north, 54% at the floorplan | 211.842 x 106.380 um fixed at the freeze, 1.99:1, 54.0% | goal, `make targets` |
| placed cells | about 49,000 planned | 43,518 (7,289 um2), and 4,546 tap cells | placement, `make hold-breakdown` |
| signal layers | M1 to M7, supplies to M9 | M2 to M7 used, supplies on M1 to M9 | routing, `make final-floorplan` |
| static IR drop | 2% per rail; the macro's own budget 1.0% | 0.86% VDD, 0.76% VSS (estimate) | ir |
| every shape inside the die | DEF, GDS and LEF | 0 shapes outside | `make final-floorplan`, `make views` |
| slice placement | in its lane column, within 2 um of its site | 5,584 registers, all at 0.00 um | `make final-floorplan` |
| scan | 16 + 1 chains, full scan | 17 chains of 601 to 602 and 120 flops flushed | `make scan-sim` |
| DRC, LVS, router markers | none beyond a stock block | 0 | drc, lvs, routing |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | mutants |
| workload power | | 63.5 mW at TT, 43.6 mW of it in the RAMs (estimate) | power |

The planned size of about 49,000 placed cells is corrected to the measured one: eight lanes is the
most that the requirements accept, and no logic was added or removed to reach a size.
The placed cells are made up as follows (`make hold-breakdown`, run 06).

| cells | count |
|---|---|
| logic (synthesis gives 38,103) | 38,192 |
| hold buffers | 2,456 |
| repair buffers | 1,388 |
| port buffers | 627 |
| clock-tree buffers | 855 |
| placed cells, the sign-off count | 43,518 |
| tap cells, outside that count | 4,546 |

## Status

**Signed off, release 1.0**: the whole sign-off run of run 06 gives SIGNOFF PASS, with and without the
release bars, and the project's own checks pass.

Closed:
- the specification, interface, design review and verification plan (doc/);
- the whole RTL at eight lanes, frozen at `31ec9cb`, with the six RAMs behind wrappers;
- the reference model and the self-checking testbench, bit-exact on every run, with the template
  latency measured at the ports, coverage and mutants;
- constraints for the functional and scan-shift modes, with a reason beside every exception;
- the flow to GDS, scripted from synthesis to the ECO stage, with every shape inside the die;
- the hand-off views, each read back by `make views` ([doc/integration.rst](doc/integration.rst));
- the project's own checks: scan shift, four-state reset with the valid and clock-gate rules, targets
  and the floorplan, slice and die-boundary check.

Open:
- five mutant survivors that no test at the ports can see, each caught by the four-state reset run,
  listed in [doc/verification.rst](doc/verification.rst);
- DRC is judged on the windows that the sign-off command draws (49 of 242), and the RAMs are black boxes
  for DRC and LVS;
- 1,060 hold buffers remain at the port registers, set by the 0 ps minimum input delay of the limits,
  and the setup slack at SS is +24.4 ps against +41.4 ps in run 05, a loss not traced further
  ([runs/06_closure.rst](runs/06_closure.rst)).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model tests, the flow
through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan check, the scan shift and four-state reset simulations and the
target check.

`make signoff` builds every stage from a clean checkout to the GDS and the hand-off views and runs the
sign-off command and the project's own checks.
`make flow` stops after detailed placement, `make views` builds the hand-off views and reads each one
back, `make bench` runs the testbench for development, `make hold-breakdown` counts the hold buffers by
endpoint class and the placed cells by origin, and `make picture` draws the picture above.

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS counts as
signed off.
The synthesis, layout, simulation and equivalence tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): release 1.0 for chip integration: pins, power, clocks,
  resets, scan, timing exceptions and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/verification.rst](doc/verification.rst): testbench runs, own checks and mutants
- [runs/runs.rst](runs/runs.rst): the runs and their records
