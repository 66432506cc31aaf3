Runs
====

One row for each flow run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty, on
placement parasitics. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial-netlist, ``TAG_DEPTH`` 1536
     - 199f073
     - synthesis, floorplan (grid failed)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 20,037
   * - trial-netlist, ``TAG_DEPTH`` 1024
     - 21fab5b, stitch of 67eaebd
     - global and detailed placement, scan chains
     - -215.5
     - -310.6
     - -14.0
     - 3.5% of tiles (placer estimate)
     - not run
     - 17,964

   * - trial-netlist, committed flow
     - 36f1ca5
     - placement
     - -260
     - -299.6
     - not read
     - not read
     - not run
     - not read
   * - first pass, pre-fix RTL, placement
     - fd9d943 RTL, 5be8422 flow
     - placement with scan port buffering
     - -235.6
     - -302.6
     - -13.7
     - 3.9% of tiles (placer estimate)
     - not run
     - not read
   * - first pass, pre-fix RTL, clock tree and global route
     - 38200bc flow
     - tree, repair of the worst setup endpoint and of hold; global route stopped with overflow
     - -242.2
     - -355.2
     - +11.5
     - 37
     - not run
     - 12,909 hold buffers added
   * - RTL fixes, first outline
     - da99318
     - placement
     - +0.1
     - 0
     - -13.6
     - not read
     - not run
     - 17,373 synthesized
   * - RTL fixes, outline 540 x 67.5 um
     - 8c71666
     - placement
     - -0.3
     - -0.001
     - -13.2
     - 3.3% of tiles (placer estimate)
     - not run
     - 14,997 cells and 3,909 macros

   * - full pass, fixed RTL, clock tree and global route, gates unbalanced
     - 320cc28 flow
     - tree, repair of the worst setup endpoint and of hold, global route
     - -108.1
     - -12.0
     - +11.8
     - 0
     - not run
     - 11,088 hold buffers added

   * - full pass, fixed RTL, clock gates balanced, global route
     - c283890 flow
     - tree, repair of the worst setup endpoint and of hold, global route
     - -79.4
     - -5.3
     - +11.1
     - 0
     - not run
     - 12,420 hold buffers added

   * - full pass, fixed RTL, hold repair with the kit's hold buffers
     - 85fa37f flow
     - tree, repair of the worst setup endpoint and of hold
     - -79.5
     - -5.3
     - +11.0
     - not run
     - not run
     - 4,484 hold buffers added

   * - full pass, fixed RTL, 85fa37f tree, global and detailed route
     - 85fa37f flow, 8 threads
     - global route; detailed route stopped after round 2, not converging
     - -79.5 (tree)
     - -5.3 (tree)
     - +11.0 (tree)
     - 0
     - 23,757 after round 2
     - 4,484 hold buffers added

   * - clock gates moved by slack, repair over all endpoints
     - 66e0ba1 flow (earlier window), ``CTS_SKEW=1 TNS_END_PERCENT=100``
     - tree, repair of setup and hold
     - -74.6
     - -2.1
     - +11.6
     - not run
     - not run
     - 1,555 hold buffers added; skew 265 ps

   * - power grid via stacks at four cuts, same global route
     - 6f55f76 grid, 14 threads
     - detailed route, rounds 0 and 1
     - not read
     - not read
     - not read
     - 0
     - 55,687 after round 0, 5,578 after round 1
     - M3 shorts 1,192 after round 0 (19,062 before)

   * - routed pass through the committed flow, 14 threads
     - f16ce33
     - GDS, whole sign-off run (FAIL, 8 checks)
     - -101.8
     - -14.5
     - -93.7
     - 0
     - 1 after 30 rounds; 8,405 V6 and 100 M7 width markers in the grid
     - 15,814 cells (sign-off)

   * - second full pass, 14 threads
     - fc0d724 RTL, flow of d00380a to this record
     - detailed route, stopped by the kernel (46.7 GB) in round 8
     - -46.7 (tree)
     - not read
     - +7.0 (tree)
     - 0
     - 49 after rounds 6 and 7
     - 333 hold buffers, 548 leaf buffer copies

   * - third pass, two threads a stage (record "Third pass")
     - fc0d724 RTL, flow of a4af355
     - global route
     - +9.0 (tree)
     - 0 (tree)
     - +6.8 (tree)
     - 0
     - not run
     - 17,499 at synthesis (112,067 cells), 1,990 hold buffers

   * - third pass routed, 14 threads, ECO and sign-off (record "Third pass")
     - fc0d724 RTL, route of 64d4f79, ECO of 53d1457
     - GDS, whole sign-off run (FAIL, 23 checks passed), routed parasitics
     - -44.2 (-91.8 before the ECO)
     - -1.05
     - -18.4 at SS, -31.5 at FF
     - 0
     - 18 on M3 after round 7; deck clean
     - 15,829.5 cells (sign-off)

   * - trial tree after the third pass, six threads (record "Third pass")
     - fc0d724 RTL, flow of 22bffda (scan-port buffers, hold margin 50)
     - clock tree; both changes taken back in 7a96e2b
     - -257.5 (tree)
     - -0.67 (tree)
     - -7.3 (tree)
     - not run
     - not run
     - +10.5% from 20,210 hold buffers

   * - fourth pass trial: scan-input buffers by odb before repair (record "Fourth pass")
     - fc0d724 RTL, flow of c2ffdfb less its scan-input change
     - global route, stopped by EST-0104 after the gate balance
     - -212.5 (tree)
     - -8.97 (tree)
     - +0.3 (tree)
     - 0
     - not run
     - 3,757 hold buffers

   * - fourth pass trial: selection-loop region x 327.7 to 372.0 um (record "Fourth pass")
     - fc0d724 RTL, flow of c2ffdfb with LOOP_REGION_EAST = 372
     - global route, stopped after 40 min with overflow at the region's west edge
     - +4.3 (tree)
     - 0 (tree)
     - +4.6 (tree)
     - 1 a cell at x = 327 um, 30 extra iterations
     - not run
     - 737 hold buffers

   * - fourth pass, global route (record "Fourth pass")
     - fc0d724 RTL, flow of a21d96e
     - global route with repair and balance on its parasitics
     - -28.5 (global route)
     - -0.63 (global route)
     - +15.0 (global route)
     - 0
     - not run
     - 3,759 + 577 + 358 hold buffers

   * - fourth pass routed, 14 threads, ECO and sign-off (record "Fourth pass")
     - fc0d724 RTL, flow of a21d96e
     - GDS, whole sign-off run (24 checks passed; fails: setup, one hold endpoint, slew), routed parasitics
     - -89.1 (-89.1 before the ECO)
     - -3.91
     - +20.7 at SS, -0.9 at FF
     - 0
     - 0 after round 6; deck clean
     - 15,950.3 cells (sign-off)

   * - release trial A: the fourth pass's tree, repair after global routing without the balance (record "Release 1.0")
     - fc0d724 RTL, flow of 939045b's first version
     - global route with repair
     - -27.7 (global route)
     - -0.03 (global route)
     - -15.3 (global route)
     - 0
     - not run
     - 526 hold buffers at the global route

   * - release trial B: calibrated signal and clock wire values, detour trees out at the tree (record "Release 1.0")
     - fc0d724 RTL, flow of 939045b before its GRT edit
     - global route, stopped with GRT-0703 removing 59 buffers
     - -9.2 (tree), -15.7 (global route before repair)
     - -0.04 (tree)
     - -1.7 (tree)
     - 0 before repair
     - not run
     - 1,978 hold buffers at the tree

   * - release trial C: trial B's tree, committed repair after global routing (record "Release 1.0")
     - fc0d724 RTL, flow of 939045b
     - global route with repair
     - +47.6 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - not run
     - 562 + 4 hold buffers; port registers up to +83.1 ps

   * - release trial D: M5 clock values, the release flow (record "Release 1.0")
     - fc0d724 RTL, flow of 8b8a281
     - global route with repair
     - +2.3 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - not run
     - 3,438 + 701 + 4 hold buffers

   * - release trial E: every detour tree out at the tree (record "Release 1.0")
     - fc0d724 RTL, flow of 9b6d280
     - global route with repair
     - +1.7 (tree), +45.6 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - not run
     - 1,656 + 697 + 6 hold buffers

   * - release 1.0: make signoff on a clean checkout, 14 threads (record "Release 1.0")
     - 8b8a281
     - GDS, views, whole sign-off run (25 checks passed; fails: one hold endpoint, port skew, one capacitance pin, two stale pending rows), routed parasitics
     - +9.0
     - 0
     - +1.4 at SS, -2.5 at FF
     - 0
     - 0 after round 6; deck clean
     - 15,953.4 cells (sign-off)

   * - release 1.7: make signoff from an empty build, 14 threads (ECO at 1 thread) (record "Release 1.7")
     - 179653d (RTL and constraints of c80931a)
     - GDS, views, whole sign-off run (first: SIGNOFF FAIL, 27 passed, clocks failed on the stale port-skew row alone; second, after removing the row: SIGNOFF OPEN, 28 passed, constrained open on its tool row), own scripts, hand-off views
     - +16.4 at SS (sign-off)
     - 0
     - +7.2 at SS, +10.3 at TT, +6.4 at FF (sign-off)
     - 0
     - 0 after 7 rounds; deck clean
     - 16,190.2 cells (sign-off); port skew 32.2 ps at SS

   * - release 1.6: make signoff from an empty build, 14 threads (ECO at 1 thread) (record "Release 1.6")
     - a82d8f5 (RTL and constraints of c80931a)
     - GDS, views, sign-off run not ended (slack passed every setup and hold item; 20 groups passed)
     - +9.58 (ECO's view, extracted)
     - 0
     - +2.71 (ECO's view, extracted)
     - 0
     - 0 at the end
     - detailed routing 3 h 54 min 22 s

   * - release 1.5, second run resumed from its global route: make signoff, 14 threads (ECO at 1 thread) (record "Release 1.5")
     - 36f8f48 (RTL, constraints and flow of c80931a)
     - GDS, views, whole sign-off run (SIGNOFF FAIL, 26 passed; fails: hold at FF and TT on input ports, port skew on 5 registers; constrained open on its tool row); own scripts after four-state not ended
     - +13.35 (ECO's view, extracted)
     - 0
     - -5.68 at FF, -0.48 at TT (sign-off, 8 and 1 input-port endpoints); +0.58 in the ECO's view
     - 0
     - 0 after round 4; deck clean
     - detailed routing 3 h 29 min 44 s

   * - release 1.5, second run: make signoff on a clean checkout, 14 threads, stopped in detailed routing (record "Release 1.5")
     - 36f8f48 (RTL, constraints and flow of c80931a)
     - global route with repair; detailed routing round 1 of the router (20%), stopped at 21:01
     - +49.56 (global route)
     - 0
     - +15.00 (global route)
     - 0
     - 37,584 after round 0, stopped in round 1
     - 1,439 registers with the branch margin; 4,735 hold buffers at the tree step; global route 2 h 20 min

   * - release 1.5, first run: make signoff on a clean checkout, 14 threads, stopped in detailed routing (record "Release 1.5")
     - a8a93c5, moved on to c80931a during the tree step
     - global route with repair; detailed routing round 1 of the router
     - +48.77 (global route)
     - 0
     - +15.02 (global route)
     - 0
     - 37,743 after round 0, stopped in round 1
     - 1,452 registers with the branch margin; 4,735 hold buffers at the tree step

   * - release 1.4: make signoff on a clean checkout, 14 threads (record "Release 1.4")
     - b1a0429
     - GDS, views, whole sign-off run (SIGNOFF PASS, 29 checks passed, no pending row), hand-off views
     - +21.6
     - 0
     - +21.9 at SS, +7.9 at FF
     - 0
     - 0 after round 7; deck clean
     - 16,158.5 cells (sign-off)

   * - trial B1: branch hold margin 12 ps chosen once, from release 1.3's tree database (record "Release 1.4")
     - 223355d
     - global route with repair
     - +45.38 (global route)
     - 0
     - +15.00 (global route)
     - 0
     - not run
     - 1,180 registers with the margin; RSZ-0032 reports 124 + 8 + 7 hold buffers; estimate from release 1.3's losses +1.19 ps at FF at the least

   * - release 1.3: make signoff on a clean checkout, 14 threads (record "Release 1.3")
     - 3d8fb77
     - GDS, views, whole sign-off run (27 checks passed; fails: hold -1.6 ps at FF, open, and the two stale pending rows of the closed port-skew and clock-slew classes), hand-off views
     - +23.0
     - 0
     - +11.6 at SS, -1.6 at FF
     - 0
     - 0 after round 7; deck clean
     - 16,026.9 cells (sign-off)

   * - trial K: port gates moved with pads, register moves bounded per leaf, GRT hold margin 20 ps (record "Release 1.3")
     - trial G's placement, 381ffb1
     - tree; global route stopped in its hold repair
     - +5.65 (tree)
     - 0
     - +3.8 at the stop (margin 20)
     - 0
     - not run
     - 10,210 endpoints under the 20 ps margin

   * - trial K2: trial K's tree, GRT hold margin 15 ps (record "Release 1.3")
     - trial K's tree
     - global route with repair
     - +46.98 (global route)
     - 0
     - +15.00 (global route)
     - 0
     - not run
     - 808 + 13 + 4 hold buffers; port registers -36.2 to +67.5 ps at global route

   * - trial L: spare cells on trial K2's flow (record "Release 1.3")
     - d417add (branch spare-trial), GRT_HOLD_MARGIN=15 on the command line
     - global route with repair
     - +46.83 (global route)
     - 0
     - +15.01 (global route)
     - 0
     - not run
     - 14 pins over the 320 ps slew limit (worst 417.6 ps); port registers -42.5 to +34.5 ps

   * - trial M: port gates moved again on a global route of the tree (record "Release 1.3")
     - trial G's placement, 3d8fb77
     - global route with repair
     - +47.84 (global route)
     - 0
     - +15.00 (global route)
     - 0
     - not run
     - 1,410 + 665 + 4 + 4 hold buffers; port registers -38.5 to +45.2 ps at global route

   * - trial S: spare cells, release 1.3 flow, gate balance bounded per net (record "Release 1.3")
     - 8cf904f (branch spare-trial)
     - global route with repair
     - +46.84 (global route)
     - 0
     - +15.01 (global route)
     - 0
     - not run
     - 4,231 + 618 + 9 + 2 hold buffers; port registers -54.1 to +41.4 ps; no slew pin over

   * - release 1.2: make signoff on a clean checkout, 14 threads (record "Release 1.2")
     - 95d49df
     - GDS, views, whole sign-off run (27 checks passed; fails: port skew 77.7 ps, clock slew 73.4 ps at TT, hold -1.2 ps at FF), hand-off views
     - +19.3
     - 0
     - +8.4 at SS, -1.2 at FF
     - 0
     - 0 after round 7; deck clean
     - 16,168.3 cells (sign-off)

   * - trial G: out-and-back chains, sized scan_mode tree, 35% slew margin at global route (record "Release 1.2")
     - 1a6220b's global placement, flow of 95d49df in its last form
     - global route with repair
     - +5.7 (tree), +46.67 (global route)
     - 0
     - +15.02 (global route)
     - 0
     - not run
     - 1,008 + 28 + 12 + 2 hold buffers; port registers -38.3 to +85.5 ps at global route

   * - trial H: clock gates balanced again on the global route (record "Release 1.2")
     - trial G's tree
     - global route, stopped by EST-0104 in its repair
     - -71.25 after the gate moves
     - -1.32 (TNS -1,315.70 ps)
     - -109.4
     - 0
     - not run
     - 91 of 156 gates moved

   * - trial I: port gates and registers moved on a global route of the tree (record "Release 1.2")
     - trial G's placement, 45c2399 without pin access
     - global route with repair
     - +45.23 (global route)
     - 0
     - +15.01 (global route)
     - 0
     - not run
     - port registers -52.8 to +73.0 ps at global route

   * - trial J: as trial I, with pin access (record "Release 1.2")
     - trial G's placement, 45c2399
     - global route with repair
     - +45.01 (global route)
     - 0
     - +15.00 (global route)
     - 0
     - not run
     - port registers -68.5 to +36.5 ps at global route

   * - release 1.1: make signoff on a clean checkout, 14 threads (record "Release 1.1")
     - 1a6220b
     - GDS, views, whole sign-off run (25 checks passed; fails: port skew 58.9 ps, three slew pins, two stale pending rows), hand-off views
     - +14.7
     - 0
     - +9.0 at SS, +1.4 at FF
     - 0
     - 0 after round 6; deck clean
     - 15,948.1 cells (sign-off)

   * - trial F: port registers balanced one by one after the tree, window 40 ps (record "Release 1.1")
     - 1a6220b's placement, flow of the commit after e270732
     - global route with repair
     - +2.0 (tree), +45.6 (global route)
     - 0
     - +15.0 (global route)
     - 0
     - not run
     - 1,595 + 633 + 2 hold buffers; port registers -39.4 to +43.2 ps at global route

   * - rerouting ECO trial on the release 1.1 database, extraction in its own session (record "Rerouting ECO on the routed database")
     - 760f7f9
     - routed database: repairs, then detailed routing stopped at 20% of its second pass
     - +14.71 (extracted, before routing the changes)
     - 0
     - +5.05 (extracted, before routing the changes)
     - 0
     - 1,850 after the first pass
     - 16 hold buffers, 1 repair buffer, 10 clock pins moved

   * - rerouting ECO trial on the release 1.0 database (record "Rerouting ECO on the routed database")
     - e41db77
     - routed database: repairs, then detailed routing stopped at 30% of its first pass
     - +9.01 (extracted, before routing the changes)
     - 0
     - +5.49 (extracted, before routing the changes)
     - 0
     - 1,608,600 at 30% of the first pass
     - 21 hold buffers, 1 repair buffer, 9 clock pins moved

Detailed routing of the unbalanced tree's global route was stopped in its
first round at 54,069 violations (record "First full pass: clock tree,
routing and GDS"). Hold before the
tree is with ideal clocks and means little. The routed pass and its sign-off run are in the record "First full pass:
clock tree, routing and GDS", section "Routed pass through the committed
flow". The records are
"Trial netlist: first synthesis, floorplan and placement" (through the RTL
fixes) and "First full pass: clock tree, routing and GDS".
