Release 1.6: scan chain ends at the mean, input-port hold margin
===============================================================

Release 1.6 lays out the RTL and constraints of release 1.5 again, with
flow changes for the two sign-off misses of release 1.5 (record "Release
1.5"): port skew on five scan-chain ends behind late ingress clock gates,
and hold at FF on eight input-port paths.

The changes
-----------

Commit a82d8f5:

- Scan chains (``flow/scan_stitch.tcl``). Once the tree stands, each chain
  starts and ends on the flop of its first and last piece whose clock
  arrives nearest the mean. ``scan_in`` and ``scan_out`` carry budgets in
  the functional mode, so these flops are port registers. Each leg's own
  order, from the latest leaf to the earliest, had started the chains on
  their first piece's latest leaf.
- Port-register moves at the tree step (``flow/eco_clock.tcl``). The
  registers on paths from ``scan_in`` and to ``scan_out`` count among the
  port registers, as in sign-off. So the clock gates above them are moved
  toward the mean too.
- Clock report (``scripts/clock_report.tcl``). It counts the scan ports'
  registers, as sign-off does.
- Hold margin at the global route (``flow/grt_branch.tcl``). Paths from
  every input port take the 12 ps branch margin, not only those from
  ``scan_en``.
- ECO (``flow/eco.tcl``, ``flow/eco_extract.tcl``). The constraints are
  read again once the extracted wires are in, so that the port budgets
  count from the register nearest the routed mean. The ECO's sessions run
  at one thread (``ECO_THREADS``).
- Global route's repairs (``flow/grt_post.tcl``). They run with 3
  rip-up-and-reroute rounds in their incremental routes
  (``GRT_REPAIR_CONGESTION_ITERATIONS``). Each incremental route after them
  reports its overflow.

The run
-------

``make signoff THREADS=14 SIGNOFF_CORES=12`` on commit a82d8f5, from an
empty ``build/`` (a new machine), nothing else beside it but one-thread
sessions and a one-thread trial of the global route (below). Figures from
the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis and floorplan
     - 3 min 14 s and about 1 min
     -
   * - Placement
     - 14 min 54 s global, 4 min 12 s resize, 1 min 45 s detailed
     - setup +50.78 ps (placement estimate)
   * - Tree (flow/cts_post.tcl)
     - 28 min 47 s
     - setup +8.12 ps, hold +4.67 ps after 4,526 hold buffers. The scan
       chains began and ended -18 to -1 ps from the mean at stitch time.
       Counted with the scan ports, the ingress check and cbus gates
       (+84.8 to +88.3 ps) were moved to -13.7 to +5.0 ps. The port
       registers of ``clk`` (1,186) lay from -32.1 to +43.9 ps on the
       step's global route.
   * - Global route and its repair
     - 1 h 14 min 33 s (release 1.5: 2 h 20 min)
     - no overflow after any incremental route, so the 3 repair rounds
       changed nothing that the log shows. First hold repair: 2,846
       endpoints, one pass at about 0.65 s each, 1,850 buffers, to
       +15.01 ps. Setup +39.05 ps, hold +15.01 ps with the branch margin
       on 1,460 clock pins.
   * - Detailed routing
     - 3 h 54 min 22 s, 39.0 GB peak
     - 37,298 violations after round 0, 0 at the end
   * - ECO (one thread)
     -
     - setup +9.58 ps, hold +2.71 ps in its own view, no swap; the wire
       check passed on 120,461 signal wires

Judged at the global route (one-thread sessions on a copy of
``5_1_grt.odb``, global-route parasitics, functional constraints read
again after them):

- Clock report, port registers of ``clk`` (1,186 with the scan ports):
  -28.2 to +28.0 ps at WC, -14.0 to +27.5 ps at BC, against 58.8 ps.
- Hold at BC alone: worst +8.54 ps (``ft_in_data[151]`` to
  ``u_feedthrough.skid_data[151]``). Input ports: ``drv_cpl_data`` +12.24,
  ``drv_cong_level`` +14.16, ``cmd_*`` +9.70 ps. No endpoint under 5 ps.
- The reference register that this reading picks at BC
  (``u_completion.u_masks.groups[12].entries[14].entry[2]``) has its clock
  at 250.81 / 285.74 ps (early / late). The flow's constraints count from
  ``u_dispatch.u_weights.answer_read``, picked at the tree step, whose clock
  is at 269.30 / 307.34 ps: 18.5 ps later. That is why commit 212e208 reads
  the constraints again at the global route.

The trial of commit 212e208's global route, run at one thread from a copy of
this run's ``4_cts.odb``, stopped with signal 11 after 2 h 0 min 32 s.
That change has not yet been through a run.

Sign-off
--------

``signoff run -j 12 --record`` was still running when this record was
written. The groups that had ended:

- passed: lock, size, structure, placement, design, grid, bench, equiv,
  crossings, coverage, macros, lvs, electrical, parasitics, corners, power,
  gatesim;
- not applicable: frozen, rebuilt, antenna.
- slack: 42 of 43 items passed, every setup and hold item of both modes
  and every corner among them. The one failure was the stale pending row
  ``mikkeli_fde:slack:hold/*`` ("nothing fails under the pending row:
  remove the row"), which has been removed.

clocks, sdc, constrained, drc and the rest had not ended, so there is no
verdict for this run. ``runs/signoff.csv`` is still release 1.5's.

Not run
-------

- The end of ``signoff run``, and the project's own scripts after it.
- ``make handoff``.
- A run of commit 212e208's global route to its end.

Lines of the run's output::

    Hold with the branch margin on 1460 clock pins:
    worst slack min 15.01
    worst slack min 15.01
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 51:51:35, elapsed time = 03:54:22, memory = 32743.56 (MB), peak = 39013.60 (MB)
    ECO applied: 0 threshold-voltage swaps
    PASS  lvs          7 of 7 items passed, 793 s
    FAIL  slack        42 of 43 items passed, 859 s
            fail pending/hold/*: nothing fails under the pending row mikkeli_fde:slack:hold/*: remove the row
    PASS  gatesim      22 of 22 items passed, 1906 s

No routed picture was made: the session ended while sign-off ran, so the picture is of the global-route database.
