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

![Fourth pass, final routed layout with fill](runs/routed-fourth-pass.png)

The specification is in `doc/`: `specification.rst` (the plan with its
floorplan, budgets and clocking), `interface.rst` (ports, registers and the
rules that the testbench checks), `units.rst` (unit boundaries),
`design_review.rst` (the review findings and the runs that cover them),
`bus_plan.rst` (each long bus with its stations, routed layers and slack per
segment) and `integration.rst` (notes for the chip team: pins, clocks and
resets, port budgets, power grid, abstract, scan, hand-off views and open
items).

## Status

Not signed off. The block has been taken from RTL to GDS four times
through the committed flow. The fourth pass (record "Fourth pass: repair
and balance on the global route, scan ports at the edge and split grid
stacks", RTL of fc0d724, flow of a21d96e; detailed routing 1 h 43 min on
14 threads, 41.9 GB) ended its whole sign-off run with every failure but
three covered: detailed routing ended with no violation, LVS is clean,
port-register skew (53.1 ps against 58.8), clock slew, capacitance and the
scan ports pass, and hold went from -31.5 ps to -0.9 ps at FF (one scan
endpoint). Open, each a row of `signoff/pending` with its figure and
cause: setup -89.1 ps at SS in the selection loop (-44.2 ps in the third
pass), where a repair buffer chain takes a drive's score register out to a
load at the west end and back before its neighbour; that one hold endpoint;
and 113 pins over the slew limit, left by the flow's setup and hold repairs
on the global route with no slew repair after them. `make signoff` has not
yet been run as one command from a clean checkout, so there is no release.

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
passes are of fc0d724.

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
full pass's flow (64d4f79) and sign-off run, in its record; rows marked
third pass from the third pass's route, ECO (53d1457) and sign-off run, in
the record "Third pass"; rows marked fourth pass from the fourth pass's flow
(a21d96e), ECO and sign-off run, in the record "Fourth pass". The table is
to be refreshed from one `make signoff` run on a clean checkout, which has
not been made yet.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Dispatch rate, sustained | at least 100 per 100 cycles | 100 | bench `+test=workload` |
| Drive completion rate, sustained | at least 100 per 100 cycles | 100 | bench `+test=workload` |
| Command accepted to first dispatch | at most 8 cycles | 6 in every case, on the RTL and on the third pass's synthesised and routed netlists | bench, every run; `make latency`, `make latency-netlist` |
| Completion accepted to estimate used | at most 8 cycles | 7 in every case, on the same three | bench `+test=latency`, `+test=review`; `make latency`, `make latency-netlist` |
| Feedthrough latency | exactly 1 cycle | 1 | bench, every run that moves words |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 90% (26/30, 18/20) | `signoff --only mutants` |
| Coverage (lines / branches) | 90% / 90% | 100% / 100% | `signoff --only coverage` |
| Cells | 102,000 planned (the requirements estimate about 51,000) | 102,806 at synthesis (second pass), 112,067 with ABC's area script (third pass); about twice the estimate, as the specification's section Outline explains | `make synth` |
| Core utilisation at floorplan | 52% | 51.6% | `make floorplan`, `scripts/check_floorplan.tcl` |
| Outline | 8:1 | 540 x 67.5 um die | `make floorplan` |
| Setup WNS at SS after placement | -59 ps or better | -0.25 ps | `make place` |
| Setup WNS at SS after the clock tree | no violation | -79.5 ps, TNS -5.31 ns (placement estimate, commit 85fa37f flow) | `make cts`, `runs/first-full-pass.rst` |
| Hold WNS after the clock tree | no violation | +11.0 ps, with 4,484 hold buffers | `make cts` |
| Register clock skew | port registers within 5% of the period of the mean | fourth pass 121.5 ps at SS, 106.8 ps at FF; port registers -17.4 to +46.8 ps at SS (sign-off port skew 53.1 ps, pass); clock slew 40.9 ps (sign-off, pass) | `make clock-report`, `signoff run` |
| Global routing overflow | none | third pass 0 (1,130,160 um); fourth pass 0 (1,124,000 um) | `make grt`; pass records |
| Detailed routing | no violation | fourth pass 0 after 7 rounds, 1 h 43 min on 14 threads (third pass 18) | `make route`; fourth pass record |
| Timing at SS and FF, routed, both modes | no violation | fourth pass setup -89.1 ps at SS (72 endpoints, -3.91 ns), +154.2 ps at TT; hold +20.7 ps at SS, +10.2 ps at TT, -0.9 ps at FF (one endpoint) | `signoff run` |
| Static IR drop | at most 3% | fourth pass 1.76% | `signoff run` |
| SLVT share | at most 35% of cells | fourth pass 8.1% of logic cells (after the ECO) | `make slvt-share` |
| DRC, LVS, antennas | clean | fourth pass: deck DRC no marker, LVS clean (metal traced to the cells' pins; the kit has no LVS deck), antennas 0 in the flow (the kit has no rules for sign-off); 113 data pins over the slew limit at SS | `signoff run` |

Known weaknesses: four surviving mutants in all logic and two in control
logic change nothing that the interface specification bounds at the ports
(the mutant run's notes list them; one of the two in control logic only
makes a weight write finish earlier, which the specification does not
bound); the tree's skew (121.5 ps at SS); the SRAM Liberty has a
typical view only, so SRAM figures are estimates; the gate balance after
global routing gained 2 ps at the port registers and cost 60 ps of hold
that a second repair had to take back (record "Fourth pass"); the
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
| `make ci` | The CI test: coverage and mutants through `signoff` beside the flow, the four-state reset run, the ECO's footprint check on the kit's cells, the flow through placement with its constraint and floorplan checks, `signoff --early` on the placed database, then the bench, placement and goals (the outline among them) on it. 21 min 43 s on a clean clone of commit 00065ef (record `runs/ci-time.rst`) |
| `make bench` | `signoff run signoff/mikkeli_fde.toml --only lock,design,bench` |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | Flow stages into `build/flow/mikkeli_fde/`, a database after each |
| `make eco` | Timing ECO on the routed database (`flow/eco.tcl`): threshold-voltage swaps only (LVT and SLVT versions of a cell share size and pin shapes), timed on the extracted wires; setup by `repair_timing` with the swap move alone, hold by taking SLVT cells on failing hold paths back to LVT where setup allows. No net is routed again: the swaps are made on the routed database in a session of its own (`flow/eco_apply.tcl`), a change of footprint stops the stage (`make eco-footprint-check` tests that check), and every wire must compare equal to the routed database's (`flow/eco_wires_check.tcl`; `make eco-wires-check-bad` must fail). `make finish ECO=0` finishes without it |
| `make views` | Abstract LEF and a Liberty view for each corner, each corner in a session of its own (ORFS do-generate_abstract) on the final constraints less `set_driving_cell`, so that the clock port's driver is not counted into every arc |
| `make signoff` | Rebuilds the block to GDS and views, runs the whole `signoff` and our own scripts (about four hours with `THREADS=14`, outside CI; not run yet as one command) |
| `make handoff` | Hand-off views in `build/handoff/` from the finished database and `make views`: the GDS with filler and decap cells (the kit has no metal fill rules), the abstract LEF, Liberty at SS, TT and FF (each in a session of its own), the netlist with and without supply pins, the SPEF (the kit has one set of extraction rules, so one SPEF serves every corner, as in sign-off), the constraints of each mode as the project reads them and written whole by OpenSTA. `scripts/handoff_check.sh` checks each view by its size and its first and last lines; `make handoff-check-bad` must fail |
| `make scan-shift`, `make clock-report`, `make slvt-share`, `make bus-plan-slack`, `make bus-layers` | Our own scripts: shift through every scan chain, clock insertion and skew, SLVT share, bus plan slack per segment, routed length per layer of each bus segment; each has a `-bad` target that must fail |
| `make four-state` | Icarus run in which no control output may be unknown after reset |
| `make latency`, `make latency-netlist` | The two 8-cycle bounds at the ports, case by case (`+test=bounds`), on the RTL and on a netlist (`LATENCY_NETLIST`, the routed `6_final.v` by default); `make latency-bad` adds register stages and must fail (record `runs/latency-bounds.rst`) |

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make ci`.
