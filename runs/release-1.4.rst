Release 1.4: make signoff from a clean checkout
===============================================

Release 1.4 changes one thing against release 1.3 (record "Release 1.3:
make signoff from a clean checkout"): hold paths between clock branches
take more margin in the hold repairs on the global route. The RTL is that
of fc0d724, frozen, as in releases 1.1 to 1.3. Everything up to the end of
the tree step is the same flow as release 1.3's.

Hold margin
-----------

Release 1.3 missed hold at FF by 1.6 ps on seven endpoints. The cause was
read on its databases with two ad hoc OpenSTA sessions (not committed) at
FF with the functional constraints: one on the global route after its
repair (``5_1_grt.odb``, global-route parasitics), one on the final
database with sign-off's SPEF (``6_final.odb``, ``6_final.spef``). Each
listed every endpoint with less than 40 ps of hold slack (18,240 and
18,697), and every register's clock arrival; 17,726 endpoints are in both
lists.

- From the global route to the routed wires, an endpoint's hold slack
  moved by -0.6 ps at the median; 1% lost more than 12.5 ps, 0.1% more
  than 17.2 ps, the worst 21.8 ps.
- The clock pins came out earlier routed than on the global route by
  amounts that differ from one branch to another: the early arrival of
  the cbus station's and the ingress input gate's registers about 27 ps
  earlier, the late arrival of the queue slots' and the check gate's
  registers about 15 ps earlier. A hold path from the first to the second
  loses the difference.
- Grouped by the nearest clock gate above each register (or the root), the
  paths with both registers in one group lost at most 13.9 ps (5,424
  paths below no gate, mean -0.7 ps). The paths between two groups lost up
  to 21.8 ps: cbus station to queue slot 0, 3 and 4 (167 paths, mean
  about -12.5 ps), input gate to check gate (69 paths, mean -13.8 ps),
  between mask groups, from the root to the result gate.
- All 21 endpoints under 3 ps once routed, the seven misses among them,
  ran between two groups; they had read +15.0 to +23.8 ps on the global
  route, whose hold margin is 15 ps.

A margin for all paths had been tried: at 20 ps (trial K of record
"Release 1.3") 10,210 endpoints fell under it and its repair did not
finish. The fix takes the margin to the paths that need it: before the
hold repairs on the global route, a register that a hold path from another
clock branch reaches within 27 ps takes 12 ps more hold uncertainty on its
clock pin (20 ps in all, where the clock has 8), and loses it again before
the stage writes its constraints (flow/grt_branch.tcl,
``GRT_BRANCH_HOLD_MARGIN = 12``). On release 1.3's global route, with the
functional constraints at FF alone, that chose 709 registers and put 987
endpoints under the 15 ps margin. With the release 1.3 figures, the paths
between branches would end at 27 - 21.8 = +5.2 ps at the least and the
others at 15 - 13.9 = +1.1 ps.

Trial B1 at the global route
----------------------------

The first form of the change chose the registers once, before the first
hold repair. Trial B1 ran it from release 1.3's tree database (the flow up
to the tree step is unchanged, and its placement, tree and global route
repeat exactly at any thread count), the global route and its repairs at
4 threads (``build/flow/trialB1``, 31 min 6 s):

- 1,180 registers chosen, among them 102 paths from the input gate to the
  check gate, 159 from the skid gate to the out gate and 36 or so from the
  cbus station to each queue slot;
