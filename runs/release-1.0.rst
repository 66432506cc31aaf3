Release 1.0: make signoff from a clean checkout
===============================================

Release 1.0 is commit 8b8a281. ``make signoff THREADS=14 SIGNOFF_CORES=12``
ran once on a fresh clone of it, with an empty build/ (a link to an empty
folder under /var/cache), from synthesis of the RTL to the GDS, the views,
the whole ``signoff run`` and the project's own scripts. The RTL is that of
fc0d724, frozen, as in the second to fourth passes.

Flow changes since the fourth pass
----------------------------------

Each answers a cause read from the fourth pass, and each was judged at the
tree or the global route in the trials below before the release run:

- Signal wires are estimated with the values of the record "RC correlation:
  placement and global-route estimates against the routed SPEF"
  (0.0355 kohm/um, 0.1993 fF/um; flow/rc.tcl). Clock wires stay on M5's
  values: the record's clock values made the port window worse (trial B/C).
- Repair buffer trees that take a failing path the long way round are taken
  out after the tree's setup repair and the nets buffered afresh
  (flow/chain_remove.tcl, called from flow/cts_post.tcl). The fourth pass's
  worst path (drive 14's score_keep[5] to drive 15's commit_q, -89.1 ps at
  sign-off) ran through such a tree: 821.6 um along its six buffers to a
  load 1.4 um from the driver. That register is the last flop of scan
  chain 15: its output drives the chain's scan-out buffer at the west edge
  (x = 2.3 um) as well as the inverter beside it (x = 507.4 um), and the
  tree step's slew repair buffered the 500 um wire to the port and hung the
  inverter on a branch that leaves it at x = 113.6 um (read on the fourth
  pass's 4_cts.odb). After global routing the trees are only reported.
- After global routing (flow/grt_post.tcl): no gate balance and no second
  session before detailed routing; hold repair keeps the 45 ps setup margin;
  slew and capacitance, then setup and hold, are repaired once more after
  the timing repairs.
- Each corner's Liberty view is written in a session of its own from the
  final constraints less their set_driving_cell lines (Makefile, views): the
  clock port's driving cell had added about 32 ps to every arc of the
  fourth pass's views.
- ``make signoff`` records its figures (``--record``) and runs the bus-layer
  and latency scripts as well.

Trials
------

Each trial ran in a folder of its own under build/flow, from a database of
the fourth pass or of an earlier trial, to the end of global routing with
its repair. Slack is from the flow's own reports at SS (setup) and FF
(hold) on the global route's parasitics unless said otherwise.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Kept
   * - A: the fourth pass's tree database (4_cts.odb), with the buffer trees
       taken out after global routing, no gate balance and a slew repair at
       the end of flow/grt_post.tcl
     - Before repair -113.1 ps of setup (TNS -5.23 ns) and -38.7 ps of hold,
       as in the fourth pass. One detour tree was found and its 6 buffers
       taken out. Setup repair reached its +45 ps margin (145 endpoints),
       hold its +15 ps (526 buffers); the slew repair then inserted 94
       buffers on 51 nets. After it: setup -27.7 ps on one endpoint (TNS
       -27.7 ps, from -738 ps in the fourth pass), hold -15.3 ps, one pin
       over the slew limit by 4.6 ps; 22 min 43 s on 7 threads. Timed in a
       session of its own with the functional constraints, the setup path
       was ft_in_valid to the feedthrough gate's enable at -65.4 ps, through
       two HB4 hold buffers on the port net (80 and 82 ps at SS), while the
       registers they served read +73.5 to +84.2 ps of hold; the hold path
       ran through a wire buffer of the last slew repair (wire18434).
     - The buffer-tree removal, moved to the tree step. Hold repair now
       keeps the setup margin, and setup and hold are repaired again after
       the last slew repair
   * - B: the fourth pass's floorplan, placed with the record's signal and
       clock values, the buffer trees taken out at the tree step
     - Placement +40.0 ps of setup and -13.1 ps of hold (fourth pass +44.9
       and -13.9). The tree step found one detour tree (drive 6's
       deviation_q[11], 723.2 um along the buffers to a load 0.8 um away)
       and ended at -9.2 ps of setup (TNS -37.1 ps) and -1.7 ps of hold with
       1,978 hold buffers, against -77.5 ps (TNS -2.92 ns), +0.3 ps and
       3,759 in the fourth pass. Global route before repair: -15.7 ps (TNS
       -103 ps) and -19.2 ps. Taking out two ordinary fanout trees of 24
       and 35 buffers (107.5 and 98.1 um along them for 40.0 and 29.8 um
       straight) inside an incremental global route stopped the router with
       GRT-0703.
     - The signal values and the removal at the tree step. The bars went up
       to 200 um and three times the straight distance, and after global
       routing the trees are only reported
   * - C: trial B's tree with the committed flow/grt_post.tcl
     - No detour tree left. Setup repair reached +47.9 ps (406 endpoints),
       hold +15.0 ps (562 buffers), the second slew repair 41 pins and one
       capacitance pin, the second setup and hold repairs 95 endpoints and
       4 buffers. After it: setup +47.6 ps, hold +15.0 ps, TNS 0, one pin
       over the slew limit (u_completion.u_result_gate.u_icg/SE, 335.2 ps
       against 320), no overflow, 1,132,753 um; 29 min 37 s on 4 threads.
       ``make clock-report`` at SS on its global route: registers 449.0 to
       586.3 ps, port registers -40.4 to +83.1 ps against the mean (the
       feedthrough's out_data), against a window of 58.8 ps; the fourth
       pass's tree, balanced on M5's clock values, read -26.8 to +50.6 ps
       there.
     - The repair after global routing. The clock values went back to M5's
   * - D: trial B's placement (the clock values do not act before the
       tree) with M5's clock values and the committed flow, beside the
       release run
     - The tree step found two detour trees (drive 17's score_take[3] and
       drive 15's sum_base[5], 831.8 and 804.2 um along 8 buffers each to
       loads 0.7 and 4.4 um away) and ended at -87.3 ps of setup (TNS
       -3.18 ns) and +9.6 ps of hold with 3,438 hold buffers. Global route
       before repair: -36.8 ps (TNS -68 ps) and -26.2 ps, one detour tree
       left (drive 12's score_take[13], 762.1 um for 1.0 um, 7 buffers).
       Setup repair stopped at -1.3 ps (182 endpoints, 41 left under the
       margin), hold took 701 buffers; after the second round: setup
       +2.3 ps, hold +15.0 ps, TNS 0, no slew or capacitance pin over;
       26 min 8 s on 3 threads. ``make clock-report`` at SS on its global
       route: registers 451.8 to 578.4 ps, port registers -62.8
       (drv_dsp_valid) to +50.5 ps, the only one beyond the window.
     - This is the release's flow. Its tree and global route came out the
       same as the release run's (compared by the logs' figures)
   * - E: trial B's placement, M5's clock values, and every detour tree
       taken out at the tree step, on a failing path or not (commit after
       the release), beside the release run's detailed routing
     - The worst path of trial D's global route ran from drive 12's
       score_take[13] through six wire buffers (about 400 ps at SS) out to
       chain 13's scan-out buffer at x = 2.3 um and back to its own load at
       x = 443.9 um. Of every net a repair buffer drives (76,736 loads
       checked in 10 s), 12 trees on trial D's tree database were detours,
       11 of them from registers 0.3 to 4.4 um from the load they reach
       through 270 to 830 um of buffers. With the 14 trees of its own tree
       step (83 buffers) taken out: the tree step ended at +1.7 ps of setup,
       TNS 0, +9.6 ps of hold, with 1,656 hold buffers (trial D: -87.3 ps,
       -3.18 ns, 3,438). Global route before repair: -0.3 ps (TNS -0.3 ps)
       and -49.3 ps, no detour tree left; after repair +45.6 ps and
       +15.0 ps, TNS 0, one pin over the slew limit (the same clock gate's
       SE, 326.0 ps). Port registers at SS on its global route: -59.1
       (drv_dsp_valid) to +52.9 ps.
     - Yes, in the commit after the release: judged at global route, not
       routed. Release 1.0 does not have it

The release run
---------------

``make signoff THREADS=14 SIGNOFF_CORES=12`` in a fresh clone of 8b8a281,
with build/ a link to an empty folder, took 3 h 13 min 44 s of wall clock
(``/usr/bin/time -v``; 40.9 GB at most) and exited with status 2, since
``signoff run`` failed and so did one of our own scripts. Stage times from
the flow's logs (14 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 1 min 39 s and 42 s
     - 112,052 cells at synthesis (sign-off's count)
   * - Placement
     - 12 min 3 s
     - setup +40.0 ps, hold -13.1 ps (placement estimate)
   * - Tree (flow/cts_post.tcl)
     - 7 min 36 s
     - two detour trees taken out (16 buffers); setup -87.3 ps, TNS
       -3.18 ns; hold +9.6 ps with 3,438 hold buffers
   * - Global route and its repair
     - 24 min 24 s
     - no overflow, 1,128,923 um at the first route; before repair
       -36.8 ps, TNS -68 ps, hold -26.2 ps, one detour tree reported
       (chain 13's end); after it +2.3 ps, hold +15.0 ps, TNS 0
   * - Detailed routing
     - 1 h 34 min 18 s, 40.9 GB
     - 38,096 / 3,354 / 2,227 / 33 / 8 / 8 / 0 violations by round
   * - ECO (threshold-voltage swaps on the extracted wires)
     - not read
     - before it setup +9.0 ps, TNS 0, hold -2.5 ps on one endpoint; no
       swap found (no SLVT cell on the hold path); SLVT 8.2% of 119,895
       logic cells
   * - Finish, GDS, views
     - 6_final.odb at 21:19:43, the GDS at 21:24:46, both views by
       21:26:56 (57 s each)
     - the run began at 18:50:32
   * - ``signoff run -j 12 --record``
     - 25 min 18 s (report.json at 21:52:14; clocks, its longest group,
       1,513 s)
     - SIGNOFF FAIL, 25 passed
   * - Own scripts
     - 12 min (the run ended at 22:04:17)
     - all pass but the bus plan

Lines of the run's output (items cut at 140 characters)::

    FAIL  electrical   7 of 14 items passed, 361 s
            fail capacitance/func/SS: 1 pins over; worst _117748_/Y 23.48 fF (at most 23.04)
            fail capacitance/func/TT: 1 pins over; worst _117748_/Y 23.53 fF (at most 23.04)
            fail capacitance/func/FF: 1 pins over; worst _117748_/Y 23.6 fF (at most 23.04)
            fail pending/slew/*: nothing fails under the pending row mikkeli_fde:electrical:slew/*: remove the row
    FAIL  slack        40 of 43 items passed, 365 s
            fail pending/setup/func/SS: nothing fails under the pending row mikkeli_fde:slack:setup/func/SS: remove the row
            fail hold/func/FF: -0.002517 ns (at least 0), u_ingress.cbus_word[44]$_DFF_P_/QN to u_cbus_station.data_q[44]$_DFF_P_/D; 1 of
    PASS  routing      6 of 6 items passed, 907 s
    PASS  ir           2 of 2 items passed, 968 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  gatesim      22 of 22 items passed, 993 s
    PASS  mutants      2 of 2 items passed, 1116 s
    FAIL  clocks       15 of 16 items passed, 1513 s
            fail port_skew/func/SS/clk: 0.064447 ns (at most 0.0588), u_feedthrough.skid_valid$_SDFFE_PP0P_/CLK at 0.5446, mean 0.4802; 2 of
    SIGNOFF FAIL mikkeli_fde (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
    FOUR-STATE PASS
    SCAN SHIFT PASS
    SLVT share within 35%
    FAIL command bus, west half: hold slack -4.6 ps at BC
    Bus layers complete
    check_floorplan: every check passed on build/flow/mikkeli_fde/3_place.odb
    LATENCY PASS
    LATENCY PASS

The elided lines (the shift-mode copies of the capacitance and hold items,
and the other groups, each PASS) are in the run's log, not committed.

Layout picture of the release run's final database (6_final.odb written
as DEF by scripts/write_def.tcl and drawn by scripts/layout_picture.py
without the supply nets): routed-release-1.0.png.

.. image:: routed-release-1.0.png
   :width: 100%

Sign-off's figures, against the fourth pass:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Fourth pass
     - Release 1.0
   * - Setup WNS, func, SS / TT / FF
     - -89.1 ps (72 endpoints) / +154.2 / not read
     - +9.0 / +209.5 / +251.7 ps
   * - Hold WNS, SS / TT / FF
     - +20.7 / +10.2 / -0.9 ps
     - +1.4 / +1.5 / -2.5 ps (one endpoint)
   * - Port-register skew at SS
     - 53.1 ps
     - 64.4 ps (2 of 1,173 over 58.8)
   * - Register skew, clock slew
     - 121.5 ps, 40.9 ps
     - 126.3 ps, 56.0 ps
   * - Data pins over the slew limit, SS
     - 113
     - 0
   * - Pins over the capacitance limit
     - 0
     - 1 (0.44 fF over)
   * - Detailed routing violations, LVS, DRC
     - 0, clean, clean
     - 0, clean, clean
   * - Static IR drop, power
     - 1.76%, 39.9 mW
     - 1.47%, 39.9 mW
   * - Cell area, placed cells
     - 15,950.3 um2, 120,377
     - 15,953.4 um2, 120,450
   * - Routed wire
     - 937,998 um
     - 935,311 um

Sign-off's figures are in runs/signoff.csv, written by the run's
``--record`` and copied from the clone.

What is left and why
--------------------

- Setup closed. The detour trees at the scan chains' ends had held the
  worst paths since the fourth pass; with the two the tree step found taken
  out, the global route's repair reached +2.3 ps and the routed wires
  +9.0 ps (sign-off's worst path, ``u_completion.stage3_drive[2]`` to
  ``rbus_valid``; the next, +10.5 ps, is drive 12's score_take[13] to drive
  8's commit_apply through the third detour tree). The third, which the tree step left because it was not on a
  failing path there, carried the worst path on the global route (drive
  12's score_take[13]). The commit after the release takes every such
  tree out (trial E).
- Hold at FF, -2.5 ps on ``u_ingress.cbus_word[44]`` to
  ``u_cbus_station.data_q[44]`` (the command bus's west half; our bus plan
  script reads -4.6 ps there on one SPEF for both corners). The global
  route's repair left every hold path at +15.0 ps or more; this one's
  routed wire came about 17.5 ps faster. The ECO had no SLVT cell to take
  back on it, and the ECO makes no other move.
- Port skew at SS, 64.4 ps on ``u_feedthrough.skid_valid`` and one more
  port register. The tree is balanced on placement estimates; without the
  gate balance after global routing (dropped for its 60 ps hold cost), the
  late feedthrough registers stay late. Our clock report counts 466 port
  registers, not the 1,173 that sign-off counts, so it read -59.9 to
  +47.8 ps at SS and did not see ``skid_valid``.
- Capacitance, one pin 0.44 fF over on ``_117748_/Y`` (an AOI21x1, limit
  23.04 fF in both threshold flavours): the repair on the global route
  keeps a 20% margin there, and the routed net came out above it.
- Each is a row of signoff/pending. The setup and slew rows of the fourth
  pass, which the release commit still held, are removed.

With the new rows (commit 479e79c pulled into the clone), ``signoff run
--only slack,electrical,clocks -j 8 --out build/signoff-pending`` on the
release database gave::

    OPEN  electrical   7 of 13 items passed, 341 s
    OPEN  slack        40 of 42 items passed, 341 s
    OPEN  clocks       15 of 16 items passed, 1215 s
    SIGNOFF PARTIAL mikkeli_fde (not signed off): 0 passed; open: slack, clocks, electrical; not run: lock, design, ...

so every item that fails is one of the three rows, and nothing else fails
in those groups.

Hand-off
--------

``make handoff THREADS=4`` ran in the same clone after the release run. At
the release commit it stopped before the typical Liberty view with "No
rule to make target '/mikkeli_fde_TC.lib'": the views folder was set in the
Makefile after mk/handoff.mk had been read, so the rule's prerequisite
lost its folder. The fix (commit c74f953) sets it first. With the fix
pulled into the clone, ``make handoff-views THREADS=4`` on the release run's
final database wrote the typical view in a session of its own and passed
its check::

    PASS 6_final.gds (165M)
    PASS 6_final.spef (203M)
    PASS mikkeli_fde.lef (180K)
    PASS mikkeli_fde_WC.lib (892K)
    PASS mikkeli_fde_TC.lib (892K)
    PASS mikkeli_fde_BC.lib (892K)
    PASS mikkeli_fde.v (15M)
    PASS mikkeli_fde_pg.v (28M)
    PASS constraints/func.sdc (4.0K)
    PASS constraints/shift.sdc (4.0K)
    PASS constraints/common.sdc (4.0K)
    PASS mikkeli_fde_func.sdc (504K)
    PASS mikkeli_fde_shift.sdc (540K)
    HANDOFF PASS: 13 views in build/handoff

``make handoff`` has therefore not run whole from a clean checkout of a
commit that has the fix; that needs the flow again (about three hours).

Not run
-------

- A second release run with trial E's change, and the change itself to
  detailed routing.
- A routed-database ECO that sizes or buffers (for the capacitance pin and
  the hold endpoint); the stage swaps threshold voltage only.
- Stitching the scan chains out and back so that they end near the west
  edge, which would remove the detour trees' cause.
