# Lemon-IPF

Lemon-IPF is the branch-signature instruction prefetcher that sits beside the
fetch unit of each core of a 96-core server processor. It folds up to two
predicted taken-branch targets a cycle into a signature of recent control flow,
looks the signature up in a footprint table of four banks (twelve 256x64
SRAMs), expands hits into 64-byte line addresses, filters lines requested
recently (two 128x64 register files) and issues up to two prefetch requests a
cycle to the fetch unit through a queue (two 64x64 register files). A training
unit follows the retire stream and writes what the program really touched
back into the table. Control registers and counters sit on a register ring
with its own clock.

The block is closed flat on ASAP7 with routing on M1 to M7 only. Release 3.0
is the low-power derivative (`lemon_ipf_lp`): release 2.1's function with
each footprint bank on one 256x64 and one 256x128 SRAM, twelve macros in all
instead of sixteen, laid out again in the same outline, pins and grid, with
spares for metal-only ECOs. It draws 44.86 mW in the power workload against
release 2.1's 49.94 mW (the views' figure; see Status). A release also
rebuilds the earlier layouts, all in the same outline and pins: release 1.0
at 900 MHz (`lemon_ipf`), its ECOs `lemon_ipf_eco1` and `lemon_ipf_eco2`, the
1 GHz grade `lemon_ipf_1ghz`, the second base (`lemon_ipf_base2`) and
release 2.1, its metal-only ECO 3 (`lemon_ipf_eco3`). All seven are signed
off by one `make release` from a clean checkout of commit 415700d, in 154
minutes (runs record 43).

![Floorplan of the low-power derivative with its spares](doc/images/lemon_ipf_lp_floorplan.png)

The derivative's layout, drawn from its final DEF (`make images-lp`). The
four 256x128 SRAMs stand in mirrored pairs at the sides, the four 256x64 in
a row over the four register files in the middle, all flush with the north
edge. The pins sit outside the south edge (predict, prefetch and retire, from
west to east) and the west edge (clocks, resets, ring and scan). Circles mark
the spare groups: clusters in yellow, channel groups in cyan, ring station
groups in magenta.

## Targets and results

