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

The block is closed flat on ASAP7 with routing on M1 to M7 only, at 900 MHz
(`lemon_ipf`, and its ECOs `lemon_ipf_eco1` and `lemon_ipf_eco2`), as
the 1 GHz grade `lemon_ipf_1ghz`, as the second base `lemon_ipf_base2`
with spare cells for metal-only ECOs, and as its first metal-only ECO
`lemon_ipf_eco3`, all in the same outline and pins. The design is described in `doc/specification.rst`, its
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

The 1 GHz layout of release 1.3, drawn the same way from its final DEF
(runs record 31, `make images-1ghz`), has the same macros, pins and grid.
The shaded box under the prefetch pins is the region that holds the queue
head flops. Release 1.3's 900 MHz layout is release 1.1's with four flops
replaced and 13 cells added, which the first picture would not show either.

![Floorplan of the second base with its spare groups circled](doc/images/lemon_ipf_base2_floorplan.png)

The second base of release 2.0, drawn the same way from its final DEF
(`make images-base2`), with each spare group circled: the 34 clusters of
`clk` logic in yellow, the six groups in the footprint pin channels in cyan
and the four groups of reset flops beside the ring stations in magenta. The
decap cells in the fill are not drawn.

![Floorplan of ECO 3 with the spares that it uses](doc/images/lemon_ipf_eco3_floorplan.png)

ECO 3 of release 2.1, drawn the same way from its final DEF (`make
images-eco3`). The 34 spares that it rewires are red dots: the ring station
groups of stations 2 and 3 and cluster c3 beside station 3 at the west, the
two repeaters of the bit's long net in clusters c13 and c14, and cluster c5
beside the training unit. Every cell stands where it stood in the second
base.

## Releases

Release 2.1 adds ECO 3, `lemon_ipf_eco3`: station 3's `CTRL[1]`,
`writeback_disable`, which keeps training running but stops its writes into
the footprint table, so that software can profile a program phase or run a
short process between two phases of a long one (the interface, section
Write-back disable). It is the first metal-only ECO of the second base
(`flow/eco3.tcl`): 34 of the 606 spares are rewired (three flops and 31
gates, each the nearest unused spare of its master), and only the 63 nets
whose pins changed are routed again. No cell is added, removed, resized or
moved, and only V1 and M2 to M7 with their vias change (runs record 38).
Software of release 2.0 that writes ones to every `CTRL` bit of station 3 now
stops write-backs. Station 3 has no `ring_clk` spare flop left.

Release 2.0 adds the second base, `lemon_ipf_base2`: release 1.3's function
laid out again at 900 MHz from its own synthesis, in release 1.1's outline,
pins and grid, with 606 spare cells (1.15% of the placed cells) and 58,055
decap cells in the fill. Every `clk` register is within 21.95 um of a spare
gate and 24.89 um of a spare flop, against a bar of 30 um
(`make check-spares-base2`). The spares serve a change the size of ECO 2 in
any unit; a change the size of ECO 1 stays an all-layer change. Later
metal-only ECOs start from this layout (the specification, section Second
base). Release 2.0 also records the checksums of release 1.3's two layouts,
which its release run checks like those of releases 1.0 and 1.1.

Release 1.3 fixes a reset race of the control crossings (ECO 2). With both
resets overlapping and `rst_n` released first, the clk domain could leave
reset while a station's control copy from before the ring reset was still
in flight, take it, and start lookups and training while `ring_rst_n` was
still low. From release 1.3 each station's control request is cleared at the
ring pin, through a flop with an asynchronous clear fed by the ring
domain's synchronizer flop (the specification, section Resets). It comes in
two layouts, both signed off:

* `lemon_ipf_eco2`, 900 MHz: a netlist patch of release 1.1's routed layout
  (`flow/eco2.tcl`). Four request scan flops are replaced by flops with an
  asynchronous clear, which leave ring chain 14, and 13 cells are added;
  nothing of release 1.1 moved or was resized.
* `lemon_ipf_1ghz`, 1 GHz: the grade of release 1.2 built again from
  synthesis of release 1.3's RTL with its own patch (`grade/`), constraints
  (`constraints/1ghz`) and settings (`flow/grade_1ghz.tcl`).

Both keep release 1.1's outline, pins, pin order and abstract (obstructions
aside). The RTL and bench changes are patches in `eco2/` that make applies
after ECO 1's to copies under `build/eco2` and `build/1ghz`. Releases 1.0,
1.1 and 1.2 carry the race. Their erratum, in the integration notes (section
Release 1.3), asks that `rst_n` rise at least 32 ns after `ring_rst_n` falls
when both are asserted. Release 1.3 needs no such rule.

