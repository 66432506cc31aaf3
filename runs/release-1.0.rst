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
