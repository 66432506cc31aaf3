Latency bounds at the ports: RTL, third-pass and release netlists
=====================================================================

Both 8-edge bounds of the interface specification (section Latency bounds)
run the length of the strip. A command is accepted at the west end, crosses
the command bus station and is dispatched at the east end. A drive
completion is accepted at the east end and goes through the completion
pipeline and the estimator before the selector sees the drive's new score.
The testbench's ``+test=bounds`` (``tb/latency_tests.svh``) measures both at
the ports in seven cases and prints each case's distribution. It ran on
the RTL, on the synthesized netlist and on the routed netlist of the third
pass. Every measurement came out at 6 edges from command to dispatch and at
7 edges from completion to selection, in every case and on all three
designs.

How the figures are taken
-------------------------

A command is timed only when nothing ahead of it can hold it back. At its
acceptance the model's dispatch queue is empty, fewer than 1,008 tags are in
flight, every replica's drive has at least 4 credits, no weight write is in
its window and no register access has been open within 4 edges. After it,
``drv_dsp_ready`` must stay high until its dispatch. Its figure is the edge
of its first dispatch transfer minus the edge at which ``cmd_valid`` and
``cmd_ready`` were both high. These are the rules under which the bench
already took its dispatch latency figure, and the new test sorts those
figures by case. Commands that miss a rule are counted as accepted but not
timed.

For the completion path drives 4 and 18 serve as probes. Namespace 62 maps
to both (drive 4 as replica 0), namespaces 60 and 61 map to one each, and
both weights are written to 0, so a read of namespace 62 goes to the drive
with the lower estimate term. Reads of namespace 62 are held at their
drives, and each returns its credit 3 edges after its dispatch. The test
waits until the oldest held read of the drive that reads go to would, once
answered, lift that drive's term more than 3 above the other's. It then
streams reads of namespace 62 at every edge until nothing else is ahead of
them, and releases that one answer. The figure is the commit edge of the
first read that goes to the other drive minus the answer's acceptance edge.
The commit edge is the edge before the one at which the testbench first
samples the word on ``drv_dsp_data``, since ``drv_dsp_ready`` stays high.
For every flip the test also finds a read committed to the old drive one
edge before the figure (``last read ... at +6`` in each flip line), so the
figure is exact and not the end of a gap in the probe stream.

Each case ends with two lines, for example::

    LATENCY cmd_to_dispatch case=idle n=250 worst=6 hist=6:250 bound=8 accepted=586
    LATENCY cpl_to_selection case=idle n=9 worst=7 hist=7:9 bound=8

``hist`` lists edges:count. The test fails when a worst figure is over 8 or
a case has fewer than 20 timed commands or 6 flips, and
``scripts/latency_bench.sh`` fails unless the bench passed and every case
printed both lines.

Cases
-----

Weights are at their reset values (16 and 32) for the command traffic and
at 0 for the flips. Each flip round makes three flips. Except after a core
reset, it first primes the probe drives with 24 reads each, at latencies of
19 and 21 edges.

