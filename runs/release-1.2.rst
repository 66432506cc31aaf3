Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 is commit 95d49df. ``make signoff THREADS=14 SIGNOFF_CORES=12``
ran once on a fresh clone of it, with an empty build/ (a link to an empty
folder under /var/cache) and the lock beside the clone, from synthesis of
the RTL to the GDS, the views, the whole ``signoff run`` and the project's
own scripts. The RTL is that of fc0d724, frozen, as in release 1.1. Then
``make handoff THREADS=4`` ran in the same clone.

Changes since release 1.1
-------------------------

- The ``scan_mode`` tree is sized by rule: leaves of at most 8 loads
  within 30 um of the strip, on a chain of repeaters one for each 60 um
  (flow/scan_mode_tree.tcl). The tree step builds it again once the clock
  gates have moved, since a gate that balancing had moved 100 um away from
  its leaf was the cause of release 1.1's 343.4 ps on the completion clock
  gate's SE.
- Every net of the ``scan_mode`` and ``scan_en`` trees is checked for slew
  at SS at the tree step and the global route (240 ps) and on the routed
  wires (300 ps), and the stage fails over it (flow/scan_tree_check.tcl).
  On release 1.1's routed database with sign-off's SS parasitics the check
  failed as it should: ``scan_mode_leaf_net_7`` at 343.4 ps and
  ``scan_mode_leaf_net_9`` at 223.7 ps against a target of 200 ps.
- The global route's repairs keep a 35% slew margin (``GRT_SLEW_MARGIN``),
  from the routed-over-global-route slew ratios of release 1.1 (record
  "RC correlation", slew section), and end with two rounds of slew repair,
  each followed by hold repair.
- The scan chains run out and back along a band of the strip, so both
  ends of every chain lie within about 41 um of the west edge (release
  1.1: up to 500 um).
- Spare cells are not in this release (section below).

Trials at the global route
--------------------------

The changes were judged at the global route before the release run, from
release 1.1's global placement (synthesis, floorplan and global placement
are unchanged), at 11 threads in ``build/flow/trialG``. Placement, tree and
global route came out the same as in the release run at 14 threads: the
same slacks, hold buffers and scan-tree figures.

- First form: the tree step failed its own scan-tree check at 203.6 ps on a
  ``scan_en`` leaf, against a target of 200 ps. The ``scan_en`` leaves are
  repaired by the flow with its 20% margin, so the target became 240 ps.
- Second form: the global route failed the check at 315.3 ps on
  ``scan_mode_leaf_net_19``. One of its seven loads, the completion clock
  gate's SE, lay 100 um from the rest, because the tree step had moved the
  gate after the ``scan_mode`` tree was built at placement. The tree step
  now builds that tree again. The stage's last report also listed five
  pins over the slew limit: a hold buffer (HB4xp67) on 27 um of scan-input
  wire at 344 ps, and two ``write_word[54]`` D pins at 323 ps, all left by
  timing repair after the last slew repair.
- Third form: the repair ended with a slew repair, whose 26 buffers took
  hold from +15.0 to -9.1 ps.
- Fourth form, the release's: two more rounds of slew repair, each
  followed by hold repair. Setup +46.67 ps and hold +15.02 ps after repair,
  TNS 0, no pin over 208 ps of slew (68 nets at 200 ps or more, the worst
  207.8 ps), and the ``scan_mode`` tree at 109.1 ps at worst (release 1.1's
  global route: 326.0 ps).

The clock report at SS on that global route read port registers from
-38.3 to +85.5 ps against the mean, which misses the 45 ps that the global
route was to hold. The late ones are the feedthrough's ``out_data``
registers on the south edge (x 276 to 316 um, y 3 to 7 um), behind
``u_feedthrough.u_out_gate.u_icg`` at (272.9, 24.6). Their leaf nets read
543 to 557 ps on placement estimates and 574 to 591 ps on the global
route, so the tree step's balance and its port-register move, which work
on placement estimates, left them there. No leaf of the same gate within
reach was earlier, so moving single registers could not help: at the tree
step 84 port registers had "no leaf net within reach comes closer".