Release 1.2 added the 1 GHz grade on release 1.1's RTL. It was not signed
off, because the locked testbench's `reset_both` run failed at 1.000 ns
through the race above. Release 1.1 is release 1.0 with ECO 1, the slot
limit on expansion (station 1's `CTRL[2:1]`, `skipped_slots`), delivered as a
netlist patch of release 1.0's routed layout.

| Release | Commit | Run | Sign-off | Own checks | Hand-off read-back |
| --- | --- | --- | --- | --- | --- |
| 2.1, ECO 3 (`lemon_ipf_eco3`) | 75e60e2 | `make release`, runs record 39 | `SIGNOFF PASS`, 30 passed, `[frozen]` base layers and goals judged | 11 of 11 on its layout, the spare check with the ECO's map, the write-back cycle check and the second base's checksums among them | passed; abstract's outline and pins equal release 1.1's |
| 2.1, second base rebuilt | 75e60e2 | the same run | `SIGNOFF PASS`, 30 passed | 10 of 10, checksums of 2.0 equal | passed; abstract equal |
| 2.1, release 1.3 at 900 MHz rebuilt | 75e60e2 | the same run | `SIGNOFF PASS`, 30 passed | 10 of 10, checksums of 1.3 and of 1.1 on the start layout equal | passed; abstract equal |
| 2.1, release 1.3 at 1 GHz rebuilt | 75e60e2 | the same run | `SIGNOFF PASS`, 30 passed | 9 of 9, checksums of 1.3 equal | passed; abstract equal |
| 2.1, release 1.1 rebuilt | 75e60e2 | the same run | `SIGNOFF PASS`, 30 passed | 7 of 7, checksums of 1.1 equal | passed |
| 2.1, release 1.0 rebuilt | 75e60e2 | the same run | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |
| 2.0, second base (`lemon_ipf_base2`) | 7fd4d5b | `make release`, runs record 36 | `SIGNOFF PASS`, 30 passed | 9 of 9 on its layout, spares' spacing 21.95 and 24.89 um, clear path 322.3 ps | passed; abstract's outline and pins equal release 1.1's |
| 2.0, release 1.3 at 900 MHz rebuilt | 7fd4d5b | the same run | `SIGNOFF PASS`, 30 passed | 10 of 10, checksums of 1.3 and of 1.1 on the start layout equal | passed; abstract equal |
| 2.0, release 1.3 at 1 GHz rebuilt | 7fd4d5b | the same run | `SIGNOFF PASS`, 30 passed | 9 of 9, checksums of 1.3 equal | passed; abstract equal |
| 2.0, release 1.1 rebuilt | 7fd4d5b | the same run | `SIGNOFF PASS`, 30 passed | 7 of 7, checksums of 1.1 equal | passed |
| 2.0, release 1.0 rebuilt | 7fd4d5b | the same run | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |
| 1.3, 900 MHz (`lemon_ipf_eco2`) | 7fba28d | `make release`, runs record 33 | `SIGNOFF PASS`, 30 passed, `[frozen]` and goals judged | 9 of 9 on its layout, clear path 371.3 ps, checksums of 1.1 equal on the start layout | passed; abstract's outline and pins equal release 1.1's |
| 1.3, 1 GHz (`lemon_ipf_1ghz`) | 7fba28d | the same run | `SIGNOFF PASS`, 30 passed | 8 of 8 on its layout, clear path 372.5 ps | passed; abstract's outline and pins equal release 1.1's |
| 1.3, release 1.1 rebuilt | 7fba28d | the same run | `SIGNOFF PASS`, 30 passed | 7 of 7, checksums of 1.1 equal | passed |
| 1.3, release 1.0 rebuilt | 7fba28d | the same run | `SIGNOFF PASS`, 29 passed | 9 of 9, checksums of 1.0 equal | passed |
| 1.2, 1 GHz grade on release 1.1's RTL | 2a6f9b7 | `make release`, runs record 27 | not signed off: `SIGNOFF FAIL` at the release bars (`reset_both` open) | 7 of 7 | failed in the Liberty models |
| 1.1 (`lemon_ipf_eco1`) | 404838f | `make release`, runs record 24 | `SIGNOFF PASS`, 30 passed | 6 of 6 on its layout | passed |
| 1.0 (`lemon_ipf`) | ca59402 | `make release`, runs record 21 | `SIGNOFF PASS`, 28 passed | 7 of 7 | passed |

`make release` builds all six layouts from one clean checkout. It rebuilds
release 1.0 and checks its DEF and its GDS (without the dates of writing)
against `runs/release-1.0.sha256`, applies ECO 1 and checks release 1.1
against `runs/release-1.1.sha256`, applies ECO 2 to release 1.1 and builds
the grade, checking both against `runs/release-1.3-eco2.sha256` and
`runs/release-1.3-1ghz.sha256`, builds the second base and checks it
against `runs/release-2.0-base2.sha256`, and applies ECO 3 to it. It signs
off the six configurations with the release bars, runs the own checks on the
six layouts, writes and reads back the six sets of hand-off views and
compares the abstracts of both release 1.3 layouts, of the second base and of
ECO 3 with release 1.1's. ECO 3's configuration keeps ports, pins, pin
order, outline, base layers and the clock tree of the second base under
`[frozen]`, with goals of no cell added, removed, resized or moved and at
most 100 nets rerouted. ECO 3's checksums from release 2.1's run are in
`runs/release-2.1-eco3.sha256` for the next release; no target reads them yet.
ECO 2's sign-off configuration keeps ports, pins, pin order, outline,
placement and the clock tree of release 1.1 under `[frozen]`, with the four
replaced flops excepted by name, and judges goals on the cells added,
removed, resized and moved and the nets rerouted (runs records 28 and 30).

Closed: every target of the specification in all six layouts, the write-back disable bit
as a metal-only change that fits the spares, with the die
area of the frozen outline and the ECOs' goals judged as goals, the case of
both resets in any order and overlap in both release 1.3 layouts and in the
second base, and the spares' reach in the second base. Nothing stands in
`signoff/pending`. Open, as listed weaknesses: station 3 has no `ring_clk` spare flop left,
and station 2's ring group no spare gate; the exact cycle of the write-back
disable bit is held by a checker bound into the RTL, not by the sign-off
bench, and a forced grant at the landing edge was never reached; the bench's
model does not arbitrate training against lookups, so its full-buffer case
keeps lookups away; the eight spare reset flops
came out in RVT, because the repair inside placement resized them (they are
left free for the tree builder); the second base's hold at FF (+7.8 ps) is
2.3 ps below release 1.3's; two DRC rules that stock blocks break show
markers only on the abutting spare reset flops of one ring group (runs record
35); releases 1.0, 1.1 and
1.2 carry the reset race, and their erratum (the integration notes, section
Release 1.3) is a rule for the chip, not a fix; the bench cannot show the
`clear_n` term of the crossing's `start` in a zero-delay simulation (runs
record 29); the hand-off models' input hold times are bounds, up to 7.7 ps
pessimistic on the scan inputs (runs record 32); at 1.000 ns the bench's ring
period is exactly eight clock periods, so its two clocks keep one phase. Known
weaknesses of every release: the macro timing and power views are typical
only, so every figure that passes through a macro is an estimate; one set of
RC rules serves the slow and the fast corner; the DRC deck samples 76 of the
die's 378 windows, and its markers in 14 rules that stock blocks also break
(38,712 in release 1.0, 39,387 in releases 1.1 and 1.3 at 900 MHz, 39,632
in the 1 GHz layout; 15 rules and 40,163 markers in the second base, 40,177 in ECO 3) are not
judged; the
kit has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins
and extracted no device; the macros have no layout and are black boxes with
their LEF pins in DRC and LVS; power comes from the testbench's workload; two
lines and one branch of the expansion unit are never reached by the
testbench; one control mutant in the training unit survives that no port can
see where the mutant check does not set it aside; and release 1.1's
`skipped_slots` flops take an early clock from the tree (see the verification
plan and runs record 23).

