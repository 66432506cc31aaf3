mikkeli-fde long-bus plan
=========================

``mikkeli_fde`` is a 540 x 67.5 um strip. The 15 SRAM macros stand in one
row along the south edge and take 33.6 um of the 63.2 um core height, so an
east-west bus either runs in the 29.6 um band above them or crosses over
them, since the macros block only M1 to M4. As planned in the specification
(section Long buses), east-west buses run on M4 in the band and on M6 over
the macros, and north-south wires on M5 and M7. Signals are routed on M1 to
M7, and M8 and M9 carry only the power grid.

Four buses run the length of the strip: the command bus, the return bus and
the management request and response. Each is registered once on its way by
a station (``fde_station``), one register stage that is clock gated and
loads only a valid word. The credit wires that pace the command and return
buses have a one-flop station each (``fde_pulse_station``). The feedthrough
crosses from north to south through its register slice and skid register.
The in-flight and histogram buses join the east logic to the macro row, and
the drive-side wires join the pins at the east end of the south edge to the
east logic. These have no mid-length station. The in-flight write and read
requests are registered beside each bank pair instead, and the histogram
events in front of each bank.

The positions in the first table come from the routed database of the run
record "Fourth pass" (RTL of commit fc0d724, flow of a21d96e). The layers
and slack come from the release 1.4 run (record "Release 1.4: make signoff
from a clean checkout", commit b1a0429): ``make bus-layers`` and ``make
bus-plan-slack`` as that run ran them. Its placement differs from the
fourth pass's, so the positions are those of the earlier pass.


Buses and stations
------------------

Positions are the x coordinates of the register or pin centres from the
west edge of the die, given as the median and the span over each group and
measured on the routed database. A station is measured on both of its
segments, and where the two medians differ both are given. Bit counts are
the RTL's.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Launched by
     - Station, x in um
     - Captured by
   * - Command bus
     - 157 (156-bit command word and valid)
     - ``u_ingress.cbus_word``, 54 (28 to 148)
     - ``u_cbus_station``, 70 (31 to 151)
     - command queue in ``u_dispatch``, 151 (117 to 453)
   * - Command credit
     - 1
     - ``u_dispatch.u_queue.cbus_credit``, 176
     - ``u_cbus_credit_station``, 46
     - credit count in ``u_ingress``, 39
   * - Return bus
     - 63 (62-bit host word and valid)
     - ``u_completion.host_word``, 70 (51 to 262)
     - ``u_rbus_station``, 62 and 63 (48 to 78)
     - ``u_hcpl_out``, 53 (41 to 69)
   * - Return credit
     - 1
     - ``u_hcpl_out.rbus_credit``, 57
     - ``u_rbus_credit_station``, 156
     - credit count in ``u_completion``, 297
   * - Management request
     - 46 (valid, write flag, 12-bit address, 32-bit data)
     - ``u_bridge``, 21 (11 to 42)
     - ``u_mreq_station``, 56 (50 to 183)
     - ``u_dispatch`` and ``u_completion``, 337 (119 to 445)
   * - Management response
     - 33 (valid and 32-bit data)
     - ``u_dispatch`` and ``u_completion``, 119 (70 to 251)
     - ``u_mrsp_station``, 70 (60 to 70)
     - ``u_bridge``, 13 (11 to 33)
   * - Feedthrough
     - 257 (256-bit data and valid)
     - ``ft_in_*`` pins, north edge, 271 (225 to 315)
     - output and skid registers of ``u_feedthrough``, 274 (219 to 317)
     - ``ft_out_*`` pins, south edge, 270 (225 to 315)
   * - In-flight write
     - 72 (valid, 11-bit tag, 60-bit entry)
     - entry registers of the selector, 272 (187 to 350)
     - port registers of each bank pair, 242 (178 to 282)
     - in-flight banks, 236 (172 to 290)
   * - In-flight read
     - 12 (valid and 11-bit tag)
     - completion input registers, 280 (276 to 333)
     - read enables of each bank pair, with the write port registers
     - in-flight banks
   * - In-flight return
     - 60
     - in-flight banks
     - none
     - ``u_completion.u_store.entry_word``, 218 (213 to 275)
   * - Histogram events
     - 21 (valid, read flag, 5-bit drive, 6-bit bin, 8 bits of the clear)
     - completion's event register and clear counter, 156 (83 to 283)
     - none
     - request and update registers of each bank, 122 (82 to 251)
   * - Histogram read data
     - 33 (valid and 32-bit count)
     - result register of each bank, 119 (86 to 153)
     - ``u_mrsp_station``, shared with the management response
     - ``u_bridge``
   * - Dispatch
     - 151 out (valid and 150-bit word), 1 in (ready)
     - ``u_dispatch.u_buffer.port_data``, 324 (277 to 378)
     - none
     - ``drv_dsp_*`` pins, 358 (298 to 419)
   * - Drive completion
     - 25 in (valid and 24-bit word), 1 out (ready)
     - ``drv_cpl_*`` pins, 430 (419 to 439)
     - none
     - completion input registers, 305 (150 to 504)
   * - Drive credit
     - 24 in, one per drive
     - ``drv_crd_return`` pins, 450 (440 to 459)
     - none
     - ``return_q`` of each drive's state, 461 (444 to 485)
   * - Congestion
     - 96 in, 4 bits per drive
     - ``drv_cong_level`` pins, 498 (459 to 535)
     - none
     - ``congestion_q`` of each drive's state, 515 (465 to 527)

The specification places the stations at mid-length, about x = 270 um. In
this pass only the feedthrough's registers stand there, between their pins.
The flow gives the stations no placement region, and the placer put the
command, return and management stations in the west logic, with medians 56
to 70 um from the west edge, next to the registers that launch or capture
them. The command queue that captures the command bus stands mostly over
the histogram banks (median x = 151 um), so the command word makes much of
its way east inside the queue and the selector. In the record "Third pass"
the worst setup path of the sign-off lay inside the queue's head. In the
fourth pass it is the selection loop (record "Fourth pass", section
Routed-database ECO). In the release 1.4 run every segment of the
command, return and management buses meets setup by 220.6 ps or more (the
management request's east half the least), and sign-off's worst setup
path (+21.6 ps) lies inside the command queue's head, from
``head_onehot[8]`` to ``head_word[142]``. Every segment meets hold; the
command bus's east half, which missed hold by 1.1 ps at FF in the release
1.3 run (from the station's ``data_q[90]`` to the command queue's slot 3),
reads +16.2 ps, since the hold repairs on the global route now give such
paths between clock branches 12 ps more margin (record "Release 1.4").
The drive credit return has the least hold slack of any segment, +13.1
ps, and the feedthrough's north half the next, +13.9 ps.

Synthesis keeps 22 of the 46 management request bits, because the east
units use only the low 8 bits of write data. It also merges each bank
pair's read-row register with ``u_completion.stage1_tag``, which holds the
same value, so the 7-bit read row goes from the east logic to all eight
in-flight banks without a register beside them.


Layers and slack
----------------

Wire lengths are in um, summed over every net on the paths of a segment.
No bus has wire on M1, M8 or M9. Setup slack is at the slow corner (SS, WC
libraries), and hold slack is the worst of the slow and fast corners, which
is the fast corner (FF, BC libraries) on every segment but the drive
completion, whose worst hold is at SS. A negative slack is a miss.
Segments that end or start at an SRAM macro rest on the macro's
typical-only Liberty, and their slack figures are estimates (marked e).

.. Table written by scripts/bus_plan_rst.py from the outputs of make bus-layers and make
   bus-plan-slack in the release 1.4 run.

.. list-table::
   :header-rows: 1

   * - Segment
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
     - Setup ps
     - Hold ps
   * - Command bus, west half
     - 340
     - 661
     - 1,119
     - 204
     - 623
     - 1
     - 2,948
     - 887.9
     - 22.7
   * - Command bus, east half
     - 1,889
     - 2,717
     - 6,492
     - 3,818
     - 15,560
     - 1,020
     - 31,495
     - 346.6
     - 16.2
   * - Command credit, east half
     - 1
     - 1
     - 5
     - 1
     - 38
     - 0
     - 46
     - 960.5
     - 23.0
   * - Command credit, west half
     - 14
     - 16
     - 8
     - 1
     - 0
     - 0
     - 39
     - 826.9
     - 58.0
   * - Return bus, east half
     - 280
     - 454
     - 786
     - 525
     - 2,194
     - 21
     - 4,260
     - 664.2
     - 23.4
   * - Return bus, west half
     - 392
     - 883
     - 431
     - 214
     - 184
     - 0
     - 2,104
     - 821.6
     - 25.3
   * - Return credit, west half
     - 0
     - 1
     - 14
     - 25
     - 104
     - 1
     - 146
     - 899.5
     - 48.5
   * - Return credit, east half
     - 9
     - 24
     - 24
     - 20
     - 143
     - 33
     - 252
     - 522.3
     - 49.0
   * - Management request, west half
     - 143
     - 430
     - 776
     - 127
     - 298
     - 1
     - 1,776
     - 841.0
     - 31.7
   * - Management request, east half
     - 675
     - 680
     - 2,079
     - 1,261
     - 3,599
     - 206
     - 8,501
     - 220.6
     - 27.6
   * - Management response, east half
     - 1,149
     - 1,501
     - 1,294
     - 1,676
     - 7,938
     - 274
     - 13,832
     - 597.4
     - 31.5
   * - Management response, west half
     - 124
     - 460
     - 854
     - 202
     - 856
     - 1
     - 2,498
     - 586.6
     - 51.8
   * - Feedthrough, north half
     - 335
     - 2,274
     - 587
     - 9,342
     - 310
     - 2,005
     - 14,853
     - 161.2
     - 13.9
   * - Feedthrough, south half
     - 486
     - 1,484
     - 831
     - 2,066
     - 638
     - 610
     - 6,114
     - 356.2
     - 27.0
   * - In-flight write, east to pairs
     - 399
     - 1,355
     - 1,931
     - 2,701
     - 4,417
     - 754
     - 11,556
     - 446.2
     - 34.5
   * - In-flight write, pairs to banks
     - 1,047
     - 1,930
     - 4,481
     - 965
     - 2,371
     - 119
     - 10,914
     - 552.5 e
     - 16.9 e
   * - In-flight read, east to banks
     - 100
     - 378
     - 755
     - 637
     - 664
     - 21
     - 2,554
     - 523.2 e
     - 18.8 e
   * - In-flight return, banks to east
     - 1,529
     - 768
     - 3,895
     - 2,049
     - 6,553
     - 353
     - 15,146
     - 460.5 e
     - 239.2 e
   * - Histogram events, east to banks
     - 297
     - 546
     - 432
     - 236
     - 675
     - 15
     - 2,200
     - 595.2
     - 15.9
   * - Histogram read data, to station
     - 964
     - 1,002
     - 788
     - 556
     - 4,169
     - 5
     - 7,484
     - 651.3
     - 31.5
   * - Dispatch, buffer to pins
     - 1,421
     - 712
     - 2,668
     - 317
     - 1,400
     - 64
     - 6,581
     - 278.9
     - 54.3
   * - Dispatch ready, pin to buffer
     - 11
     - 44
     - 7
     - 32
     - 114
     - 0
     - 208
     - 177.5
     - 30.1
   * - Drive completion, pins to input
     - 750
     - 124
     - 1,302
     - 149
     - 1,600
     - 71
     - 3,997
     - 169.7
     - 22.3
   * - Drive completion ready
     - 3
     - 5
     - 11
     - 13
     - 109
     - 0
     - 141
     - 306.2
     - 103.3
   * - Drive credit, pins to drives
     - 121
     - 76
     - 182
     - 44
     - 30
     - 8
     - 460
     - 245.9
     - 13.1
   * - Congestion, pins to drives
     - 494
     - 1,113
     - 780
     - 691
     - 216
     - 25
     - 3,320
     - 283.0
     - 18.0

The long runs follow the layer plan. The east halves of the command bus,
the return bus and the management response, which cross over the macros,
have about half of their wire on M6 (53%, 48% and 56% on the worst paths'
nets). The feedthrough's north half is 65% on M5 and 13% on M7. Segments
that stay inside the west logic, such as the west halves, use M2 to M4 for
most of their wire.

Every segment but one meets setup and hold. The worst setup slack is
164.2 ps on the feedthrough's north half. The command bus's east half
misses hold by 1.1 ps at FF (above); the next worst hold slack is 7.3 ps
at FF on the feedthrough's north half. In release 1.0 the command bus's
west half missed hold (-2.5 ps at sign-off); here it has 12.9 ps.


Measurement
-----------

The layers come from ``make bus-layers`` (``scripts/bus_layers.tcl``) on
``6_final.odb``. For each segment the script takes every net that lies on a
path from the launch registers or ports to the capture registers or ports,
searching through the logic from the smaller of the two groups and stopping
at any register, clock gate, macro or port. Clock and scan pins are left
out. It sums each net's routed wire per layer from the database's wire
encoding, and it gives the position columns above from the cells that those
nets reach. The segments and their names are those of
``scripts/bus_plan_slack.tcl``, which calls the drive credit segment
"credit return". The layer script fails when a name matches no register or port,
when no net joins the two groups, or when any net of a segment has no
routed wire. ``make bus-layers-bad`` removes the wires on the return bus
station's data pins in a copy of the database and expects the return bus
to fail. Summed over every net of the design, the same decoding
gives the detailed router's own per-layer totals (920,663 um in all on the
routed database of the record "Third pass"), which was checked once with a
probe that is not committed.

The slack of all 26 segments comes from ``make bus-plan-slack``
(``scripts/bus_plan_slack.tcl``) on ``6_final.odb`` with ``6_final.spef``,
with the SRAM macros taken as endpoints as well as the registers and ports.
The slack script counts only the worst path to each endpoint, so the layer
shares that it prints differ somewhat from the lengths above.
