# mikkeli-fde

mikkeli-fde is the command dispatch engine of an NVMe-over-Fabrics flash
enclosure controller. It takes 128-bit command descriptors from 16 hosts,
looks up each namespace's replica drives, sends reads to the replica with the
lowest latency score and writes to every replica, tracks each command by a
tag until all replicas have answered, and returns a 64-bit host completion.
Per-drive mean and deviation estimates follow a least-mean-squares update,
and each drive has a 64-bin latency histogram. It is one flat ASAP7 block,
`mikkeli_fde`, at 850 MHz: a 540 x 67.5 um strip (8:1) between the fabric
transport (north) and the drive-side root complex (south), with 15 SRAM
macros in a row along the south edge.

![Second full pass, final routed layout with fill](runs/routed-second-pass.png)

The specification is in `doc/`: `specification.rst` (the plan with its
floorplan, budgets and clocking), `interface.rst` (ports, registers and the
rules that the testbench checks), `units.rst` (unit boundaries),
`design_review.rst` (the review findings and the runs that cover them).

## Status

Not signed off. The block has been taken from RTL to GDS twice through the
committed flow. The second pass (record "Second full pass: the RTL after
freeze, a wider grid and split clock leaves", RTL of fc0d724, flow of
64d4f79, detailed routing 4 h 20 min on 14 threads with swap added for its
last round) ended its whole sign-off run SIGNOFF FAIL with 21 checks
passed: the deck's DRC is clean, every net is annotated and none is open,
and clock slew (53.2 ps against 60) passes. Left: setup -113.2 ps and hold
-41.2 ps (FF), port skew 82.8 ps against 58.8 at SS, static drop 3.39% on
VDD (VSS 2.03%), slew and capacitance at the scan-out port buffers and 335
slew pins at SS, two unbuffered scan inputs, and 15 M3 violations between
signals and grid via stacks (also the lvs shorts). Each miss is a row of
`signoff/pending` with its figure. The timing ECO stage has not run through
yet, so the pass was finished without it.

