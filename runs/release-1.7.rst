Release 1.7: make signoff from an empty build
==============================================

Release 1.7 lays out the RTL and constraints of commit c80931a (the core
reset mends at the ports and the timed scan enable of record "Release 1.5:
core reset at the ports, scan enable timed") with the flow of commit
179653d. That flow is the one that release 1.6 carried through detailed
routing (commit a82d8f5, record "Release 1.6"): the re-read of the
constraints at the global route that commit 212e208 added is behind
``GRT_REREAD_SDC``, which is off, because its only trial stopped with
signal 11 and release 1.6's routed slack met every hold item without it.
Nothing else in the flow differs from release 1.6's.

The run
-------

``make signoff THREADS=14 SIGNOFF_CORES=12`` on commit 179653d, from an
empty ``build/`` (a link to an empty folder under /var/cache), with the
lock beside the checkout and ``signoff/pending`` as committed. Beside it
ran only ``signoff run --early`` at one core on the placed database and a
one-thread clock report on a copy of the global-route database (below).
It began at 23:24:02.

Stage times from the flow's logs (14 threads; the ECO's sessions at one):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 1 min 57 s and 17 s
     - 111,416 cells at synthesis (sign-off's count)
   * - Placement
     - 8 min 25 s global, 50 s resize, 2 min 0 s detailed
     - setup +50.78 ps (placement estimate), as in release 1.6
   * - Tree (flow/cts_post.tcl)
     - 14 min 3 s
     - setup +8.12 ps, hold +4.67 ps after 4,526 hold buffers, as in
       release 1.6
   * - Global route and its repair
     - 36 min 22 s (release 1.6: 1 h 14 min 33 s)
     - no overflow, 1,094,995 um before the repairs; before repair setup
       +28.06 ps, hold -26.68 ps; hold repairs of 3,133, 114 and 25
       endpoints (328, 96 and 15 hold buffers), 1,612 registers with the
       branch margin; after repair setup +33.43 ps, hold +15.00 ps
   * - Detailed routing
     - 1 h 22 min 21 s (router 1 h 18 min 18 s), 39.5 GB peak
     - 37,345 / 3,350 / 2,016 / 30 / 1 / 1 / 0 violations by round
   * - ECO (one thread), 01:56 to 02:02, and its extraction after
     - about 6 min, and about 6 min
     - setup +16.36 ps, hold +6.42 ps in its own view, no swap; the wire
       check passed on 120,540 signal wires
   * - Fill, final report, GDS, views
     - about 13 min (final report 4 min 8 s, each view about 1 min)
     -
   * - ``signoff run -j 12 --record``
     - 02:15:05 to about 02:45:50, clocks and constrained the longest groups
       (1,598 s)
     - SIGNOFF FAIL, 27 passed; failed: clocks, on the stale port-skew row
       alone; open: constrained, on its tool row

The global route's first hold repair put in 328 buffers for 3,133
endpoints, where release 1.6's put in 1,850 for 2,846, from a tree step
whose figures were the same. Why the two runs parted at the global route
was not looked into; the logs of release 1.6 were on a machine that is
gone.

On a copy of the global-route database, the clock report
(``scripts/clock_report.tcl`` at WC, global-route parasitics, one thread,
beside the detailed route) read the port registers of ``clk`` (1,186)
from -34.8 to +30.5 ps of the mean, against 58.8 ps (release 1.6: -28.2
to +28.0 ps).

Sign-off
--------

The first ``signoff run`` (inside ``make signoff``) read SIGNOFF FAIL with
27 checks passed. Its one failure was the pending row for port skew, which
release 1.5 had missed and this layout met: sign-off asks that a row under
which nothing fails be removed. The row was removed from
``signoff/pending``, and ``signoff run signoff/mikkeli_fde.toml -j 12
--record`` ran again on the same build (02:46:04 to about 03:14), beside
the project's own scripts of ``make signoff`` and then ``make handoff``.
It read::

    PASS  slack        42 of 42 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  clocks       16 of 16 items passed, 1642 s
    OPEN  constrained  18 of 19 items passed, 1642 s
    PASS  sdc          23 of 23 items passed, 1643 s
    SIGNOFF OPEN mikkeli_fde (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` is this second run's record. Constrained is open on
its tool row alone (below).

Sign-off's figures (second run; the first read the same timing and clock
figures):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.5
     - Release 1.7
   * - Setup WNS, func, SS / TT / FF
     - +13.3 ps at SS
     - +16.4 / +233.4 / +292.4 ps
   * - Hold WNS, SS / TT / FF (both modes)
     - -5.68 ps at FF (8 endpoints), -0.48 ps at TT (1)
     - +7.2 / +10.3 / +6.4 ps
   * - Port-register skew of ``clk``, func, SS / TT / FF
     - 77.7 / 73.0 / 71.6 ps (5 of 1,173 over 58.8)
     - 32.2 / 23.0 / 23.7 ps (none of 1,173 over)
   * - Register skew, clock slew at TT
     -
     - 146.0 ps, 55.5 ps against 60
   * - Data pins over the slew / capacitance limit
     -
     - 0 (worst 253.8 ps at SS, 215.9 ps at FF) / 0 (worst 18.83 fF at FF)
   * - Detailed routing violations, LVS, DRC
     - 0, clean, clean
     - 0, clean, clean (no marker in the judged rules; the deck ran on 76
       of 378 windows, as sign-off draws them)
   * - Static IR drop, power
     -
     - 1.16% on VDD (8.1 mV), 1.11% on VSS; 40.15 mW at TT
   * - Cell area, placed cells, wire
     - 16,203.8 um2, 916,252 um
     - 16,190.2 um2, 122,674, 915,439 um
   * - Coverage, mutants
     -
     - lines 99.8%, branches 99.7%; 26 of 30 and 18 of 20 caught

The worst hold path at FF, in both modes, is a scan shift path between two
drives' registers: ``u_dispatch.g_drive[9].u_drive.score_take[14]`` to
``u_dispatch.g_drive[15].u_drive.sum_base[12]`` (SI), +6.4 ps. The port
registers lie nearest the limit at SS, ``u_completion.stage0_drive[0]``
32.2 ps before the mean. The release 1.5 figures are from record
"Release 1.5".

The project's own scripts (make signoff, after the first run):

- four-state: FOUR-STATE PASS;
- scan shift: all 16,197 scan flops on 17 chains (1,001 to 1,017 flops on
  ``clk``, 68 on ``mgmt_clk``), SCAN SHIFT PASS;
- scan enable timing: setup and hold timed at all 16,197 SE pins, worst
  setup +4,098.4 ps and hold +24.2 ps over WC and BC;
- clock report on the routed wires: port registers of ``clk`` (1,186 with
  the scan ports) from -32.2 to +23.1 ps at WC and -18.9 to +23.7 ps at
  BC; ``mgmt_clk`` within 1.6 ps;
- SLVT share: 8.2% of logic cells (10,072 of 122,116);
- bus plan slack: every segment met, worst setup +166.4 ps (feedthrough,
  north half, WC) and worst hold +6.9 ps (the same segment, BC);
- bus layers: written for every segment;
- floorplan check: every check passed on the placed database;
- latency on the RTL and on the routed netlist: LATENCY PASS and BENCH
  PASS both (6 and 7 cycles at worst).

``make handoff THREADS=4`` (03:06 to 03:12:16) wrote and passed all 13
views::

    HANDOFF PASS: 13 views in build/handoff

Its make redid the GDS merge from the same ``6_final.def`` (03:07), after
the second sign-off run's drc and lvs groups had ended on the merge of
``make signoff``. ``signoff run signoff/mikkeli_fde.toml --only drc,lvs -j 12
--out build/signoff-gds`` then judged the new file, which is the hand-off
GDS (03:16 to about 03:35, beside CI's check on a clean clone)::

    PASS  lvs          7 of 7 items passed, 225 s
    PASS  drc          3 of 3 items passed, 524 s
    SIGNOFF PARTIAL mikkeli_fde (not signed off): 2 passed; not run: ...

Layout picture of the final database (``6_final.odb`` written as DEF by
``scripts/write_def.tcl`` and drawn by ``scripts/layout_picture.py``
without the supply nets): ``routed-release-1.7.png``.

.. image:: routed-release-1.7.png
   :width: 100%

The tool rows, tried again
--------------------------

``signoff run signoff/mikkeli_fde.toml --early build/flow/mikkeli_fde/3_place.odb -j 1``
(signoff 1.6d) on this run's placed database, beside the tree step: SIGNOFF
PARTIAL, 4 passed, constrained open with 18 of 19 items on its pending tool
row, as before::

    OPEN  constrained  18 of 19 items passed, 340 s
            fail crossings/shift: clk to mgmt_clk: no bound on the paths to u_bridge.hold_addr[0]$_DFFE_PP_/SE, u_bridge.hold_addr[10]$_DFFE_PP_/SE and 66 more; mgmt_clk to clk: no bound on the paths to core_rst_stage$_DFF_P_/SE, rst_east$_DFF_P_/SE and 16127 more

So both ``crossings/shift`` rows stay.

Not run
-------

- A comparison of the re-merged GDS with the first, byte for byte or by
  XOR (sign-off's drc and lvs passed on both).
- A run with ``GRT_REREAD_SDC = 1``.
- Why the global route's first hold repair put in far fewer buffers than
  release 1.6's.
