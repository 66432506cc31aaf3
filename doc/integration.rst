mikkeli-fde integration notes
=============================

``mikkeli_fde`` is one flat ASAP7 block, a strip of 540 x 67.5 um that
stands between the fabric transport on its north edge and the drive-side
root complex on its south edge. Its 1,129 signal pins are on the north,
south and west edges, and none are on the east edge. The supply enters on
M9 at the places where this note assumes the chip's bumps. Inside, 15 SRAM macros
stand in one row along the south core edge, from x = 52.92 to 294.13 um.

Pin positions, supply shapes, bumps, scan chains and the abstract were read
from the routed database and views of the third full pass (route of commit
64d4f79, ECO of commit 53d1457); the floorplan, the pin placement and the
grid scripts that set them have the same outcome since (the release run's
floorplan check passes on the same outline, macros and pins). Timing,
clock, IR-drop and sign-off figures come from the release 1.7 run (commit
179653d, ``make signoff`` from an empty build, run record "Release 1.7:
make signoff from an empty build"), which ended SIGNOFF OPEN, open only on
the tool row of section Open items.


Pins
----

Every signal pin lies on the die edge, 0.24 um deep and one wire wide
(0.024 um on M4 and M5, 0.032 um on M6 and M7). The pins of a group follow
the port order from west to east, or from south to north on the west edge:
valid, ready, then the data bits from bit 0 up. A group takes its two layers
in turn, starting with the first one listed, so pins on one layer are two
places apart. Each pin is snapped to a track of its layer, so single steps
vary around the mean pitch in the table (0.276 to 0.380 um for the command
pins, for example). Positions are pin centres along the edge, in um from
the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - First
     - Last
     - Pitch
   * - Command in
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - 130
     - north
     - M5, M7
     - 4.332
     - 46.416
     - 0.326
   * - Host completion out
     - ``hcpl_valid``, ``hcpl_ready``, ``hcpl_data[63:0]``
     - 66
     - north
     - M5, M7
     - 46.764
     - 67.984
     - 0.327
   * - Feedthrough in, west half
     - ``ft_in_valid``, ``ft_in_ready``, ``ft_in_data[126:0]``
     - 129
     - north
     - M5, M7
     - 225.180
     - 268.812
     - 0.341
   * - Core clock and reset
     - ``clk`` (M7), ``rst_n`` (M5)
     - 2
     - north
     - M7, M5
     - 269.776
     - 270.252
     - 0.476
   * - Feedthrough in, east half
     - ``ft_in_data[255:127]``
     - 129
     - north
     - M5, M7
     - 271.164
     - 314.844
     - 0.341
   * - Feedthrough out
     - ``ft_out_valid``, ``ft_out_ready``, ``ft_out_data[255:0]``
     - 258
     - south
     - M5, M7
     - 225.180
     - 314.832
     - 0.349
   * - Dispatch out
     - ``drv_dsp_valid``, ``drv_dsp_ready``, ``drv_dsp_data[149:0]``
     - 152
     - south
     - M5, M7
     - 297.612
     - 418.512
     - 0.801
   * - Drive completion in
     - ``drv_cpl_valid``, ``drv_cpl_ready``, ``drv_cpl_data[23:0]``
     - 26
     - south
     - M5, M7
     - 419.340
     - 439.376
     - 0.801
   * - Credit return
     - ``drv_crd_return[23:0]``
     - 24
     - south
     - M5, M7
     - 440.172
     - 458.576
     - 0.800
   * - Congestion
     - ``drv_cong_level[95:0]``
     - 96
     - south
     - M5, M7
     - 459.372
     - 535.440
     - 0.801
   * - Scan in
     - ``scan_in[16:0]``
     - 17
     - west
     - M4, M6
     - 4.428
     - 12.492
     - 0.504
   * - Scan out
     - ``scan_out[16:0]``
     - 17
     - west
     - M6, M4
     - 13.008
     - 21.136
     - 0.508
   * - Scan enable and test mode
     - ``scan_en``, ``scan_mode``
     - 2
     - west
     - M4, M6
     - 21.612
     - 22.096
     - 0.484
   * - Control port
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - 79
     - west
     - M4, M6
     - 22.620
     - 62.076
     - 0.506
   * - Management reset and clock
     - ``mgmt_rst_n`` (M6), ``mgmt_clk`` (M4)
     - 2
     - west
     - M6, M4
     - 62.608
     - 63.084
     - 0.476

The north pins are at y = 67.5, the south pins at y = 0 and the west pins at
x = 0. The drive-side pins start 2.4 um east of the macro row, which ends at
x = 295.22 um. The in-flight and histogram stores have no ports of their
own. They are reached through the drive completions and, for the
histograms, through the control port.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 850 MHz (1,176 ps), 100 MHz in scan shift
     - Enters at mid-length and feeds a tree about 270 um each way. At SS the
       registers see it 348.3 to 494.4 ps after the pin, mean 421.3 ps
       (skew 146.0 ps over 16,131 registers, 113.0 ps at FF; release 1.7)
   * - ``mgmt_clk``
     - 100 MHz, asynchronous to ``clk``
     - Clocks only the management side of the control port and scan chain 16
   * - ``rst_n``
     - low for at least 40 ``clk`` cycles (47 ns)
     - Core reset, active low
   * - ``mgmt_rst_n``
     - low for at least 10 ``mgmt_clk`` cycles (100 ns)
     - Management reset, active low

The specification gives no duty cycle or minimum pulse width for either
clock, and the Liberty views carry no pulse-width check.

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock (``fde_reset_sync``), at the second edge after
the pin rises. The core reset then runs along the strip through two register
stages, the second one placed per region, and every core flop takes it as a
synchronous reset. The six ready and valid outputs (``cmd_ready``,
``drv_cpl_ready``, ``ft_in_ready``, ``hcpl_valid``, ``drv_dsp_valid``,
``ft_out_valid``) are sampled low from the second ``clk`` edge after
``rst_n`` falls. ``rst_n`` also has a synchronizer on ``mgmt_clk``, and
``reg_ack`` does not rise from the fall of ``rst_n`` until the second
``mgmt_clk`` edge after it rises. A request that was not acknowledged is
carried out after the core leaves reset. After ``rst_n`` rises, ``cmd_ready`` and ``ft_in_ready``
rise within 8 edges and ``drv_cpl_ready`` within 150, because the histogram
banks are cleared first. After ``mgmt_rst_n`` rises, a request is taken from
the fourth ``mgmt_clk`` edge. The constraints give each reset pin an input
delay of 0 against its own clock and bound the path to its synchronizer by
1,176 ps, with no hold check.

Two rules of the interface specification (sections Drive credits and
Register map) bind the neighbours. The drive side must discard every command,
completion and credit return that it holds for this block while ``rst_n`` is
low, and restart with 32 credits for each drive, counted from the edge at
which ``cmd_ready`` first rises. A core reset clears the namespace map's
valid bits, so software must write the map again.


Port budgets
------------

The external delays below are counted from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The constraints take a register
whose clock arrives at that mean as the reference (procedure
``at_mean_arrival``, which ``constraints/common.sdc`` reads from the
sign-off installation), and the written SDC names that register's clock pin
with ``-reference_pin``. A chip-level timing run must therefore see the
block's insertion delay, through the Liberty views or through the netlist
with its SPEF. Every clock has 35 ps of setup and 8 ps of hold uncertainty,
and on-chip variation is a 5% derate (10% on the SRAM macros). Each input is
driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF. The budgets
inside the block are derived in the specification, section Port timing.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Delay, max / min
   * - Command in
     - ``cmd_valid``, ``cmd_data``
     - ``cmd_ready``
     - ``clk``
     - 530 / 0 ps
   * - Host completion out
     - ``hcpl_ready``
     - ``hcpl_valid``, ``hcpl_data``
     - ``clk``
     - 470 / 0 ps
   * - Drive side
     - ``drv_dsp_ready``, ``drv_cpl_valid``, ``drv_cpl_data``,
       ``drv_crd_return``, ``drv_cong_level``
     - ``drv_dsp_valid``, ``drv_dsp_data``, ``drv_cpl_ready``
     - ``clk``
     - 590 / 0 ps
   * - Feedthrough
     - ``ft_in_valid``, ``ft_in_data``, ``ft_out_ready``
     - ``ft_in_ready``, ``ft_out_valid``, ``ft_out_data``
     - ``clk``
     - 590 / 0 ps
   * - Control port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``mgmt_clk``
     - 5,000 / 0 ps
   * - Scan, functional mode
     - ``scan_in``
     - ``scan_out``, hold only
     - ``clk`` (chain 16 on ``mgmt_clk``)
     - 588 / 0 ps
   * - Scan, shift mode
     - ``scan_in``, ``scan_en``
     - ``scan_out``
     - ``clk`` and ``mgmt_clk`` at 10 ns
     - 5,000 / 0 ps

``scan_en`` is held at 0 in functional mode and timed in shift mode only,
against ``clk`` at the 16 ``clk`` chains and against ``mgmt_clk`` at
chain 16, so the tester must meet its 5 ns at both clocks. The copy of each
budget that reaches the other clock's flops is a false path.
``scan_mode`` is a static pin with no budget. It must be set before a test
and held, since no path from it is timed. In shift mode every functional port
keeps its functional budget. Every
output comes from a flop, and every data and valid input goes straight into
one. The three ready inputs (``hcpl_ready``, ``drv_dsp_ready``,
``ft_out_ready``) are not registered. Each drives, through a buffer tree,
the hold and advance of its own output register.

The budgets hold at the registers only if the port registers are clocked
near the mean. They must stay within 5% of the period, 58.8 ps, of the
registers' mean arrival. In the release 1.7 run sign-off finds the worst
at 32.2 ps at SS (``u_completion.stage0_drive[0]``, early), 23.0 ps at TT
and 23.7 ps at FF, with no port register outside the window. On the
project's own clock report the port registers lie from -32.2 to +23.1 ps
at SS and from -18.9 to +23.7 ps at FF. A chip-level timing run should still take these
registers' clock from the block's views, not from the mean.


Power grid
----------

The standard-cell rows have follow-pin rails on M1 and M2, 0.018 um wide.
Above them the block has its own straps on M8 and M9, which the chip joins
only through the supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Placement
     - Straps
   * - M8
     - horizontal, x 2.16 to 537.84 um
     - 0.36 um
     - each over a rail of its own net, 2.7 um a net, VDD and VSS
       alternating every 1.35 um above the macro row (y > 35.76 um)
     - 18 VDD, 23 VSS
   * - M9
     - vertical, y 2.12 to 65.38 um (VSS) and 2.39 to 65.11 um (VDD)
     - 1.8 um
     - pairs of a VSS strap and a VDD strap 2.0 um to its east, three pairs
       in every 31.86 um (steps of 11.2, 11.2 and 9.46 um), first VSS at
       x = 8.958 um, last VDD ending at x = 535.518 um
     - 50 VDD, 50 VSS

Over the macros an M8 strap must stay clear of the macros' supply stacks,
and six VDD places found no clear rail, so the VDD straps there are 5.4 um
apart in place of 2.7 um.

The supply pins stand for the chip's bumps, which this note assumes to be a
checkerboard of VDD and VSS pads of 16 x 16 um at a 43.2 um pitch. The
block's bump places lie in two rows, at y = 12.15 and 55.35 um, half a pitch
either side of the core's middle. Along a row the places are 21.6 um apart
from x = 2.16 um and alternate between the nets. The south row starts with
VDD and the north row with VSS. A pad becomes a 1.8 x 16 um M9 pin on every
strap of its net beneath it, or on the nearest one within 10.8 um, and a
place with no strap that near has no pin. That gives 24 VDD bumps with 39
pin shapes and 25 VSS bumps with 42. The bump grid is an assumption about
the chip, which the chip team must confirm. A different grid needs the drop
solved again.

The IR-drop limit is 3% of 0.7 V on each rail (21 mV), and the block takes
all of it, measured from its own supply pins. The drop in the chip's bumps
and package adds to it. In the release 1.7 run the static drop was 1.16%
(8.1 mV, on VDD; 1.11% on VSS) at 40.2 mW for the block.


Abstract
--------

The abstract view (``mikkeli_fde.lef``, ``CLASS BLOCK``, 540 by 67.5 um) has
one obstruction on each of M1 to M9 and on the implant layers LVTN, LVTP,
SLVTN and SLVTP, all from x = 0 to 537.84 um and y = 0 to 67.5 um. The chip
cannot route over the block on any metal layer, so its own M8 and M9 straps
must stop at the block's outline. The east 2.16 um of the block
(x = 537.84 to 540 um) is left out of the obstruction, and the routed
database has no wire there.

The abstract carries no halo, and no instance in the routed database has
one. Inside the block the rows stop 1.08 um short of every macro, and the
macro grid uses the same margin, all under the block's obstruction.


Scan and test
-------------

The block has full scan on 17 chains, traced through the final netlist
(``scripts/scan_chains.tcl`` on ``6_final.v``), with all 16,197 scan flops on
them and the 185 clock gates taking their test enable from ``scan_mode``.
The scan flops have only an inverted output, so every flop inverts the
shifted data, and a chain of odd length shows its input inverted at
``scan_out``. Each chain runs out and back along a band of the strip, so
both of its ends lie within about 41 um of its ports on the west edge.

.. list-table:: Chains in the release 1.7 netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - ``scan_out`` shows ``scan_in``
   * - 0
     - ``clk``
     - 1,001
     - inverted
   * - 1
     - ``clk``
     - 1,007
     - inverted
   * - 2
     - ``clk``
     - 1,008
     - true
   * - 3
     - ``clk``
     - 1,009
     - inverted
   * - 4
     - ``clk``
     - 1,009
     - inverted
   * - 5
     - ``clk``
     - 1,006
     - true
   * - 6
     - ``clk``
     - 1,010
     - true
   * - 7
     - ``clk``
     - 1,009
     - inverted
   * - 8
     - ``clk``
     - 1,004
     - true
   * - 9
     - ``clk``
     - 1,011
     - inverted
   * - 10
     - ``clk``
     - 1,005
     - inverted
   * - 11
     - ``clk``
     - 1,011
     - inverted
   * - 12
     - ``clk``
     - 1,007
     - inverted
   * - 13
     - ``clk``
     - 1,009
     - inverted
   * - 14
     - ``clk``
     - 1,006
     - true
   * - 15
     - ``clk``
     - 1,017
     - inverted
   * - 16
     - ``mgmt_clk``
     - 68
     - true

The two timed modes are set by case analysis on the test pins, with one
constraint file each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``, ``mgmt_clk``
     - Constraints
   * - Functional
     - 0
     - 0
     - 1,176 ps, 10 ns
     - ``constraints/func.sdc``
   * - Shift
     - 1
     - free
     - 10 ns, 10 ns
     - ``constraints/shift.sdc``

In shift mode every clock gate is open and both reset synchronizers hold
their resets released. The resets must stay high while the chains shift.
The tester is given half of the shift period each way, so ``scan_in`` and
``scan_en`` have an input delay of 5 ns and ``scan_out`` an output delay of
5 ns. ``scan_en`` is left free in shift mode, so its paths to the scan flops
are timed for setup and hold there, and capture paths are timed at the
10 ns period too. In functional mode ``scan_out`` has no setup check, since nothing
reads it there. Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 has no
constraint file of its own. The flow itself times the functional mode with
``scan_en`` left free, so that hold repair also sees the shift paths, and
that is the view that ``6_final.sdc`` and the Liberty views carry.


Hand-off views
--------------

``make handoff`` collects the views into build/handoff from the routed
database after the ECO, as ``make finish`` and ``make views`` write them,
and checks that each one is there, not empty and of its kind.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Rests on
   * - GDS
     - ``6_final.gds``
     - The routed database merged with the kit's cell layouts in KLayout,
       with filler and decap cells (142,887 placed). It has no metal
       density fill, since the platform sets no fill rules and the fill step
       copies the database. The two SRAM masters are empty in it
       (``GDS_ALLOW_EMPTY``), so the chip must bring their layouts.
   * - Abstract
     - ``mikkeli_fde.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty, slow corner
     - ``mikkeli_fde_WC.lib``, 0.63 V, 100 C
     - ``write_timing_model`` on the final database with ``6_final.spef``
       and ``6_final.sdc`` less its ``set_driving_cell`` lines, in a session
       of its own. With them, the clock port's driving cell added about
       32 ps to every arc (compared on the fourth pass's database), so the
       chip's own clock driver would have been counted twice.
   * - Liberty, fast corner
     - ``mikkeli_fde_BC.lib``, 0.77 V, 0 C
     - The same, in a second session. One session with both corners loaded
       gave the fast model the slow clock-to-output delays.
   * - Liberty, typical corner
     - ``mikkeli_fde_TC.lib``, 0.70 V
     - The same, in a third session, with the kit's typical libraries
   * - Netlist
     - ``mikkeli_fde.v`` (the flow's ``6_final.v``), ``mikkeli_fde_pg.v``
     - The final database, without the physical-only cells (fillers, decaps
       and taps), and with every cell and the supply pins
   * - Parasitics
     - ``6_final.spef``
     - OpenRCX on the final database. One extraction serves both corners,
       because the kit has one set of extraction rules.
   * - Constraints
     - ``mikkeli_fde_func.sdc``, ``mikkeli_fde_shift.sdc``, and the sources
       ``constraints/func.sdc``, ``constraints/shift.sdc`` and
       ``constraints/common.sdc``
     - One file per mode, written whole by OpenSTA on the final database
       with the port budgets resolved to their reference pins, because the
       sources take the budgets from a procedure of the sign-off tools.
       ``6_final.sdc`` is the flow's own functional view with ``scan_en``
       free

The SRAM macros (``fakeregfile_128x64``, ``fakeram7_64x21``) have a Liberty
view at the typical corner only, which serves both timing corners with a
10% derate. Every timing, power and IR figure that includes them, and the
paths through them in both Liberty views, are therefore estimates.


Open items
----------

Release 1.7 is the layout of the current RTL and constraints (record
"Release 1.7: make signoff from an empty build"). Its sign-off run read
SIGNOFF OPEN, with 28 checks passed and every figure met. One item of
``signoff/pending`` stays open as a tool row: sign-off's constrained check
asks a crossing bound on the copy of each ``scan_en`` budget that reaches
the other clock's flops, which is a false path (section Port budgets).
The smallest routed margin is hold at FF, +6.4 ps on a scan shift path
from one drive's registers to another's, so a chip-level run that times
the block flat should leave the block its own hold margin there.

The release record lists what was not run. Two assumptions of this note
also wait for the chip, namely the bump grid and the SRAM layouts that the
GDS leaves empty.