The release run was started on this flow, since its global route was
known, and three more trials looked for a fix while it ran (4 threads
each, beside the release run):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port registers at the global route (SS)
     - Setup, hold after repair
   * - G (the release)
     - none
     - -38.3 to +85.5 ps
     - +46.67, +15.02 ps
   * - H
     - clock gates balanced again at the start of the global-route stage,
       then routed again in full
     - not reached: 91 of 156 gates moved, hold -109.4 ps, and the next
       repair stopped with EST-0104 (inconsistent parasitics state)
     - not reached
   * - I
     - the tree step ends with a global route of the finished tree, moves
       the clock input of each gate whose port registers span more than
       the window, routes again and moves single registers, with no
       repair after the moves in that session
     - -52.8 to +73.0 ps (the out gate moved, then 95 register clock pins)
     - +45.23, +15.01 ps
   * - J
     - as I, with pin access before that global route
     - -68.5 to +36.5 ps (both feedthrough gates moved, then 55 pins)
     - +45.01, +15.00 ps

Trial H shows that a clock pin moved on a global route stops the resizer
later in the same session even after a full route. Trials I and J move
the gate in the tree step's session and leave every repair to the next
stage, which works, but a gate move shifts all of its port registers
together, and the out gate's own port registers span about 55 ps on the
global route, more than a window of 2 x 45 ps leaves room for once the
tree nets' arrival steps are added. Trial I's global route also warned of
missing routes to pins (EST-0026), so its moves rested on incomplete
parasitics; trial J still printed the warning with pin access. The
commit after the release keeps trial J's step (``CTS_GRT_PORTS``), whose
worst register is the nearest to the mean of the four, and it has not
been routed.

The run
-------

