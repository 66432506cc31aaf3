Third pass: delay-first synthesis, M8 straps, a second gate balance and lighter lower layers
==========================================================================================

The third run of the committed flow, with the RTL of fc0d724 (unchanged
since the second pass) and these flow changes, each read from the second
pass's reports or from a probe on its databases:

- ABC's area script (ABC_AREA = 1, commit f3ef89f): the speed script had
  laid the selector's prefix comparators out as ripples of MAJ cells, about
  400 ps of the worst path after the second pass's tree. Timed at SS with no
  wires and ideal clocks, the synthesized netlists compare as worst slack
  +180.0 ps against +60.9, no endpoint under 150 ps against 1,171,
  17,499 um2 against 17,466, and 112,067 cells against 102,806. The
  -D of the flow's ABC call (ABC_CLOCK_PERIOD_IN_PS) is read by neither
  script: at 850 ps both gave the same netlist as at 1,176.
- Horizontal M8 straps drawn after pdngen (flow/pdn_m8.tcl, commit
  0897d1b): 18 on VDD and 23 on VSS, 0.36 um wide. A static-drop probe on
  the first routed pass's placement and power gave 1.21% on VSS and 1.16%
  on VDD, from 2.03% and 3.37% without them.
- The clock gates balanced a second time after the leaf split (commit
  f38ef03): on the second pass's placement the dispatch buffer's port
  registers had come 60 to 73 ps before the mean.
- Global-routing capacity of 0.55, 0.45 and 0.30 taken off M2, M3 and M4,
  and 0.15 off M5 to M7, in place of 0.25 everywhere (flow/grt_layers.tcl,
  commit a4af355), against the second pass's M2 at 52% of its capacity.
- Detailed routing ends after round 7 (commit 64d4f79).

The stages ran on two threads each, beside the second pass's detailed
routing on 14, from a synthesis run made with the committed settings in a
folder of its own (its 1_* files copied into the pass's folder).

Stages
------

Stage times on two threads::

    synthesis 6.5 min on one thread (112,067 cells, 17,499 um2),
    floorplan under 1 min, placement 17 min, tree 12 min,
    global route 39 min (pin access most of it)

The floorplan drew the M8 straps (18 VDD, 23 VSS; six VDD places in the
macro rows found no clear rail among the three nearest) and 24 VDD and 25
VSS bumps. Placement ended with no setup violation (WNS 0.00 ps; -0.6 ps in
the second pass). SLVT share after placement: 8.1% of the logic cells
(``make slvt-share``).

The tree step split 232 of 1,825 leaf nets with 538 copies, moved 108 of
156 clock gates in the first balance and 103 in the second, inserted 1,990
hold buffers and ended at +8.99 ps of setup and +6.75 ps of hold on
placement parasitics (second pass: -46.7 ps and +7.0 ps). The port
registers, read by an own probe of the clock report's definition on that
database, came between 44.4 ps early and 50.0 ps late against the
registers' mean at SS (window 58.8 ps).

Global routing had no overflow over 1,130,160 um. Demand against the
second pass, in global-routing units::

    layer  third pass  second pass
    M2     284,317     423,569
    M3     373,465     451,503
    M4     434,019     374,630
    M5     217,225     137,236
    M6     287,624     202,672
    M7      19,060      19,686

The picture is the global-routed database written as DEF
(``scripts/layout_picture.py --no-power``): cells, macros and the tree,
without signal wires.

.. image:: third-pass-global-route.png

What was not run
----------------

Detailed routing, finish, GDS and sign-off of this pass: its detailed
routing needs most of the machine's memory (the second pass held 34 to
40 GB on 14 threads) and could not run beside the second pass's. Whether
the lighter M2 shortens detailed routing is not known yet.
