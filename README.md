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

The block is closed flat as `lemon_ipf` on ASAP7 with routing on M1 to M7
only, at 900 MHz, and as the 1 GHz grade `lemon_ipf_1ghz` in the same outline
and pins. The design is described in `doc/specification.rst`, its
ports and registers in `doc/interface.rst`, what chip integration needs in
`doc/integration.rst`, and the release in `doc/release.rst`.

![Floorplan of the finished layout](doc/images/lemon_ipf_floorplan.png)

The picture shows the floorplan of the signed-off layout of release 1.0,
drawn from its final DEF. Release 1.1 adds 352 small cells to it and moves
nothing, which the picture would not show. The twelve footprint SRAMs stand in a row along the north edge in
mirrored pairs, and the filter and queue register files sit at the centre
among the standard cells (grey). The nine M7 feed columns of the power grid
run from south to north, and the pins are marked outside the south edge
(predict, prefetch and retire, from west to east) and the west edge (clocks,
resets, ring and scan).

![Floorplan of the 1 GHz grade](doc/images/lemon_ipf_1ghz_floorplan.png)

The 1 GHz grade, drawn the same way from its final DEF (runs records 26 and
27, `make images-1ghz`), has the same macros, pins and grid. The shaded box
under the prefetch pins is the region that holds the queue head flops.

## Releases