The columns are the seven layouts that `make release` builds, newest first,
so a new release's column goes in after the limit. Figures of the derivative
come from release 3.0's run (runs record 43, `make release` on commit
415700d), which gave the same figures as the development sign-off of runs
record 42 on a byte-equal layout. Figures of ECO 3 come from
release 2.1's run (runs record 39, `make release` on commit 75e60e2), which
gave the same figures as the development sign-off of runs record 38 on a
byte-equal layout, and rebuilt the other five layouts byte for byte. Figures
of the second base come from release 2.0's run (runs record 36, `make
release` on commit 7fd4d5b), which gave the same figures as the development
sign-off of runs record 35 on a byte-equal layout. Figures of release 1.3
come from its release run (runs record 33, `make release` on commit
7fba28d), which release 2.0's run repeated on byte-equal layouts, those of
release 1.1 from its release run (runs record 24, commit 404838f), and those
of release 1.0 from runs record 21. The 1 GHz layout's setup target is at
1.000 ns, and every other limit is the same for all seven; the derivative
also has a power goal.

| Target | Limit | 3.0, low-power derivative | 2.1, ECO 3 | 2.0, second base | 1.3, 900 MHz | 1.3, 1 GHz | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, 900 MHz (1 GHz layout: 1 GHz), OCV, 30 ps uncertainty | >= 0 | +54.2 ps | +72.3 ps | +72.6 ps | +41.1 ps | +43.6 ps at 1.000 ns | +41.1 ps | +67.5 ps | sign-off slack |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +11.1 ps (+29.6, +19.9 ps) | +7.6 ps (+28.7, +14.1 ps) | +7.8 ps (+29.7, +14.1 ps) | +10.1 ps (+28.0, +17.8 ps) | +13.4 ps (+40.5, +21.5 ps) | +10.1 ps (+28.0, +17.8 ps) | +9.3 ps (+27.0, +16.7 ps) | sign-off slack |
| Shift mode at 100 MHz, both clocks | >= 0 | +490.7 ps, hold +11.1 ps | +494.8 ps, hold +7.6 ps | +495.1 ps, hold +7.8 ps | +479.6 ps, hold +10.1 ps | +494.3 ps, hold +13.4 ps | +479.6 ps (the reset pins' 500 ps bound), hold +10.1 ps | +479.6 ps, +9.3 ps | sign-off slack |
| Ring clock 125 MHz, asynchronous | bounded crossings | 541 crossings, all listed | 541 crossings, all listed | 540 crossings, all listed | 540 crossings, all listed | 550 crossings, all listed | 540 crossings, all listed | 538 crossings, all listed | sign-off crossings |
| Both resets, any overlap and order | lookups wait for the ring's copies | met, clear path 365.5 ps of 1,000 | met, clear path 322.6 ps of 1,000 | met, clear path 322.3 ps of 1,000 | met, clear path 371.3 ps of 1,000 | met, clear path 372.5 ps of 1,000 | met only with the erratum's rule | met only with the erratum's rule | bench reset_both, check-clear-path |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 7.7 ps of 55.6 | met; port skew 21.3 ps of 55.6 | met; port skew 21.3 ps of 55.6 | met; port skew 25.4 ps of 55.6 | met; port skew 17.3 ps of 50.0 | met; 25.4 ps of 55.6 | met; 25.3 ps | sign-off sdc, clocks |
| Clock slew at TT | <= 60 ps | 25.6 ps | 27.1 ps | 27.1 ps | 25.9 ps | 25.5 ps | 25.9 ps | 25.9 ps | sign-off clocks |
| SLVT share of cells | <= 35% | 0% | 0% | 0% | 0% | 2.34% | 0% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | 48.4%, 2.02:1 | floorplan, record 14 |
| Die area of the frozen outline | <= 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | sign-off goals |
| Static IR drop per rail | <= 2.5% | 1.39% VDD, 1.42% VSS | 1.39% VDD, 1.42% VSS | 1.39% VDD, 1.42% VSS | 1.39% VDD, 1.41% VSS | 1.56% VDD, 1.57% VSS | 1.39%, 1.41% | 1.39%, 1.41% | sign-off ir |
| Grid share of M6 and M7 tracks | <= 30% each | at most 12.05% | at most 12.05% | at most 12.05% | at most 12.05% | at most 12.05% | at most 12.05% | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | none | none | none | none | none | none | check-gds |
| Routing, DRC, LVS | clean | 0 markers, 0 opens, 0 shorts; a tied ring spare flop shows 3 markers of 2 rules that no other cell breaks (not judged) | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | same | same | sign-off |
| Lookups, prefetches per 100 cycles | >= 198 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | bench |
| Latency, predicted target to prefetch | <= 12 cycles | 11, 12 | 11, 12 | 11, 12 | 11 (workload), 12 worst run | 11, 12 | 11, 12 | 11, 12 | bench |
| Size, placed cells without taps, fill and macros | about 50,000 | 51,157, 542 of them spares | 52,834, 34 of the spares in use | 52,834, 606 of them spares | 53,189 | 52,961 | 53,176 | 52,824 | sign-off placement |
| Coverage of lines and branches | >= 90% | 99.79%, 99.63% | 99.79%, 99.63% | 99.79%, 99.62% | 99.79%, 99.62% | 99.80%, 99.64% | 99.79%, 99.61% | 99.79%, 99.61% | sign-off coverage |
| Mutants caught | >= 85% (control 70%) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Scan shift through 16 chains | every chain | 16 of 16, 66 spare flops on them | 16 of 16, the copy's spare flop on its chain | 16 of 16, 74 spare flops on them | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | none | none | none | none | none | none | check-reset-x |
| Macro clock pin idle while its enable is low | always | no violation, 4 + 4 footprint pins | no violation | no violation | no violation | no violation | no violation | no violation | check-macro-clocks |
| Hand-off views read back | every view | passed, every part | passed, every part | passed, every part | passed, every part | passed, every part | all parts passed | all parts passed | handoff-readback |
| Abstract against release 1.1's | only obstructions differ | outline and 464 pins equal (obstructions not compared) | outline and 464 pins equal (obstructions, 22 lines against 22, not compared) | outline and 464 pins equal (obstructions, 22 lines against 22, not compared) | outline and 464 pins equal (obstructions, 22 lines, not compared) | outline and 464 pins equal (obstructions, 26 lines against 22, not compared) | - | - | check-abstract-eco2, check-abstract, check-abstract-eco3, check-abstract-lp |
| ECO cells added, removed, resized, moved | ECO 1: <= 400, 0, -, 0; ECO 2: <= 40, 4, 0, 0; ECO 3: 0, 0, 0, 0 | - | 0, 0, 0, 0 | - | 17, 4, 0, 0 | - | 352, 0, 0, 0 | - | sign-off goals, records 23, 30, 38 |
| ECO nets rerouted | ECO 1: <= 1,850; ECO 2: <= 120; ECO 3: <= 100 | - | 63 | - | 38 | - | 935 | - | sign-off goals, records 23, 30, 38 |
| Spare cells: farthest `clk` register from a spare gate, from a spare flop | <= 30 um | 23.14 um, 24.30 um | 21.95 um, 24.89 um (spares left) | 21.95 um, 24.89 um | - | - | - | - | check-spares-base2, check-spares-eco3, check-spares-lp |
| Power (typical corner, workload) | none; derivative: goal <= 46.0 mW | 44.86 mW | 49.94 mW | 49.94 mW | 49.96 mW | 52.73 mW | 50.0 mW | 49.9 mW | sign-off power |
| Write-back disable in use from the edge after the copy takes it | as the interface states | met, 0 errors | met, 0 errors in four runs | - | - | - | - | - | check-writeback-cycle |
| Masks that a metal-only ECO changes | metal and via only | every mask (new layout) | V1, M2 to M7 and their vias (12 of 37 GDS layers) | - | - | - | - | - | sign-off frozen, record 38 |

## Status

Every target of the specification is met in all seven layouts, and nothing
stands in `signoff/pending`. Closed in release 3.0: the low-power derivative
at 44.86 mW against its goal of 46.0 mW, in release 2.1's outline, pins and
grid, with its spares' reach (23.14 and 24.30 um of 30), its own checks,
hand-off views and abstract, and release 3.0's run, which rebuilt releases
1.0 to 2.1 equal to their checksums and recorded the derivative's. Also closed are the write-back disable bit as a
metal-only change that fits the spares, with the die area of the frozen
outline and the ECOs' goals judged as goals, the case of both resets in any
order and overlap in both release 1.3 layouts and in the second base, and the
spares' reach in the second base.

The derivative departs from the requirements on purpose: it has twelve
macros, not sixteen, for its power (the specification, section Low-power
derivative). Its power saving is the kit's views' figure: the views charge
every macro clock edge and every macro's leakage the same whatever the
width, so 0.52 mW of macro leakage that it saves would not be saved by real
SRAMs (the integration notes, section Release 3.0).

These weaknesses are open and listed:

- In the derivative, ring group 3's tied spare reset flop shows one
  LIG.SDT.S.8 and two V1.S.4 markers, rules that no other cell of the layout
  breaks and that the sign-off does not judge. Moving each group's two flops
  apart halved the markers seen but did not remove them (runs record 42).
- No proof compares the derivative's registers with release 2.1's: the
  equivalence check compares the derivative with its own synthesis, and the
  read-data clock gate rests on the macros holding their output between
  reads, with the bench at the ports and the gate-level runs behind it.

- Station 3 has no `ring_clk` spare flop left, and station 2's ring group no
  spare gate.
- The exact cycle of the write-back disable bit is held by a checker bound
  into the RTL, not by the sign-off bench, and a forced grant at the landing
  edge was never reached.
- The bench's model does not arbitrate training against lookups, so its
  full-buffer case keeps lookups away.
- The eight spare reset flops of the second base and ECO 3 came out in RVT,
  because the repair inside placement resized them (the derivative sets them
  back to L).
- The second base's hold at FF (+7.8 ps) is 2.3 ps below release 1.3's.
- Two DRC rules that stock blocks break show markers only on the abutting
  spare reset flops of one ring group (runs record 35).
- Releases 1.0, 1.1 and 1.2 carry the reset race. Their erratum (the
  integration notes, section Release 1.3) is a rule for the chip, not a fix.
- The bench cannot show the `clear_n` term of the crossing's `start` in a
  zero-delay simulation (runs record 29).
- The hand-off models' input hold times are bounds, up to 7.7 ps pessimistic
  on the scan inputs (runs record 32).
- At 1.000 ns the bench's ring period is exactly eight clock periods, so its
  two clocks keep one phase.

These hold for every release:

- The macro timing and power views are typical only, so every figure that
  passes through a macro is an estimate.
- One set of RC rules serves the slow and the fast corner.
- The DRC deck samples 76 of the die's 378 windows. Its markers in rules that
  stock blocks also break are not judged: 14 rules with 38,712 markers in
  release 1.0, 39,387 in releases 1.1 and 1.3 at 900 MHz and 39,632 in the
  1 GHz layout, and 15 rules with 40,163 markers in the second base and
  40,177 in ECO 3.
- The kit has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device.
- The macros have no layout and are black boxes with their LEF pins in DRC
  and LVS.
- Power comes from the testbench's workload.
- Two lines and one branch of the expansion unit are never reached by the
  testbench.
- One control mutant in the training unit survives that no port can see,
  where the mutant check does not set it aside.
- Release 1.1's `skipped_slots` flops take an early clock from the tree (the
  verification plan and runs record 23).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL of release 1.0, on the patched RTL of ECO 1 and ECO 2, on
the RTL of the 1 GHz grade at 1.000 ns, on release 2.1's RTL with ECO 3 and
on the derivative's RTL.
It then runs the flow through placement with its gate checks, equivalence of
the placed netlist with the RTL, the early sign-off check of the placed
design, the floorplan and scan check, the feed points of both sign-off
configurations and the own checks that need no routing. Last, the second
base goes through placement with its spares and, on that placed design, the
early sign-off, the floorplan and scan check and the scan shift, and the
derivative the same. It ends with a line `N passed, N failed` (24 passed on
commit d969bea, in 11 minutes).

| Target | What it builds or checks |
| --- | --- |
| `make place` | release 1.0 through placement |
| `make cts route eco finish` | release 1.0 to GDS |
| `make eco1-layout` | ECO 1 on the routed release 1.0, to GDS |
| `make eco2-layout` | ECO 2 on the routed release 1.1, to GDS |
| `make 1ghz-finish` | the 1 GHz grade from synthesis to GDS |
| `make base2-finish` | the second base from synthesis to GDS |
| `make eco3-layout` | ECO 3 on the second base, to GDS |
| `make lp-finish` | the low-power derivative from synthesis to GDS (stages under `build/lp`) |
| `make signoff` | the whole sign-off of all seven configurations, each followed by the own checks on its layout |
| `make release` | every layout first, then the seven sign-offs with the release bars in two streams of four threads (`RELEASE_STREAMS`, `RELEASE_SIGNOFF_THREADS`), each configuration's own checks, hand-off views and read-back as its sign-off ends, and the abstracts of both release 1.3 layouts, the second base, ECO 3 and the derivative against release 1.1's; a summary in `build/release/summary` |
| `make own-checks`, `make own-checks-eco1`, `make own-checks-eco2`, `make own-checks-1ghz`, `make own-checks-base2`, `make own-checks-eco3`, `make own-checks-lp`, `make check-spares-base2`, `make check-spares-eco3`, `make check-spares-lp`, `make check-writeback-cycle`, `make check-selftest` | the project's own checks and their failing cases |
| `make handoff-selftest` | each read-back part on a faulty view |
| `make hold-report`, `make worst-paths`, `make risks` | reports on the finished layout |
| `make images`, `make images-1ghz`, `make images-base2`, `make images-eco3`, `make images-lp` | the committed pictures |

`build/` may be a link to a cache folder. Every result in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD, OpenSTA and ImageMagick for pictures, the extraction of the hand-off
parasitics and the read-back, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps they run.

## Documents

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and what chip integration needs in `doc/integration.rst`.
The verification plan is `doc/verification.rst` and the design review
`doc/design_review.rst`. `doc/release.rst` holds the release notes and, in its
section Release history, each release's summary, its release run and the
pictures of the earlier layouts. Run records are in `runs/`.
