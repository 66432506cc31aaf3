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

![Release 1.4, final routed layout with fill](runs/routed-release-1.4.png)

The specification is in `doc/`: `specification.rst` (the plan with its
floorplan, budgets and clocking), `interface.rst` (ports, registers and the
rules that the testbench checks), `units.rst` (unit boundaries),
`design_review.rst` (the review findings and the runs that cover them),
`bus_plan.rst` (each long bus with its stations, routed layers and slack per
segment) and `integration.rst` (notes for the chip team: pins, clocks and
resets, port budgets, power grid, abstract, scan, hand-off views and open
items).

## Status

Not signed off. Release 1.6 (record "Release 1.6") lays release 1.5's RTL
and constraints out again with flow changes for its two misses: scan chains
start and end on flops near the mean clock arrival, input ports take the
branch hold margin at the global route, and the ECO reads the constraints
again on the routed wires. Its `make signoff` run (commit a82d8f5) reached
`signoff run`. There, slack passed every setup and hold item in both modes
and at every corner; its one failure was the stale hold row in
`signoff/pending`, now removed. Clocks and the other long groups had not
ended, so release 1.6 has no verdict yet. Commit 212e208 also reads the
constraints again at the global route; that has not been through a run.

Release 1.5 (below) was not signed off either. Release 1.5 (commit 36f8f48, with the RTL, constraints
and flow of commit c80931a) changes the RTL and the constraints. Its
`make signoff` run (the second run's databases up to the global route,
then detailed routing, ECO, GDS, views and `signoff run`) reads SIGNOFF
FAIL, 26 checks passed, failed on slack and clocks. The clocks check fails on port skew: 5 of
1,173 port registers behind two late ingress clock gates arrive up to 77.7 ps after the mean at SS,
against 58.8 ps. The slack check fails on hold: hold at FF misses on 8 endpoints (worst -5.68 ps, -30.9 ps
in all) and at TT on one (-0.48 ps), in both modes, all on paths from
input ports (`drv_cpl_data[6]`, `drv_cong_level[*]`) to the registers
behind them. The ECO's own view read +0.58 ps there, since it reads the
constraints before the extraction and so counts the port budgets from a
register whose clock arrives 6.3 ps later at FF than the one sign-off
counts from (record "Release 1.5", section Why the ECO did not see
them). Both misses stand in `signoff/pending` with their figures, and constrained is open only on its pending tool row. Of the project's own
scripts, the four-state run, the scan shift and the scan enable timing passed (the last
read -0.8 ps of hold at an SE pin with both corners loaded); the clock report read the port registers within
+22.4 ps of the mean, since it counts 1,158 of sign-off's 1,173 and misses the five late ones; the
bus plan slack failed on the same input-port hold paths; the rest had not ended when the record
was written. The
last verdict that passed is release 1.4's SIGNOFF PASS, on the earlier
RTL.