Release 1.2 holds release 1.1 unchanged and adds the 1 GHz grade
(`lemon_ipf_1ghz`): release 1.1's function closed at a 1.000 ns `clk` as a
new layout from synthesis, a drop-in replacement with release 1.1's outline,
pins and abstract (obstructions aside). Its RTL patch in `grade/` adds exact
copies of `skipped_slots` and of the retire line's region bits and chooses
`head_valid` and `free` last by `pf_ready`; its constraints are in
`constraints/1ghz` and its layout settings in `flow/grade_1ghz.tcl`. The
specification's section 1 GHz speed grade and runs records 25 and 26 tell
where the period went. **The grade is not signed off**: its sign-off ends in
`SIGNOFF OPEN`, because the testbench's `reset_both` run fails at 1.000 ns
(on release 1.1's RTL too) through a reset race in the control crossings, and
coverage, mutants and the gate simulations cannot be judged while it fails.

Release 1.1 is release 1.0 with ECO 1, the slot limit on expansion: station
1's `CTRL[2:1]` (`skipped_slots`, k) limits expansion to slots 0 to 3 - k of
each hit. It is delivered as a netlist patch of release 1.0's routed layout
(`flow/eco1.tcl`): 352 cells added, none of release 1.0 moved, resized or
removed. The RTL, model and testbench changes are patches in `eco/` that make
applies to a copy under `build/eco1`. The interface document lists one
incompatibility: a write of ones to station 1's unlisted `CTRL` bits now
sets k to 3 and reads back `0x7`.

| Release | Commit | Run | Sign-off | Own checks | Hand-off read-back |
| --- | --- | --- | --- | --- | --- |
| 1.2, 1 GHz grade (`lemon_ipf_1ghz`) | 2a6f9b7 | `make release`, runs record 27 | **not signed off**: `SIGNOFF FAIL` at the release bars, 26 passed, bench, coverage, mutants and gatesim open (`SIGNOFF OPEN` without the release bars, runs record 26) | 7 of 7 on its layout | failed: Liberty models up to 4.95 ps optimistic on scan input hold arcs; every other part passed; abstract equals release 1.1's but for obstructions |
| 1.2, release 1.1 rebuilt | 2a6f9b7 | the same run | `SIGNOFF PASS`, 30 passed | 7 of 7, checksums of 1.1 equal | passed |
| 1.2, release 1.0 rebuilt | 2a6f9b7 | the same run | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |
| 1.1 (`lemon_ipf_eco1`) | 404838f | `make release`, runs record 24 | `SIGNOFF PASS`, 30 passed, `[frozen]` and goals judged | 6 of 6 on its layout | passed |
| 1.0 (`lemon_ipf`) | ca59402 | `make release`, runs record 21 | `SIGNOFF PASS`, 28 passed | 7 of 7 | passed |
| 1.0 rebuilt | 404838f | the same run, runs record 24 | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |

`make release` builds all three from one clean checkout. It rebuilds release
1.0 and checks its DEF and its GDS (without the dates of writing) against the
checksums in `runs/release-1.0.sha256`, applies ECO 1 and checks release 1.1
against `runs/release-1.1.sha256`, builds the grade, signs off the three
configurations with the release bars, runs the own checks on the three
layouts, writes and reads back the three sets of hand-off views
(`build/handoff`, `build/eco1/handoff`, `build/1ghz/handoff`) and compares
the grade's abstract with release 1.1's. The ECO's own sign-off configuration
keeps ports, pins, pin order, outline, placement and the clock tree of
release 1.0 under `[frozen]` and judges goals on the cells added, removed and
moved and the nets rerouted (runs records 22 and 23).

Closed: every target of the specification in releases 1.0 and 1.1, with the
die area of the frozen outline and the ECO's goals judged as goals; in the 1
GHz grade every target that the layout decides (setup at 1.000 ns, hold,
IR, SLVT, grid share, upper layers, pins and outline under `[frozen]`,
equivalence with release 1.1). Open, in `signoff/pending`: the grade's
`reset_both` run, which fails at 1.000 ns on release 1.1's RTL as well
through a reset race in the control crossings (the specification, section 1
GHz speed grade; a reset rule in the integration notes avoids it), and the
grade's coverage, mutants and gate simulations, which need every run. Also
open: the grade's hand-off Liberty models, up to 4.95 ps optimistic on scan
input hold arcs against the read-back's 3.0 ps (runs record 27). The grade's
coverage and mutant figures in the table come from a copy of its
`design.json` at 1.111 ns, not from its sign-off. Known
weaknesses, in both releases: the macro timing and power views are typical
only, so every figure that passes through a macro is an estimate; one set of
RC rules serves the slow and the fast corner; the DRC deck samples 76 of the
die's 378 windows, and its markers in 14 rules that stock blocks also break
(38,712 in release 1.0, 39,387 in release 1.1) are not judged; the kit has no
LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and
extracted no device; the macros have no layout and are black boxes with their
LEF pins in DRC and LVS; power comes from the testbench's workload; two lines
and one branch of the expansion unit are never reached by the testbench. In
release 1.1, one control mutant in the training unit survives that no port
can see, and the `skipped_slots` flops take an early clock from the tree (see
the verification plan and runs record 23).

The RTL was frozen at commit fa68235 with `EXPANSION_ENTRIES = 7`, and the
outline with it: core 265.572 x 131.760 um, die 269.892 x 136.080 um
(36,727 um2). One RTL change came after freeze, for a reason from sign-off:
the static IR drop failed at 3.00%, because the macros' Liberty views charge
every clock edge, so each macro clock pin now has a clock gate (runs record
15).

## Targets and results

Figures of the 1 GHz grade come from the release run of release 1.2 (runs
record 27), those of release 1.1 from its release run (runs record 24, `make
release` on commit 404838f), and those of release 1.0 from runs record 21.
The grade's setup target is at 1.000 ns; every other limit is the same for
all three.

| Target | Limit | 1 GHz grade | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- | --- |
| Setup at SS, 900 MHz (grade: 1 GHz), OCV, 30 ps uncertainty | >= 0 | +32.1 ps at 1.000 ns | +41.1 ps | +67.5 ps | sign-off slack |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +10.7 ps (+31.7, +21.0 ps) | +10.1 ps (+28.0, +17.8 ps) | +9.3 ps (+27.0, +16.7 ps) | sign-off slack |
| Shift mode at 100 MHz, both clocks | >= 0 | recovery +493.5 ps, hold +10.7 ps | recovery +479.6 ps (the reset pins' 500 ps bound), hold +10.1 ps | +479.6 ps, +9.3 ps | sign-off slack |
| Ring clock 125 MHz, asynchronous | bounded crossings | 550 crossings, all listed | 540 crossings, all listed | 538 crossings, all listed | sign-off crossings |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 32.8 ps of 50.0 | met; port skew 25.4 ps of 55.6 | met; 25.3 ps | sign-off sdc, clocks |
| Clock slew at TT | <= 60 ps | 26.7 ps | 25.9 ps | 25.9 ps | sign-off clocks |
| SLVT share of cells | <= 35% | 1.90% | 0% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | the outline of 1.1 | the outline of 1.0 | 48.4%, 2.02:1 | floorplan, record 14 |
| Die area of the frozen outline | <= 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | sign-off goals |
| Static IR drop per rail | <= 2.5% | 1.50% VDD, 1.50% VSS | 1.39% VDD, 1.41% VSS | 1.39%, 1.41% | sign-off ir |
| Grid share of M6 and M7 tracks | <= 30% each | at most 12.05% | at most 12.05% | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | none | none | check-gds |
| Routing, DRC, LVS | clean | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | same | sign-off |
| Lookups, prefetches per 100 cycles | >= 198 | 200, 200 | 200, 200 | 200, 200 | bench |
| Latency, predicted target to prefetch | <= 12 cycles | 11 (workload), 12 worst run | 11 (workload), 12 worst run | same | bench |
| Size, placed cells without taps, fill and macros | about 50,000 | 52,929 | 53,176 | 52,824 | records 18, 23 |
| Coverage of lines and branches | >= 90% | open (reset_both fails); 99.8%, 99.6% at 1.111 ns | 99.79%, 99.61% | 99.79%, 99.61% | sign-off coverage |
| Mutants caught | >= 85% (control 70%) | open (reset_both fails); 30 of 30, 20 of 20 at 1.111 ns | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Scan shift through 16 chains | every chain | 16 of 16 | 16 of 16 | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | none | none | check-reset-x |
| Macro clock pin idle while its enable is low | always | no violation | no violation | no violation | check-macro-clocks |
| Hand-off views read back | every view | all parts but the Liberty models (4.95 ps optimistic on scan input hold, 3.0 allowed) | all parts passed | all parts passed | handoff-readback, records 20, 24 |
| ECO cells added, removed, moved | <= 400, 0, 0 | - | 352, 0, 0 | - | sign-off goals, record 23 |
| ECO nets rerouted | <= 1,850 | - | 935 | - | sign-off goals, record 23 |
| Power (typical corner, workload) | none | 52.98 mW | 50.0 mW | 49.9 mW | sign-off power |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL of release 1.0, on the patched RTL of ECO 1 and on the RTL
of the 1 GHz grade (where the items of `signoff/pending` stay open), the flow
through placement with its gate checks, equivalence of the placed netlist
with the RTL, the early sign-off check of the placed design, the floorplan
and scan check, the feed points of both sign-off configurations and the own
checks that need no routing, and ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route eco finish` (release 1.0 to
GDS), `make eco1-layout` (ECO 1 on the routed release 1.0, to GDS), `make
1ghz-finish` (the 1 GHz grade from synthesis to GDS), `make signoff` (the
whole sign-off of all three configurations, each followed by the own checks
on its layout), `make release` (the same with the release bars, then the
three sets of hand-off views and their read-back, and the grade's abstract
against release 1.1's), `make own-checks`, `make own-checks-eco1`, `make
own-checks-1ghz` and `make check-selftest` (the project's own checks and
their failing cases), `make handoff-selftest` (each read-back part on a
faulty view), `make hold-report`, `make worst-paths` and `make risks`
(reports on the finished layout), and `make images` (the committed
pictures). `build/` may be a link to a cache folder; every result in it is
rebuilt from the committed files, and a stage runs again only when the
content of its inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD, OpenSTA and ImageMagick for pictures, the extraction of the hand-off
parasitics and the read-back, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps they run. Run records are in `runs/`, open items in `signoff/pending`.
