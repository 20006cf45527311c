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

Five levels build from the same RTL. Each has its own sign-off configuration
(`signoff/LEVEL.toml`), its own views and its own document.

| level | clock at SS | layout | what differs | document |
|---|---|---|---|---|
| `fde_slice` (release 1.2) | 909 ps, 1.1 GHz | release 1.1's layout with a metal-only change | one edge of `rst_n` resets the block from any power-up state | `doc/metal_eco.rst` |
| `fde_slice_1g25` (release 1.3) | 800 ps, 1.25 GHz | laid out afresh in release 1.2's die and core, a drop-in for release 1.2 at the top | the define `FDE_1G25` (`design_1g25.json`), which selects no RTL line | `doc/grade_1g25.rst` |
| `fde_slice_2to1` (release 1.4) | 909 ps, 1.1 GHz | laid out afresh in the compact top's 216 x 108 um slot, with its own floorplan, grid and clock tree, not a drop-in for the strip | no define (`design_2to1.json`), only the layout and views | `doc/derivative_2to1.rst` |
| `fde_slice_par` (release 1.5) | 909 ps, 1.1 GHz | laid out afresh in the strip's die and core with one more output pin, `m_status_parity` | parity on the weight tables, the define `FDE_WGT_PARITY` (`design_par.json`) | `doc/parity_derivative.rst` |
| `fde_slice_uw2` (release 1.6) | 909 ps, 1.1 GHz | a functional ECO on release 1.2's final layout | a second unique word chosen per configuration set by the tag `0xA8` | `doc/uw2_eco.rst` |

![Final layout of fde_slice, cells coloured by unit](doc/placement.png)

The final layout of release 1.2, with the cells coloured by unit (key in the
integration notes, Outline). `make picture` draws it from the final DEF, here
that of release 1.1 (3a02c3e), whose placement release 1.2 keeps.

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

### Every level

The other levels' targets, comparisons with release 1.2 and pictures are in
their documents. The last column names the run of each row, and the IR drops
are estimates.

| level | clock | setup at SS | hold at FF | idle, half-load | IR drop, worst rail | placed cells | sign-off | figures from |
|---|---|---|---|---|---|---|---|---|
| `fde_slice` | 909 ps | +15.0 ps | +6.9 ps | 10.5%, 57.1% | 2.22% VSS | 53,169 | signed off | record run of 1352580 |
| `fde_slice_1g25` | 800 ps | +12.9 ps | +8.3 ps | 10.6%, 57.1% | 2.27% VDD | 54,278 | signed off | record run of 93b046f |
| `fde_slice_2to1` | 909 ps | +15.7 ps | +8.0 ps | 10.8%, 57.2% | 1.55% VDD | 52,319 | signed off | record run of 0bf9f4e |
| `fde_slice_par` | 909 ps | +19.9 ps | +9.8 ps | 11.6%, 57.5% | 1.80% VDD | 53,365 | signed off | record run of 1b0322a (DEF 2b8068cc) |
| `fde_slice_uw2` | 909 ps | +15.0 ps | +6.9 ps | 10.5%, 57.1% | 2.22% VSS | 53,249 | signed off | release run of 4947e44 |

