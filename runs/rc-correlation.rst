RC correlation: placement and global-route estimates against the routed SPEF
============================================================================

After the tree, the third pass read +9.0 ps of setup, +6.8 ps of hold and
port registers between -44.4 and +50.0 ps of the mean on placement
parasitics. Routed and extracted, the same design read -91.8 ps, -56.3 ps
and +87.3 ps. This record compares the wire estimates that the flow steers by
with the extracted parasitics, net by net, to see which nets carry the error
and whether new values in flow/rc.tcl can take it out.

All figures come from record "Third pass" (route of commit 64d4f79), read
from its databases without changing them, with ``scripts/rc_correlation.tcl``
on the checkout that holds this record.

Method
------

Three sources were compared:

- Placement estimate: 5_1_grt.odb with flow/rc.tcl (the platform's values,
  then ``set_wire_rc -clock -layer M5``) and ``estimate_parasitics
  -placement``. Its 123,908 instances have the masters, locations and
  orientations of 4_cts.odb (compared instance by instance).
- Global-route estimate: the same session, ``estimate_parasitics
  -global_routing``. The global route comes back with 5_1_grt.odb
  (``grt::have_routes`` is 1 right after ``read_db``), so it was neither
  rerun nor read from route.guide. Reading route.guide with ``read_guides``
  gives GRT-0008 ("does not allow parasitics estimation from the guides
  file"), and in a probe session it lowered the estimate of
  clknet_leaf_17_clk from 12.18 fF to 5.49 fF of wire.
- Routed: 6_final.odb with ``read_spef 6_final.spef``. This is the design
  after the ECO's threshold-voltage swaps, whose worst setup path is
  -44.2 ps at SS (-91.8 ps before the swaps).

Every session was loaded by ``scripts/timing_session.tcl`` with the
constraints 6_final.sdc, the SS libraries for setup and the FF libraries
for hold. The 100 worst setup paths at SS and the 100 worst hold paths at FF
were picked on the routed SPEF. The port registers are found as the clock
report finds them, and each one's clock path is followed from the clock port
to its clock pin, rising at the register (497 registers on clk and
mgmt_clk). A further 5,000 nets of the design were drawn at random (seed 7)
for the wire ratios. Nets and pins are matched by name, because 6_final
differs from 4_cts by antenna diodes, fill and 144 threshold-voltage swaps
of the same cell sizes.

A stage is the driver's timing arc on the path (input to output, with the
path's transitions) plus the wire arc to the next pin on the path. Net
capacitance is wire plus pin capacitance as OpenSTA annotates it (maximum at
SS, minimum at FF). Wire resistance is the sum of the net's resistors in the
SPEF. The estimates are written out with ``estimate_parasitics -spef_file``
for this. The routed resistance therefore includes the vias, which the
estimates leave out. The layer group of a net is the one that holds most of
its routed length (M2/M3, M4/M5 or M6/M7).

Results
-------

Net capacitance and stage delay per class, and the estimate's error against
the SPEF (estimate minus SPEF; the path sum adds the stage errors of one
path):

.. list-table::
   :header-rows: 1

   * - Class
     - Source
     - Net cap median (fF)
     - Cap error, median / p90 of abs (fF)
     - Stage delay median (ps)
     - Stage error, median / p90 of abs (ps)
     - Path sum error, median (p10 .. p90) (ps)
   * - Setup paths, SS, 1,993 stages
     - SPEF
     - 3.21
     -
     - 31.8
     -
     -
   * -
     - placement
     - 3.62
     - 0.11 / 11.7
     - 31.4
     - 2.0 / 21.3
     - -102.8 (-116.0 .. -92.7)
   * -
     - global route
     - 3.90
     - 0.33 / 3.4
     - 33.1
     - 1.8 / 10.7
     - -47.0 (-62.7 .. +19.0)
   * - Hold paths, FF, 412 stages
     - SPEF
     - 2.92
     -
     - 18.7
     -
     -
   * -
     - placement
     - 3.10
     - 0.20 / 1.0
     - 18.4
     - 0.5 / 2.3
     - -1.1 (-6.0 .. +2.0)
   * -
     - global route
     - 3.09
     - 0.21 / 1.0
     - 18.5
     - 0.5 / 2.7
     - -2.0 (-7.0 .. +1.8)
   * - Port-register clocks, SS, 497 paths, 6,227 stages
     - SPEF
     - 8.32
     -
     - 33.5
     -
     -
   * -
     - placement
     - 8.75
     - 0.94 / 4.8
     - 34.6
     - 1.6 / 8.8
     - -26.8 (-45.5 .. +19.6)
   * -
     - global route
     - 10.59
     - 1.10 / 5.0
     - 36.7
     - 3.2 / 6.2
     - +23.1 (+19.1 .. +43.8)
   * - Port-register clocks, FF
     - placement
     - 8.29 (SPEF 8.02)
     - 0.94 / 4.8
     - 19.6 (SPEF 19.5)
     - 0.9 / 5.3
     - -30.2 (-46.3 .. +11.2)
   * -
     - global route
     - 10.53
     - 1.10 / 5.0
     - 20.5
     - 1.8 / 3.8
     - +11.8 (+8.7 .. +25.1)

Wire capacitance and resistance, SPEF over estimate, median and 90th
percentile per net (nets with less than 0.05 fF or 1 ohm of estimate left
out):

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - C / placement
     - R / placement
     - C / global route
     - R / global route
   * - Sample, signal
     - 4,511
     - 0.94, 1.24
     - 1.71, 2.21
     - 0.59, 0.99
     - 0.72, 0.98
   * - Sample, signal, mostly M2/M3
     - 3,799
     - 0.91, 1.19
     - 1.79, 2.24
     - 0.52, 0.90
     - 0.68, 0.94
   * - Sample, signal, mostly M4/M5
     - 590
     - 1.11, 1.33
     - 1.11, 1.54
     - 0.94, 1.12
     - 0.88, 1.03
   * - Sample, signal, mostly M6/M7
     - 122
     - 1.20, 1.44
     - 0.68, 0.93
     - 1.09, 1.24
     - 1.01, 1.20
   * - Sample, clock
     - 120
     - 0.97, 1.09
     - 1.56, 1.87
     - 0.80, 0.94
     - 0.79, 0.90
   * - Setup paths, signal
     - 178
     - 0.97, 1.64
     - 1.48, 1.92
     - 0.72, 1.16
     - 0.69, 1.07
   * - Setup paths, signal, mostly M4/M5
     - 24
     - 1.44, 2.40
     - 1.22, 1.63
     - 1.09, 1.22
     - 0.98, 1.05
   * - Hold paths, signal
     - 406
     - 1.02, 1.26
     - 0.92, 1.96
     - 0.96, 1.23
     - 0.89, 1.03
   * - Port-register clock nets
     - 145
     - 0.92, 1.10
     - 1.18, 1.82
     - 0.75, 0.96
     - 0.83, 0.94

The medians are set by short nets on M2/M3, whose routed resistance is
mostly vias. Summed over the sampled signal nets, the ratio moves with the
size of the net:

======================  =====  =========  =========
Placement wire C (fF)   Nets   C, summed  R, summed
======================  =====  =========  =========
under 1                 3,950  0.97       1.77
1 to 5                    596  1.08       1.27
5 to 20                   315  1.15       1.10
20 and more                18  1.19       0.96
======================  =====  =========  =========

The ten stages with the largest placement error are all on setup paths, and
all ten nets are long buffered nets routed mostly on M4 to M7:

===========================  ==========  ===========================  ===========================
Net                          Error (ps)  Stage delay SPEF/plc/grt     Net cap SPEF/plc/grt (fF)
===========================  ==========  ===========================  ===========================
_018555_                     -100.7      180.1 / 79.4 / 151.9         25.8 / 9.9 / 21.3
_018552_                     -74.1       165.2 / 91.1 / 149.1         23.7 / 11.8 / 21.1
_023872_                     -70.0       172.9 / 102.8 / 152.6        21.0 / 11.6 / 18.2
_018553_                     -65.0       156.4 / 91.4 / 132.0         22.2 / 11.9 / 18.2
net9718                      -56.9       142.1 / 85.2 / 119.8         65.9 / 57.7 / 61.8
_008371_                     -56.4       209.9 / 153.5 / 224.8        37.7 / 17.6 / 31.9
_023874_                     -47.3       127.4 / 80.1 / 141.4         20.2 / 8.8 / 18.9
_047570_                     -45.8       113.9 / 68.1 / 119.3         21.3 / 10.9 / 19.2
u_completion.sample[9]       -42.5       93.0 / 50.6 / 77.8           15.3 / 6.4 / 12.1
_015272_                     -35.5       129.2 / 93.8 / 121.6         15.1 / 7.0 / 13.1
===========================  ==========  ===========================  ===========================

_018555_, for example, is routed over 119 um (81 um of it on M4/M5) and
carries 25.8 fF against 9.9 fF estimated, so its driver's arc grows from 70
to 141 ps. Its routed wire capacitance per micron (0.21 fF/um) is 22% above
the platform's value, but its length is 2.2 times the 53 um of the Steiner
tree. The router takes these nets around the macro row, and the estimate
does not. The global route sees most of that detour (21.3 fF). Averaged
over the 100 setup paths, -45 ps of the error is driver delay and -60 ps
wire delay.

Clock paths
-----------

At SS the clock paths of the clk port registers span 402 to 539 ps routed
(a window of 137 ps), 416 to 514 ps on the placement estimate (98 ps) and
437 to 565 ps on the global-route estimate (128 ps). The feedthrough output
registers arrive up to 51 ps later routed than estimated. Their gate's clock net
(clknet_leaf_17_clk, from clkbuf_leaf_17_clk) is 8.3 fF estimated, 14.3 fF
from the global route and 15.2 fF routed, and routes 47 um on M4/M5 and
22 um on M6/M7. The u_completion status registers arrive 32 ps earlier than
estimated. These two groups match the growth of the port-register offsets
from +50.0 to +87.3 ps. The hold paths' own stages agree within 6 ps per
path on 89 of the 100 paths (worst -10.4 ps), which points to the clock
arrivals for the change in hold after routing. The clock paths of the worst
hold paths' registers were not traced.

Proposed values
---------------

The values that match the SPEF medians of the sampled nets are the
platform's values times the median ratios (resistance in kohm/um,
capacitance in fF/um, as in the platform's setRC.tcl). For the signal
nets the proposal takes the summed ratios of the 5 to 20 fF nets instead, because
the medians raise the resistance of the long nets, whose routed resistance
is only 1.1 times the estimate::

    set_wire_rc -signal -resistance 0.0355 -capacitance 0.1993
    set_wire_rc -clock -resistance 0.0301 -capacitance 0.1664

in place of ``set_wire_rc -clock -layer M5`` (M5 gives 0.0193 and 0.1716)
and after the platform's ``set_wire_rc -signal -resistance 0.0323151
-capacitance 0.173323``. The placement estimate was rerun with each set on
the same stages:

.. list-table::
   :header-rows: 1

   * - Class
     - Values
     - Stage error, median / p90 of abs (ps)
     - Path sum error, median (p10 .. p90) (ps)
   * - Setup paths, SS
     - flow/rc.tcl now
     - 2.0 / 21.3
     - -102.8 (-116.0 .. -92.7)
   * -
     - medians (signal 0.0553, 0.1629)
     - 2.1 / 23.9
     - +18.2 (-50.0 .. +31.3)
   * -
     - proposed (signal 0.0355, 0.1993)
     - 2.4 / 16.7
     - -24.7 (-37.6 .. -16.8)
   * - Hold paths, FF
     - flow/rc.tcl now
     - 0.5 / 2.3
     - -1.1 (-6.0 .. +2.0)
   * -
     - medians
     - 0.7 / 2.3
     - -0.8 (-5.4 .. +2.9)
   * -
     - proposed
     - 0.7 / 2.9
     - +3.1 (-1.9 .. +6.9)
   * - Port-register clocks, SS
     - flow/rc.tcl now
     - 1.6 / 8.8
     - -26.8 (-45.5 .. +19.6)
   * -
     - clock 0.0301, 0.1664
     - 2.4 / 9.0
     - -13.6 (-31.5 .. +36.7)

The proposed values take the setup estimate from about 100 ps optimistic
to about 25 ps optimistic, with 21 ps between p10 and p90 of the paths.
They do not make the detoured nets right, because one per-micron value
cannot tell a detoured net from a straight one. The clock values halve the
mean error, but the spread of the port-register clock paths stays at about
68 ps. The port-register window is set by how the tree's leaf nets route,
and the global-route estimate follows it better than any per-micron value
(128 ps against 137 ps routed). Repairing timing and balancing the port
registers on global-route parasitics should gain more than new per-micron
values alone.

Slew: global route against the routed SPEF
------------------------------------------

Release 1.1 ended with two in-flight ``write_word[32]`` D pins at 329.0 ps
of slew at SS, over the limit of 320, although the global route's repair
keeps a 20% margin. ``scripts/slew_correlation.tcl`` wrote the worst input
slew of every net at 150 ps or more, once on the release's repaired global
route (5_1_grt_repaired.odb, SS libraries, global-route parasitics) and once
on its final database with sign-off's SS parasitics. Nets are matched by
name (1,775 in both lists).

.. list-table:: Routed slew over global-route slew, release 1.1, SS
   :header-rows: 1

   * - Nets (global-route slew)
     - Count
     - Median
     - p99
     - Largest
   * - 150 ps or more
     - 1,775
     - 1.01
     - 1.27
     - 1.52 (net13367, 187.2 to 284.2 ps)
   * - 200 ps or more
     - 229
     -
     - 1.30
     - 1.31
   * - 224 ps or more
     - 67
     -
     - 1.31
     - 1.31 (net12957, 250.3 to 329.0 ps)

The error is not tied to macro pins. Of the 246 nets at 150 ps or more that
end on a macro pin, none reads more than 1.08 times its global-route slew.
The failing net (net12957, one BUFx2 driving three ``write_word[32]``
registers over 66 um) is an ordinary signal net that the router took longer
than its guide. The repairs on the global route now keep a 35% slew margin
(``GRT_SLEW_MARGIN``), which holds pins to 208 ps there. The largest ratio
seen, 1.52, takes that to 316 ps, and the p99 ratio to 270 ps. The
placement and tree steps keep their 20%, since the global route's repair
comes after them.

The session fails with a FAIL line and exit status 1 when the database
holds no global route and no SPEF is given (run on a placed database), and
when no net reaches the floor (run with a floor of 100,000 ps)::

    FAIL: build/flow/trialG/3_place.odb holds no global route
    FAIL: no net at or above 100000 ps

The two sessions behind the table::

    . build/reports/flow_settings.sh
    REPORT_ODB=<flow>/5_1_grt_repaired.odb REPORT_SDC=constraints/func.sdc SLEW_FLOOR=150 \
        SLEW_CSV=<folder>/grt.csv openroad -no_init -no_splash -threads 4 -exit scripts/slew_correlation.tcl
    REPORT_ODB=<flow>/6_final.odb REPORT_SPEF=<signoff>/parasitics/SS.spef REPORT_SDC=constraints/func.sdc \
        SLEW_FLOOR=150 SLEW_CSV=<folder>/routed.csv openroad -no_init -no_splash -threads 4 -exit scripts/slew_correlation.tcl

Not done
--------

- flow/rc.tcl was not changed, and no flow stage was run with the proposed
  values. The errors above are the estimate's on the third pass's
  placement and tree. A tree or repair built on the new values will differ.
- The clock paths of the worst hold paths' registers were not traced.
- Layer groups come from the routed wires of 6_final.odb. Global-route
  layer lengths were not read, because ``grt::route_layer_lengths``
  crashed (signal 11 in ``GlobalRouter::haveDbGuides``) on 5_1_grt.odb.
- Coupling capacitance in the SPEF was taken as grounded, as OpenSTA reads
  it by default.

Rerunning
---------

Each corner is one session on the routed database that picks the stages,
then one on the global-routed database that times them. A trial session
takes ``CORR_WIRE_RC``. The comparison reads the tables of all sessions::

    . build/reports/flow_settings.sh
    CORNER=WC CORR_OUT=<folder> REPORT_ODB=<flow>/6_final.odb REPORT_SDC=<flow>/6_final.sdc \
        REPORT_SPEF=<flow>/6_final.spef openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl
    CORNER=WC CORR_OUT=<folder> CORR_STAGES=<folder>/stages_WC.csv REPORT_ODB=<flow>/5_1_grt.odb \
        REPORT_SDC=<flow>/6_final.sdc openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl
    CORNER=WC CORR_OUT=<folder> CORR_STAGES=<folder>/stages_WC.csv REPORT_ODB=<flow>/5_1_grt.odb \
        REPORT_SDC=<flow>/6_final.sdc CORR_WIRE_RC="signal 0.0355 0.1993 clock 0.0301 0.1664" \
        openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl
    (the same with CORNER=BC)
    CORR_COMPARE=<folder> openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl

The three sessions of one corner took 3.2 to 3.4 minutes together on two
threads each. The script fails with a
FAIL line and exit status 1 when a SPEF lacks its header or does not end
with a complete net, or when a net of the stages has no complete D_NET
(``*CONN``, ``*CAP``, ``*RES`` and ``*END``). The script also fails when a
net or pin is not found by name. On a copy of 6_final.spef cut at 100 MB::

    FAIL: .../truncated.spef: does not end with the *END of a D_NET (truncated?)

and on a copy with the D_NET of _018555_ removed::

    FAIL: .../missing_net.spef: 1 nets without parasitics, first _018555_ (no D_NET)
