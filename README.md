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

![Release 1.7, final routed layout with fill](runs/routed-release-1.7.png)

The specification is in `doc/`: `specification.rst` (the plan with its
floorplan, budgets and clocking), `interface.rst` (ports, registers and the
rules that the testbench checks), `units.rst` (unit boundaries),
`design_review.rst` (the review findings and the runs that cover them),
`bus_plan.rst` (each long bus with its stations, routed layers and slack per
segment) and `integration.rst` (notes for the chip team: pins, clocks and
resets, port budgets, power grid, abstract, scan, hand-off views and open
items).

## Status

Release 1.7 (commit 179653d, record "Release 1.7: make signoff from an
empty build") is the layout of the current RTL and constraints (those of
commit c80931a). `make signoff THREADS=14 SIGNOFF_CORES=12` built it from an
empty `build/` through synthesis, placement, the tree, global and detailed
routing, the ECO, the GDS and the views. Its `signoff run` failed only on
the port-skew row in `signoff/pending`, since nothing failed under it any
more. The row was removed, and a second `signoff run -j 12 --record` on the
same build then read SIGNOFF OPEN, with 28 checks passed. The one
open item is the tool row for the constrained check's crossing bound on
`scan_en` (below).

What this layout carries:

- **Core reset at the ports.** The six ready and valid outputs clear at the
  first `clk` edge after `rst_n` falls, so no port takes a transfer into
  logic that the staged reset clears at the third edge.
- **Control port during a core reset.** The control port holds `reg_ack`
  low while its copy of the core reset is asserted. A request that was not
  acknowledged is carried out after the reset.
- **Timed scan enable.** In shift mode `scan_en` is free, with its budget
  against each shift clock, so its tree to all 16,197 SE pins has setup and
  hold checks.
  - Sign-off's constrained check also asks a crossing bound on the copy of
    each budget that reaches the other clock's flops. Those copies are false
    paths, and no bound within the 1.176 ns limit can hold them.
  - That item stays open in `signoff/pending` as a tool row.
    `make scan-enable-timing` stands in for it, and passed on this layout.

Releases, each laid out and judged by `make signoff` (record "Release N"
for each):

| Release | Commit | Verdict | What failed |
|---|---|---|---|
| 1.7 | 179653d | SIGNOFF OPEN (28 passed) | nothing but the tool row (first run: the stale port-skew row) |
| 1.6 | a82d8f5 | none: its `signoff run` was stopped before it ended | slack passed, clocks had not ended |
| 1.5 | 36f8f48 | SIGNOFF FAIL | hold at FF (-5.68 ps, 8 input-port paths), port skew 77.7 ps |
| 1.4 | b1a0429 | SIGNOFF PASS | nothing, but it predates the reset mends, and `scan_en` was held in both modes |
| 1.0 to 1.3 | 8b8a281, 1a6220b, 95d49df, 3d8fb77 | SIGNOFF FAIL | hold, port skew, clock slew or slew pins |

The RTL has been frozen since commit da99318. An RTL change needs a reason
from a report, a review or a failing test. Two such changes were made:

- **Commit fc0d724, for two paths that failed timing.** The histogram's
  count increment became a prefix AND. The command queue's head register
  became loaded through an enable on the free clock.
- **Commit 8f7a14d, the reset mends.** Two bench checks fail on the RTL of
  fc0d724 and pass now.

## Targets and results

Every figure below comes from release 1.7 (commit 179653d), in two places:

- the stage logs of its `make signoff`, for placement, the tree and
  routing;
- the sign-off run of the same build, for the routed rows, the bench,
  coverage and mutants, with the project's own scripts from that command.

The same figures are in `runs/signoff.csv` and in the record "Release 1.7".