A third pass has reached global routing (record "Third pass: delay-first
synthesis, M8 straps, a second gate balance and lighter lower layers"):
ABC's area script for the selector's comparators, horizontal M8 straps
(static-drop probe 1.16% VDD), the clock gates balanced again after the
leaf split (port registers -44.4 to +50.0 ps after the tree), and less
global-routing capacity on M2 to M4. After the tree it stands at +9.0 ps of
setup and +6.8 ps of hold on placement parasitics, with no overflow at
global routing. It has not been detail-routed.

RTL freeze: the RTL of commit da99318, unchanged since, is frozen from the
commit that adds this paragraph on. From here an RTL change needs a reason
from a report, a review or a failing test. The first full pass's reports
give two: the histogram banks' 32-bit count increment, which synthesis
builds as a ripple of 15 OR3 cells after the SRAM read (-74.6 ps), and the
command queue's head gate, whose enable comes from the dispatch decision
and is checked at the gate's early clock (-68.2 ps). Both changes are in
commit fc0d724 (a five-level AND prefix for the increment, and the head
register loaded through an enable on the free clock). Bench and mutants pass
on it, and its synthesis gives 102,806 cells; it has not been placed or
routed yet, so the routed figures below are of the RTL of da99318.

## Targets and results

Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,coverage,mutants,goals` on commit 8c71666. Placement
figures come from the placement stage of commit 8c71666
(`runs/trial-netlist.rst`), tree and global routing figures from the same
database taken on with the flows of commits c283890 (global routing) and
85fa37f (tree). The detailed routing figures come from the global route of
that tree with the flow of commit 85fa37f (three rounds, wide grid stacks)
and from the same global route with the grid of commit 6f55f76 rebuilt in
place (two rounds); both are in `runs/first-full-pass.rst`. Routed figures
(rows marked routed pass) come from the whole flow and sign-off run of
commit f16ce33 in the same record; rows marked second pass from the second
full pass's flow (64d4f79) and sign-off run, in its record.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Dispatch rate, sustained | at least 100 per 100 cycles | 100 | bench `+test=workload` |
| Drive completion rate, sustained | at least 100 per 100 cycles | 100 | bench `+test=workload` |
| Command accepted to first dispatch | at most 8 cycles | 6 | bench, every run |
| Completion accepted to estimate used | at most 8 cycles | 7 | bench `+test=latency`, `+test=review` |
| Feedthrough latency | exactly 1 cycle | 1 | bench, every run that moves words |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 90% (26/30, 18/20) | `signoff --only mutants` |
| Coverage (lines / branches) | 90% / 90% | 100% / 100% | `signoff --only coverage` |
| Cells | about 51,000 | 102,806 at synthesis (second pass), 112,067 with ABC's area script (third pass) | `make synth` |
| Core utilisation at floorplan | 52% | 51.6% | `make floorplan`, `scripts/check_floorplan.tcl` |
| Outline | 8:1 | 540 x 67.5 um die | `make floorplan` |
| Setup WNS at SS after placement | -59 ps or better | -0.25 ps | `make place` |
| Setup WNS at SS after the clock tree | no violation | -79.5 ps, TNS -5.31 ns (placement estimate, commit 85fa37f flow) | `make cts`, `runs/first-full-pass.rst` |
| Hold WNS after the clock tree | no violation | +11.0 ps, with 4,484 hold buffers | `make cts` |
| Register clock skew | port registers within 5% of the period of the mean | second pass 180.8 ps at SS, 128.5 ps at FF, port registers -82.1 to +54.7 ps at SS (sign-off: 82.8 ps, 146 of 1,173 over); clock slew 53.2 ps at TT (at most 60) | `make clock-report`, `signoff run` |
| Global routing overflow | none | second pass 0 (1,117,427 um); third pass 0 (1,130,160 um) | `make grt`; pass records |
| Detailed routing | no violation | second pass 15 after 9 rounds (M3, signal to grid via stack) | `make route`; second full pass record |
| Timing at SS and FF, routed, both modes | no violation | second pass setup -113.2 ps at SS (496 endpoints, -20.38 ns); hold -20.1 ps at SS, -41.2 ps at FF | `signoff run` |
| Static IR drop | at most 3% | second pass 2.03% VSS, 3.39% VDD at histogram bank 0 | `signoff run` |
| SLVT share | at most 35% of cells | second pass 8.8% of logic cells | `make slvt-share` |
| DRC, LVS, antennas | clean | second pass: deck DRC no marker (258 rules); LVS no open, VDD and VSS shorted to signals at M3 grid stacks (the routing violations); antennas 0 in the flow (the kit has no rules for sign-off) | `signoff run` |

Known weaknesses: four surviving mutants in all logic and two in control
logic change nothing that the interface specification bounds at the ports
(the mutant run's notes list them; one of the two in control logic only
makes a weight write finish earlier, which the specification does not
bound); the tree's skew; the SRAM Liberty has a
typical view only, so SRAM figures are estimates.

## Building

The tools are the installed OpenROAD flow scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's `signoff`
command, which is the project's sign-off and is needed for `make bench` and
`make ci`. The ASAP7 platform is read in place.

| Command | What it does |
|---|---|
| `make ci` | The CI test: bench, coverage and mutants through `signoff`, the four-state reset run, the ECO's footprint check on the kit's cells, the flow through global placement with its constraint and floorplan checks, and `signoff --early` on the placed database |
| `make bench` | `signoff run signoff/mikkeli_fde.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages into `build/flow/mikkeli_fde/`, a database after each |
| `make eco` | Timing ECO on the routed database (`flow/eco.tcl`): threshold-voltage swaps only (LVT and SLVT versions of a cell share size and pin shapes), timed on the extracted wires; setup by `repair_timing` with the swap move alone, hold by taking SLVT cells on failing hold paths back to LVT where setup allows. No net is routed again: the swaps are made on the routed database in a session of its own (`flow/eco_apply.tcl`), a change of footprint stops the stage (`make eco-footprint-check` tests that check), and every wire must compare equal to the routed database's (`flow/eco_wires_check.tcl`; `make eco-wires-check-bad` must fail). `make finish ECO=0` finishes without it |
| `make views` | Abstract LEF and a Liberty view for each corner, each corner in a session of its own (not run yet) |
| `make signoff` | Rebuilds the block to GDS and views, runs the whole `signoff` and our own scripts (hours, outside CI; not run yet as one command) |
| `make scan-shift`, `make clock-report`, `make slvt-share`, `make bus-plan-slack` | Our own scripts: shift through every scan chain, clock insertion and skew, SLVT share, bus plan slack per segment; each has a `-bad` target that must fail |
| `make four-state` | Icarus run in which no control output may be unknown after reset |

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make ci`.
