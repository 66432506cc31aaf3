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