- the first hold repair found 2,075 endpoints under the margin (release
  1.3: 760), and the log's RSZ-0032 lines report 124 hold buffers, then 8,
  7 and none in the later rounds (release 1.3: 665, 4, 4 and none; these
  lines undercount, see the release's global route below);
- at the end setup +45.38 ps (release 1.3 +47.84), hold +15.00 ps, no
  placement violation, scan trees 205.8 ps at worst, and the constraints
  the stage wrote have the same four uncertainty lines as release 1.3's.

On trial B1's global route, each endpoint's slack plus what the same
endpoint lost between release 1.3's global route and its routed wires gave
+1.19 ps at the least, on ``u_feedthrough.skid_data[3]``'s scan input from
``u_completion.u_store.entry_word[34]``: a path from the return gate to the
skid gate, which read +31.2 ps on release 1.3's global route and +16.4 ps
at the end of trial B1, so it was not chosen before the first repair and
had fallen under the window by the end. The same session with the choice
made again on trial B1's final global route found 26 more registers. So the
release chooses again before every hold repair of the stage (four in all),
and a register once chosen keeps its margin to the end of the stage.

The release's global route
--------------------------

The release's stage log (``5_1_grt.log``) chose 1,180 registers before the
first hold repair, 25 more before the second and 2 before the third, none
before the fourth: 1,207 in all. The hold repairs found 2,075, 55, 11 and
no endpoints under the margin, and its RSZ-0032 lines report 124, 51 and
8 hold buffers inserted (release 1.3: 665, 4 and 4). Those lines undercount:
the final netlist holds 6,114 cells named ``hold*`` against release 1.3's
4,864 (1,410 of them from the tree step in both), so the global route's
repairs added about 1,250 hold buffers more than release 1.3's; the
placed cells rose by 1,280 (122,620 against 121,340). At the end, with the margin still on, hold
read +15.00 ps; with it taken off, setup +45.38 ps, hold +15.00 ps, TNS 0.

The same estimate as for trial B1, on the release's global route: each
endpoint's slack (FF, functional constraints) plus what that endpoint lost
from release 1.3's global route to its routed wires gave no endpoint under
+3 ps, and +8.37 ps at the least, on a scan input between two mask groups
(``u_completion.u_masks.groups[53].entries[14].entry[1]``, +29.27 ps on the
global route, outside the 27 ps window). This is an estimate from one
routed run's losses: the detailed route is not bit-exact and its losses
differ from run to run.

The run
-------

Release 1.4 is commit b1a0429. ``make signoff THREADS=14 SIGNOFF_CORES=12``
ran once on a fresh clone of it, with an empty build/ (a link to an empty
folder under /var/cache), the lock beside the clone and an empty
``signoff/pending``, from synthesis of the RTL to the GDS, the views, the
whole ``signoff run`` and the project's own scripts. Nothing else ran
beside it. It began at 21:20:40 and ended at 00:41:57: 3 h 21 min 17 s of
wall clock, exit status 0. Stage times from the flow's logs (14 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 1 min 39 s and 16 s
     - 112,052 cells at synthesis (sign-off's count)
   * - Placement
     - 7 min 5 s global, 42 s resize, 2 min 0 s detailed
     -
   * - Tree (flow/cts_post.tcl)
     - 17 min 32 s
     - setup +5.65 ps, hold -17.19 ps after 1,410 hold buffers and
       legalisation (as release 1.3)
   * - Global route and its repair
     - 22 min 49 s (release 1.3: 17 min 10 s)
     - no overflow, 1,136,276 um before the repairs; 1,207 registers with
       the branch margin, about 1,250 hold buffers more than release 1.3; setup +45.38 ps, hold +15.00 ps,
       TNS 0
   * - Detailed routing
     - 1 h 33 min 5 s, 41.0 GB
     - 37,281 / 3,273 / 2,078 / 39 / 5 / 5 / 0 violations by round
   * - ECO (threshold-voltage swaps on the extracted wires)
     - 6 min 1 s with its extraction, application, wire check and the
       extraction after it
     - setup +21.59 ps, TNS 0; hold -3.80 ps on 14 endpoints in the flow's
       own view, which leaves the scan enable free (release 1.3: -12.55 ps
       on 47; sign-off, with it held, reads +7.9 ps); no swap found; the
       wire check passed on 120,398 signal wires
   * - Finish report
     - 4 min 38 s
     -
   * - ``signoff run -j 12 --record``
     - clocks, its longest group, 1,364 s
     - SIGNOFF PASS, 29 passed
   * - Own scripts
     - about 9 min
     - all pass

Lines of the run's output::

    PASS  slack        42 of 42 items passed, 399 s
    PASS  clocks       16 of 16 items passed, 1364 s
    SIGNOFF PASS mikkeli_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own scripts in the same command, on the final database and netlist:
the four-state run passed, the scan shift passed through all 17 chains
(1,001 to 1,017 flops on ``clk``, 68 on ``mgmt_clk``, as in release 1.3),
the clock report read port registers from -32.1 to +43.1 ps at SS and
-24.9 to +37.4 ps at FF (1,158 registers), the SLVT share was 7.8% of
logic cells (9,480 of 122,065), the floorplan check passed, both latency
runs passed (6 and 7 cycles, on the RTL and the routed netlist), and the
bus plan slack passed on every segment: the command bus's east half, which
had failed release 1.3 at -1.1 ps, read +16.2 ps of hold at BC.

Sign-off's figures, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3
     - Release 1.4
   * - Setup WNS, func, SS / TT / FF
     - +23.0 / +207.0 / +279.7 ps
     - +21.6 / +204.3 / +278.9 ps
   * - Hold WNS, SS / TT / FF
     - +11.6 / +4.8 / -1.6 ps (seven endpoints)
     - +21.9 / +16.4 / +7.9 ps
   * - Port-register skew at SS / TT / FF
     - 43.6 / 41.0 / 38.2 ps (none over)
     - 43.1 / 40.4 / 37.4 ps (none over)
   * - Register skew, clock slew
     - 120.0 ps, 44.0 ps at TT
     - 119.5 ps, 44.5 ps at TT
   * - Data pins over the slew limit
     - 0 (worst 273.3 ps at SS, 284.3 ps at FF)
     - 0 (worst 291.0 ps at SS, 257.5 ps at FF)
   * - Pins over the capacitance limit
     - 0 (worst 20.23 fF at FF)
     - 0 (worst 20.03 fF at FF)
   * - Detailed routing violations, LVS, DRC
     - 0, clean, clean
     - 0, clean, clean
   * - Static IR drop, power
     - 1.12%, 40.1 mW
     - 1.13%, 40.1 mW
   * - Cell area, placed cells, wire
     - 16,026.9 um2, 121,340, 926,077 um
     - 16,158.5 um2, 122,620, 928,217 um
   * - SLVT share of logic cells
     - 7.9% (9,482 of 120,785)
     - 7.8% (9,480 of 122,065)

The worst setup path at SS runs from ``u_dispatch.u_queue.head_onehot[8]``
to ``u_dispatch.u_queue.head_word[142]`` (+21.6 ps). The worst hold path at
FF, in both modes, is the one that the estimate from release 1.3's losses
put last (+8.37 ps estimated), from sign-off's report (times in ns)::

    Startpoint: u_completion.u_masks.groups[57].entries[8].entry[3]$_SDFFE_PP0P_
    Endpoint: u_completion.u_masks.groups[53].entries[14].entry[1]$_SDFFE_PP0P_
      0.2368 ^ u_completion.u_masks.groups[57].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.2702 ^ u_completion.u_masks.groups[57].entries[8].entry[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.3091 v u_completion.u_masks.groups[57].entries[8].entry[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
      0.3121 v u_completion.u_masks.groups[53].entries[14].entry[1]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)
      0.2521 ^ u_completion.u_masks.groups[53].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
      0.2917 ^ u_completion.u_masks.groups[53].entries[14].entry[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0080    0.2997   clock uncertainty
      0.0046    0.3043   library hold time
      0.0079   slack (MET)

It is a scan shift path between two mask groups, a branch path that read
+29.27 ps on the global route, just outside the 27 ps window, and so kept
the ordinary 15 ps margin.

``make handoff THREADS=4`` then wrote and passed all 13 views in the same
clone in 5 min 26 s (00:44:25 to 00:49:51), with CI's check running
beside it::

    HANDOFF PASS: 13 views in build/handoff

Layout picture of the final database (6_final.odb written as DEF by
scripts/write_def.tcl and drawn by scripts/layout_picture.py without the
supply nets): routed-release-1.4.png.

.. image:: routed-release-1.4.png
   :width: 100%

Losses measured again on release 1.4
------------------------------------

The same two ad hoc sessions as for release 1.3 (FF, functional
constraints, endpoints under 40 ps), on the release's global route and on
its final database with sign-off's SPEF, run after the release: 16,557
endpoints in both lists. From the global route to the routed wires the
hold slack moved by -0.6 ps at the median; 1% lost more than 9.9 ps, 0.1%
more than 16.6 ps, and the worst 21.4 ps (release 1.3: 12.5, 17.2 and
21.8 ps). The worst losses are again on paths between clock gates (input
gate to check gate, mask group to mask group, cbus station to queue
slots), which the margin had taken to +29 ps or more on the global route,
so the least routed slack was +7.86 ps, sign-off's +7.9 ps.

Not done
--------

- The branch margin's 12 ps and its 27 ps window come from release 1.3's
  losses; release 1.4's losses (section above) were of the same size, but
  the worst FF hold path of this run (+7.9 ps) is a branch path that lay
  just outside the window, and a window that reached it was not tried.
- Sizing, buffering and clock-pin moves inside the detailed route's own
  session, before its last call to the router, were not tried, nor a
  routed hold fix by delay cells with incremental routing. The
  routed-database ECO is still the threshold-voltage swaps, and it found
  nothing to swap in this run.
- No signoff run has judged a flow-built database with spare cells, and
  trial S's bound on the gate balance (record "Release 1.3") has not been
  routed.
- The gate moves on a global route do not take back a move that the next
  route shows to be worse (trial S of record "Release 1.3").

What is closed and what is left
-------------------------------

- Hold is closed at every corner in both modes: +7.9 ps at FF, +16.4 ps
  at TT and +21.9 ps at SS (release 1.3: -1.6, +4.8 and +11.6 ps). The cost
  was 5 min 39 s more at the global route, about 1,250 more hold buffers
  (6,114 cells named ``hold*`` in the final netlist against 4,864), 131.6
  um2 more cell area (0.8%) and 1.4 ps of setup at SS (+21.6 ps against
  +23.0).
- Port skew (43.1 ps against 58.8 at SS) and clock slew (44.5 ps against
  60 at TT) stay closed, with the same margins as release 1.3 within a
  picosecond.
- The bus plan's slack script passes on every segment.
- No pending row is left; spare cells stay out (record "Release 1.3",
  section Spare cells).
