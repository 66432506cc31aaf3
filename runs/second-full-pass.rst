Second full pass: the RTL after freeze, a wider grid and split clock leaves
===========================================================================

The second run of the whole committed flow, from synthesis to GDS, on 14
threads, with the RTL after freeze (commit fc0d724: the histogram banks'
increment as an AND prefix, the command queue's head register on an enable)
and these flow changes since the first full pass, each taken from that
pass's sign-off reports:

- scan_mode reaches its twelve leaf buffers through a chain of six
  repeaters from the west port (flow/scan_enable.tcl); the port net alone
  had given 1.70 ns slews;
- the grid's via stacks at a cut pitch of 0.114 um with four cuts a level
  (the V6.S.1-2-3 and M7.W.2 markers), M9 straps 1.8 um wide in place of
  1.2, and the bumps' 16 x 16 um pads landing on every M9 strap of their net
  beneath them (the static drop at the SRAMs; see the specification's power
  grid section for the probe figures);
- slew and capacitance repaired with a 20% margin from placement on
  (SLEW_MARGIN, CAP_MARGIN), for the 300 data pins over the slew limit
  after routing;
- every clock leaf net whose loads span more than 30 um split, and leaf
  buffers moved beside their loads (flow/cts_split.tcl), for the 348
  register clock pins over 60 ps of slew.

The ECO stage still does not run through, so the finish is ``make finish
ECO=0``.

Stages
------

Commits d00380a (grid, bumps, margins) to 0d16f00 and its successor (leaf
split) for the flow. Stage times on 14 threads (the tree on 8)::

    synthesis 5 min (102,806 cells, 17,466 um2), floorplan 1 min,
    placement 31 min (global 18, repair and legalisation 13),
    tree 12 min, global route 8 min

Placement ended at -0.6 ps of setup. The tree step split 244 of 1,822 leaf
nets with 548 copies of their buffers, inserted 333 hold buffers and ended
at -46.7 ps of setup and +7.0 ps of hold on placement parasitics (-71.4 ps
and +11.5 ps in the first pass). The clock report on that database (own
script, placement estimates) read a register skew of 169.4 ps at SS and
116.9 ps at FF, and port registers from -73.1 to +48.4 ps against the mean
at SS: the dispatch buffer's port registers now arrive early.

The tree step stopped twice in repair_design with a segmentation fault
when the copies of the leaf buffers were made by odb calls, and once
with no split at all while another run of the step was writing the same
folder. With the copies made through the timing network's editing commands
it ran through once; that is the database routed here. The crash is not
understood, and the step may fail again.

Global routing had no overflow over 1,117,427 um (M2 52.5%, M3 42.0%,
M4 42.8%, M5 16.1%, M6 30.3%, M7 3.2%).

The picture is the global-routed database (5_1_grt.odb written as DEF,
``scripts/layout_picture.py --no-power``): cells, macros and the tree's
buffers, without signal wires, which detailed routing never wrote.

.. image:: second-pass-global-route.png

Detailed routing
----------------

Detailed routing started at 19:08 on 14 threads, with a peak of 40.2 GB::

    round  violations  time
    0      59,969      42 min
    1      10,580      58 min
    2       9,607      48 min
    3         694      29 min
    4         124
    5          56
    6          49      (about 2 min a round from here)
    7          49

This is slower than the first pass (48,393, 7,321, 5,912, 194 after rounds
0 to 3), on a design with 548 more clock buffers and 333 hold buffers (9 in
the first pass) in the same floorplan; the cause has not been read from the
markers yet.

The route log's last lines::

    [INFO DRT-0199]   Number of violations = 49.
    [INFO DRT-0267] cpu time = 00:07:23, elapsed time = 00:01:33, memory = 33959.55 (MB), peak = 40180.44 (MB)
    Command terminated by signal 9
    Elapsed time: 3:36:47[h:]min:sec. CPU time: user 169921.82 sys 1022.25 (1314%). Peak memory: 48992536KB.

During round 8, at 3 h 37 min, the kernel stopped detailed routing
(signal 9) with 46.7 GB resident on a 47 GB machine; nothing else of size
was running. Detailed routing writes its database only at the end, so this
pass left no routed database, GDS or sign-off run. The first full pass had
peaked at 41.5 GB on the same thread count. The next pass needs fewer
routing threads or an earlier last round (DETAILED_ROUTE_END_ITERATION);
rounds 6 and 7 held at 49 violations, which were not read.

Detailed routing, second try
----------------------------

Detailed routing ran again from the same global route (5_1_grt.odb), on 14
threads, with DETAILED_ROUTE_END_ITERATION at 8 (commit 64d4f79), meant to
stop before the stubborn-tiles round. The router also runs the round of
that number, so round 8 ran. Rounds 0 to 7 repeated the first try's counts
exactly::

    round  violations  time
    0      59,969      46 min
    1      10,580      55 min
    2       9,607      55 min
    3         694      36 min
    4         124      10 min
    5          56       4 min
    6          49       2 min
    7          49       2 min
    8          15      52 min (stubborn tiles)

The rounds ran slower than in the first try, beside the third pass's
stages on two threads. In round 8 the router grew past the machine's 47 GB
again; with 55 GB of swap added on the machine (not part of the project),
it held 47.8 GB resident and swapped up to 33 GB, and finished after
4 h 20 min in all. The 15 violations left are all on M3 between a signal
and a grid via stack's M3 pad: 6 spacing and 9 shorts, mostly with the
scan_enable leaf nets and one clock gate's output. The configuration now
ends after round 7 (commit after 64d4f79), so that the next pass needs no
swap.

The finish ran as ORFS's do-finish and do-gds on 5_route.odb: ``make
finish`` had started the floorplan's grid step again, because the grid's
scripts had changed since this pass was placed (the M8 straps), and was
stopped after rewriting 2_4_floorplan_pdn.odb to 3_2_place_iop.odb. The
placed, tree and routed databases of this pass were not touched.

.. image:: routed-second-pass.png

Own scripts on the routed pass
------------------------------

On 6_final.odb with 6_final.spef:

- scan shift (``make scan-shift``): SCAN SHIFT PASS, every chain;
- SLVT share: 8.8% of 112,489 logic cells;
- clock report at SS: register skew 180.8 ps (353.2 to 534.0 ps), port
  registers from -82.1 to +54.7 ps against the mean, the dispatch buffer's
  port registers earliest; at FF 128.5 ps and -50.4 to +41.5 ps. The third
  pass balances the gates again after the split for this.

- bus plan slack: every segment's setup met (worst the feedthrough's
  north half, +179.3 ps); FAIL on the return bus's west half, hold
  -4.4 ps at BC;
