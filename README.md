# fde_slice: frequency-domain equalizer slice

`fde_slice` is one slice of the D-band backhaul modem's equalizer. It takes
288-symbol blocks (unique word, 224 data symbols, next unique word) on an
AXI4-Stream input at 1.1 GHz, transforms each 256-symbol window with a
256-point single-path delay feedback FFT, applies the unique-word phase and a
per-bin MMSE weight, transforms back, slices, estimates the residual phase
noise from the decisions with a Wiener interpolator, and runs a second pass
with the refined phase. The 224 equalized symbols of each block leave in
order with their decisions, one block every 512 cycles. The block is hardened
flat on ASAP7 at 909 ps with nine memory macros in a 5:1 strip.

![Placement of fde_slice, coloured by unit](doc/placement.png)

Placement from the first routed layout (commit 401dfb7). West to east: the
forward transform (blue) with its delay memory on the south edge, the input
stage and decoder (red, green) under the input pins, the spectrum and weight
memories on the south edge, the frequency-domain stage (purple), the inverse
transform (cyan) with its delay memory on the north edge, and the phase
estimator (magenta) and output buffer (lime) beside the output memories.
Grey cells are clock, scan and repair buffers.

## Targets and results

Figures are from the whole sign-off run `signoff_full1` on the layout built
from commit 401dfb7, and from the project's own checks on that layout, unless
the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +27.6 ps (SS), hold +5.1 ps (FF) | sign-off slack, both modes |
| sustained rate | one block per 512 cycles | 512 | bench `workload` |
| latency, last input symbol to first output | 1,700 cycles | 1,649 | bench `workload` |
| idle standard-cell power | 15% of full load | 9.2% | own power check, routed netlist, extracted, TT |
| half-load standard-cell power | 62% of full load | 56.4% | same |
| static IR drop per rail | 3% | 2.05% (fed along the whole M7 straps) | sign-off ir |
| SLVT share | 35% of cells | 9.5% | own figures |
| starting utilization | 54% | 54.00% | own figures |
| placed cells | about 52,000 | 57,308 (46,905 synthesized) | sign-off placement |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| local clock skew | 30 ps | 92.9 ps (missed) | own figures |
| port registers from the mean clock arrival | 30 ps | 20.1 ps | own figures |
| scan | 16 chains | 16 chains of 862 or 863 flops, all shift | own scan check |
| DRC and LVS | clean | clean | sign-off drc, lvs |

The design is **not signed off**. The last whole run ended SIGNOFF FAIL on
two checks: `coverage`, whose failure was a simulator fault under line
coverage that commit cee654c works around (coverage now passes at 100% of
lines and branches), and `record`, because the run figures are not recorded
yet. Every other check passed. The open items stand in `signoff/pending`.
The IR figure above feeds the straps along their whole length, and the
local skew misses its target.

## Layout

| item | value |
|---|---|
| die | 334.368 x 70.740 um (23,653 um2) |
| core | 330.048 x 66.420 um |
| memories | 7 x fakeram7_256x32, 2 x fakeregfile_128x64 |
| deconvolution taps (`ICI_TAPS`) | 1, chosen from the trial synthesis (`runs/size-trial.rst`) |
| flops | 13,795 |

## Using the repository

The project needs these tools installed: the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with
the ASAP7 kit of OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-test and vectors, bench with mutants, flow through placement, floorplan and constraint checks, equivalence, early sign-off |
| `make final` | every stage from synthesis to the routed database, DEF and GDS |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make own-checks` | the own checks: scan shift, reset unknowns, power ratios, layout figures |

`build/` is a link to a folder outside the checkout. Each stage is rebuilt
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, packets and every rule seen at the ports
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: pins, clock, power and scan for the top
- `runs/`: the table of runs and a record of each run that decided something