| Target | Goal | Measured | Run |
|---|---|---|---|
| Dispatch rate, sustained | at least 100 per 100 cycles | 100 | `signoff run` bench, `+test=workload` |
| Drive completion rate, sustained | at least 100 per 100 cycles | 100 | `signoff run` bench, `+test=workload` |
| Command accepted to first dispatch | at most 8 cycles | 6 in every case (idle, workload, back-pressure, after a weight change, after each reset), on the RTL and on the routed netlist. A command accepted during a weight write waits for the write to end | bench, every run; `make latency`, `make latency-netlist` |
| Completion accepted to estimate used | at most 8 cycles | 7 in every case, on the same two | bench `+test=latency`, `+test=review`; `make latency`, `make latency-netlist` |
| Feedthrough latency | exactly 1 cycle | 1 | `signoff run` bench, every run that moves words |
| Mutants caught (all / control) | 85% / 70% | 86.7% / 90% | `signoff run` mutants |
| Coverage (lines / branches) | 90% / 90% | 99.8% / 99.7% | `signoff run` coverage |
| Cells | 102,000 planned (the requirements estimate about 51,000) | 111,416 at synthesis (ABC's area script), 122,674 placed; about twice the estimate, for the reason in the specification's section Outline | `signoff run` |
| Core utilisation at floorplan | 52% | 51.8% (synthesised cells and macros), 56.1% placed with taps; 60.0% routed (sign-off's figure) | `scripts/check_floorplan.tcl`, `signoff run` |
| Outline | 8:1 | 540 x 67.5 um die (36,450 um2) | `scripts/check_floorplan.tcl`, `signoff run` goals |
| Setup WNS at SS after placement | -59 ps or better | +50.8 ps (placement estimate) | `make place` |
| Setup WNS at SS after the clock tree | no violation | +8.1 ps (placement estimate) | `make cts` |
| Hold WNS after the clock tree | no violation | +4.7 ps after 4,526 hold buffers (placement estimate); +15.0 ps after the global route's repair, with 12 ps more on 1,612 registers that a path from another clock branch or an input port reaches | `make cts`, `make grt` |
| Register clock skew | port registers within 5% of the period (58.8 ps) of the mean | sign-off port skew 32.2 ps at SS, 23.0 ps at TT, 23.7 ps at FF, no port register over; all registers 146.0 ps (sign-off's clock skew); clock slew 55.5 ps at TT against 60 | `signoff run`, `make clock-report` |
| Global routing overflow | none | 0 (1,094,995 um before the repairs) | `make grt` |
| Detailed routing | no violation | 0 after 7 rounds (37,345 / 3,350 / 2,016 / 30 / 1 / 1 / 0), 1 h 18 min 18 s on 14 threads, 39.5 GB | `make route` |
| Timing, routed, both modes | no violation | setup +16.4 ps at SS, +233.4 ps at TT, +292.4 ps at FF; hold +7.2 ps at SS, +10.3 ps at TT, +6.4 ps at FF | `signoff run` |
| Static IR drop | at most 3% | 1.16% (8.1 mV on VDD; VSS 1.11%), 40.2 mW | `signoff run` |
| SLVT share | at most 35% of cells | 8.2% of logic cells (10,072 of 122,116) | `make slvt-share` |
| DRC, LVS, antennas | clean | deck DRC no marker in its judged rules (it ran on 76 of the die's 378 windows, as sign-off draws them; 53,448 markers in 17 rules that stock blocks break too are not judged), LVS clean (metal traced to the cells' pins; the kit has no LVS deck), antennas 0 in the flow (the kit has no rules for sign-off); no pin over its capacitance limit (worst 18.83 fF at FF against 23.04) or its slew limit (worst 253.8 ps at SS, 215.9 ps at FF, against 320) | `signoff run` |

Known weaknesses, as of release 1.7:

- **Surviving mutants.** Four in all logic and two in control logic. None
  of them changes anything that the interface specification bounds at the
  ports; the mutant run's notes list them. One of the two in control logic
  only makes a weight write finish earlier, which the specification does
  not bound.
- **Thin margins.** Hold is thin at every corner (+6.4 ps at FF), as is
  setup at SS (+16.4 ps). The clock slew is 55.5 ps against 60.
- **Register skew and the tree.**
  - Register skew is 146.0 ps (sign-off's clock skew figure).
  - The tree step puts in 4,526 hold buffers (release 1.4: 1,410). In
    release 1.5, over a third of its 4,735 served SRAM inputs, whose clock
    comes one gate after the registers'.
  - Port gates are balanced on a global route inside the tree step. A gate
    moved onto a leaf net can come out later than its estimate, and a move
    that the next route shows to be worse is not taken back.
  - The gate balance takes no bound on the gates it moves onto one tree
    net.
- **SRAM views.** The SRAM Liberty has a typical view only, so SRAM
  figures are estimates.
- **The ECO.**
  - The routed-database ECO's only hold move takes SLVT cells on a failing
    path back to LVT, so hold rests on the global route's margins.
  - The 12 ps branch margin comes from the losses of one routed run
    (release 1.3).
  - The ECO's sessions crashed twice at 14 threads in the timer's threaded
    arrival search (release 1.5), so they run at one thread.
  - Sizing, buffering and clock-pin moves inside the detailed route's own
    session, on its extracted wires, have not been tried.
- **The global route's reference register.** Its repairs count the port
  budgets from the reference register that the tree step picked on
  placement estimates. On release 1.6 that register came 18.5 ps at FF
  after the one that a fresh reading of the global route picks. Reading
  the constraints again there (`GRT_REREAD_SDC = 1`) is untried: its only
  trial crashed.
- **The scan enable's crossing bound.** Sign-off's constrained check is
  open on the false copies of the `scan_en` budget (a tool row), so its
  crossing bounds in shift mode rest on that row's reason.
  `make scan-enable-timing` only checks that every SE pin has a setup and
  a hold path from its own clock's copy; sign-off's slack items judge the
  slack.
- **Run time.** A release run's time depends on the machine.
  - Release 1.7's `make signoff` took 3 h 36 min 51 s from an empty build, its
    own scripts included.
  - Release 1.6 took over 6 h to the start of its `signoff run`, on a
    machine where every stage ran about twice as long.
- **Parked and untried work.**
  - The spare cells wait on branches `spare-cells` and `spare-trial`, at
    the cost of 4,231 hold buffers at the tree step.
  - The selection-loop region, tried once, overflowed global routing at
    its west edge.
- **A merge in synthesis.** Synthesis merged the in-flight pairs' read-row
  registers with `u_completion.stage1_tag`, so the read row has no
  register beside the banks as the specification plans (the bus plan
  notes it).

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
| `make eco-route-trial` | Trial outside the flow (record "Rerouting ECO on the routed database"): on a copy of the routed database in `build/flow/eco_route_trial`, moves port registers' clock pins toward the registers' mean (`flow/eco_clock.tcl`), repairs slew, capacitance, setup and hold on the wires extracted in a session of their own (`flow/eco_extract.tcl`), routes the changed nets in incremental global and detailed routing (`flow/eco_route.tcl`), extracts again, and checks every other wire and cell against the routed database (`flow/eco_wires_check.tcl` with the list of the ECO's nets). Not part of the flow or CI, and not needed by release 1.7; its last run was at commit 760f7f9, on release 1.1's routed database, and `flow/eco_clock.tcl` has changed since (commit a82d8f5) |
| `make views` | Abstract LEF and a Liberty view for each corner, each corner in a session of its own (ORFS do-generate_abstract) on the final constraints less `set_driving_cell`, so that the clock port's driver is not counted into every arc |
| `make signoff` | Rebuilds the block to GDS and views, runs the whole `signoff` (with `--record`, into `runs/signoff.csv`) and the project's own scripts, the latency runs among them, outside CI. Release 1.7: 3 h 36 min 51 s with `THREADS=14 SIGNOFF_CORES=12` from an empty build (record "Release 1.7"); the ECO's sessions run at one thread (`ECO_THREADS`) |
| `make handoff` | Hand-off views in `build/handoff/` from the finished database and `make views`: the GDS with filler and decap cells (the kit has no metal fill rules), the abstract LEF, Liberty at SS, TT and FF (each in a session of its own), the netlist with and without supply pins, the SPEF (the kit has one set of extraction rules, so one SPEF serves every corner, as in sign-off), the constraints of each mode as the project reads them and written whole by OpenSTA. `scripts/handoff_check.sh` checks each view by its size and its first and last lines; `make handoff-check-bad` must fail. For release 1.7, after its `make signoff`, `make handoff THREADS=4` wrote and passed all 13 views in about 6 min (record "Release 1.7") |
| `make scan-shift`, `make scan-enable-timing`, `make clock-report`, `make slvt-share`, `make bus-plan-slack`, `make bus-layers` | The project's own scripts: shift through every scan chain, a setup and a hold check from `scan_en` at every scan flop's SE pin under the shift constraints, clock insertion and skew, SLVT share, bus plan slack per segment, routed length per layer of each bus segment; each has a `-bad` target that must fail |
| `make four-state` | Icarus run in which no control output may be unknown after reset |
| `make latency`, `make latency-netlist` | The two 8-cycle bounds at the ports, case by case (`+test=bounds`), on the RTL and on a netlist (`LATENCY_NETLIST`, the routed `6_final.v` by default); `make latency-bad` adds register stages and must fail (record "Latency bounds at the ports") |

`build/` holds every result and is never committed. CI runs `.ci/run`, which
calls `make ci`.