From a clean checkout of release 1.6.2 (d5a9084) with an empty build folder,
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2` gave **SIGNOFF PASS**
for all five levels with their release bars, and every own check passed, so
the five levels are **signed off** (`runs/release-1.6.rst`, Release 1.6.2).
All six final DEFs came out with release 1.6's sha256, so the figures above
stand for release 1.6.2 too. Nothing stands in `tb/pending` or
`signoff/pending`.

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
| 1.6.2 | d5a9084 | 2026-12-22 | the README as a short hand-off page, with each level's tables, pictures and open items in its document; the ECO level's bench case `uw2_word_change`, a block across a change of unique word both ways; the start accept and `bank_select_every_word` proved, so all nine equivalent mutants of the ECO level are proved; all five levels rebuild to release 1.6's DEFs (`runs/release-1.6.rst`, Release 1.6.2) |

A release is named by its commit. How it is rebuilt from its commit alone
is in `release/README.rst` (Rebuilding a release).

## Open items

One line for each item. The document in the last column holds the detail,
each level's document in its section Open items.

| level | open item | document |
|---|---|---|
| every level | Placed cells exceed the planned 52,000, and the phase estimator is twice its plan | `doc/known_limits.rst` |
| every level | Clock tree SLVT below the taps, with LVT and RVT trims and LVT gates | `doc/known_limits.rst` |
| every level | Five control-logic mutants survive, argued and simulated but not proved | `doc/known_limits.rst` |
| every level | No capture at speed, since capture runs at the 200 MHz test clock | `doc/known_limits.rst` |
| every level | The hand-off budgets reference one register, chosen at SS | `doc/known_limits.rst` |
| every level | The 5.5 ps ECO hold margin has 1.56 ps left on the parity derivative | `doc/known_limits.rst` |
| every level | RTL checks start three edges after reset, and the random-start run has one seed | `doc/known_limits.rst` |
| every level | No revision register, so a top that may carry release 1.1 keeps two reset edges | `doc/known_limits.rst` |
| every level | The CORDIC's angle is always even, so bit 0 of every phase is constant | `doc/known_limits.rst` |
| `fde_slice` | 1,994 hold-repair cells, about 800 at memory inputs and 170 at input ports | `doc/metal_eco.rst` |
| `fde_slice` | Setup slack at SS is +15.0 ps, against +27.0 ps in release 1.0 | `doc/metal_eco.rst` |
| `fde_slice` | Release 1.1's test patterns need their expected responses simulated again | `doc/metal_eco.rst` |
| `fde_slice` | The forward edit takes about 90 um of new wire, as the nearest group ties on M4 | `doc/metal_eco.rst` |
| `fde_slice` | Equivalence and the RTL check do not tell release 1.2 from release 1.1 | `doc/metal_eco.rst` |
| `fde_slice_1g25` | `FDE_1G25` reached the tools in scratch probes, no committed run shows it | `doc/grade_1g25.rst` |
| `fde_slice_1g25` | The 57% utilization bound is derived, and its stand-in was not signed off | `doc/grade_1g25.rst` |
| `fde_slice_1g25` | The root delay buffers cannot correct a tree that comes out late | `doc/grade_1g25.rst` |
| `fde_slice_1g25` | The grade's test patterns are its own | `doc/grade_1g25.rst` |
| `fde_slice_1g25` | Setup slack at SS is +12.9 ps at 800 ps | `doc/grade_1g25.rst` |
| `fde_slice_2to1` | 14 registers reach beyond 100 um, all meet timing, stage places set in um | `doc/derivative_2to1.rst` |
| `fde_slice_2to1` | The placed bus stages cost about 10% of the wire | `doc/derivative_2to1.rst` |
| `fde_slice_2to1` | Three leaf buffers see 63.3 ps of clock slew at TT, over 60 ps | `doc/derivative_2to1.rst` |
| `fde_slice_2to1` | Its test patterns are its own | `doc/derivative_2to1.rst` |
| `fde_slice_par` | Wiener banks, constellation registers and weight addresses have no parity | `doc/parity_derivative.rst` |
| `fde_slice_par` | The discard edge is checked by a white-box upset test outside sign-off | `doc/parity_derivative.rst` |
| `fde_slice_par` | The three parity cases run inside the twelfth bench run | `doc/parity_derivative.rst` |
| `fde_slice_par` | The flag register mutant is proved equal in three links, one step argued | `doc/parity_derivative.rst` |
| `fde_slice_par` | The parity assertions are not compiled into sign-off's bench | `doc/parity_derivative.rst` |
| `fde_slice_par` | The flagged block's entry comes from an age constant tied to the pipeline | `doc/parity_derivative.rst` |
| `fde_slice_par` | Five clock-network inputs see over 60 ps of slew at TT, not the registers | `doc/parity_derivative.rst` |
| `fde_slice_par` | The parity cost leaves out gates shared with the strip's logic | `doc/parity_derivative.rst` |
| `fde_slice_par` | Its test patterns are its own | `doc/parity_derivative.rst` |
| `fde_slice_uw2` | CI does not build the ECO level's layout, only `make signoff` does | `doc/uw2_eco.rst` |
| `fde_slice_uw2` | The four joined nets' names hold only for release 1.2's netlist | `doc/uw2_eco.rst` |
| `fde_slice_uw2` | [frozen] keeps the base layers and lists the 109 removed fill cells | `doc/uw2_eco.rst` |
| `fde_slice_uw2` | The nine equivalent mutants are proved, with three links argued in one line each | `doc/uw2_eco.rst` |
| `fde_slice_uw2` | Chains 5 and 12 hold 868 and 864 flops, and its test patterns are its own | `doc/uw2_eco.rst` |

## Using the repository

The project needs these tools installed: the `signoff` command (the
project's sign-off), the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with
SymbiYosys, ABC and Yices (the flag mutant's property proofs) and Python 3
with the ASAP7 kit of OpenROAD-flow-scripts.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs, for every level side by side |
| `make signoff` | every level's whole sign-off run and own checks (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS`) |
| `make LEVEL=... signoff-level` | the same for one level |
| `make views` | a level's hand-off views |
| `make views-check` | the views read as the top reads them, against the block's own timing |

`LEVEL` is `fde_slice` by default. Every make target is listed in
`doc/build.rst`, and the tools' versions and steps in `tools/README.rst`.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports, packets and every rule seen at the ports
- `doc/design_review.rst`: the review findings and the tests that cover them
- `doc/integration.rst`: what the top needs of each level
- `doc/build.rst`: every make target
- `doc/known_limits.rst`: the weaknesses that every level shares
- `doc/metal_eco.rst`: the metal-only change of release 1.2
- `doc/grade_1g25.rst`: the 1.25 GHz grade, its causes, plan and results
- `doc/derivative_2to1.rst`: the 2:1 derivative, its floorplan and results
- `doc/parity_derivative.rst`: the parity derivative's results
- `doc/uw2_eco.rst`: the second unique word's ECO, its checks and results
- `release/README.rst`: how release 1.2's layout and older releases rebuild
- `eco/`: the patch back to release 1.1's RTL, and the ECO level's patches,
  inserted logic and removed fill
- `runs/`: the table of runs and a record of each run that decided something
- `views/`: each level's signed-off abstract and Liberty models, as `make
  views` writes them, which sign-off holds equal to the rebuilt ones
