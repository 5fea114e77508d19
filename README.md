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
only, at 900 MHz. The design is described in `doc/specification.rst`, its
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

## Releases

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
| 1.1 (`lemon_ipf_eco1`) | 404838f | `make release`, runs record 24 | `SIGNOFF PASS`, 30 passed, `[frozen]` and goals judged | 6 of 6 on its layout | passed |
| 1.0 (`lemon_ipf`) | ca59402 | `make release`, runs record 21 | `SIGNOFF PASS`, 28 passed | 7 of 7 | passed |
| 1.0 rebuilt | 404838f | the same run, runs record 24 | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |

`make release` now builds both from one clean checkout. It rebuilds release
1.0 and checks its DEF and its GDS (without the dates of writing) against the
checksums of release 1.0 in `runs/release-1.0.sha256`, applies ECO 1, signs
off both configurations with the release bars, runs the own checks on both
layouts, and writes and reads back both sets of hand-off views
(`build/handoff`, `build/eco1/handoff`). The ECO's own sign-off configuration
keeps ports, pins, pin order, outline, placement and the clock tree of
release 1.0 under `[frozen]` and judges goals on the cells added, removed and
moved and the nets rerouted (runs records 22 and 23).

Closed: every target of the specification in both releases, with the die
area of the frozen outline and the ECO's goals judged as goals.
signoff/pending is empty. Open: nothing that a limit judges. Known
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

Figures of release 1.1 come from its release run (runs record 24, `make
release` on commit 404838f); those of release 1.0 from runs record 21.

| Target | Limit | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- |
| Setup at SS, 900 MHz, OCV, 30 ps uncertainty | >= 0 | +41.1 ps | +67.5 ps | sign-off slack |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +10.1 ps (+28.0, +17.8 ps) | +9.3 ps (+27.0, +16.7 ps) | sign-off slack |
| Shift mode at 100 MHz, both clocks | >= 0 | recovery +479.6 ps (the reset pins' 500 ps bound), hold +10.1 ps | +479.6 ps, +9.3 ps | sign-off slack |
| Ring clock 125 MHz, asynchronous | bounded crossings | 540 crossings, all listed | 538 crossings, all listed | sign-off crossings |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 25.4 ps of 55.6 | met; 25.3 ps | sign-off sdc, clocks |
| Clock slew at TT | <= 60 ps | 25.9 ps | 25.9 ps | sign-off clocks |
| SLVT share of cells | <= 35% | 0% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | the outline of 1.0 | 48.4%, 2.02:1 | floorplan, record 14 |
| Die area of the frozen outline | <= 36,727 um2 | 36,727 um2 | 36,727 um2 | sign-off goals |
| Static IR drop per rail | <= 2.5% | 1.39% VDD, 1.41% VSS | 1.39%, 1.41% | sign-off ir |
| Grid share of M6 and M7 tracks | <= 30% each | at most 12.05% | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | none | check-gds |
| Routing, DRC, LVS | clean | 0 markers, 0 opens, 0 shorts | same | sign-off |
| Lookups, prefetches per 100 cycles | >= 198 | 200, 200 | 200, 200 | bench |
| Latency, predicted target to prefetch | <= 12 cycles | 11 (workload), 12 worst run | same | bench |
| Size, placed cells without taps, fill and macros | about 50,000 | 53,176 | 52,824 | records 18, 23 |
| Coverage of lines and branches | >= 90% | 99.79%, 99.61% | 99.79%, 99.61% | sign-off coverage |
| Mutants caught | >= 85% (control 70%) | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Scan shift through 16 chains | every chain | 16 of 16 | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | none | check-reset-x |
| Macro clock pin idle while its enable is low | always | no violation | no violation | check-macro-clocks |
| Hand-off views read back | every view | all parts passed | all parts passed | handoff-readback, records 20, 24 |
| ECO cells added, removed, moved | <= 400, 0, 0 | 352, 0, 0 | - | sign-off goals, record 23 |
| ECO nets rerouted | <= 1,850 | 935 | - | sign-off goals, record 23 |
| Power (typical corner, workload) | none | 50.0 mW | 49.9 mW | sign-off power |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL of release 1.0 and on the patched RTL of ECO 1, the flow
through placement with its gate checks, equivalence of the placed netlist
with the RTL, the early sign-off check of the placed design, the floorplan
and scan check, the feed points of both sign-off configurations and the own
checks that need no routing, and ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route eco finish` (release 1.0 to
GDS), `make eco1-layout` (ECO 1 on the routed release 1.0, to GDS), `make
signoff` (the whole sign-off of both configurations, each followed by the own
checks on its layout), `make release` (the same with the release bars, then
both sets of hand-off views and their read-back), `make own-checks`, `make
own-checks-eco1` and `make check-selftest` (the project's own checks and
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
