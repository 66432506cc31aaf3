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
and slack come from the release 1.7 run (record "Release 1.7: make signoff
from an empty build", commit 179653d): ``make bus-layers`` and ``make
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
Routed-database ECO). In the release 1.7 run every segment of the
command, return and management buses meets setup by 251.4 ps or more (the
management request's east half the least), and sign-off's worst setup
path (+16.4 ps) lies in the dispatch's drive state, from
``g_drive[9].u_drive.commit_q`` to ``g_drive[3].u_drive.commit_apply``.
Every segment meets hold; the hold repairs on the global route give paths
between clock branches 12 ps more margin (record "Release 1.4"), and the
command bus's east half reads +72.5 ps.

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
   bus-plan-slack in the release 1.7 run.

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
     - 499
     - 718
     - 1,071
     - 118
     - 261
     - 0
     - 2,666
     - 776.6
     - 23.6
   * - Command bus, east half
     - 2,126
     - 2,703
     - 7,973
     - 4,407
     - 17,394
     - 558
     - 35,161
     - 264.6
     - 72.5
   * - Command credit, east half
     - 0
     - 5
     - 2
     - 18
     - 146
     - 0
     - 172
     - 859.6
     - 67.4
   * - Command credit, west half
     - 14
     - 17
     - 10
     - 1
     - 15
     - 0
     - 57
     - 857.8
     - 9.7
   * - Return bus, east half
     - 250
     - 268
     - 543
     - 501
     - 2,110
     - 102
     - 3,774
     - 778.8
     - 14.5
   * - Return bus, west half
     - 458
     - 972
     - 690
     - 192
     - 420
     - 1
     - 2,733
     - 563.1
     - 32.2
   * - Return credit, west half
     - 1
     - 4
     - 30
     - 18
     - 90
     - 0
     - 143
     - 898.4
     - 57.3
   * - Return credit, east half
     - 11
     - 20
     - 12
     - 6
     - 116
     - 20
     - 185
     - 596.4
     - 28.3
   * - Management request, west half
     - 161
     - 366
     - 600
     - 194
     - 779
     - 1
     - 2,101
     - 788.7
     - 34.4
   * - Management request, east half
     - 281
     - 490
     - 1,598
     - 1,024
     - 3,485
     - 243
     - 7,122
     - 251.4
     - 37.2
   * - Management response, east half
     - 818
     - 1,350
     - 1,492
     - 1,669
     - 7,684
     - 176
     - 13,190
     - 620.6
     - 33.6
   * - Management response, west half
     - 122
     - 464
     - 1,269
     - 256
     - 501
     - 0
     - 2,611
     - 541.9
     - 46.6
   * - Feedthrough, north half
     - 333
     - 2,575
     - 431
     - 8,706
     - 250
     - 2,110
     - 14,406
     - 166.4
     - 6.9
   * - Feedthrough, south half
     - 495
     - 1,678
     - 709
     - 2,327
     - 521
     - 648
     - 6,377
     - 308.7
     - 35.3
   * - In-flight write, east to pairs
     - 423
     - 1,383
     - 1,915
     - 2,598
     - 3,080
     - 685
     - 10,083
     - 416.9
     - 29.5
   * - In-flight write, pairs to banks
     - 1,003
     - 1,620
     - 4,523
     - 1,313
     - 2,740
     - 218
     - 11,417
     - 605.2 e
     - 14.5 e
   * - In-flight read, east to banks
     - 158
     - 355
     - 835
     - 501
     - 585
     - 71
     - 2,506
     - 406.8 e
     - 41.1 e
   * - In-flight return, banks to east
     - 1,441
     - 788
     - 3,479
     - 1,919
     - 7,473
     - 169
     - 15,269
     - 477.1 e
     - 204.6 e
   * - Histogram events, east to banks
     - 276
     - 506
     - 530
     - 218
     - 602
     - 13
     - 2,145
     - 510.8
     - 17.4
   * - Histogram read data, to station
     - 626
     - 927
     - 581
     - 567
     - 4,533
     - 4
     - 7,236
     - 625.9
     - 33.6
   * - Dispatch, buffer to pins
     - 1,485
     - 765
     - 3,581
     - 311
     - 2,163
     - 75
     - 8,380
     - 263.4
     - 46.1
   * - Dispatch ready, pin to buffer
     - 10
     - 17
     - 40
     - 21
     - 0
     - 0
     - 89
     - 209.7
     - 23.5
   * - Drive completion, pins to input
     - 855
     - 147
     - 1,211
     - 292
     - 1,506
     - 52
     - 4,062
     - 189.0
     - 19.8
   * - Drive completion ready
     - 1
     - 1
     - 17
     - 29
     - 129
     - 1
     - 178
     - 298.7
     - 126.5
   * - Drive credit, pins to drives
     - 194
     - 86
     - 246
     - 21
     - 32
     - 5
     - 584
     - 292.6
     - 20.7
   * - Congestion, pins to drives
     - 532
     - 1,135
     - 927
     - 1,123
     - 293
     - 43
     - 4,052
     - 263.6
     - 17.2

The long runs follow the layer plan. The east halves of the command bus,
the return bus and the management response, which cross over the macros,
have half or more of their wire on M6 (52%, 56% and 64% on the worst
paths' nets). The feedthrough's north half is 61% on M5 and 15% on M7.
Segments that stay inside the west logic, such as the west halves, use M2
to M4 for most of their wire.

Every segment meets setup and hold. The worst setup slack is 166.4 ps on
the feedthrough's north half, which also has the least hold slack, 6.9 ps
at FF; the command credit's west half has the next, 9.7 ps at FF.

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