The RTL was frozen at commit fa68235 with `EXPANSION_ENTRIES = 7`, and the
outline with it: core 265.572 x 131.760 um, die 269.892 x 136.080 um
(36,727 um2). One RTL change came after freeze, for a reason from sign-off:
the static IR drop failed at 3.00%, because the macros' Liberty views charge
every clock edge, so each macro clock pin now has a clock gate (runs record
15).

## Targets and results

Figures of ECO 3 come from release 2.1's run (runs record 39, `make
release` on commit 75e60e2), which gave the same figures as the development
sign-off of runs record 38 on a byte-equal layout, and rebuilt the other
five layouts byte for byte. Figures of the second base come from release 2.0's run (runs record 36,
`make release` on commit 7fd4d5b), which gave the same figures as the
development sign-off of runs record 35 on a byte-equal layout. Figures of
release 1.3 come from its release run (runs record 33, `make release` on
commit 7fba28d), which release 2.0's run repeated on byte-equal layouts,
those of release 1.1 from its release run (runs record 24, commit 404838f),
and those of release 1.0 from runs record 21. The 1 GHz layout's setup target is at 1.000 ns; every other limit is the
same for all six.

| Target | Limit | 2.1, ECO 3 | 2.0, second base | 1.3, 900 MHz | 1.3, 1 GHz | Release 1.1 | Release 1.0 | Run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Setup at SS, 900 MHz (1 GHz layout: 1 GHz), OCV, 30 ps uncertainty | >= 0 | +72.3 ps | +72.6 ps | +41.1 ps | +43.6 ps at 1.000 ns | +41.1 ps | +67.5 ps | sign-off slack |
| Hold at FF (SS, TT), 8 ps uncertainty | >= 0 | +7.6 ps (+28.7, +14.1 ps) | +7.8 ps (+29.7, +14.1 ps) | +10.1 ps (+28.0, +17.8 ps) | +13.4 ps (+40.5, +21.5 ps) | +10.1 ps (+28.0, +17.8 ps) | +9.3 ps (+27.0, +16.7 ps) | sign-off slack |
| Shift mode at 100 MHz, both clocks | >= 0 | +494.8 ps, hold +7.6 ps | +495.1 ps, hold +7.8 ps | +479.6 ps, hold +10.1 ps | +494.3 ps, hold +13.4 ps | +479.6 ps (the reset pins' 500 ps bound), hold +10.1 ps | +479.6 ps, +9.3 ps | sign-off slack |
| Ring clock 125 MHz, asynchronous | bounded crossings | 541 crossings, all listed | 540 crossings, all listed | 540 crossings, all listed | 550 crossings, all listed | 540 crossings, all listed | 538 crossings, all listed | sign-off crossings |
| Both resets, any overlap and order | lookups wait for the ring's copies | met, clear path 322.6 ps of 1,000 | met, clear path 322.3 ps of 1,000 | met, clear path 371.3 ps of 1,000 | met, clear path 372.5 ps of 1,000 | met only with the erratum's rule | met only with the erratum's rule | bench reset_both, check-clear-path |
| Port budgets (450, 550, 500, 4000 ps), port skew | as specified | met; port skew 21.3 ps of 55.6 | met; port skew 21.3 ps of 55.6 | met; port skew 25.4 ps of 55.6 | met; port skew 17.3 ps of 50.0 | met; 25.4 ps of 55.6 | met; 25.3 ps | sign-off sdc, clocks |
| Clock slew at TT | <= 60 ps | 27.1 ps | 27.1 ps | 25.9 ps | 25.5 ps | 25.9 ps | 25.9 ps | sign-off clocks |
| SLVT share of cells | <= 35% | 0% | 0% | 0% | 2.34% | 0% | 0% | check-slvt |
| Utilization at the floorplan, outline | 48%, about 2:1 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | the outline of 1.0 | 48.4%, 2.02:1 | floorplan, record 14 |
| Die area of the frozen outline | <= 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | 36,727 um2 | sign-off goals |
| Static IR drop per rail | <= 2.5% | 1.39% VDD, 1.42% VSS | 1.39% VDD, 1.42% VSS | 1.39% VDD, 1.41% VSS | 1.56% VDD, 1.57% VSS | 1.39%, 1.41% | 1.39%, 1.41% | sign-off ir |
| Grid share of M6 and M7 tracks | <= 30% each | at most 12.05% | at most 12.05% | at most 12.05% | at most 12.05% | at most 12.05% | 12.05% M6, 7.81% M7 | check-grid |
| No shape on M8, M9, V7, V8 | none | none | none | none | none | none | none | check-gds |
| Routing, DRC, LVS | clean | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | 0 markers, 0 opens, 0 shorts | same | same | sign-off |
| Lookups, prefetches per 100 cycles | >= 198 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | 200, 200 | bench |
| Latency, predicted target to prefetch | <= 12 cycles | 11, 12 | 11, 12 | 11 (workload), 12 worst run | 11, 12 | 11, 12 | 11, 12 | bench |
| Size, placed cells without taps, fill and macros | about 50,000 | 52,834, 34 of the spares in use | 52,834, 606 of them spares | 53,189 | 52,961 | 53,176 | 52,824 | sign-off placement |
| Coverage of lines and branches | >= 90% | 99.79%, 99.63% | 99.79%, 99.62% | 99.79%, 99.62% | 99.80%, 99.64% | 99.79%, 99.61% | 99.79%, 99.61% | sign-off coverage |
| Mutants caught | >= 85% (control 70%) | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 20 of 20 | sign-off mutants |
| Scan shift through 16 chains | every chain | 16 of 16, the copy's spare flop on its chain | 16 of 16, 74 spare flops on them | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | check-scan |
| No control output unknown after reset | none | none | none | none | none | none | none | check-reset-x |
| Macro clock pin idle while its enable is low | always | no violation | no violation | no violation | no violation | no violation | no violation | check-macro-clocks |
| Hand-off views read back | every view | passed, every part | passed, every part | passed, every part | passed, every part | all parts passed | all parts passed | handoff-readback |
| Abstract against release 1.1's | only obstructions differ | outline and 464 pins equal (obstructions, 22 lines against 22, not compared) | outline and 464 pins equal (obstructions, 22 lines against 22, not compared) | outline and 464 pins equal (obstructions, 22 lines, not compared) | outline and 464 pins equal (obstructions, 26 lines against 22, not compared) | - | - | check-abstract-eco2, check-abstract, check-abstract-eco3 |
| ECO cells added, removed, resized, moved | ECO 1: <= 400, 0, -, 0; ECO 2: <= 40, 4, 0, 0; ECO 3: 0, 0, 0, 0 | 0, 0, 0, 0 | - | 17, 4, 0, 0 | - | 352, 0, 0, 0 | - | sign-off goals, records 23, 30, 38 |
| ECO nets rerouted | ECO 1: <= 1,850; ECO 2: <= 120; ECO 3: <= 100 | 63 | - | 38 | - | 935 | - | sign-off goals, records 23, 30, 38 |
| Spare cells: farthest `clk` register from a spare gate, from a spare flop | <= 30 um | 21.95 um, 24.89 um (spares left) | 21.95 um, 24.89 um | - | - | - | - | check-spares-base2, check-spares-eco3 |
| Power (typical corner, workload) | none | 49.94 mW | 49.94 mW | 49.96 mW | 52.73 mW | 50.0 mW | 49.9 mW | sign-off power |
| Write-back disable in use from the edge after the copy takes it | as the interface states | met, 0 errors in four runs | - | - | - | - | - | check-writeback-cycle |
| Masks that a metal-only ECO changes | metal and via only | V1, M2 to M7 and their vias (12 of 37 GDS layers) | - | - | - | - | - | sign-off frozen, record 38 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks on the RTL of release 1.0, on the patched RTL of ECO 1 and ECO 2 and
on the RTL of the 1 GHz grade at 1.000 ns and on release 2.1's RTL with
ECO 3, the flow
through placement with its gate checks, equivalence of the placed netlist
with the RTL, the early sign-off check of the placed design, the floorplan
and scan check, the feed points of both sign-off configurations and the own
checks that need no routing, then the second base through placement with its
spares and, on that placed design, the early sign-off, the floorplan and scan
check and the scan shift. It ends with a line `N passed, N failed`.

Other targets: `make place`, `make cts route eco finish` (release 1.0 to
GDS), `make eco1-layout` (ECO 1 on the routed release 1.0, to GDS), `make
eco2-layout` (ECO 2 on the routed release 1.1, to GDS), `make 1ghz-finish`
(the 1 GHz grade from synthesis to GDS), `make base2-finish` (the second
base from synthesis to GDS), `make eco3-layout` (ECO 3 on the second base,
to GDS), `make signoff` (the whole sign-off of all six configurations, each
followed by the own checks on its layout), `make release` (the same with
the release bars, then the six sets of hand-off views and their read-back,
and the abstracts of both release 1.3 layouts, the second base and ECO 3
against release 1.1's), `make own-checks`, `make own-checks-eco1`, `make
own-checks-eco2`, `make own-checks-1ghz`, `make own-checks-base2`, `make
own-checks-eco3`, `make check-spares-base2`, `make check-spares-eco3`, `make
check-writeback-cycle` and `make check-selftest`
(the project's own checks and
their failing cases), `make handoff-selftest` (each read-back part on a
faulty view), `make hold-report`, `make worst-paths` and `make risks`
(reports on the finished layout), and `make images`, `make images-1ghz`,
`make images-base2` and `make images-eco3` (the committed pictures). `build/` may be a link to a cache folder; every result in it is
rebuilt from the committed files, and a stage runs again only when the
content of its inputs changes.

The project needs the installed `signoff` command (the sign-off), KLayout,
OpenROAD, OpenSTA and ImageMagick for pictures, the extraction of the hand-off
parasitics and the read-back, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` lists with their versions and the
steps they run. Run records are in `runs/`. Open items would stand in
`signoff/pending`; releases 2.0 and 2.1 have none.
