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

The picture shows the floorplan of the signed-off layout, drawn from its final
DEF. The twelve footprint SRAMs stand in a row along the north edge in
mirrored pairs, and the filter and queue register files sit at the centre
among the standard cells (grey). The nine M7 feed columns of the power grid
run from south to north, and the pins are marked outside the south edge
(predict, prefetch and retire, from west to east) and the west edge (clocks,
resets, ring and scan).

## Release 1.0

Release 1.0 is the layout, sign-off and hand-off views that `make release`
built from commit ca59402 in a clean checkout with an empty build folder
(runs record 21). The sign-off with the release bars ended in `SIGNOFF PASS`
(28 checks passed; lock, frozen, antenna, rebuilt, levels and faults had
nothing to judge, for the reasons in the record), the project's own checks
passed 7 of 7, and the read-back of every hand-off view passed (runs record
20). Later commits change documents and the worst-path report only.

Closed: every target of the specification, with the die area of the frozen
outline judged as a goal. signoff/pending is empty. Open: nothing that a limit
judges. Known weaknesses: the macro timing and power views are typical only,
so every figure that passes through a macro is an estimate; one set of RC
rules serves the slow and the fast corner; the DRC deck samples 76 of the
die's 378 windows; power comes from the testbench's workload; two lines and
one branch of the expansion unit are never reached by the testbench (see the
verification plan).

The hand-off views come from `make handoff` on the finished layout: GDS, LEF
abstract, routed DEF and netlist, Liberty models and SPEF at SS and FF,
constraints for each mode and corner with the port budgets resolved, the pin
list and the seven-layer stack script. `make handoff-readback` reads each of
them back with only the hand-off folder and the installed kit.

The RTL was frozen at commit fa68235 with `EXPANSION_ENTRIES = 7`, and the
outline with it: core 265.572 x 131.760 um, die 269.892 x 136.080 um
(36,727 um2). One RTL change came after freeze, for a reason from sign-off:
the static IR drop failed at 3.00%, because the macros' Liberty views charge
every clock edge, so each macro clock pin now has a clock gate (runs record
15).

## Targets and results

Figures come from the release run (runs record 21, `make release` on commit
ca59402); the own checks ran in the same command on the same layout.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 900 MHz, OCV, 30 ps uncertainty | >= 0 | +67.5 ps | sign-off slack, record 21 |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +9.3 ps (+27.0, +16.7 ps) | sign-off slack, record 21 |
| Shift mode at 100 MHz, both clocks | >= 0 | setup +479.6 ps (the reset pins' 500 ps bound), hold +9.3 ps | sign-off slack, record 21 |
| Ring clock 125 MHz, asynchronous | bounded crossings | 538 crossings, all listed | sign-off crossings, record 21 |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 25.3 ps of 55.6 | sign-off sdc, clocks, record 21 |
| Clock slew at TT | <= 60 ps | 25.9 ps | sign-off clocks, record 21 |
| SLVT share of cells | <= 35% | 0% | check-slvt, record 21 |
| Utilization at the floorplan, outline | 48%, about 2:1 | 48.4%, 2.02:1 | floorplan, record 14 |
| Die area of the frozen outline | <= 36,727 um2 | 36,727 um2 | sign-off goals, record 21 |
| Static IR drop per rail | <= 2.5% | 1.39% VDD, 1.41% VSS | sign-off ir, record 21 |
| Grid share of M6 and M7 tracks | <= 30% each | 12.05% M6, 7.81% M7 | check-grid, record 21 |
| No shape on M8, M9, V7, V8 | none | none | check-gds, record 21 |
| Routing, DRC, LVS | clean | 0 router markers, 0 opens, 0 shorts | sign-off, record 21 |
| Lookups per 100 cycles | >= 198 | 200 | bench, record 21 |
| Prefetches per 100 cycles | >= 198 | 200 | bench, record 21 |
| Latency, predicted target to prefetch | <= 12 cycles | 11 (workload), 12 worst run | bench, record 21 |
| Size, placed cells without taps, fill and macros | about 50,000 | 52,824: 44,712 logic, 1,020 clock tree, 2,060 hold cells, 4,580 repair and 452 port buffers | sign-off size, finishing log, records 18 and 21 |
| Coverage of lines and branches | >= 90% | 99.79%, 99.61% | sign-off coverage, record 21 |
| Mutants caught | >= 85% (control 70%) | 30 of 30, 20 of 20 | sign-off mutants, record 21 |
| Scan shift through 16 chains | every chain | 16 of 16 | check-scan, record 21 |
| No control output unknown after reset | none | none | check-reset-x, record 21 |
| Macro clock pin idle while its enable is low | always | no violation | check-macro-clocks, record 21 |
| Hand-off views read back | every view | all parts passed | handoff-readback, record 20 |
| Power (typical corner, workload) | none | 49.9 mW, 39.3 mW of it macros | sign-off power, record 21 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the flow through placement with its gate checks, equivalence of the
placed netlist with the RTL, the early sign-off check of the placed design,
the floorplan and scan check and the own checks that need no routing, and
ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route eco finish` (to GDS), `make
signoff` (the whole sign-off, then the own checks), `make release` (the
sign-off with the release bars, then `make handoff` and `make
handoff-readback`), `make own-checks` and `make check-selftest` (the
project's own checks and their failing cases), `make handoff-selftest` (each
read-back part on a faulty view), `make hold-report`, `make worst-paths` and
`make risks` (reports on the finished layout), and `make images` (the
committed pictures). `build/` may be a link to a cache folder; every result in
it is rebuilt from the committed files, and a stage runs again only when the
content of its inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD, OpenSTA and ImageMagick for pictures, the extraction of the hand-off
parasitics and the read-back, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps they run. Run records are in `runs/`, open items in `signoff/pending`.
