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
ports and registers in `doc/interface.rst`, and what chip integration needs in
`doc/integration.rst`.

![Routed layout](doc/images/lemon_ipf_routed.png)

The picture shows the routed design: the footprint macros along the north
edge, the filter and queue register files at the centre, the pins on the south
and west edges, and the signal wires on M4 to M7.

## Status

Signed off: `make signoff` on commit 85b48a0 ended in `SIGNOFF PASS` (runs
record 17, 29 checks, both modes at SS, TT and FF), and the project's own
checks passed 7 of 7 on the same layout. The pending list is empty.

The RTL was frozen at commit fa68235 with `EXPANSION_ENTRIES = 7` (coverage
99.8% of lines and 99.6% of branches), and the outline with it: core
265.572 x 131.760 um, die 269.892 x 136.080 um (36,727 um2). One RTL change
came after freeze, for a reason from sign-off: the static IR drop failed at
3.00%, because the macros' Liberty views charge every clock edge, so each
macro clock pin now has a clock gate (runs record 15).

Open: nothing that a limit judges. Known weaknesses: the macro timing and
power views are typical only, so every figure that passes through a macro is
an estimate; one set of RC rules serves the slow and the fast corner; the
DRC deck samples 76 of the die's 378 windows; two lines and one branch of the
expansion unit are never reached by the testbench (see the verification
plan).

## Targets and results

Sign-off figures come from runs record 17 (`make signoff` on commit
85b48a0), whose layout equals that of record 16; the own checks ran in the
same command on the same routed design.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 900 MHz, OCV, 30 ps uncertainty | >= 0 | +101.0 ps | sign-off slack, record 17 |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +8.2 ps (+24.7 ps at SS) | sign-off slack, record 17 |
| Shift mode at 100 MHz, both clocks | >= 0 | setup +5.26 ns, hold +8.2 ps | sign-off slack, record 17 |
| Ring clock 125 MHz, asynchronous | bounded crossings | 538 crossings, all listed | sign-off crossings, record 17 |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 25.2 ps of 55.6 | sign-off sdc, clocks, record 17 |
| Clock slew at TT | <= 60 ps | 25.5 ps | sign-off clocks, record 17 |
| SLVT share of cells | <= 35% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | 48.4%, 2.02:1 | floorplan, record 14 |
| Static IR drop per rail | <= 2.5% | 1.39% VDD, 1.41% VSS | sign-off ir, record 17 |
| Grid share of M6 and M7 tracks | <= 30% each | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | check-gds |
| Routing, DRC, LVS | clean | 0 router markers, 0 opens, 0 shorts | sign-off, record 17 |
| Lookups per 100 cycles | >= 198 | 200 | bench, workload |
| Prefetches per 100 cycles | >= 198 | 200 | bench, workload |
| Latency, predicted target to prefetch | <= 12 cycles | 11 (workload), 12 worst run | bench |
| Size, placed cells without taps and fill | about 50,000 | 50,546 at freeze (record 01); 44,828 logic cells at sign-off | record 01, sign-off size |
| Coverage of lines and branches | >= 90% | 99.79%, 99.61% | sign-off coverage, record 17 |
| Mutants caught | >= 85% (control 70%) | 30 of 30, 20 of 20 | sign-off mutants, record 17 |
| Scan shift through 16 chains | every chain | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | check-reset-x |
| Macro clock pin idle while its enable is low | always | no violation | check-macro-clocks |
| Power (typical corner, workload) | none | 49.9 mW, 39.3 mW of it macros | sign-off power, record 17 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the flow through placement with its gate checks, equivalence of the
placed netlist with the RTL, the early sign-off check of the placed design,
the floorplan and scan check and the own checks that need no routing, and
ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route eco finish` (to GDS), `make
signoff` (the whole sign-off, then the own checks), `make own-checks` and `make
check-selftest` (the project's own checks and their failing cases), `make
images` (the committed pictures), `make handoff` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, SDC and pin list in `build/handoff/`).
`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD for pictures, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and the steps they
run. Run records are in `runs/`, open items in `signoff/pending`.
