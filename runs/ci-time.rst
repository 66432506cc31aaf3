CI time
=======

The requirements aim at about 20 minutes for CI. ``.ci/run`` runs
``make ci`` on a clean clone with an empty HOME.

Where the time went
-------------------

The CI run of commit 7a96e2b took 1,726 s, every step in turn. The times
below are read from that run's file times and stage logs:

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
     - Detail
   * - Function run: lock, design, bench, coverage, mutants, goals (-j 8)
     - 451
     - bench build 56, runs 17; mutants: netlist 37, mutant bench build 81,
       about 100 runs 226, survivors' analysis about 78
   * - four-state, ECO footprint check
     - 8
     -
   * - Synthesis
     - 205
     - Yosys 140
   * - Floorplan
     - 147
     - 56 in OpenROAD
   * - Placement with CI's settings (8 threads)
     - 581
     - global placement 82, resize 253 (repair_design 217, 5,550 buffers),
       detailed placement 163 (flow/place.tcl 76)
   * - check-constraints (both modes)
     - 23
     -
   * - check-floorplan and the bad database
     - 207
     - the supply connectivity checks take about 84 s of each
       check_floorplan run
   * - signoff --early
     - 103
     -

What changed
------------

Coverage and mutants need only the sources, so they now run beside the
flow (``ci-sources``), and the bench, placement and goals are judged on the
placed database after it (``function-placed``, which also measures the
outline). The flow and the checks on its database stay in order, because
the flow's makefile is not safe in parallel: run under ``-j``, its
floorplan stage looked for a file that no rule names and stopped. No check
was dropped.

The CI run of commit 00065ef, on a clean clone with an empty HOME, passed
in 21 min 43 s (1,303 s) while the fourth pass's detailed routing used 14 of
the machine's 15 cores beside it. Its function runs passed (coverage 90 s,
mutants 412 s, then bench, placement and goals), as did four-state, the
ECO footprint check, the constraint and floorplan checks, the bad
floorplan and ``signoff --early``.

The CI run of commit 886ff9c (the release's pending rows), on a clean clone
with an empty HOME, passed in 17 min 31 s (1,051 s), beside the release
run's hand-off views and a ``signoff run --only`` of its own. Its function
runs passed (coverage 67 s, mutants 333 s, then bench, placement and
goals), as did four-state, the ECO footprint check, the constraint and
floorplan checks, the bad floorplan and ``signoff --early``. That is under
the requirements' 20 minutes.

A second run on a clean clone of 479e79c (the release record and README)
passed in 18 min 46 s (1,126 s), beside the ``signoff run --only`` above.

A run on a clean clone of 17f916b (release 1.1's records), with an empty
HOME, passed in 16 min 58 s (1,018 s), beside a timing run of an ECO trial
and a ``signoff run --only slack,electrical`` of 8 cores. It ended with
``exit 0`` after the goals run's ``SIGNOFF PARTIAL ... 4 passed``.

A run on a clean clone of 45c2399 (release 1.2's flow with the tree step's
global-route port move), with an empty HOME, passed in 18 min 25 s (1,105
s), beside the release run's last sign-off groups, its own scripts and two
trials at 4 threads. It ended with ``EXIT 0`` after ``SIGNOFF PARTIAL ...
4 passed``. Its placement runs the out-and-back scan stitch and the sized
``scan_mode`` tree of release 1.2.

A run on a clean clone of 5803cf9 (release 1.2's records), with an empty
HOME, passed in 18 min 45 s, beside the release's
partial sign-off run. It ended with ``EXIT 0``.

A run on a clean clone of 129c4af (release 1.3's records, after the
release's flow commit 3d8fb77), with an empty HOME, passed in 17 min 26 s
(1,046 s), beside the release clone's hand-off views and a ``signoff run
--only slack,clocks`` of 6 cores. It ended with ``EXIT 0`` after the goals
run's ``SIGNOFF PARTIAL ... 4 passed``.

A run on a clean clone of 5ad55f7 (release 1.4's records, after the
release's flow commit b1a0429), with an empty HOME, passed in 22 min 28 s
(1,348 s), beside the release clone's hand-off views for its first five
minutes. It exited with status 0 after the goals run's ``SIGNOFF PARTIAL
... 4 passed``.

A run on a clean clone of c80931a (release 1.5's RTL, constraints and
pending rows), with an empty HOME and ``nice -n 10``, passed in 43 min 32 s
(2,612 s), beside release 1.5's run at 14 threads from its placement to its
global route. It exited with status 0 after the goals run's ``SIGNOFF
PARTIAL ... 4 passed``, with ``early`` showing ``constrained`` open on the
``crossings/shift`` row. A run on a clean clone of a8a93c5, before the
pending rows, failed in ``early`` on that item (42 min 34 s, exit 2).