Release 1.5 mends three faults of release 1.4 (record "Release 1.5: core
reset at the ports, scan enable timed"). The six ready and valid outputs
now clear at the first `clk` edge after `rst_n` falls, so no port takes a
transfer into logic that the staged reset clears at the third. The control
port holds `reg_ack` low while its copy of the core reset is asserted, and
the core carries a held request out again after the reset, so an access is
no longer lost after an acknowledge during a core reset. The shift
constraints leave `scan_en` free, with its budget against each shift clock,
so its tree to all 16,197 SE pins has a setup and a hold check (`make
scan-enable-timing` on the placed database). Sign-off's
constrained check asks a crossing bound on the copy of each budget that
reaches the other clock's flops, which are false paths and which no bound
within the 1.176 ns limit can hold. That item stands open in
`signoff/pending` as a tool row, and `make scan-enable-timing` stands in
for it.

Release 1.4 (commit b1a0429, record "Release 1.4: make signoff from a
clean checkout") read SIGNOFF PASS with 29 checks passed, with the shift
constraints holding `scan_en`, so no path from it was timed.

Release 1.3 (commit 3d8fb77, record "Release 1.3: make signoff from a
clean checkout") read SIGNOFF FAIL with 27 passed: hold -1.6 ps at FF and
two stale pending rows.

Release 1.2 (commit 95d49df, record "Release 1.2: make signoff from a
clean checkout") read SIGNOFF FAIL with 27 passed: port skew 77.7 ps, clock
slew 73.4 ps, hold -1.2 ps at FF.

Release 1.1 (commit 1a6220b, record "Release 1.1: make signoff from a
clean checkout") read SIGNOFF FAIL with 25 passed: port skew 58.9 ps at SS
and three slew pins.

Release 1.0 (commit 8b8a281, record "Release 1.0: make signoff from a clean
checkout") read SIGNOFF FAIL with 25 passed: hold -2.5 ps at FF, port skew
64.4 ps, one capacitance pin.

RTL freeze: the RTL of commit da99318, unchanged since, is frozen from the
commit that adds this paragraph on. From here an RTL change needs a reason
from a report, a review or a failing test. The first full pass's reports
give two: the histogram banks' 32-bit count increment, which synthesis
builds as a ripple of 15 OR3 cells after the SRAM read (-74.6 ps), and the
command queue's head gate, whose enable comes from the dispatch decision
and is checked at the gate's early clock (-68.2 ps). Both changes are in
commit fc0d724 (a five-level AND prefix for the increment, and the head
register loaded through an enable on the free clock). Bench and mutants pass
on it, and its synthesis gives 102,806 cells (112,067 with ABC's area
script). The first full pass is of the RTL of da99318; the second and third
passes are of fc0d724. The reset changes of release 1.5 (commit 8f7a14d)
have their reason in two failing bench checks, which fail on the RTL of
fc0d724 (record "Release 1.5").

## Targets and results

The figures below are those of release 1.4, on the RTL and constraints before
release 1.5's change; release 1.5's sign-off figures (commit 36f8f48) are in the status above,
in `runs/signoff.csv` and in record "Release 1.5". Every figure in the table comes from the release 1.4 run (commit b1a0429,
`make signoff` on a clean checkout, record "Release 1.4"): the flow's
stage logs for placement, tree and global routing, the `signoff run` of
that command for the routed rows, bench, coverage and mutants, and the project's own
scripts that it ran. Figures of the earlier passes are in their records.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Dispatch rate, sustained | at least 100 per 100 cycles | 100 | `signoff run` bench, `+test=workload` |
| Drive completion rate, sustained | at least 100 per 100 cycles | 100 | `signoff run` bench, `+test=workload` |
| Command accepted to first dispatch | at most 8 cycles | 6 in every case (idle, workload, back-pressure, after a weight change, after each reset), on the RTL and on the routed netlist. A command accepted during a weight write waits for the write to end | bench, every run; `make latency`, `make latency-netlist` |
| Completion accepted to estimate used | at most 8 cycles | 7 in every case, on the same two | bench `+test=latency`, `+test=review`; `make latency`, `make latency-netlist` |
| Feedthrough latency | exactly 1 cycle | 1 | `signoff run` bench, every run that moves words |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 90% | `signoff run` mutants |
| Coverage (lines / branches) | 90% / 90% | 100% / 100% | `signoff run` coverage |
| Cells | 102,000 planned (the requirements estimate about 51,000) | 112,052 at synthesis (ABC's area script), 122,620 placed after the tree and repairs; about twice the estimate, as the specification's section Outline explains | `signoff run` |
| Core utilisation at floorplan | 52% | 52.0% (synthesised cells and macros), 56.2% placed with taps | `scripts/check_floorplan.tcl` |
| Outline | 8:1 | 540 x 67.5 um die (36,450 um2) | `scripts/check_floorplan.tcl`, `signoff run` goals |
| Setup WNS at SS after placement | -59 ps or better | +40.4 ps (placement estimate) | `make place` |
| Setup WNS at SS after the clock tree | no violation | +5.7 ps, TNS 0 (placement estimate) | `make cts` |
| Hold WNS after the clock tree | no violation | -17.2 ps after 1,410 hold buffers and legalisation (missed; the global route's repair takes it to +15.0 ps, with 12 ps more on 1,207 registers reached from another clock branch) | `make cts` |
| Register clock skew | port registers within 5% of the period (58.8 ps) of the mean | sign-off port skew 43.1 ps at SS, 40.4 ps at TT, 37.4 ps at FF, no port register over; registers 119.5 ps at SS; clock slew 44.5 ps at TT against 60 | `signoff run`, `make clock-report` |
| Global routing overflow | none | 0 (1,136,276 um, before the repairs) | `make grt` |
| Detailed routing | no violation | 0 after 7 rounds (37,281 / 3,273 / 2,078 / 39 / 5 / 5 / 0), 1 h 33 min 5 s on 14 threads with nothing beside it, 41.0 GB | `make route` |
| Timing at SS and FF, routed, both modes | no violation | setup +21.6 ps at SS, +204.3 ps at TT, +278.9 ps at FF; hold +21.9 ps at SS, +16.4 ps at TT, +7.9 ps at FF | `signoff run` |
| Static IR drop | at most 3% | 1.13% (7.9 mV on VDD; VSS 0.99%), 40.1 mW | `signoff run` |
| SLVT share | at most 35% of cells | 7.8% of logic cells (9,480 of 122,065) | `make slvt-share` |
| DRC, LVS, antennas | clean | deck DRC no marker, LVS clean (metal traced to the cells' pins; the kit has no LVS deck), antennas 0 in the flow (the kit has no rules for sign-off); no pin over its capacitance limit (worst 20.03 fF at FF against 23.04) or its slew limit (worst 291.0 ps at SS and 257.5 ps at FF, against 320) | `signoff run` |

Known weaknesses: four surviving mutants in all logic and two in control
logic change nothing that the interface specification bounds at the ports
(the mutant run's notes list them; one of the two in control logic only
makes a weight write finish earlier, which the specification does not
bound); the tree's skew (120.0 ps at SS); the SRAM Liberty has a typical
view only, so SRAM figures are estimates; port gates are balanced on a
global route inside the tree step, where a gate moved onto a leaf net can
come out later than its estimate (trial S of record "Release 1.3": by
about 45 ps), and a move that the next route shows to be worse is not
taken back; the gate balance takes no bound on the gates it moves onto one
tree net (with the spare cells' placement it put 29 pins on one net, and
14 clock pins went over the slew limit); the project's clock report counts 1,158
port registers where sign-off counts 1,172; the routed-database ECO's only
hold move takes SLVT cells on a failing path back to LVT, so hold rests on
the global route's margins; the ECO's view reads the constraints before
its extraction, so its port budgets count from another register than
sign-off's (6.3 ps later at FF in release 1.5, which hid 8 hold misses);
the ECO's sessions crashed twice at 14 threads in the timer's threaded
arrival search (release 1.5), and the 12 ps branch margin comes from the
losses of one routed run (release 1.3); sign-off's constrained check is
open on the false copies of the `scan_en` budget (a tool row), so its
crossing bounds in shift mode rest on that row's reason, and
`make scan-enable-timing` only checks that every SE pin has a setup and a
hold path from its own clock's copy (sign-off's slack items judge the
slack); the tree step of release 1.5 put in 4,735 hold buffers where
release 1.4's put in 1,410, though their area grew only from +2.2% to
+2.5% (release 1.4's repair chose cells of about three times the area);
over a third of them serve SRAM inputs, whose clock comes one gate after
the registers', and three command-path gates clock 438 registers 75 to 100
ps after the mean (record "Release 1.5"); the global route's first
hold repair in release 1.5's second run took 1 h 40 min for one pass over
2,916 endpoints, about 2 s each, where one-thread sessions on the stage's
database repaired 0.15 to 0.2 s an endpoint; why is not known, and it
decides whether a release run fits a session; the spare cells wait on branches
`spare-cells` and `spare-trial`, at the cost of 4,231 hold buffers at the
tree step; sizing, buffering and clock-pin moves inside the detailed
route's own session, on its extracted wires, have not been tried; the
selection-loop region, tried once, overflowed global routing at its west
edge; synthesis merged the in-flight pairs' read-row registers with
`u_completion.stage1_tag`, so the read row has no register beside the
banks as the specification plans (the bus plan notes it).

## Building

The tools are the installed OpenROAD flow scripts (`$FLOW_HOME`), Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and the machine's `signoff`
command, which is the project's sign-off and is needed for `make bench` and
`make ci`. The ASAP7 platform is read in place.

| Command | What it does |
|---|---|
| `make ci` | The CI test: coverage and mutants through `signoff` beside the flow, the four-state reset run, the ECO's footprint check on the kit's cells, the flow through placement with its constraint and floorplan checks, `signoff --early` on the placed database, then the bench, placement and goals (the outline among them) on it. 17 min 31 s on a clean clone of commit 886ff9c (record "CI time") |
| `make bench` | `signoff run signoff/mikkeli_fde.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages into `build/flow/mikkeli_fde/`, a database after each |
| `make eco` | Timing ECO on the routed database (`flow/eco.tcl`): threshold-voltage swaps only (LVT and SLVT versions of a cell share size and pin shapes), timed on the extracted wires; setup by `repair_timing` with the swap move alone, hold by taking SLVT cells on failing hold paths back to LVT where setup allows, slew by taking the drivers of pins over the limit to SLVT where hold allows (after release 1.1; record "Release 1.1"), and a session of its own extracts and times the result (`flow/eco_extract.tcl`). No net is routed again: the swaps are made on the routed database in a session of its own (`flow/eco_apply.tcl`), a change of footprint stops the stage (`make eco-footprint-check` tests that check), and every wire must compare equal to the routed database's (`flow/eco_wires_check.tcl`; `make eco-wires-check-bad` must fail). `make finish ECO=0` finishes without it |
| `make eco-route-trial` | Trial outside the flow (record "Rerouting ECO on the routed database"): on a copy of the routed database in `build/flow/eco_route_trial`, moves port registers' clock pins toward the registers' mean (`flow/eco_clock.tcl`), repairs slew, capacitance, setup and hold on the wires extracted in a session of their own (`flow/eco_extract.tcl`), routes the changed nets in incremental global and detailed routing (`flow/eco_route.tcl`), extracts again, and checks every other wire and cell against the routed database (`flow/eco_wires_check.tcl` with the list of the ECO's nets) |
| `make views` | Abstract LEF and a Liberty view for each corner, each corner in a session of its own (ORFS do-generate_abstract) on the final constraints less `set_driving_cell`, so that the clock port's driver is not counted into every arc |
| `make signoff` | Rebuilds the block to GDS and views, runs the whole `signoff` (with `--record`, into `runs/signoff.csv`) and the project's own scripts, the latency runs among them; 3 h 21 min 17 s with `THREADS=14 SIGNOFF_CORES=12` for release 1.4 on an otherwise idle machine; release 1.5's second run took 3 h 20 min from its start to the start of detailed routing, 2 h 20 min of it in the global route, and detailed routing, resumed from its global-route database, took 3 h 29 min 44 s; its ECO crashed twice at 14 threads (signal 11 in the timer) and ran at 1 thread (3 h 22 min 9 s for release 1.3 with a trial at 4 threads beside it, 3 h 35 min 24 s for release 1.2 with trials beside it, 2 h 51 min 33 s for release 1.1 on an otherwise idle machine), outside CI |
| `make handoff` | Hand-off views in `build/handoff/` from the finished database and `make views`: the GDS with filler and decap cells (the kit has no metal fill rules), the abstract LEF, Liberty at SS, TT and FF (each in a session of its own), the netlist with and without supply pins, the SPEF (the kit has one set of extraction rules, so one SPEF serves every corner, as in sign-off), the constraints of each mode as the project reads them and written whole by OpenSTA. `scripts/handoff_check.sh` checks each view by its size and its first and last lines; `make handoff-check-bad` must fail. In the clean clone of release 1.3, after its `make signoff`, `make handoff` wrote and passed all 13 views in 4 min 22 s (record "Release 1.3"; release 1.2: 4 min 34 s); at release 1.0's commit it had stopped before the typical view, for a Makefile bug fixed in commit c74f953 |
| `make scan-shift`, `make scan-enable-timing`, `make clock-report`, `make slvt-share`, `make bus-plan-slack`, `make bus-layers` | The project's own scripts: shift through every scan chain, a setup and a hold check from `scan_en` at every scan flop's SE pin under the shift constraints, clock insertion and skew, SLVT share, bus plan slack per segment, routed length per layer of each bus segment; each has a `-bad` target that must fail |
| `make four-state` | Icarus run in which no control output may be unknown after reset |
| `make latency`, `make latency-netlist` | The two 8-cycle bounds at the ports, case by case (`+test=bounds`), on the RTL and on a netlist (`LATENCY_NETLIST`, the routed `6_final.v` by default); `make latency-bad` adds register stages and must fail (record "Latency bounds at the ports") |

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make ci`.