.. list-table::
   :header-rows: 1

   * - Case
     - Commands timed
     - Flips
   * - idle
     - 100 commands one at a time, 30 edges apart, over namespaces 0 to 47,
       one in three a write
     - three rounds, nothing else in flight
   * - workload
     - 70 commands per 100 edges over namespaces 0 to 47, 35% writes,
       drive latencies 4 to 21 edges, a feedthrough word at every edge,
       congestion 0 to 3. This gave 2,753 dispatches and 2,753 completions
       in 3,000 edges
     - three rounds with traffic at 70 per 100 edges on the 43 namespaces
       that avoid the probe drives (latencies 20 to 60) between releases.
       From 0 to 7 other completions are accepted inside each 7-edge
       window
   * - backpressure
     - ``hcpl_ready`` high at 20% of edges with 25 commands per 100 edges
       (420 dispatches and 339 completions in 1,200 edges), then
       ``hcpl_ready`` held low for 300 edges, then 1,500 edges at 20%
     - ``hcpl_ready`` at 10%. Before each release 24 held answers of drive
       11 fill the return path until ``drv_cpl_ready`` falls, so the
       answer waits 3 to 57 edges for its acceptance
   * - weight
     - 40 commands per 100 edges, 30% writes, ten writes of ``OUT_WEIGHT``
       and ``CONG_WEIGHT`` (0 to 40) 100 to 300 edges apart
     - each answer is released while a write of 0 to one of the weights
       holds ``drv_cpl_ready`` low, and is accepted as the reload ends (31
       to 36 edges low)
   * - reset_mgmt
     - 60 commands one at a time, 8 edges apart, from the start of a
       management reset of 10 cycles
     - a 10-cycle management reset just before each release
   * - reset_core
     - core reset of 40 cycles. The write of ``NS_MAP[62]`` is requested
       during the reset and carried out after it, then 40 commands to
       namespace 62 go 8 edges apart
     - both weights written to 0, then two rounds without priming
   * - reset_both
     - both resets at their minimum lengths, the map write after them,
       then as reset_core
     - as reset_core

After a core reset the map's valid bits are clear, so no command can be
dispatched before the map is written again. In reset_core the entry was
written 78 edges after ``rst_n`` rose and the first timed command was
accepted at 86 edges, inside the 128 cycles of the histogram clear. The
first flip answer was accepted at 759 edges, after the two weight writes.
In reset_both the management reset delays the map write, and the same
figures are 163 and 835 edges (``first=`` in the log lines).

Results
-------

Seed 12, all cases, 49,053 edges, 57 flips. The synthesized netlist's log
and the routed netlist's log are each identical to the RTL's, line for line
(every acceptance and commit edge included). Each cell gives the worst
figure and the histogram in edges:count.

.. list-table::
   :header-rows: 1

   * - Case
     - Command to dispatch, RTL
     - Command to dispatch, routed netlist
     - Completion to selection, RTL
     - Completion to selection, routed netlist
   * - idle
     - 6 (6:250 of 586 accepted)
     - 6 (6:250 of 586)
     - 7 (7:9)
     - 7 (7:9)
   * - workload
     - 6 (6:145 of 2,773)
     - 6 (6:145 of 2,773)
     - 7 (7:9)
     - 7 (7:9)
   * - backpressure
     - 6 (6:324 of 1,691)
     - 6 (6:324 of 1,691)
     - 7 (7:9)
     - 7 (7:9)
   * - weight
     - 6 (6:219 of 2,572)
     - 6 (6:219 of 2,572)
     - 7 (7:9)
     - 7 (7:9)
   * - reset_mgmt
     - 6 (6:210 of 1,370)
     - 6 (6:210 of 1,370)
     - 7 (7:9)
     - 7 (7:9)
   * - reset_core
     - 6 (6:42 of 267)
     - 6 (6:42 of 267)
     - 7 (7:6)
     - 7 (7:6)
   * - reset_both
     - 6 (6:42 of 267)
     - 6 (6:42 of 267)
     - 7 (7:6)
     - 7 (7:6)

Two more runs of the RTL and routed-netlist builds changed the bench seed
and the flops' start values (``+verilator+rand+reset``). Their
routed-netlist logs are again identical to the RTL's.

.. list-table::
   :header-rows: 1

   * - Run
     - Start values
     - Command to dispatch
     - Completion to selection
   * - seed 13
     - random (Verilator seed 13)
     - worst 6, all 6, 42 to 328 timed per case
     - worst 7, all 7, 6 or 9 per case
   * - seed 14
     - all ones
     - worst 6, all 6, 42 to 314 timed per case
     - worst 7, all 7, 6 or 9 per case

The RTL build also ran the eleven bench runs of the project's bench list
(``+test=workload`` to ``+test=long``, seeds 1 to 11), and all passed. Every
run that timed commands gave 6 edges, and ``+test=latency`` and
``+test=review`` gave 7 for the estimate.

