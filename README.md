# fde_slice: frequency-domain equalizer slice

`fde_slice` is one slice of the D-band backhaul modem's equalizer. It takes
288-symbol blocks (unique word, 224 data symbols, next unique word) on an
AXI4-Stream input, transforms each 256-symbol window with a
256-point single-path delay feedback FFT, applies the unique-word phase and a
per-bin MMSE weight, transforms back, slices, estimates the residual phase
noise from the decisions with a Wiener interpolator, and runs a second pass
with the refined phase. The 224 equalized symbols of each block leave in
order with their decisions, one block every 512 cycles. The block is hardened
flat on ASAP7 with nine memory macros in a 5:1 strip, and in a 2:1 outline for
the compact modem top.

Five levels build from the same RTL:

| level | clock at SS | layout | configuration |
|---|---|---|---|
| `fde_slice` (release 1.2) | 909 ps, 1.1 GHz | release 1.1's layout with a metal-only change: one edge of `rst_n` resets the block from any power-up state (`doc/metal_eco.rst`) | `signoff/fde_slice.toml` |
| `fde_slice_1g25` (release 1.3) | 800 ps, 1.25 GHz | laid out afresh in release 1.2's die and core, a drop-in for release 1.2 at the top (`doc/grade_1g25.rst`) | `signoff/fde_slice_1g25.toml` |
| `fde_slice_2to1` (release 1.4) | 909 ps, 1.1 GHz | laid out afresh in the compact top's 216 x 108 um slot, with its own floorplan, grid and clock tree (`doc/derivative_2to1.rst`) | `signoff/fde_slice_2to1.toml` |
| `fde_slice_par` (release 1.5) | 909 ps, 1.1 GHz | parity on the weight tables, laid out afresh in the strip's die and core with one more output pin, `m_status_parity` (`doc/plan.rst`, Parity on the weight tables) | `signoff/fde_slice_par.toml` |
| `fde_slice_uw2` (release 1.6) | 909 ps, 1.1 GHz | release 1.2 with a second unique word chosen per configuration set by the tag `0xA8`, as a functional ECO on release 1.2's final layout (`doc/uw2_eco.rst`) | `signoff/fde_slice_uw2.toml` |

The grade is the same RTL synthesized at 800 ps, with the define `FDE_1G25`
in its design description (`design_1g25.json`). No RTL line differs between
the grades, because the measured setup causes called for physical work only
(`runs/release-1.3.rst`). The top chooses a grade by the views it reads.
The 2:1 derivative is the RTL at the head with no define, at 909 ps
(`design_2to1.json`); only its layout and views differ, and it is not a
drop-in for the strip. The parity derivative is the RTL with the define
`FDE_WGT_PARITY` (`design_par.json`): the two weight tables become 34-bit
memories with a parity bit over each half word, every word read is checked,
a block that read a bad word leaves with `m_status_parity` high on its first
beat, and later starts are discarded until the next packet. Without the
define the RTL elaborates as before, and the three other levels rebuild to
their release 1.4 DEFs. The ECO level's RTL is the head RTL with the patch
`eco/uw2.patch`, which make applies to a copy (`design_uw2.json` names the
copy), and its bench is the locked bench with `eco/uw2-bench.patch`; the head
RTL and bench are unchanged, so the four other levels build as before.

![Final layout of fde_slice, cells coloured by unit](doc/placement.png)

![Final layout of fde_slice_1g25, cells coloured by unit](doc/placement_1g25.png)

![Final layout of fde_slice_2to1, cells coloured by unit](doc/placement_2to1.png)

![Final layout of fde_slice_par, cells coloured by unit](doc/placement_par.png)

Final layouts of release 1.2 (first), of the 1.25 GHz grade (second), of
the 2:1 derivative (third) and of the parity derivative (last), drawn by
`flow/picture.py` (`make picture`, `make LEVEL=fde_slice_1g25 picture`, and
likewise for the other levels) from the final DEFs; release 1.2's placement is release 1.1's. West to east:
the forward transform (blue) with its delay memory on the south edge, the
input stage and decoder (red, green) in the north rows under the input pins,
the spectrum and weight memories on the south edge, the inverse transform
(cyan) with its delay memory on the north edge, the frequency-domain stage
(purple), and the phase estimator (magenta) and output buffer (lime) beside
the output memories. Grey cells are clock, scan, hold, repair and spare
cells. The grade's memories, pins and supply pins are in the same places.
In the derivative the forward transform fills the west, the stores stand on
the south edge in the centre with the frequency-domain stage east of them,
the inverse transform is north of the stores, and the phase estimator and
output stage take the east beside the output memories; the small blocks in
the inverse transform's area are the bus stages, placed along their buses.
The parity derivative (last) keeps the strip's memory places but for `WGT1`,
0.57 um east, and its own spare places.