- floorplan checks (``scripts/check_floorplan.tcl``) on the placed
  database: every check passed, 16,197 scan flops on the 17 chains.

Whole sign-off run
------------------

``signoff run signoff/mikkeli_fde.toml -j 12 --record`` on this pass's
GDS, with the pending list of the first pass: SIGNOFF FAIL, 21 checks
passed; failed drc, lvs, parasitics, clocks and electrical, open routing,
ir and slack. Against the first pass:

- drc: the deck's 258 rules ran with no marker; the grid's V6 spacing and
  M7 width markers (8,405 and 100) are gone with the 0.114 um cut pitch.
  The check failed only on the pending row that no longer matches.
- parasitics: every loaded net annotated at every corner (passes but for
  the stale row); lvs: no open; the lvs shorts are the routing's M3 shorts
  (VDD and VSS each joined to signal nets at grid via stacks).
- clocks: clock slew 53.2 ps at TT against 60 (first pass 223.5), with the
  leaf split. Port skew fails at SS (82.8 ps, 146 of 1,173 port registers)
  and TT (62.5 ps), passes at FF (55.2 ps).
- ir: VSS 2.03%, passes; VDD 3.39% at histogram bank 0, fails (first pass
  8.30% and 7.15%).
- slack: setup -113.2 ps at SS (496 endpoints, -20.38 ns), worst from a
  drive's commit_q through the selector to the command queue's head word;
  hold -20.1 ps at SS, -28.8 ps at TT, -41.2 ps at FF (first pass -93.7 ps).
- electrical: slew over 320 ps on 335 pins at SS, worst the scan-out port
  buffers of chains 14 and 15 (0.67 ns); capacitance over on those two
  buffers' outputs (105.0 fF against 92.16); scan_in[4] and scan_in[5]
  meet logic with no buffer.
- routing: the 15 M3 violations above.

Excerpt of the run's output (items cut at 120 characters)::

    FAIL  lvs          6 of 8 items passed, 371 s
    FAIL  electrical   0 of 13 items passed, 400 s
    FAIL  parasitics   3 of 4 items passed, 404 s
    OPEN  slack        35 of 42 items passed, 407 s
    OPEN  ir           1 of 2 items passed, 900 s
    FAIL  drc          3 of 4 items passed, 1038 s
    OPEN  routing      4 of 7 items passed, 1341 s
    FAIL  clocks       14 of 17 items passed, 1766 s
    SIGNOFF FAIL mikkeli_fde (not signed off): 21 passed; failed: drc, lvs, parasitics, clocks, electrical; open: ...
      fail setup/func/SS: -0.11323 ns (at least 0), u_dispatch.g_drive[7].u_drive.commit_q$_SDFF_PP0_/QN to
           u_dispatch.u_queue.head_word[45]$_DFFE_PP_/D; 496 of 34078 endpoints miss, by 20.38 ns in all
      fail hold/func/FF: -0.041201 ns (at least 0), ...; 141 of 34078 endpoints miss, by 1.065 ns in all
      fail drop/VDD: 3.3853 % (at most 3), 23.7 mV at u_completion.u_histogram.banks[0].u_bank.u_bank.u_macro
      fail port_skew/func/SS/clk: 0.082827 ns (at most 0.0588), ...; 146 of 1173 port registers over
      fail slew/func/SS: 335 pins over; worst scan_out_buffer_15/Y 0.6654 ns (at most 0.32)

The failed drc, lvs (opens), parasitics and clocks (slew) items include the
stale pending rows of the first pass, which no longer match anything.

Sign-off's figures for this run are in runs/signoff.csv (written by the
run's --record). The pending list now holds this run's figures. A run of
``signoff run --only lvs,electrical,drc,parasitics,clocks,ir,routing`` on
the same GDS with the new list: drc and parasitics PASS; lvs, electrical,
ir, routing and clocks OPEN (every miss under a row).

What was not run
----------------

The ECO stage, ``make views`` and ``make signoff`` as one command.