A bad input
-----------

``tests/cases/latency_stages_added.patch`` adds three register stages to
the command bus ahead of its station and two to the estimate bus into the
dispatch unit. ``make latency-bad`` applies it to a copy of ``rtl/``, runs
the idle case and requires both worst figures at 9::

    LATENCY cmd_to_dispatch case=idle n=113 worst=9 hist=9:113 bound=8 accepted=577
    LATENCY cpl_to_selection case=idle n=9 worst=9 hist=9:9 bound=8
    BENCH FAIL 133 failures
    LATENCY FAIL

Besides the per-command and per-flip failures, the bench's selection check
also found reads of namespace 62 sent to the drive that the model no longer
allowed, since the estimate arrived after its 8-edge window.

Netlists and commands
---------------------

Both netlists are those of the record "Third pass" (RTL of fc0d724, route of
64d4f79, ECO of 53d1457), read in place from ``build/flow/mikkeli_fde``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256
   * - ``1_2_yosys.v``, synthesis
     - d9e81490d8570c88cb461ec9e8b1c35954a96d7fa0b717fca21cb9533ffaf3b3,
       the file of the third pass's sign-off run
   * - ``6_final.v``, written with ``6_final.odb`` by the finish stage on
       the ECO's database
     - 97e5c218784d36a0e6183ed1e133781fb25aa43619b069cf40102ebc80d7c396
       (``6_final.odb`` eb1054340a3b2c2173acfeb4745765d9169ea62c96a46d2cf40ed68a053ff3a1,
       the database of that sign-off run)

The cell models are the functions of the kit's SS Liberty files (AO,
INVBUF, OA, SIMPLE and SEQ, LVT and SLVT), written as Verilog by Yosys, with
our own clock gate model from ``tb/cells`` and the SRAM models from
``rtl/models``. Simulation is zero-delay and two-state in Verilator 5.046.
The testbench holds ``scan_en``, ``scan_mode`` and ``scan_in`` at 0. The
routed netlist built in 362 s on two threads and ran 49,053 edges in 13 s,
so Icarus was not needed.

The runs, each with ``LATENCY_OUT`` set to a scratch folder::

    make latency THREADS=2
    make latency-netlist THREADS=2
    make latency-netlist THREADS=2 LATENCY_NETLIST=build/flow/mikkeli_fde/1_2_yosys.v
    make latency-bad THREADS=2
    $LATENCY_OUT/rtl/obj/bench +test=bounds +seed=13 +case=all +verilator+rand+reset+2 +verilator+seed+13
    $LATENCY_OUT/rtl/obj/bench +test=bounds +seed=14 +case=all +verilator+rand+reset+1 +verilator+seed+14

with the same two commands on ``$LATENCY_OUT/netlist/obj/bench``. One case
runs alone with ``LATENCY_CASE=weight``, for example.

Not covered
-----------

- No timed simulation. The netlists ran without delays, so these runs show
  the cycle counts of the implemented logic and leave the path timing to
  the sign-off timing checks.
- Four-state values. Verilator has two states, so the start values were
  varied instead (zeros, ones, random).
- The SRAMs are simulated by the behavioural models of ``rtl/models``.
- Commands under contention (a busy dispatch queue, a stalled dispatch
  port, a weight write or a map access) are counted but not timed, because
  the specification does not bound them.
- The completion path is measured only through flips between two drives
  with both weights at 0. With other weights the same estimate reaches the
  selector, but a change of choice cannot be put down to the estimate
  alone.
- Three bench seeds (12, 13 and 14). ``+test=bounds`` is not in the
  bench list of ``design.json``, so neither the sign-off bench nor its
  gate-level runs include it, and the ``latency`` targets are not part of
  ``make ci``.

Release 1.0
-----------