![The forward transform's edit](doc/metal_eco_forward.png)

![The inverse transform's edit](doc/metal_eco_inverse.png)

The two edits of release 1.2, drawn by `flow/eco_picture.py`
(`make eco-picture`): west, spares 18 and the forward transform's control
gate over 34 um; east, spares 26 and the inverse transform's gate over 16 um.
The used spares and the gate are orange, the rerouted nets' M2 blue, M3 red
and their vias black.

![The second unique word's edit in the decoder and input stage](doc/uw2_eco_west.png)

![The second unique word's edit in the phase estimator](doc/uw2_eco_east.png)

The edit of the ECO level `fde_slice_uw2`, drawn the same way
(`make LEVEL=fde_slice_uw2 eco-picture`) from its final DEF: above, the
decoder and the input stage over 41 um (x 56 to 97 um, north rows); below,
the phase estimator's banks and the slicer over 51 um (x 256 to 307 um). Its
80 new cells are orange, the new nets' M2 blue and M3 red; the two term
selects run on M4 and M5, which the pictures leave out.

## Targets and results

### fde_slice, release 1.2

Figures are from `make signoff SIGNOFF_FLAGS=--record` on the layout of
release 1.2 and from the project's own checks on that layout
(`runs/release-1.2.rst`), at commit 1352580. On a clean checkout of the
release commit d055370 with an empty build folder, `make signoff` and the
command's release run both gave SIGNOFF PASS on the same patched DEF. At
release 1.3 the same patched DEF is rebuilt from release 1.1's RTL.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +15.0 ps (SS), hold +6.9 ps (FF), both modes | sign-off slack |
| sustained rate | one block per 512 cycles | 512 | bench `workload` |
| latency, last input symbol to first output | 1,700 cycles | 1,649 | bench `workload` |
| idle standard-cell power | 15% of full load | 10.5% (estimate) | own power check, patched netlist, extracted, TT |
| half-load standard-cell power | 62% of full load | 57.1% (estimate) | same |
| static IR drop per rail | 3% | 2.22% VSS, 1.96% VDD (estimate) | sign-off ir, fed at the top's M8 crossings |
| SLVT share | 35% of cells | 7.6% | own figures |
| starting utilization | 54% | 54.00% | own figures |
| outline | 23,654 um2 | 23,653 um2 | sign-off goals |
| placed cells | about 52,000 | 53,169, of them 504 spare cells with 500 still free (46,905 synthesized in release 1.1) | sign-off placement |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| local clock skew, both senses | 30 ps | 23.7 ps (SS 23.7 and 23.1, FF 23.3 and 23.7); sign-off's own figure 20.9 ps | own figures |
| clock slew at the registers, TT | 60 ps | 50.0 ps | sign-off clocks |
| port registers from the mean clock arrival | 30 ps | 5.2 ps | own figures |
| scan | 16 chains | 16 chains of 862 or 863 flops, all shift | own scan check |
| reset | one edge from any power-up state | all 568 registers that the reset clears are clocked on its first edge | own reset clocking check |
| metal-only change | release 1.1's base layers | no cell added, removed, resized or moved; 10 nets rerouted; V1, M2, V2 and M3 changed | sign-off frozen, own mask comparison |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines, 99.7% branches, 100% and 75% of mutants | sign-off coverage and mutants (`runs/mutants.rst`) |

The power and IR figures rest on the memories' typical-only views and the
allowances of 1.0 and 1.6 mW per memory, so they are estimates.

Freeze note. The RTL was frozen as of commit 5e84862, and its assertions
changed in commit cb3cd16. Release 1.2 changes it at one place, for a failing
test and a report: the bench case `reset_one_edge` failed on release 1.1's
final netlist from one of four starts, and the reset clocking check reported
304 registers behind the transforms' control gates that one reset edge does
not reach (`runs/reset-one-edge-1.1.rst`, `runs/reset-clocking-1.1-final.rpt`).
Commit ca817f0 makes the control gate's enable `control_enable || !rst_n`,
and commit 6e983d3 starts the RTL checks three edges after the first reset
edge. The layout is frozen too: release 1.2's is release 1.1's final layout,
rebuilt from release 1.1's RTL (`rtl/` with `eco/release-1.1.patch`
applied to a copy, `release/README.rst`), with the metal-only
change of the `metal_eco` stage. The bench and all eleven cases' vectors
are locked with both levels' limits, and `signoff lock` holds them
unchanged.

### fde_slice_1g25, release 1.3

Figures are from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit 93b046f with an empty build folder, and from the project's own
checks on that layout (`runs/release-1.3.rst`).

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 800 ps | setup slack +12.9 ps (SS), hold +8.3 ps (FF), both modes | sign-off slack |
| sustained rate, latency | one block per 512 cycles, 1,700 cycles | 512, 1,649, as release 1.2 on every port edge | bench, all twelve runs on RTL, synthesis and final netlists |
| mean clock arrival at the registers | within 5 ps of 371.1 ps (SS) and 249.7 ps (FF) | 370.5 and 249.5 ps | own figures |
| abstract, pins, memories, spare groups | release 1.2's | the same LEF byte for byte; pins and memories unchanged; 504 spares in the same groups, all free | own drop-in check |
| full-load standard-cell power, TT | 36.8 mW | 33.91 mW | own power check |
| idle and half-load power | 15% and 62% of full load | 10.6% and 57.1% | own power check |
| static IR drop per rail | 3% | 2.27% VDD, 2.01% VSS (estimate) | sign-off ir |
| SLVT share | 35% of cells | 8.1% | own figures |
| starting utilization | at most 57% (routability) | 54.58% | own utilization check |
| outline | 23,653 to 23,654 um2 | 23,653 um2 | sign-off goals |
| hold-repair cells | 2,500 | 1,440 | own figures |
| local clock skew, both senses | 30 ps | 20.1 ps | own figures |
| port registers from the mean clock arrival | 30 ps | 5.6 ps | own figures |
| scan | 16 chains at 200 MHz | 16 chains, all shift | own scan check |
| reset | one edge from any power-up state | all 568 registers that the reset clears are clocked on its first edge | own reset clocking check |
| DRC and LVS | clean | clean | sign-off drc, lvs |

### The grade against release 1.2

| figure | fde_slice (1.2) | fde_slice_1g25 |
|---|---|---|
| setup at SS, hold at FF | +15.0, +6.9 ps | +12.9, +8.3 ps |
| mean clock insertion at SS and FF | 371.1, 249.7 ps | 370.5, 249.5 ps |
| local skew, worst | 23.7 ps | 20.1 ps |
| placed cells, hold-repair cells | 53,169, 1,994 | 54,278, 1,440 |
| utilization, start and final | 54.00%, 58.16% | 54.58%, 58.68% |
| SLVT share | 7.6% | 8.1% |
| full-load power, idle and half-load ratios | 29.41 mW, 10.5%, 57.1% | 33.91 mW, 10.6%, 57.1% |
| IR drop, worst rail | 2.22% | 2.27% |
| wire length | 289,256 um | 293,028 um |

### fde_slice_2to1, release 1.4

Figures are from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of commit 0bf9f4e (release 1.4) with an empty build folder, and from the
project's own checks on that layout (`runs/release-1.4.rst`). The layout is
that of the development build of commit 66036ae (run 5), the same final DEF.

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +15.7 ps (SS), hold +8.0 ps (FF), both modes | sign-off slack |
| sustained rate, latency | one block per 512 cycles, 1,700 cycles | 512, 1,649 | bench, all twelve runs on RTL, synthesis and final netlists |
| outline | 216.000 x 108.000 um, 23,327 to 23,329 um2 | 23,328 um2 | sign-off goals, own floorplan check |
| starting utilization | 54% within one point | 53.74% | own utilization check |
| mean clock insertion at SS | 340 ps | 329.3 ps (216.4 ps at FF) | own figures |
| local clock skew, both senses, SS and FF | 30 ps | 21.4 ps | own figures |
| clock slew at the registers, TT | 60 ps | 38.5 ps; sign-off's own figure 33.8 ps | own figures, sign-off clocks |
| port registers from the mean clock arrival | 30 ps | 5.0 ps | own figures |
| hold-repair cells | 2,500 | 1,364 | own figures |
| placed cells | 54,500 | 52,319, of them 504 spare cells | own figures |
| SLVT share | 35% of cells | 8.6% | own figures |
| idle and half-load power | 15% and 62% of full load | 10.8% and 57.2% (full load 28.92 mW) | own power check |
| static IR drop per rail | 3% | 1.55% VDD, 1.31% VSS (estimate) | sign-off ir |
| scan | 16 chains ordered by clock group | 16 chains of 862 or 863 flops, all shift | own scan check |
| reset | one edge from any power-up state | all 568 registers that the reset clears are clocked on its first edge | own reset clocking check |
| spare cells | 504 in groups over the core, free, ties on M2 or M3 | 504 in 48 groups, all free, every cell within 24.3 um of a tie, tie nets on M1 to M3 | own spares check |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines, 99.7% branches, 100% and 75% of mutants | sign-off coverage and mutants |

### The derivative against release 1.2

| figure | fde_slice (1.2) | fde_slice_2to1 |
|---|---|---|
| die | 334.368 x 70.740 um | 216.000 x 108.000 um |
| setup at SS, hold at FF | +15.0, +6.9 ps | +15.7, +8.0 ps |
| mean clock insertion at SS and FF | 371.1, 249.7 ps | 329.3, 216.4 ps |
| local skew, worst | 23.7 ps | 21.4 ps |
| placed cells, hold-repair cells | 53,169, 1,994 | 52,319, 1,364 |
| utilization, start and final | 54.00%, 58.16% | 53.74%, 57.64% |
| SLVT share | 7.6% | 8.6% |
| full-load power, idle and half-load ratios | 29.41 mW, 10.5%, 57.1% | 28.92 mW, 10.8%, 57.2% |
| IR drop, VDD and VSS | 1.96%, 2.22% | 1.55%, 1.31% |
| supply current per rail, supply crossings | 90.7 mA, 186 and 186 | 90.1 mA, 200 and 180 |
| wire length | 289,256 um | 286,615 um |

The comparison with its run and commit for each figure is in
`runs/release-1.4.rst`.

### fde_slice_par, release 1.5

Figures are from `make signoff SIGNOFF_FLAGS=--record` and the project's own
checks on the layout with the final DEF 2b8068cc (sha256), built at commit
1b0322a. The release run of commit 46ff9cc, from an empty build folder,
rebuilt the same DEF and gave the same figures (`runs/release-1.5.rst`).

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +19.9 ps (SS), hold +9.8 ps (FF), both modes | sign-off slack |
| sustained rate, latency | one block per 512 cycles, 1,700 cycles | 512, 1,649 | bench on RTL, synthesis and final netlists |
| parity | every bad word read flags its block and stops the set from the specified edge | the derivative's cases and the upset test pass; `m_status_parity` low in every strip case | bench, `make LEVEL=fde_slice_par parity-upset` |
| outline and pins | the strip's slot, 23,653 to 23,654 um2; the strip's pins and one more | 23,653 um2; 109 pins as release 1.2's, `m_status_parity` one step east | sign-off goals, own drop-in check |
| starting utilization | 54% within one point | 54.45% | own utilization check |
| mean clock insertion at SS | 400 ps | 363.0 ps (243.6 ps at FF) | own figures |
| local clock skew, both senses, SS and FF | 30 ps | 21.2 ps | own figures |
| clock slew at the registers, TT | 60 ps | 39.3 ps; sign-off's own figure 38.9 ps | own figures, sign-off clocks |
| port registers from the mean clock arrival | 30 ps | 3.8 ps | own figures |
| hold-repair cells | 2,500 | 1,678 | own figures |
| placed cells | 54,500 | 53,365, of them 504 spare cells | own figures |
| SLVT share | 35% of cells | 8.9% | own figures |
| idle and half-load power | 15% and 62% of full load | 11.6% and 57.5% (full load 30.32 mW) | own power check |
| static IR drop per rail | 3% | 1.80% VDD, 1.78% VSS (estimate) | sign-off ir |
| scan | 16 chains | 16 chains of 864 or 865 flops, all shift | own scan check |
| reset | one edge from any power-up state | all 575 registers that the reset clears are clocked on its first edge | own reset clocking check |
| spare cells | 504, free, ties on M2 or M3 | 504 in 48 groups, all free, every cell within 21.9 um of a tie, tie nets on M1 to M3 | own spares check |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines, 99.7% branches, 97% and 80% of mutants | sign-off coverage and mutants |

The parity logic itself is 44 registers, 6 clock gates and 143 logic cells
that serve nothing else, 36.9 um2 and 0.10 mW at full load, with 47.9 um2
more of weight memory outline (`make LEVEL=fde_slice_par parity-cost`).

### The parity derivative against release 1.2

| figure | fde_slice (1.2) | fde_slice_par |
|---|---|---|
| setup at SS, hold at FF | +15.0, +6.9 ps | +19.9, +9.8 ps |
| mean clock insertion at SS and FF | 371.1, 249.7 ps | 363.0, 243.6 ps |
| local skew, worst | 23.7 ps | 21.2 ps |
| placed cells, hold-repair cells | 53,169, 1,994 | 53,365, 1,678 |
| utilization, start and final | 54.00%, 58.16% | 54.45%, 58.25% |
| SLVT share | 7.6% | 8.9% |
| full-load power, idle and half-load ratios | 29.41 mW, 10.5%, 57.1% | 30.32 mW, 11.6%, 57.5% |
| IR drop, VDD and VSS | 1.96%, 2.22% | 1.80%, 1.78% |
| wire length | 289,256 um | 289,616 um |

`make signoff` signs off every level, one after the other, or
`SIGNOFF_JOBS` of them side by side. From a clean checkout of release 1.6
with an empty build folder, `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=2` gave **SIGNOFF PASS** for all five levels with their release
bars, and every own check passed, so the five levels are **signed off**
(release 1.6, `runs/release-1.6.rst`). The four older levels came out at
release 1.5's final DEFs. Nothing stands in `tb/pending` or
`signoff/pending`.

### fde_slice_uw2, release 1.6

The figures are from the release run of commit 4947e44 from a clean
checkout with an empty build folder: the ECO stage on release 1.2's final
database, its views, its sign-off run with `--release` and its own checks
(`runs/release-1.6.rst`). The worst paths through the new logic and the
views' check are from the development build of the same layout (commit
c486788, same DEF).

| target | limit | measured | source |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C, 5% OCV | 909 ps | setup slack +15.0 ps (SS), hold +6.9 ps (FF), both modes, as release 1.2 | sign-off slack |
| paths through the new logic | met | setup +15.8 ps at SS, hold +15.7 ps at FF (flow's extraction) | `make LEVEL=fde_slice_uw2 eco-paths` |
| sustained rate, latency | one block per 512 cycles, 1,700 cycles | 512, 1,649 | bench, all twelve runs on RTL, synthesis and the ECO netlist |
| [frozen] against release 1.2's final DEF | ports, placement, pins, pin order, outline | all kept | sign-off frozen |
| logic cells added | 300 | 80 (71 gates, the start accept's buffer, 8 scan flops), no repair cell | own ECO cell check |
| cells of release 1.2 | none moved, removed or resized | none | own ECO cell check |
| clock tree | cells and places unchanged, new registers the only new sinks, each on a leaf of its gate | 2,053 clock cells unchanged; 8 new sinks, each on a leaf of the gate that the resynthesized netlist gives it | own ECO clock check |
| abstract | release 1.2's byte for byte | the same | own ECO check |
| port timing in the Liberty views | within 1 ps of release 1.2's | 0.48 ps at SS, 0.38 ps at TT, 0.23 ps at FF | own Liberty comparison |
| equivalence | ECO netlist equal to the patched RTL | proved by sign-off (equiv against the resynthesized RTL, rtl against the RTL) and by the equivalence tool against the patched RTL (37 s) | sign-off equiv and rtl, `make LEVEL=fde_slice_uw2 equiv` |
| mean clock insertion at SS | 400 ps | 371.1 ps (249.7 ps at FF) | own figures |
| local clock skew, both senses | 30 ps | 23.7 ps | own figures |
| clock slew at the registers, TT | 60 ps | 49.9 ps | own figures |
| port registers from the mean clock arrival | 30 ps | 5.2 ps | own figures |
| hold-repair cells | 2,500 | 1,994 | own figures |
| placed cells | 54,500 | 53,249, of them 504 spare cells, all free | own figures, own ECO cell check |
| SLVT share | 35% of cells | 7.6% | own figures |
| idle and half-load power | 15% and 62% of full load | 10.5% and 57.1% (full load 29.43 mW) | own power check |
| static IR drop per rail | 3% | 1.96% VDD, 2.22% VSS (estimate), as release 1.2 | sign-off ir |
| routing layers | M1 to M7 | M2 to M7, no violation | sign-off routing |
| scan | 16 chains | 16 chains of 862 to 868 flops, all shift | own scan check |
| reset | one edge from any power-up state | all 568 registers that the reset clears are clocked on its first edge | own reset clocking check |
| DRC and LVS | clean | clean | sign-off drc, lvs |
| bench coverage and mutants | 90%, 85% and 70% | 100% lines, 99.7% branches, 97% and 75% of mutants | sign-off coverage and mutants, `runs/uw2-mutants.rst` |

The release run gave **SIGNOFF PASS** with 31 checks, its record rows and
committed views among them, and every own check of the level passed. The
equivalence tool proves the ECO netlist equal to the patched RTL when its
search runs without the synthesis stages as hints (`tools/README.rst`);
with them it gave no answer in four runs.

### The ECO level against release 1.2

| figure | fde_slice (1.2) | fde_slice_uw2 |
|---|---|---|
| setup at SS, hold at FF | +15.0, +6.9 ps | +15.0, +6.9 ps |
| mean clock insertion at SS and FF | 371.1, 249.7 ps | 371.1, 249.7 ps |
| local skew, worst | 23.7 ps | 23.7 ps |
| placed cells, hold-repair cells | 53,169, 1,994 | 53,249, 1,994 |
| full-load power, idle and half-load ratios | 29.41 mW, 10.5%, 57.1% | 29.43 mW, 10.5%, 57.1% |
| IR drop, VDD and VSS | 1.96%, 2.22% | 1.96%, 2.22% |
| wire length | 289,256 um | 289,823 um |

### Release 1.2 against release 1.1

| figure | release 1.1 | release 1.2 |
|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets rerouted, masks changed | | 10; V1, M2, V2, M3 |
| setup at SS, hold at FF, functional | +14.945, +6.948 ps | +14.955, +6.948 ps |
| forward and inverse gate enable, setup at SS (flow's extraction) | +593.2, +550.2 ps | +391.7, +354.2 ps |
| forward and inverse gate enable, hold at FF (flow's extraction) | +90.1, +126.0 ps | +140.2, +145.7 ps |
| wire length | 289,134 um | 289,256 um |
| full-load standard-cell power, TT | 29.41 mW | 29.41 mW |
| idle and half-load ratios | 10.5%, 57.1% | 10.5%, 57.1% |
| IR drop | 2.22% | 2.22% |
| registers that one reset edge reaches | 264 of 568 | 568 of 568 |
| spare cells free | 504 | 500 |

### Release 1.1 against release 1.0

Release 1.1 reworked the clock tree, the scan order, the hold margins and
added spare cells, after measuring each cause on the release 1.0 layout
(`runs/hold-and-insertion-causes.rst`). The RTL, outline, pins, memory places
and supply pins are unchanged, and so is the abstract.

| figure | release 1.0 | release 1.1 | target of 1.1 |
|---|---|---|---|
| hold-repair cells | 7,302 | 1,994 | at most 2,500 |
| mean clock insertion at SS | 463.3 ps | 371.1 ps | at most 400 ps |
| placed cells, spares included | 58,884 | 53,169 (504 spares) | at most 54,500 |
| local skew, setup sense, SS and FF | 27.2 and 27.3 ps | 23.7 and 23.3 ps | at most 30 ps |
| local skew, hold sense, SS and FF | 30.2 and 28.6 ps | 23.1 and 23.7 ps | at most 30 ps |
| full-load standard-cell power, TT | 30.69 mW, clock network 9.08 mW (29.6%) | 29.41 mW, clock network 8.61 mW (29.3%) | lower |
| setup at SS, hold at FF | +27.0, +5.6 ps | +14.9, +6.9 ps | at least 0 |
| idle and half-load ratios | 10.0%, 56.9% | 10.5%, 57.1% | 15%, 62% |
| IR drop | 1.92% | 2.22% | 3% |
| SLVT share | 14.4% | 7.6% | 35% |

## Releases

| version | commit | date | what changed |
|---|---|---|---|
| 1.0 | 57d9a93 | 2026-12-20 | first signed-off release: RTL, bench, constraints of both modes, flow, views |
| 1.1 | 3a02c3e | 2026-12-21 | clock tree, scan order, hold margins and spare cells reworked at their causes; views renewed in timing only |
| 1.2 | d055370 | 2026-12-21 | metal-only change on release 1.1: one reset edge resets the block from any power-up state; four spares, ten nets, masks V1, M2, V2 and M3; views renewed in timing only |
| 1.3 | 93b046f | 2026-12-21 | the 1.25 GHz grade `fde_slice_1g25` beside release 1.2: same RTL synthesized at 800 ps, laid out afresh in release 1.2's die and core, mean clock arrival held to release 1.2's, its own views; release 1.2's layout rebuilt from release 1.1's RTL instead of a committed netlist |
| 1.4 | 0bf9f4e | 2026-12-21 | the 2:1 derivative `fde_slice_2to1` beside releases 1.2 and 1.3: the RTL at 909 ps laid out afresh in the compact top's 216 x 108 um slot, with its own floorplan, grid, tap places, bus stage places and views; the strip and the grade rebuild unchanged |
| 1.5 | 46ff9cc | 2026-12-21 | the parity derivative `fde_slice_par` beside releases 1.2, 1.3 and 1.4: the RTL with the define `FDE_WGT_PARITY`, two parity bits a word in both weight tables (`fakeram7_256x34`), the flag `m_status_parity` and error-injection test packets, laid out afresh in the strip's slot with one more pin, its own views; the three other levels rebuild unchanged |
| 1.6 | 4947e44 | 2026-12-22 | the ECO level `fde_slice_uw2` beside releases 1.2 to 1.5: a second unique word chosen per configuration set by the tag `0xA8`, as a functional ECO on release 1.2's final database (80 cells on free sites, no cell of release 1.2 moved, the abstract unchanged), its own views; the four other levels rebuild to release 1.5's DEFs |
| 1.6.1 | d88c421 | 2026-12-22 | the ECO level's [frozen] table keeps the base layers and lists the edit's footprint under `except`, the 109 removed filler and decap cells among it; the proof that release 1.5's surviving flag register mutant equals the RTL (`make LEVEL=fde_slice_par parity-flag-proof`); all five levels rebuild to release 1.6's DEFs (`runs/release-1.6.rst`, Release 1.6.1) |

A release is named by its commit. The tag `v1.0` is not carried by every
copy of the repository, so nothing depends on it. A release is rebuilt from
its commit alone, with an empty build folder, for example for release 1.1:

    git checkout 3a02c3e
    mkdir -p /var/cache/fde_1.1 && ln -sfn /var/cache/fde_1.1 build
    make signoff

and likewise with d055370 for release 1.2 and 57d9a93 for release 1.0.
Done so on 2026-12-21, beside the specification's lock as it stood for
release 1.2, release 1.1 gave SIGNOFF PASS with 30 checks and every own check
of its commit, on the same final DEF as its release build, and release 1.0
gave SIGNOFF PASS with 30 checks on the same final DEF as its record
(`runs/release-1.0.rst`). Beside the lock as it stands for release 1.3, the
older commits' lock checks fail on the files locked after them, and on those
alone: release 1.2's on the grade's limits, and release 1.1's and 1.0's also
on the vectors of `reset_one_edge` and the case description
(`runs/release-1.3.rst`). Beside the lock as it stands for release 1.4 they
list the derivative's limits as well, and release 1.3 lists those alone
(`runs/release-1.4.rst`). Beside the lock as it stands for release 1.5,
release 1.4's lock check fails on the parity derivative's limits alone
(`runs/release-1.5.rst`), and beside the lock as it stands for release 1.6,
release 1.5's fails on the ECO level's limits alone (`runs/release-1.6.rst`);
the older commits' lock checks were not run again.
Their sign-off verdict is then SIGNOFF FAIL for the lock check alone.

At the head, release 1.2 needs no older commit: the `released` stage
synthesizes release 1.1's RTL from `rtl/` and the patch in `eco/`, the
stages up to `final` rebuild release 1.1's DEF, and the metal-only stage
checks its sha256 before it starts (`release/README.rst`).

## Open items and known weaknesses

Every level:

- The placed design holds 53,169 cells (release 1.2), 54,278 (the
  grade) and 52,319 (the derivative), 504 of them spares, against the planned 52,000, with one
  deconvolution tap, the nearest of the three counts. The phase estimator is
  about twice the plan's size.
- The clock tree below the taps is SLVT and its trims use LVT and RVT
  versions of the same buffers; the clock gates are LVT.
- Five mutants in control logic survive (`runs/mutants.rst`: 30 of 30
  caught over all modules and 15 of 20 in control logic). All five were
  worked through and cannot change an output: a CORDIC request collision
  that the schedule excludes (two of them), a bank write whose last value is
  the same, an enable that only saves power, and the zero fill of a block
  cut inside its window, which the transform does not need because it keeps
  its frame timing from its own count. These are arguments and random
  simulation, not proofs. The grade and the derivative have the same RTL
  and draw the same mutants.
- Capture in the test mode runs at the 200 MHz test clock; there is no
  capture at speed.
- The hand-off constraints' budgets reference one register chosen at SS.
- The ECO's hold margin of 5.5 ps covers the largest difference between the
  flow's extraction and sign-off measured on three layouts of release 1.1
  (5.03 ps), and on release 1.4's grade (3.89 ps) and 2:1 derivative
  (3.23 ps), and on release 1.5's parity derivative (3.94 ps, at a weight
  table's data input) (`runs/release-1.5.rst`). On the derivative it is
  1.56 ps from being used up.
- The RTL checks start three edges after the first reset edge, and the
  random-start bench run uses one seed; the reset clocking check, which
  covers every power-up state, stands for the reset.
- The block has no revision register, so a top cannot tell release 1.1,
  release 1.2 and the grade apart, and a top that may carry release 1.1 must
  keep giving two reset edges.
- The vectoring CORDIC always returns an even angle, so bit 0 of every phase
  is constant.

`fde_slice`, release 1.2:

- Of the 1,994 hold-repair cells, about 800 serve the memories' inputs,
  whose hold time no clock change removes, and about 170 the input ports,
  whose budget allows a zero minimum delay at the mean clock arrival.
- Setup slack at SS is +15.0 ps, against 27.0 ps in release 1.0.
- Release 1.1's test patterns load and unload unchanged in release 1.2,
  but their expected responses must be simulated again (integration notes,
  Scan).
- The forward transform's edit takes about 90 um of new wire, because the
  spare group beside its gate has its tie net on M4.
- Equivalence and the RTL check start from a reset of several edges, so they
  prove release 1.2's netlist to be the new design but do not tell it from
  release 1.1's.

`fde_slice_1g25`, release 1.3:

- The define `FDE_1G25` selects no RTL line, because no path called for an
  RTL change. Probes in scratch copies showed it reaching synthesis, the
  bench, coverage, mutants, equivalence (a probed netlist proven equal with
  the define and different without it) and the own X check
  (`runs/release-1.3.rst`). No committed run shows it.
- The 57% bound on the starting utilization is derived, and one scratch
  build that stood in for it (extra spare groups) routed clean with +0.7 ps
  of setup in the flow's timing; it was not signed off.
- The root delay buffers bring the slow corner's mean arrival to its target,
  and the fast one follows (it lands 0.2 ps under from release 1.2's). A
  tree that comes out late cannot be corrected by them; the own figures
  check would then fail the layout.
- The grade's test patterns are its own: its scan chains are stitched on its
  own placement and differ from release 1.2's.
- Setup slack at SS is +12.9 ps, against +15.0 ps in release 1.2 at 909 ps.

`fde_slice_2to1`, release 1.4:

- 14 registers reach another more than 100 um away, against the plan's
  rule of a register every 100 um on the buses between units: the stores'
  weight-write registers (100.0 to 107.1 um to the weight memories, inside
  their unit), one control register of the frequency-domain stage (160 um)
  and three unit reset registers, whose fan-out spans their unit. All meet
  timing. The bus stages are held to their places by settings in um, which
  a changed netlist or floorplan must revisit.
- The placed bus stages cost about 10% of the wire (262,883 against
  290,163 um at global route in two scratch builds) and left four gcells of
  overflow at global route, which detailed routing cleared.
- Three leaf buffers behind one of the inverse transform's clock gates see
  63.3 ps of slew at TT, over the 60 ps that the specification sets at the
  registers; the registers see at most 38.5 ps.
- Its test patterns are its own.

`fde_slice_par`, release 1.5:

- The Wiener banks and constellation registers of each set (113 flops per
  set) and the address and set fields of a weight word on its way to the
  table carry no parity. An upset in an address stores a good word in the
  wrong place and is not reported until the next packet rewrites the set.
- Only an upset between two reads can put a detection on a block start, so
  the discard edge is checked by a white-box test that upsets a word in the
  memory model (`make LEVEL=fde_slice_par parity-upset`), outside sign-off's
  bench, which cannot reach inside the design. A return path one stage
  short shows on the set's valid flag only, never at the ports.
- The sign-off command allows twelve bench runs, which the strip's cases
  fill, so the derivative's three cases run after `reset_one_edge` in the
  twelfth run (the one from a random start), each from its own reset, rather
  than as runs of their own.
- In a mutant draw other than sign-off's, inverting the output stage's
  parity flag register survived. It is now proven equivalent to the RTL at
  the slice's ports, in three links (`make LEVEL=fde_slice_par
  parity-flag-proof`, in CI, `runs/parity-open-items.rst`): the equivalence
  tool proves the mutant's output stage equal to a copy whose flag register
  is read as `read_weight_error ^ ~read_count[0]`; the property checker
  proves that a first beat is always sampled with `read_count` odd, on the
  output stage under two assumptions, which it proves on the whole slice
  (command spacing by PDR, the RTL's `single_access` check by 4-induction
  with lemmas that tie each register between the scheduler and the output
  memories to the in-flight table). The proof takes scan at 0, memories of
  any content, and clock gates as enables; the step from the property to the
  equality of the two flag inputs is argued in one line. The equivalence
  tool alone still gives no answer on the whole block, so
  `tests/mutant_equiv.sh` still exits 1.
- The RTL's assertions, the parity ones among them, are not compiled into
  sign-off's bench; the directed runs and the upset test exercised them.
- The scheduler finds the flagged block's table entry from its age, with a
  constant that mirrors the frequency-domain stage's pipeline; a change to
  that pipeline must change it too. The RTL's fifth table flag is never read
  and synthesis removes it.
- Five inputs on the clock network see more than 60 ps of slew at TT: the
  output memories' clock pins (70.9 and 63.2 ps, each behind its own buffer)
  and three clock gates on one leaf net of the output stage (62.6 to
  64.3 ps). The registers see at most 39.3 ps. All five lie inside their
  cells' characterized tables at SS, TT and FF (the memory's clock pin to
  227 ps, the gate's to 320 ps), 146.6 ps or more from those limits; the
  flow gives the tree no slew limit of its own, and sign-off's 60 ps holds
  at the registers only (`runs/parity-open-items.rst`).
- The parity cost counts the logic whose every load is parity logic; gates
  shared with the strip's logic, such as the header decode, are not in it.
- Its test patterns are its own.

`fde_slice_uw2`, release 1.6:

- CI does not build the ECO level's layout: it needs the strip's whole
  layout first, which would take CI over its time. CI runs the level's lock,
  design and bench checks on the patched copy, its synthesis with
  equivalence, the early run on that netlist and the mutant proof; the ECO
  netlist's function is checked by `make signoff` only (equiv, rtl,
  gatesim).
- The four named nets of release 1.2 that the edit joins were found by
  simulating the netlist against their functions; their names hold only for
  release 1.2's netlist, which the stage checks by the DEF's sha256.
- The [frozen] table's placement item does not count filler and decap, so
  the table keeps the base layers too, and lists the edit's cells and the 109
  removed filler and decap cells under `except`; the list is also in
  `eco/uw2_removed_fill.txt`, held by the own ECO check.
- Nine of 51 mutants in the changed logic are equivalent
  (`runs/uw2-mutants.rst`). Two are proved by the equivalence tool and six by the property checker
  (`make LEVEL=fde_slice_uw2 uw2-mutant-proof`, in CI), as miters of one
  unit with its neighbours' facts proved or taken from their RTL; the step
  from the input stage's terms to its sums is argued in one line. One,
  `bank_select_every_word`, stays argued: it needs the fact that no frame
  reads a set's bank while a packet writes the set, across the whole slice.
  The wiring in the phase estimator and the top and the bench patch were not
  mutated.
- A change of word in a stream degrades the last block of the old set
  (plan, Second unique word); no bench case covers it.
- Chains 5 and 12 hold 868 and 864 flops, so shift takes 868 cycles, and the
  level's test patterns are its own.

## Layout

| item | value |
|---|---|
| die | 334.368 x 70.740 um (23,653 um2); 216.000 x 108.000 um (23,328 um2) for the derivative |
| core | 330.048 x 66.420 um; 211.680 x 103.680 um for the derivative |
| memories | 7 x fakeram7_256x32, 2 x fakeregfile_128x64 |
| deconvolution taps (`ICI_TAPS`) | 1, chosen from the trial synthesis (`runs/size-trial.rst`) |
| clock latency at SS | 371 ps mean at the registers (362 to 380) in release 1.2, 370.5 ps in the grade, 329.3 ps in the derivative |
| spare cells | 504 in 48 groups, listed in the integration notes; 500 free after release 1.2, all 504 free in the grade and in the derivative |
| flops | 13,795 |

## Using the repository

The project needs these tools installed: the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys, ABC and Yices (the flag mutant's property proofs) and Python 3
with the ASAP7 kit of OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, for every level side by side: model self-test and vectors (written again in a copy), bench with coverage and mutants (the strip's run stands for the 2:1 derivative, whose RTL, defines and bench are the same), the whole layout (with the metal-only change for `fde_slice`), floorplan and constraint checks, equivalence of the layout netlist, the reset clocking check, early sign-off, and for the parity derivative its upset test and the flag mutant's proof; for the ECO level `fde_slice_uw2` its lock, design and bench checks on the patched copy, its synthesis, that netlist's equivalence and the early run on it |
| `make signoff` | every level's whole sign-off run and own checks, one after the other, or `SIGNOFF_JOBS` levels side by side with a log each in `build/signoff/` (`SIGNOFF_FLAGS=--record` or `--release` are passed on) |
| `make LEVEL=... signoff-level` | the same for one level |
| `make final` | release 1.1's layout from its RTL: every stage to the routed database, DEF and GDS |
| `make metal_eco` | the metal-only change on that layout: patched database, DEF, GDS, netlist and SPEF |
| `make LEVEL=fde_slice_1g25 final` | the grade's layout from synthesis to the final database, DEF and GDS; likewise `LEVEL=fde_slice_2to1` |
| `make LEVEL=fde_slice_uw2 eco_uw2` | the ECO level: the patched RTL's synthesis, the inserted logic's synthesis, and the ECO stage on release 1.2's final database (which the strip's level rebuilds first) |
| `make LEVEL=fde_slice_uw2 eco-paths`, `removed-fill` | the worst setup at SS and hold at FF through the new logic of each unit; the fill that the stage removed, written to `eco/uw2_removed_fill.txt` |
| `make LEVEL=fde_slice_2to1 plan-compare` | one of the derivative's floorplans (`FLOORPLAN_PLAN=A` or `B`, each in a build folder of its own, `BUILD=...`) through the tree and a global route, with the comparison figures and congestion map |
| `make views` | a level's hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of both modes, power reports |
| `make views-check` | the views read as the top reads them, against the block's own timing |
| `make picture`, `make eco-picture` | the layout picture, and the close-ups of the two edits of release 1.2 (of the ECO level's edit with `LEVEL=fde_slice_uw2`) |
| `make own-checks` | the own checks: scan shift, reset unknowns, reset clocking, power ratios, layout figures, and the mask comparison (`fde_slice`), the drop-in check (the grade), the spares check (the derivatives and the ECO level) or the ECO's cell, clock, wire, fill, abstract and port timing checks (the ECO level) |
| `make LEVEL=fde_slice_par parity-flag-proof` | the proof that the parity derivative's surviving flag register mutant equals the RTL at the ports: the output stage's equivalence and the slice's properties, nine jobs in about 10 s (`tests/parity_flag_proof.sh`) |
| `make LEVEL=fde_slice_uw2 uw2-mutant-proof` | the proof that six of the ECO level's equivalent mutants equal the patched RTL: miters of the decoder, the input stage and the slicer, the transform's framing, and a breaking mutant beside each, 14 jobs in about 80 s (`tests/uw2_mutant_proof.sh`) |
| `make causes` | tables of hold repair, clock insertion, scan order and clock power on a build (`CAUSES_BUILD`) |

`LEVEL` is `fde_slice` by default. Each level builds under `build/LEVEL/`.
`build/` is a link to a folder outside the checkout. Each stage is rebuilt
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, packets and every rule seen at the ports
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: pins, clock, power, scan and spare cells for the top
- `doc/metal_eco.rst`: the metal-only change of release 1.2
- `doc/grade_1g25.rst`: the 1.25 GHz grade, its measured causes, plan and
  drop-in checks
- `doc/derivative_2to1.rst`: the 2:1 derivative, its outline, floorplans,
  stage places, clock plan and spares
- `doc/uw2_eco.rst`: the functional ECO of the second unique word, its RTL
  change, netlist edit, layout stage and checks
- `release/README.rst` and `eco/`: how release 1.1's RTL is rebuilt for
  release 1.2's layout, and the ECO level's RTL and bench patches, inserted
  logic and removed fill
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: the abstract and the Liberty models of each level's signed-off
  layout, as `make views` writes them; sign-off holds them equal to the
  rebuilt ones