The clone began at 09:57:52 and ``make signoff`` ended at 13:33:16: 3 h
35 min 24 s of wall clock. It exited with status 2, since ``signoff run``
failed and so did one of our own scripts. Trials H, I and J ran
beside it at 4 threads from the global route on, so its stage times from
there are longer than on an idle machine. Stage times from the flow's logs
(14 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 1 min 59 s and 18 s
     - 112,052 cells at synthesis (sign-off's count)
   * - Placement
     - 10 min 23 s global, 45 s resize, 2 min 6 s detailed
     - 187 ``scan_mode`` loads under 31 leaves on 9 repeaters; chains of
       999 to 1,015 flops, each end within 35.4 um of the west edge
   * - Tree (flow/cts_post.tcl)
     - 7 min 39 s
     - 177 port-register clock pins moved; chains of 1,001 to 1,017 flops,
       each end within 40.6 um of the west edge; setup +5.65 ps, hold
       -17.19 ps after 1,008 hold buffers and legalisation; scan trees
       203.6 ps at worst
   * - Global route and its repair
     - 28 min 18 s
     - no overflow; before repair -80.21 ps and hold -63.95 ps, after it
       +46.67 ps and hold +15.02 ps, TNS 0; scan trees 207.7 ps at worst
   * - Detailed routing
     - 1 h 50 min 1 s, 40.5 GB
     - 38,158 / 3,619 / 2,264 / 40 / 8 / 8 / 0 violations by round
   * - ECO (threshold-voltage swaps on the extracted wires)
     - not read (its log gives no time)
     - setup +19.04 ps, TNS 0, hold -1.22 ps on two endpoints; no swap
       found; the wire check passed on 120,388 signal wires; scan trees
       194.4 ps at worst on the routed wires
   * - Finish, GDS, views
     - report 4 min 24 s
     -
   * - ``signoff run -j 12 --record``
     - clocks, its longest group, 1,238 s
     - SIGNOFF FAIL, 27 passed
   * - Own scripts
     - 12 min
     - all pass but the bus plan slack (below)

Lines of the run's output (items cut at 160 characters)::

    FAIL  slack        40 of 42 items passed, 396 s
            fail hold/func/FF: -0.001218 ns (at least 0), u_cbus_station.data_q[92]$_DFF_P_/QN to u_dispatch.u_queue.g_slot[3].data[92]$_DFF_P_/D; 2 of 34078 endpo
            fail hold/shift/FF: -0.001218 ns (at least 0), u_cbus_station.data_q[92]$_DFF_P_/QN to u_dispatch.u_queue.g_slot[3].data[92]$_DFF_P_/D; 2 of 34076 endp
    PASS  electrical   13 of 13 items passed, 387 s
    FAIL  clocks       11 of 16 items passed, 1238 s
            fail port_skew/func/SS/clk: 0.077669 ns (at most 0.0588), u_feedthrough.out_data[185]$_DFF_P_/CLK at 0.5474, mean 0.4697; 261 of 1172 port registers over
            fail slew/func/TT: 73.383 ps (at most 60), u_feedthrough.out_data[5]$_DFF_P_/CLK; 79 of 16201 pins over
            fail port_skew/func/TT/clk: 0.066789 ns (at most 0.0588), u_feedthrough.out_data[185]$_DFF_P_/CLK at 0.4162, mean 0.3494; 130 of 1172 port registers over
            fail port_skew/func/FF/clk: 0.06209 ns (at most 0.0588), u_feedthrough.out_data[185]$_DFF_P_/CLK at 0.3434, mean 0.2813; 35 of 1172 port registers over
            fail slew/shift/TT: 73.383 ps (at most 60), u_feedthrough.out_data[5]$_DFF_P_/CLK; 79 of 16201 pins over
    SIGNOFF FAIL mikkeli_fde (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, record

Our own scripts in the same command, on the final database and netlist:
the four-state run passed, the scan shift passed through all 17 chains
(1,001 to 1,017 flops on ``clk``, 68 on ``mgmt_clk``), the clock report
read port registers from -35.5 to +77.7 ps at SS and -26.2 to +62.1 ps at
FF (the same worst as sign-off), the SLVT share was 7.8% of logic cells
(9,495 of 122,051), the floorplan check passed, and both latency runs
passed with the figures of the record "Latency bounds". The bus plan slack
failed on the command bus's east half::

    FAIL command bus, east half: hold slack -1.2 ps at BC

which is sign-off's hold miss at FF, on the path from the station's
``data_q[92]`` to the command queue.

Sign-off's figures, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1
     - Release 1.2
   * - Setup WNS, func, SS / TT / FF
     - +14.7 / +192.7 / +235.0 ps
     - +19.3 / +189.0 / +270.4 ps
   * - Hold WNS, SS / TT / FF
     - +9.0 / +8.2 / +1.4 ps
     - +8.4 / +6.4 / -1.2 ps (two endpoints)
   * - Port-register skew at SS / TT / FF
     - 58.9 ps (1 of 1,173 over) / 49.6 / 44.8 ps
     - 77.7 ps (261 of 1,172 over) / 66.8 (130) / 62.1 ps (35)
   * - Register skew, clock slew
     - 128.7 ps, 51.9 ps
     - 144.0 ps, 73.4 ps at TT (79 clock pins over 60)
   * - Data pins over the slew limit, SS
     - 3 (worst 343.4 ps against 320)
     - 0 (worst 262.6 ps)
   * - Pins over the capacitance limit
     - 0
     - 0 (worst 19.78 fF against 23.04)
   * - Detailed routing violations, LVS, DRC
     - 0, clean, clean
     - 0, clean, clean
   * - Static IR drop, power
     - 1.58%, 39.9 mW
     - 1.10%, 40.3 mW
   * - Cell area, placed cells, wire
     - 15,948.1 um2, 120,414, 931,627 um
     - 16,168.3 um2, 122,606, 934,583 um
   * - SLVT share of logic cells
     - 8.1%
     - 7.8% (9,495 of 122,051)

The worst setup path at SS runs from ``ft_in_data[1]`` to
``u_feedthrough.out_data[1]`` (+19.3 ps). The worst hold path at FF, from
sign-off's report::

    Startpoint: u_cbus_station.data_q[92]$_DFF_P_
    Endpoint: u_dispatch.u_queue.g_slot[3].data[92]$_DFF_P_
         0.2475 ^ u_cbus_station.data_q[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         0.2890 ^ u_cbus_station.data_q[92]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         0.3111 v _119837_/Y (INVx1_ASAP7_75t_L)
         0.3128 v u_dispatch.u_queue.g_slot[3].data[92]$_DFF_P_/D (SDFHx1_ASAP7
         0.3034 ^ u_dispatch.u_queue.g_slot[3].data[92]$_DFF_P_/CLK (SDFHx1_ASA
         0.0080    0.3114   clock uncertainty
         0.0026    0.3140   library hold time
        -0.0012   slack (VIOLATED)

With the new pending rows copied into the clone, ``signoff run --only
slack,clocks -j 4 --out build/signoff-pending`` on the release database
gave::

    OPEN  slack        40 of 42 items passed, 349 s
    OPEN  clocks       11 of 16 items passed, 1156 s
    SIGNOFF PARTIAL mikkeli_fde (not signed off): 0 passed; open: slack, clocks; not run: lock, design, ...

so every item that fails in those groups is under one of the three rows.

``make handoff THREADS=4`` then wrote and passed all 13 views in the same
clone in 4 min 34 s::

    HANDOFF PASS: 13 views in build/handoff

Layout picture of the final database (6_final.odb written as DEF by
scripts/write_def.tcl and drawn by scripts/layout_picture.py without the
supply nets): routed-release-1.2.png.

.. image:: routed-release-1.2.png
   :width: 100%

Spare cells
-----------

Spare-cell clusters were built on branch ``spare-cells`` (commits dc78a6c,
4b234bf and a699d31, on top of 00b59d1) and are not in release 1.2. Each of
48 clusters holds 35 L-flavour cells in one row, 12.04 um long: 8 NAND2x1,
8 NOR2x1, 8 INVx2, 4 BUFx4, 4 AO22x1 (the kit has no MUX2; an AO22 with one
of the inverters serves), one SDFHx1, one TIEHIx1 and one TIELOx1, 3.25 um2.
The 48 clusters come to 156.1 um2, 1.04% of the cell area after placement.
flow/spare_cells.tcl places them FIXED after the taps (``POST_TAPCELL_TCL``)
every 10.9 um along the strip, from x 7.7 to 520.3 um, in rows clear of the
macro row. Inputs are tied, outputs open, and the spare flops stay off the
scan chains and the ``scan_en`` tree.

Sign-off's logic group on release 1.1's final database with the clusters
added at free sites (a scratch database, pending rows empty) passed every
item: structure 7 of 7 (no unlisted constant output or undriven net), equiv
("16230 of 16230 registers' next states proved equal"), crossings, and rtl
("16376 of 16376 registers' next states proved equal to the RTL"), with no
``[[allow]]`` entry added. ``constrained`` passed 19 of 19. The hand-off
netlist script writes all 1,680 spare instances.

They are out of this release because they were not judged at the global
route before the release run began. At the tree step (4 threads, from
synthesis) they cost hold: +1.8 ps with 4,042 hold buffers, against +9.6
ps with 1,595 for the same flow without them (setup +5.2 against +2.0 ps),
121,919 cells against 119,685. The cause was not traced. The branch's flow
is that of 00b59d1, before the out-and-back chains and the ``scan_mode``
tree of this release, and must be merged with them.

Not done
--------

- Sizing, buffering and clock-pin moves inside the detailed route's own
  session, before its last call to the router, were not tried. The
  routed-database ECO is still the threshold-voltage swaps, and it found
  nothing to swap in this run.
- Trials I and J have not been routed.
- No signoff run has judged a flow-built database with spare cells.

What is closed and what is left
-------------------------------

- Slew at SS is closed: no data pin over the limit, the worst at 262.6 ps
  (release 1.1: three pins, worst 343.4 ps). The ``scan_mode`` tree read
  at most 109.1 ps on the global route.
- Every scan chain now runs out and back, and the scan shift passes
  through all 17 on the routed netlist.
- Port skew got worse: 77.7 ps at SS, now at TT and FF too, all led by the
  feedthrough's ``out_data`` registers, late. The same registers' clock
  pins are over the clock slew limit at TT (73.4 ps against 60), which
  passed in release 1.1. The cause is the out gate's leaf nets on the south
  edge, which the placement estimates put about 30 ps earlier than the
  global route does (trial G). Trials I and J moved the gate on a
  global route of the tree; neither held every port register within 45
  ps.
- Hold at FF misses by 1.2 ps on two endpoints; the global route read
  +15.0 ps or more on every hold path.
- Each miss is a row of signoff/pending with its figure, best figure and
  cause.
