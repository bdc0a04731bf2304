# Osmanthus-MHP

Osmanthus-MHP is the illumination-compensated multi-hypothesis inter predictor of the decoder test chip.
For each block it fits a local illumination compensation model per reference list from the block's
templates, applies it to the L0 and L1 prediction samples, forms the weighted bi-prediction, blends up to
two extra hypotheses over an intermediate buffer and sends 10-bit predictions, eight samples per cycle.
It is one flat ASAP7 hard macro, `osmanthus_mhp`, clocked at 1.188 GHz, with six RAM macros.

![routed layout, signal layers M2 to M7](doc/layout.png)

The picture is the routed layout of run 05, drawn by `make picture`.

## Targets

The figures come from run 05 (commit `2af8fc1`; RTL frozen at `31ec9cb`, with one change after the freeze
in `5b11df8`), measured by the
`signoff` command unless the last column names one of the project's own checks.
Figures that rest on the RAMs' typical-only Liberty and their stated power (timing through the RAMs,
power and IR drop) are estimates.

| target | limit | measured | source |
|---|---|---|---|
| clk_core setup, func | 841.75 ps at SS, TT, FF with 5% OCV | +41.4 ps SS, +190 TT, +250 FF | slack |
| clk_core setup, shift | 10 ns | +680 ps SS | slack |
| hold, both modes | met at SS, TT, FF | +21.5 ps SS, +14.1 TT, +7.0 FF | slack |
| clock skew / port skew | ASAP7: 30 ps of the mean | 19.2 ps / 10.1 ps | clocks |
| throughput | at least 7.76 samples per cycle | 7.992 | bench, goal |
| template latency | at most 24 cycles | 16 | bench (`LATENCY` register), `make targets` |
| accumulator feedback | one cycle | met: assertion on every run, no multicycle exception | bench, slack |
| lanes | 6 to 8 | 8 | |
| SLVT share | at most 32% of cells | 9.1% | `make targets` |
| outline | about 2:1, long edge north, 54% at the floorplan | 211.8 x 106.4 um, 1.99:1, 54.0% | `make targets` |
| placed cells | about 49,000 | 47,423 (7,650 um2, 62.0% utilization) | placement |
| signal layers | M1 to M7, supplies to M9 | M2 to M7 used, supplies on M1 to M9 | routing, `make final-floorplan` |
| static IR drop | 2% per rail | 1.72% VDD, 1.52% VSS (estimate) | ir |
| slice placement | in its lane column, within 2 um of its site | 5,584 registers, all at 0.00 um | `make final-floorplan` |
| scan | 16 + 1 chains, full scan | 17 chains of 601 to 602 and 120 flops flushed | `make scan-sim` |
| DRC, LVS, router markers | none beyond a stock block | 0 | drc, lvs, routing |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | mutants |

## Status

**Signed off**: the whole sign-off run of run 05 gives SIGNOFF PASS on every check that applies, and the
project's own checks pass; the verdict line and the report excerpts are in
[runs/05_signoff.rst](runs/05_signoff.rst).
The macro's share of the IR-drop limit is 1.72% of the 2% with ideal supplies at its M9 pins, so the chip
grid has 0.28% left to its pins ([doc/integration.rst](doc/integration.rst)).

Closed:
- the specification, interface, design review and verification plan (doc/);
- the whole RTL at eight lanes, frozen at `31ec9cb`, with the six RAMs behind wrappers;
- the reference model and the self-checking testbench, bit-exact on every run, with coverage and mutants;
- constraints for the functional and scan-shift modes, with a reason beside every exception;
- the flow to GDS with the hand-off views, scripted from synthesis to the ECO stage;
- the project's own checks: scan shift, four-state reset, targets and the floorplan and slice check.

Open:
- six mutant survivors that no test at the ports can see, listed with their reasons in
  [doc/verification.rst](doc/verification.rst);
- DRC is judged on the windows that the sign-off command draws (49 of 242), and the RAMs are black boxes
  for DRC and LVS.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model tests, the flow
through detailed placement with its checks, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, the floorplan check, the scan shift and four-state reset simulations and the
target check.

`make signoff` builds every stage from a clean checkout to the GDS and the hand-off views and runs the
sign-off command and the project's own checks.
`make flow` stops after detailed placement, `make views` builds the hand-off views and `make bench` runs
the testbench for development.

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS counts as
signed off.
The synthesis, layout, simulation and equivalence tools and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome of colliding requests
- [doc/integration.rst](doc/integration.rst): hand-off views, pin order and power
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
- [doc/verification.rst](doc/verification.rst): testbench runs, own checks and mutants
- [runs/runs.rst](runs/runs.rst): the runs and their records