The release 1.0 run (commit 8b8a281, ``make signoff`` on a clean checkout,
record "Release 1.0: make signoff from a clean checkout") ran ``make
latency`` on the RTL and ``make latency-netlist`` on its own routed netlist
(``6_final.v`` of that run, seed 12). Every case gave the figures of the
table above, on both: command to dispatch 6 edges (idle 6:250 of 586,
workload 6:145 of 2,773, backpressure 6:324 of 1,691, weight 6:219 of
2,572, reset_mgmt 6:210 of 1,370, reset_core and reset_both 6:42 of 267),
completion to selection 7 edges (7:9, and 7:6 after a core reset). Both
runs ended ``BENCH PASS`` and ``LATENCY PASS``. Lines of the routed
netlist's run::

    LATENCY cmd_to_dispatch case=idle n=250 worst=6 hist=6:250 bound=8 accepted=586
    LATENCY cpl_to_selection case=idle n=9 worst=7 hist=7:9 bound=8
    LATENCY cmd_to_dispatch case=workload n=145 worst=6 hist=6:145 bound=8 accepted=2773
    LATENCY cpl_to_selection case=workload n=9 worst=7 hist=7:9 bound=8
    LATENCY cmd_to_dispatch case=backpressure n=324 worst=6 hist=6:324 bound=8 accepted=1691
    LATENCY cpl_to_selection case=backpressure n=9 worst=7 hist=7:9 bound=8
    LATENCY cmd_to_dispatch case=weight n=219 worst=6 hist=6:219 bound=8 accepted=2572
    LATENCY cpl_to_selection case=weight n=9 worst=7 hist=7:9 bound=8
    LATENCY cmd_to_dispatch case=reset_mgmt n=210 worst=6 hist=6:210 bound=8 accepted=1370
    LATENCY cpl_to_selection case=reset_mgmt n=9 worst=7 hist=7:9 bound=8
    LATENCY cmd_to_dispatch case=reset_core n=42 worst=6 hist=6:42 bound=8 accepted=267 first=86
    LATENCY cpl_to_selection case=reset_core n=6 worst=7 hist=7:6 bound=8 first=759
    LATENCY cmd_to_dispatch case=reset_both n=42 worst=6 hist=6:42 bound=8 accepted=267 first=163
    LATENCY cpl_to_selection case=reset_both n=6 worst=7 hist=7:6 bound=8 first=835
    BENCH PASS
    LATENCY PASS

Release 1.1
-----------

The release 1.1 run (commit 1a6220b, ``make signoff`` on a clean checkout,
record "Release 1.1: make signoff from a clean checkout") ran the same two
targets, on the RTL and on its own routed netlist. Both gave exactly the
figures of release 1.0 above, case by case (the same ``LATENCY`` lines,
the same counts), and both ended ``BENCH PASS`` and ``LATENCY PASS``.

Release 1.2
-----------

The release 1.2 run (commit 95d49df, ``make signoff`` on a clean checkout,
record "Release 1.2: make signoff from a clean checkout") ran the same two
targets, on the RTL and on its own routed netlist. Both gave exactly the
figures of release 1.0 above, case by case (the same ``LATENCY`` lines,
the same counts), and both ended ``BENCH PASS`` and ``LATENCY PASS``.

Release 1.3
-----------

The release 1.3 run (commit 3d8fb77, ``make signoff`` on a clean checkout,
record "Release 1.3: make signoff from a clean checkout") ran the same two
targets, on the RTL and on its own routed netlist. Its ``LATENCY``,
``BENCH PASS`` and ``LATENCY PASS`` lines are the same, line for line, as
those of the release 1.2 run (compared with ``diff`` on the two runs'
logs).

Release 1.4
-----------

The release 1.4 run (commit b1a0429, ``make signoff`` on a clean checkout,
record "Release 1.4: make signoff from a clean checkout") ran the same two
targets, on the RTL and on its own routed netlist. Its 32 ``LATENCY``,
``BENCH PASS`` and ``LATENCY PASS`` lines are the same, line for line, as
those of the release 1.3 run (compared with ``diff`` on the two runs'
logs).
