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

![Final layout of fde_slice, cells coloured by unit](doc/placement.png)

Final layout of commit 5e84862, drawn by `flow/picture.py` (`make picture`).
West to east: the forward transform (blue) with its delay memory on the
south edge, the input stage and decoder (red, green) in the north rows under
the input pins, the spectrum and weight memories on the south edge, the
inverse transform (cyan) with its delay memory on the north edge, the
frequency-domain stage (purple), and the phase estimator (magenta) and
output buffer (lime) beside the output memories. Grey cells are clock, scan,
hold and repair buffers.

## Targets and results

Figures are from the whole sign-off run `signoff-region-layout`
(`runs/signoff-region-layout.rst`) on the layout built from an empty folder
at commit 5e84862, and from the project's own checks on that layout.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +23.7 ps (SS), hold +6.0 ps (FF) | sign-off slack, both modes |
| sustained rate | one block per 512 cycles | 512 | bench `workload` |
| latency, last input symbol to first output | 1,700 cycles | 1,649 | bench `workload` |
| idle standard-cell power | 15% of full load | 10.1% (estimate) | own power check, final netlist, extracted, TT |
| half-load standard-cell power | 62% of full load | 57.0% (estimate) | same |
| static IR drop per rail | 3% | 2.13% VDD (estimate) | sign-off ir, fed at the top's M8 crossings |
| SLVT share | 35% of cells | 9.4% | own figures |
| starting utilization | 54% | 54.00% | own figures |
| placed cells | about 52,000 | 59,101 (46,905 synthesized) | sign-off placement |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| local clock skew | 30 ps | 36.9 ps (missed); sign-off's own figure 28.8 ps | own figures |
| port registers from the mean clock arrival | 30 ps | 14.9 ps | own figures |
| scan | 16 chains | 16 chains of 862 or 863 flops, all shift | own scan check |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 75% of mutants | sign-off coverage and mutants (`runs/mutants.rst`) |

The power and IR figures rest on the memories' typical-only views and the
allowances of 1.0 and 1.6 mW per memory, so they are estimates.

The `signoff` command gives **SIGNOFF PASS** on this layout, but the design
is **not signed off**: one of the project's own checks, the local clock skew
between registers that share a path, misses its 30 ps target by 6.9 ps. It
stands in `signoff/pending` with its cause. Sign-off's own skew figure, which
does not count the timer's early and late clock spread, is 28.8 ps.

The RTL is frozen as of commit 5e84862. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Open items and known weaknesses

- Local clock skew misses 30 ps (36.9 ps at SS), as above.
- The placed design holds 59,101 cells against the planned 52,000, with one
  deconvolution tap, the nearest of the three counts. The phase estimator is
  about twice the plan's size and the hold repair adds about 1,000 buffers.
- The clock balance trims its delay chains with RVT and SLVT versions of one
  buffer; every other clock buffer is LVT as planned.
- Five mutants in control logic survive (`runs/mutants.rst`: 30 of 30
  caught over all modules and 15 of 20 in control logic). Four were worked through and cannot change an
  output: a CORDIC request collision that the schedule excludes (two of
  them), a bank write whose last value is the same, and an enable that only
  saves power. The fifth stops the zero fill of a block cut inside its
  window; no bench case shows it, and whether any input can is not proved.

- The layout times `scan_en` as a five-cycle multicycle path to keep its
  tree small, so the tester must hold it for five cycles around a capture
  (see the integration notes); sign-off holds it by case analysis in each
  mode.
- RTL assertions can fire at time zero in a simulation that starts every
  register at one, before the reset tree has a known value. Sign-off's runs
  start from zero or run netlists, which hold no assertions.
- The vectoring CORDIC always returns an even angle, so bit 0 of every phase
  is constant.

## Layout

| item | value |
|---|---|
| die | 334.368 x 70.740 um (23,653 um2) |
| core | 330.048 x 66.420 um |
| memories | 7 x fakeram7_256x32, 2 x fakeregfile_128x64 |
| deconvolution taps (`ICI_TAPS`) | 1, chosen from the trial synthesis (`runs/size-trial.rst`) |
| clock latency at SS | 461 ps |
| flops | 13,795 |

## Using the repository

The project needs these tools installed: the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator and Python 3 with
the ASAP7 kit of OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: model self-test and vectors, bench with coverage and mutants, flow through placement, floorplan and constraint checks, equivalence, early sign-off |
| `make final` | every stage from synthesis to the routed database, DEF and GDS |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make picture` | the layout picture |
| `make own-checks` | the own checks: scan shift, reset unknowns, power ratios, layout figures |

`build/` is a link to a folder outside the checkout. Each stage is rebuilt
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, packets and every rule seen at the ports
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: pins, clock, power and scan for the top
- `runs/`: the table of runs and a record of each run that decided something
