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

Final layout of commit 608af99, drawn by `flow/picture.py` (`make picture`).
West to east: the forward transform (blue) with its delay memory on the
south edge, the input stage and decoder (red, green) in the north rows under
the input pins, the spectrum and weight memories on the south edge, the
inverse transform (cyan) with its delay memory on the north edge, the
frequency-domain stage (purple), and the phase estimator (magenta) and
output buffer (lime) beside the output memories. Grey cells are clock, scan,
hold and repair buffers.

## Targets and results

Figures are from the whole sign-off run `signoff-clock-closed`
(`runs/signoff-clock-closed.rst`) on the layout built from an empty folder
at commit 608af99, and from the project's own checks on that layout.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +27.0 ps (SS), hold +5.6 ps (FF) | sign-off slack, both modes |
| sustained rate | one block per 512 cycles | 512 | bench `workload` |
| latency, last input symbol to first output | 1,700 cycles | 1,649 | bench `workload` |
| idle standard-cell power | 15% of full load | 10.0% (estimate) | own power check, final netlist, extracted, TT |
| half-load standard-cell power | 62% of full load | 56.9% (estimate) | same |
| static IR drop per rail | 3% | 1.92% VSS, 1.81% VDD (estimate) | sign-off ir, fed at the top's M8 crossings |
| SLVT share | 35% of cells | 14.4% | own figures |
| starting utilization | 54% | 54.00% | own figures |
| outline | 23,654 um2 | 23,653 um2 | sign-off goals |
| placed cells | about 52,000 | 58,884 (46,905 synthesized) | sign-off placement |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| local clock skew | 30 ps | 27.3 ps (27.2 SS, 27.3 FF); sign-off's own figure 23.3 ps | own figures |
| port registers from the mean clock arrival | 30 ps | 9.8 ps | own figures |
| scan | 16 chains | 16 chains of 862 or 863 flops, all shift | own scan check |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines and branches, 100% and 75% of mutants | sign-off coverage and mutants (`runs/mutants.rst`) |

The power and IR figures rest on the memories' typical-only views and the
allowances of 1.0 and 1.6 mW per memory, so they are estimates.

`make signoff` from an empty build folder gives **SIGNOFF PASS** and every
own check passes, so the block is **signed off** on the layout of commit
608af99. Nothing stands in `signoff/pending`.

The RTL is frozen as of commit 5e84862. Since then only its assertions have
changed (commit cb3cd16, after a simulation from an all-ones start fired
them), which synthesis does not read.

## Open items and known weaknesses

- The placed design holds 58,884 cells against the planned 52,000, with one
  deconvolution tap, the nearest of the three counts. The phase estimator is
  about twice the plan's size, and about 7,300 of the cells are hold buffers.
- The local skew is closed with 2.7 ps to spare. The early and late clock
  paths part by about 6% of the depth, from the libraries' pin capacitance
  ranges, and that part cannot be balanced away
  (`runs/clock-skew-at-cause.rst`). In the hold sense (early launch, late
  capture) the skew reads 30.2 ps at SS and 28.6 ps at FF; hold itself is
  signed off with derates.
- The clock tree below the taps is SLVT and its trims use LVT and RVT
  versions of the same buffers; the trunk and taps are LVT.
- Five mutants in control logic survive (`runs/mutants.rst`: 30 of 30
  caught over all modules and 15 of 20 in control logic). All five were
  worked through and cannot change an output: a CORDIC request collision
  that the schedule excludes (two of them), a bank write whose last value is
  the same, an enable that only saves power, and the zero fill of a block
  cut inside its window, which the transform does not need because it keeps
  its frame timing from its own count. These are arguments and random
  simulation, not proofs.
- Capture in the test mode runs at the 200 MHz test clock; there is no
  capture at speed.
- After power-up `rst_n` must be low on at least two edges (see the
  interface description).
- The vectoring CORDIC always returns an even angle, so bit 0 of every phase
  is constant.

## Release 1.0

Release 1.0 is tag `v1.0`, commit 57d9a93, signed off from a clean checkout
with an empty build folder by `make signoff` and by the command's release run,
both SIGNOFF PASS (`runs/release-1.0.rst`). It contains the RTL, testbench
and model, the constraints of both modes, the flow that rebuilds the layout,
and in `views/` the abstract and the Liberty models at SS, TT and FF of the
signed-off layout. `make views` writes the full hand-off folder (GDS, netlist,
SPEF, standalone constraints and the power reports besides), listed in the
integration notes. Its known limits are the weaknesses above, and the memories'
typical-only views under the power and IR figures.

## Layout

| item | value |
|---|---|
| die | 334.368 x 70.740 um (23,653 um2) |
| core | 330.048 x 66.420 um |
| memories | 7 x fakeram7_256x32, 2 x fakeregfile_128x64 |
| deconvolution taps (`ICI_TAPS`) | 1, chosen from the trial synthesis (`runs/size-trial.rst`) |
| clock latency at SS | 463 ps mean at the registers (455 to 472) |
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
| `make signoff` | the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of both modes, power reports |
| `make views-check` | the views read as the top reads them, against the block's own timing |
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
- `views/`: the abstract and the Liberty models of the signed-off layout, as
  `make views` writes them; sign-off holds them equal to the rebuilt ones
