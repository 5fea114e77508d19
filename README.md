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

![Placed layout](doc/images/lemon_ipf_placed.png)

## Status

Not signed off. The RTL is frozen at commit fa68235 (coverage 99.8% of lines
and 99.6% of branches), and the outline with it: core 265.572 x 131.760 um,
die 269.892 x 136.080 um (36,727 um2). The routed design reaches a GDS with
no router violations, and the first full sign-off (runs record 13) passed 24
checks, among them slack in both modes at SS, TT and FF, clocks, electrical,
routing, DRC, LVS, gate simulation, equivalence and mutants. Open, as listed
in `signoff/pending`: static IR drop (3.00% against 2.5%, runs record 14), the
recorded figures of a full run, and a repeat of the full run for structure and
crossings, whose entries were added after it. The picture shows the placed
design (macro row along the north edge, register files at the centre, M7 feed
straps).

## Targets and results

Figures come from the runs named; runs 13 and 14 are on commits 2f34fa3 and
dd1260f, the own checks (`make own-checks`) on dd1260f's routed design.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup at SS, 900 MHz, OCV, 30 ps uncertainty | >= 0 | +36.2 ps | sign-off, record 13 |
| Hold at FF (and SS, TT), 8 ps uncertainty | >= 0 | +9.4 ps | sign-off, record 13 |
| Shift mode at 100 MHz, both clocks | >= 0 | met | sign-off, record 13 |
| Ring clock 125 MHz, asynchronous | bounded crossings | met (constrained) | sign-off, record 13 |
| Port budgets (450, 550, 500, 4000 ps) | as specified | met (sdc) | sign-off, record 13 |
| SLVT share of cells | <= 35% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | 48.4%, 2.02:1 | floorplan, record 14 |
| Static IR drop per rail | <= 2.5% | 3.00% VSS, 2.89% VDD (open) | sign-off ir, record 14 |
| Grid share of M6 and M7 tracks | <= 30% each | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | check-gds |
| Lookups per 100 cycles | >= 198 | 200 | bench, workload |
| Prefetches per 100 cycles | >= 198 | 200 | bench, workload |
| Latency, predicted target to prefetch | <= 12 cycles | 11 (workload), 12 worst run | bench |
| Size, placed cells without taps and fill | about 50,000 | 50,546 (EXPANSION_ENTRIES = 7) | record 01 |
| Scan shift through 16 chains | every chain | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | check-reset-x |
| Power (typical corner, workload) | none | 82.3 mW, 71.7 mW of it macros | sign-off power, record 14 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
flow through placement with its gate checks, equivalence of the placed netlist
with the RTL, the early sign-off check of the placed design and the floorplan
and scan check, and ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route finish` (to GDS), `make signoff`
(the whole sign-off), `make own-checks` and `make check-selftest` (the
project's own checks and their failing cases), `make handoff` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, SDC and pin list in `build/handoff/`).
`build/` may be a link to a cache folder; every result in it is rebuilt from
the committed files, and a stage runs again only when the content of its
inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD for pictures, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with their versions and the steps they
run. Run records are in `runs/`, open items in `signoff/pending`.
