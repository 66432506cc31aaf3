mikkeli-fde specification
=========================

``mikkeli_fde`` is the command dispatch engine of a flash enclosure
controller. Sixteen hosts send 128-bit command descriptors over the fabric
transport. The engine looks up each command's namespace, sends a read to the
best of its replica drives and a write to all of them, tracks the command by
a tag until every replica has answered, and returns one 64-bit completion to
the host. Along the way it keeps, for each of its 24 drives, a running
latency estimate that steers the next reads, and a 64-bin latency histogram
that software reads through the control port.

The engine sustains one dispatch and one drive completion per cycle at
850 MHz. It is one flat ASAP7 block of about 96,700 standard cells and 15
SRAM macros, shaped as a long strip between the fabric transport (north) and
the drive-side root complex (south).

What is seen at the ports and registers is given in the interface
specification (mikkeli-fde interface), and the units and the signals between
them in the unit specification (mikkeli-fde units). Both are binding. This
document explains how the design meets them: its operation, floorplan,
timing budgets, clocking, resets, test and power.

Cell counts and areas below come from the first synthesis (Yosys and ABC at
the slow corner, LVT and SLVT cells), and the outline from the floorplan
settings in flow/config.mk. The power figures are still estimates, to be
replaced by the sign-off runs. Figures that rest on the SRAM Liberty, which
exists for the typical corner only, are estimates in any case.


Operation
---------

Commands
~~~~~~~~

A command enters at the west end. The ingress registers it, reads its
namespace from the map memory, checks the host's outstanding count against
its limit, takes a tag from the pool and sends a 156-bit command word east
on the command bus: the descriptor, the tag, the three replica drives and
the replica count. A command that fails a check is refused and returned to
the host without a tag.

At the east end the command waits in an 8-entry queue. The selector takes
the head of the queue. For a read it picks, among the replicas whose drive
has a credit, the one with the lowest score, and commits one dispatch into
the four-slot dispatch buffer. For a write it waits until every replica's
drive has a credit and the buffer, judged by its registered occupancy, has a
free slot for every replica. The replicas then commit on consecutive cycles
in replica order. The dispatch register at the head of the buffer drives
``drv_dsp_*``.

At the commit of a command's first dispatch the east end writes the
command's in-flight entry and sets its replica mask (see below). The
timestamp in the entry is the cycle count at that commit. Because a write's
replicas commit on consecutive cycles, replica *r* left exactly *r* cycles
after replica 0, and the completion subtracts *r* to get an exact sample
for every replica.

Completions
~~~~~~~~~~~

A drive completion enters at the east end. Its tag selects the in-flight
bank and row, and the entry comes back to the east end. The completion's
drive is matched against the entry's replica drives, and the matching bit of
the tag's replica mask is tested and cleared. A completion that finds no set
bit is dropped and counted. One that clears a bit produces a latency sample,
which updates the drive's estimates and histogram and lowers its outstanding
count. When the mask becomes empty, a host completion goes west on the
return bus, and the tag and the host's outstanding count are released when
the host takes it.

Score
~~~~~

The score of a drive is::

    score = (mean >> 4) + 2 * (deviation >> 4)
          + OUT_WEIGHT * outstanding + CONG_WEIGHT * congestion

A drive that is slow, erratic, busy or congested scores high and is avoided.
For example, a drive with mean 1,187.5 cycles, deviation 325.0, 10 commands
outstanding and congestion 2 scores 1,187 + 650 + 160 + 64 = 2,061 with the
reset weights (16 and 32). Every score is below
2^24 + 2^25 + 255 * 2047 + 255 * 15, about 5.1 * 10^7, so it fits the 26 bits
of ``SCORE``.

The congestion term, ``CONG_WEIGHT`` times the level, is registered one
stage after the port flop and enters the score as one operand, so a change of
the level still reaches the selections at the third edge after it is
sampled.

The outstanding term is kept per drive as a running sum, which gains
``OUT_WEIGHT`` at each commit and loses it at each completion, so that the
selection loop holds no multiplier. A write of ``OUT_WEIGHT`` or
``CONG_WEIGHT`` waits for a command boundary, so that no write is split,
stops completion acceptance and lets the accepted completions reach their
estimate event. One shared multiplier then reloads every drive's running
sum as ``OUT_WEIGHT`` times its outstanding count, one drive a cycle
(24 cycles).

Estimator
~~~~~~~~~

Each drive's mean and deviation follow the least-mean-squares weight update
of "Novel hardware-efficient design of LMS-based adaptive FIR filter
utilizing Finite State Machine and Block-RAM", section "LMS algorithm",
equation 3::

    W(n+1) = W(n) + eta * e(n) * U(n)

Our update is its scalar form. The weight *W* is the estimate, the input
*U* is 1, the desired output is the latency sample, and the error *e* is the
sample minus the estimate. The step *eta* is a power of two, 2^-3 for the
mean and 2^-2 for the deviation, so the multiplication is an arithmetic
shift. As in the reference's section "Fixed-point standard LMS model", the
values are fixed point and the product is truncated, here to 4 fraction
bits in 28-bit registers. The exact equations, with the rounding, are in the
interface specification, section Completion processing.

As an example, drive 3 has a mean of 1,000.0 (16,000 with 4 fraction bits)
and a deviation of 0, and two samples of 1,800 cycles arrive on consecutive
cycles.

.. list-table::
   :header-rows: 1

   * - Sample
     - Error
     - Mean
     - Deviation
   * - first, 1,800 (28,800)
     - 28,800 - 16,000 = 12,800
     - 16,000 + 1,600 = 17,600 (1,100.0)
     - 0 + 3,200 = 3,200 (200.0)
   * - second, 1,800 (28,800)
     - 28,800 - 17,600 = 11,200
     - 17,600 + 1,400 = 19,000 (1,187.5)
     - 3,200 + 2,000 = 5,200 (325.0)

The second sample must see the first one's mean. An update split over two
stages would give 1,200.0.

Histogram
~~~~~~~~~

Each drive has 64 bins of 32 bits, four bins per octave over 16 octaves.
For a latency *L* with its leading one at bit *m*, the bin is
4 * (m - 4) plus the two bits below the leading one. Latencies below 16
fall into bin 0 and latencies of 2^20 or more into bin 63. For example,
*L* = 1,800 has its leading one at bit 10, and the next two bits are 11, so
the bin is 4 * 6 + 3 = 27.

The six histogram banks hold four drives each, two bins to a 64-bit word.
Drive *d* uses bank d / 4, and bin *b* is in row 32 * (d mod 4) + b / 2, in
the low half for an even bin and the high half for an odd one. Bin 27 of
drive 5 is in bank 1, row 45, high half.

In-flight entry and replica masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The in-flight store is ``TAG_DEPTH`` / 128 = 8 banks of 128x64. Bank is
tag[10:7], 0 to 7 at this depth, and row is tag[6:0]. The entry uses 60 of the 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [3:0]
     - Host
   * - [19:4]
     - Command ID
   * - [20]
     - Write
   * - [35:21]
     - Replica drives 0, 1 and 2, 5 bits each, drive 0 lowest, 31 for an
       unused slot
   * - [59:36]
     - Commit timestamp of replica 0, 24 bits (19.7 ms at 850 MHz)
   * - [63:60]
     - Unused

A write flag and the unused-slot code replace an opcode and a replica count,
which would have taken the entry to 69 bits.

Each tag also has a 3-bit replica mask and an error flag in flops, 4,096
flops for 1,024 tags, placed at the east end. The commit of the first
dispatch sets the mask to every replica for a write and to the chosen one
for a read. The error flag records a non-zero status from an earlier
replica of a write. The masks are clock gated in groups of 16 tags, so
only the groups that a commit or a completion touches are clocked.

Single-cycle loops
~~~~~~~~~~~~~~~~~~

Four state updates must each close in one cycle, so that back-to-back
events on one tag, one drive or one bin see each other. Extra pipeline
stages cannot remove them.

.. list-table::
   :header-rows: 1

   * - Loop
     - How it closes in one cycle
   * - Tag pool
     - A registered next tag is always ready. The 1,024-bit bitmap is cut
       into 8 groups of 128, and every cycle each group registers its
       lowest free tag as a candidate, so the next tag is a short pick among
       8 candidates. A group whose candidate was taken at the last edge is
       skipped for one cycle, because its candidate register still shows
       that tag. A freed tag sets its bit and can be found in the following
       cycle.
   * - Selection
     - The selector sees each drive's credit flag and score with the
       previous cycle's commit already in them. It only muxes the three
       replicas' values (24:1 each) and compares their scores with three
       subtractors. In each drive the commit goes only
       into two flops. The score and credit flag are kept twice, computed
       without and with a commit, and one flop (``commit_q``) picks between
       them after the edge. The counts and the weighted sum are kept without
       the last commit and add it back from the other flop
       (``commit_apply``). So the late commit has a fan-out of two per
       drive, where it used to select about 1,500 flops.
   * - Estimator
     - Mean and deviation are updated in one stage and written back at its
       end. The completion unit names the event's drive one edge ahead
       (``est_next_drive``), so the estimator registers that drive's mean
       and deviation beside its adders, taking the update in flight when it
       is for the same drive. The shifts fold into one three-input add each,
       with the same rounding, as mean' = (7 * mean + 16 * L) >> 3 and
       deviation' = (3 * deviation + abs(error)) >> 2, with abs(error)
       formed from two subtractors in parallel.
   * - Histogram read-modify-write
     - The read takes a cycle of the SRAM, so the controller beside each
       bank pair compares an event's row and half with the writes still in
       flight and takes the newest count. It writes one 32-bit half with the
       write mask, so an event on the other half of the same row needs no
       forwarding.

The replica mask is a fifth loop of the same kind. Its read, test and clear
happen in one stage after the entry has returned, so completions of one tag
on consecutive cycles see each other's result. The mask read decodes its tag
one edge ahead, and the write-back of the completion just ahead is forwarded
to it.

No completion waits for the host. The completion unit accepts a drive
completion only when space on the return path is reserved for it and for
every completion already accepted, so an accepted completion always reaches
its estimate event within the bound. ``drv_cpl_ready`` falls instead.


Pipeline
--------

Both 8-cycle paths run the length of the strip, and both bounds are counted
in edges from the acceptance edge 0, as in the unit specification, section
Pipeline.

Command path, from the acceptance of ``cmd_*`` to the dispatch transfer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - Input register or skid
     - west
   * - 1
     - Map memory reads the namespace
     - west
   * - 2
     - Map checks, host limit, tag, command word in the command bus register
     - west
   * - 3
     - Command bus station
     - mid-length
   * - 4
     - Command queue head register
     - east
   * - 5
     - Commit into the dispatch buffer, word shown on ``drv_dsp_*``
     - east
   * - 6
     - Dispatch transfer
     - east

Six edges against the bound of 8. If the ingress needs one more stage (the
command word at edge 3), the dispatch is at edge 7, and one edge stays in
reserve.

Completion path, from the acceptance of ``drv_cpl_*`` to the first
selection that uses the new estimate:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - Input register or skid
     - east
   * - 1
     - Bank read-port registers beside the bank (up to about 250 um away)
     - in-flight banks
   * - 2
     - Bank reads the row
     - in-flight banks
   * - 3
     - Entry registered at the east end (SRAM clock to output 218 ps, an
       estimate, plus the return wire)
     - east
   * - 4
     - Mask read, tested and cleared, latency, ``est_valid``
     - east
   * - 5
     - Mean and deviation
     - east
   * - 6
     - Score
     - east
   * - 7
     - Selection that uses it
     - east

Seven edges against the bound of 8.

The requirements name a known risk. If the in-flight banks are written when
the tag is taken at the west end and read at the east end, no placement of
the banks shortens both paths. We write the entry at the first dispatch
commit instead, at the east end, from the command word that travels east
anyway, with the timestamp from the east end's cycle counter. Both ports of
every bank are then driven from the east, and the banks stand next to the
east logic. The only strip-long paths left are the command bus and the
return bus, and each crosses the strip once with one station at
mid-length. The answer to a dispatch can be accepted no earlier than two
edges after its commit (the dispatch transfer and one more edge), and the
entry is visible to it by then.

The feedthrough takes exactly one edge from ``ft_in`` to ``ft_out``,
through one 256-bit register slice at mid-length with a skid register
behind it.


Floorplan
---------

Outline
~~~~~~~

The requirements fix the aspect ratio at 8:1 (width to height) and the
starting utilization at 52%, counted as standard cells plus macros over the
core, and let ``TAG_DEPTH`` range from 1,024 to 1,792 (8 to 14 in-flight
macros).

The first synthesis at the planned depth of 1,536 gave 113,688 cells,
17,875 flops and 227 clock gates, with 20,037 um2 of cells and macros. The
requirements estimate about 51,000 cells, so we set ``TAG_DEPTH`` to 1,024,
the allowed value nearest that estimate. That gave 96,669 cells and
16,600 um2 of cells and macros. The sign-off limits plan 102,000 cells at
this depth. Synthesis of the frozen RTL gives 102,806 cells with ABC's
speed script and 112,067 with its area script, which the flow uses since
the third pass. That is about twice the estimate. The per-drive score
adders, the 1,024 x 4 replica-mask flops and the tag bitmap are large, and
the area script maps for delay, which adds about 9,000 cells. Nothing was
padded or cut to move the count.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area or size
   * - Cells and macros
     - synthesis after the timing fixes, ``TAG_DEPTH`` 1,024
     - 17,466 um2 (102,806 cells)
   * - Of which macros
     - 14 x 275.19 + 56.4 (Liberty areas)
     - about 3,909 um2
   * - Die
     - 8 x 67.5
     - 540 x 67.5 um
   * - Core
     - die less 2.16 um on every side, 234 rows of 0.27 um
     - 535.68 x 63.18 um, 33,844 um2
   * - Utilization
     - 17,466 / 33,844
     - 51.6%

The 2.16 um margin keeps the macros' M4 pins on track. The first outline,
524.88 x 65.61 um, came from the first synthesis (16,600 um2 over a
31,905 um2 core). The RTL changes that closed placed timing added 5% to the
cells and macros, which put that core at 54.7%, so the outline was drawn
again at 52% before RTL freeze.

The macros
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Namespace map
     - ``fakeram7_64x21``
     - 1
     - 5.51 x 11.20
   * - In-flight entries
     - ``fakeregfile_128x64``
     - 8 (``TAG_DEPTH`` / 128, with ``TAG_DEPTH`` 1,024)
     - 8.36 x 33.60
   * - Latency histograms
     - ``fakeregfile_128x64``
     - 6
     - 8.36 x 33.60

That makes 15 macros in all, and the 8 in-flight banks are within the 8 to
14 the requirements allow.

The two-port macros stand upright, 33.6 um of the 63.2 um core height, in
one row on the south core edge (flow/macro_row.tcl). Their pins are on one
long edge on M4. They go in facing pairs, a mirrored (MY) macro and an
upright one, so that the pin edges of a pair share a channel of 14.04 um
whose rows hold taps and each bank's port registers. Pairs stand back to
back with a 1.08 um gap. After the 70 um west logic region the row has three
histogram pairs and then four in-flight pairs, nearest the east end, with no
gap between groups:

::

    one pair     = 8.36 + 14.04 + 8.36 + 1.08 = 31.84 um
    macro row    = 7 x 31.84                 = 222.9 um
    row end      = 70 + 222.9                = about 293 um from the core's west edge
    east logic   = 535.68 - 293              = about 243 um

The map macro stands just inside the west region, back to back with the
first histogram macro and facing the west logic. The east logic is wider
than the plan's 90 um because there are fewer banks on a longer core.

Regions
~~~~~~~

From west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Width
     - Contents
   * - West logic
     - about 70 um, full height
     - Management bridge, ingress, map, tag pool, host completion FIFOs
   * - Histogram banks
     - 3 pairs, about 96 um
     - Histogram controllers in the channels
   * - In-flight banks
     - 4 pairs, about 127 um
     - Bank port registers in the channels. Mid-length (about x = 270 um)
       falls on this group.
   * - East logic
     - about 243 um, full height, spreading into the band above the
       in-flight banks
     - Command queue, selector, dispatch buffer, drive state, completion
       unit, replica masks
   * - Band
     - about 29.6 um (63.18 - 33.6) along the north edge
     - Long buses, the mid-length stations, the feedthrough and the clock
       entry

The east logic holds most of the flops, including the 4,096 replica-mask
flops, so its utilization is checked at the first placement.

Long buses
~~~~~~~~~~

The macros fill most of the height, so the long buses share the band and
the layers above the macros. East-west wires run on M4 in the band and on M6
over the macros, north-south wires on M5 and M7. The macros block M1 to M4
only.

::

    M4 in the band        27.7 um / 0.048 um = about 577 tracks
    M6 over the macros    33.6 um / 0.064 um = about 525 tracks

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Span
   * - Command bus and its credit
     - 157 + 1
     - west to east, station at mid-length
   * - Return bus and its credit
     - 63 + 1
     - east to west, station at mid-length
   * - Management request and response
     - 46 + 33
     - west to east and back, stations at mid-length
   * - In-flight write and read (row, bank enables, entry, returned entry)
     - about 155
     - east end to the farthest in-flight bank
   * - Histogram events and read data
     - about 45
     - east end to the histogram pairs

About 500 of the roughly 1,100 east-west tracks go to long buses, which
leaves the rest for local routing. The bus plan gives each bus its width,
stations, layers and worst routed slack per segment.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Pins
   * - ``cmd_*``, ``hcpl_*``
     - north, west end
     - 196
   * - ``clk``, ``rst_n``
     - north, mid-length
     - 2
   * - ``ft_in_*``
     - north, spread around mid-length
     - 258
   * - ``ft_out_*``
     - south, spread around mid-length, on M5 and M7
     - 258
   * - ``drv_*``
     - south, east end
     - 298
   * - ``reg_*``, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_*``
     - west
     - 117

At one pin every second track (96 nm on M4 and M5) the largest group, the
298 drive-side pins, needs about 29 um of the 243 um east end, and the 117
west pins about 11 um of the 67.5 um edge. The ``ft_out`` wires cross the
macro row on M5 and M7.


Port timing
-----------

Every output comes from a flop, and every data and valid input goes straight
into a flop, with at most a buffer or that flop's own hold multiplexer in
between. Port budgets count from the mean clock arrival at the registers.
Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, and
on-chip variation is a 5% derate (10% on the SRAM macros, whose Liberty is
typical only). The budget inside the block is the period less the external
delay and the setup uncertainty, and the path inside must fit it after the
5% derate.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock, period
     - External delay
     - Budget inside
     - Path after 5% OCV
   * - Command in (``cmd_*``)
     - ``clk``, 1,176 ps
     - 530 ps
     - 1,176 - 530 - 35 = 611 ps
     - about 582 ps
   * - Host completion out (``hcpl_*``)
     - ``clk``, 1,176 ps
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps
     - about 639 ps
   * - Drive side (``drv_*``)
     - ``clk``, 1,176 ps
     - 590 ps
     - 1,176 - 590 - 35 = 551 ps
     - about 525 ps
   * - Feedthrough (``ft_*``)
     - ``clk``, 1,176 ps
     - 590 ps
     - 551 ps
     - about 525 ps
   * - Control port (``reg_*``)
     - ``mgmt_clk``, 10 ns
     - 5 ns
     - 10,000 - 5,000 - 35 = 4,965 ps
     - about 4,729 ps
   * - Scan (``scan_*``), shift mode
     - both clocks, 10 ns
     - 5 ns
     - 10,000 - 5,000 - 35 = 4,965 ps
     - about 4,729 ps

For a command input the 582 ps covers the wire from the pin to the input
register and its hold multiplexer. For an output it covers the flop's clock
to output and the wire to the pin. Input hold is met with a minimum external
delay of 0 and 8 ps of uncertainty, so short input paths may need hold
buffers at the fast corner.

Ready inputs
~~~~~~~~~~~~

The three ready inputs (``hcpl_ready``, ``drv_dsp_ready``, ``ft_out_ready``)
are not registered. A registered ready tells the engine about the previous
cycle, so the engine would load the next word while the receiver refuses the
current one, and lose it, and would show a word twice when ready rises
again. Each ready input therefore drives, through a buffer tree, only the
hold and advance of its own output register and the pop of the queue behind
it. That path has 1,176 - 590 - 35 = 551 ps (671 ps for ``hcpl_ready``)
less OCV. The dispatch selector never sees ``drv_dsp_ready``, because it
commits into the dispatch buffer by the buffer's registered occupancy.

The feedthrough shows the pattern in its smallest form. ``ft_out_ready``
reaches the output valid flop, the skid valid flop, the ``ft_in_ready`` flop
and the enables of the two clock gates in front of the 256-bit output and
skid registers, and nothing else. The wide registers are held by their
clock gates, so the ready net fans out to a handful of loads. A clock gate's
enable is checked against the gate's own clock pin, which sees the clock
earlier than the flops behind it, so the gates stand next to the registers
to keep that difference small.

The ready outputs (``cmd_ready``, ``drv_cpl_ready``, ``ft_in_ready``) are
flops. Behind ``cmd_ready`` and ``ft_in_ready`` a skid register takes the
word that can arrive in the edge after the engine runs out of room.
``drv_cpl_ready`` follows the return-space reservation, which already
counts that word, so the completion input needs no skid.


Clocking
--------

``clk`` enters at mid-length on the north edge, so the tree spans about
270 um each way. The tree is built over the registers with the macros'
clock pins held out (flow/cts_pre.tcl). Afterwards each macro pin goes back
on the clock gate of its own port, and that gate's clock input moves to the
nearest leaf of the ungated register tree, so the macro is clocked one gate
delay after the registers beside it (flow/cts_post.tcl). The gate is sized
up to ICGx4, because an ICGx1 takes over 100 ps into the macro's 25 fF clock
pin. Left where the tree builder put them, on the root net, the gates had
clocked the macros up to 440 ps after the registers. Before routing, signal
wires are estimated with the per-micron values of flow/rc.tcl, taken from
the routed wires of the third pass (record "RC correlation: placement and
global-route estimates against the routed SPEF"), and clock wires with M5's
values. Clock nets are routed on M4 to M7, the inner nets of the tree with a
double-spacing rule; leaf nets, which end on register pins, may use M2 and
M3 as well.

The tree builder does not balance a gated branch against the ungated
registers. After the tree, each gate's clock input first moves to the
ungated tree net within 40 um whose arrival brings its registers closest
to the ungated mean (flow/cts_balance.tcl). A further step, which the
routed pass does not yet use, moves it by slack (flow/cts_skew.tcl, with
``CTS_SKEW=1``): a branch whose registers launch the worst setup
paths moves earlier, one whose registers or enable capture them moves
later, by half the difference and at most 60 ps a round, in three rounds.
The estimate branches of the drives, whose mean and deviation registers
feed the score, move earlier; the histogram banks' update branches and the
skid registers move later. Registers on port paths must stay within 5% of
the period of the registers' mean arrival, so no move may take them beyond
35 ps of it, and a port register still beyond that moves to a leaf within
40 um, from the same gate or the root, whose registers arrive nearer the
mean; a move that leaves it farther away is undone.

After the second balance (below), a clock gate whose port registers lie
beyond 40 ps of the registers' mean moves its clock input to the ungated
tree net within 40 um that centres them best, judged from the arrival at
the gate's own clock pin, with up to three buffers in series ahead of the
gate for the steps between the nets within reach; the moved gate is timed
again and takes one buffer more or fewer where that centres it better
(flow/eco_clock.tcl). Single port registers then move to a leaf of the same
gate, at most four onto any one leaf, and none onto a leaf that would then
drive more than 20 pins: without these bounds the release 1.2 tree put up
to 50 registers on one feedthrough leaf, whose clock slew failed. At the
end of the tree step both moves are made once more on a global route of
the finished tree, each gate's move timed on a new global route, since the
feedthrough's gated subtrees read 40 to 55 ps later on a global route than
on placement estimates (record "Release 1.3"). The release 1.7 run held
every port register within 32.2 ps of the mean at SS.

Once the gates are balanced and the scan chains stitched, every leaf net of
the tree whose loads span more than 30 um (half perimeter) is split at the
median load along its longer side, and the far half gets a copy of the leaf
buffer fed from the same net; each buffer then stands at the middle of its
half, and a leaf buffer more than a quarter of that span from its loads
moves to their middle first (flow/cts_split.tcl). The registers stay at the
same depth. On the first routed pass every register clock pin over the
60 ps slew limit sat on a leaf net spanning 55 to 145 um.

The split leaves reach their registers sooner than the long leaves they
came from, and not by the same amount on every branch, so the gates are
balanced again on the split tree (flow/cts_balance.tcl a second time). On
the second full pass's placement, without the second balance, the dispatch
buffer's port registers came 60 to 73 ps before the registers' mean at the
slow corner, against the port window of 58.8 ps; with it, every port
register came within 35 ps early and 46.7 ps late (placement estimates, own
probe of the tree step's database; not yet routed).

``mgmt_clk`` enters on the west edge and clocks only the management
side of the bridge and its synchronizers.

Clock gates are ``fde_clock_gate`` cells with their test enable on
``scan_mode``. They serve:

* the mid-length station registers, loaded only with a valid word,
* the feedthrough output and skid registers,
* the drive state, per drive,
* the replica-mask groups, 16 tags each,
* every SRAM port: each port's clock runs only in a cycle that uses it.

The crossing
~~~~~~~~~~~~

The only crossing between ``mgmt_clk`` and ``clk`` is the control port's
four-phase request and acknowledge. The request and the acknowledge each
pass a two-flop ``fde_sync``. The address, write flag and write data are
held stable from the request until the acknowledge, and the read data from
the acknowledge until the request falls, so no word is sampled while it
changes. The crossing's data registers have no reset, and each loads only
when its own side starts a transfer (the management side at a new request,
the core side when it answers), so a reset of the other side never changes a
word that is being sampled. Each crossing path is bounded by one ``clk``
period (1,176 ps), well inside the two synchronizer edges that pass before
the word is used.


Resets
------

Each reset enters through ``fde_reset_sync``. It is asserted asynchronously
and released at the second edge of its own clock. In scan mode the
synchronizer holds its reset released. The core reset then reaches the strip
through two register stages, the second one placed per region (west,
mid-length, east), and every other flop uses it as a synchronous reset. We
use synchronous resets because no ASAP7 scan flop has an asynchronous reset.
Wide data registers have no reset.

The six ready and valid flops also take the core synchronizer's output
(``port_rst`` in the units), which is asserted at once. They are cleared at
the first ``clk`` edge after ``rst_n`` falls and sampled low from the second,
so no port takes a transfer into logic that the staged reset clears at the
third edge.

``rst_n`` also enters a synchronizer on ``mgmt_clk`` (``u_core_reset_mgmt``).
While its output is asserted the bridge does not raise ``reg_ack``, because
an answer that crossed during the reset may have been cleared by it. The
request stays up and the core answers it again after it leaves reset.

Reset lengths
~~~~~~~~~~~~~

The minimum lengths in the interface specification, section Resets, cover
the synchronizers, the reset pipeline and one round trip of the control
port's handshake, including the longest core access, so that an acknowledge
from before a reset is never taken for a new one. The longest core access is
a weight write. The engine drains for at most about 10 cycles (the rest of a
write's replicas and the completions already accepted) and then reloads 24
running sums, about 36 ``clk`` cycles in all.

``rst_n``, 40 ``clk`` cycles (47 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` edges
   * - Reset through the two stages, core flops cleared at the third edge
     - 3
   * - Acknowledge low seen by the management side (two synchronizer flops
       and up to one edge of phase, 3 x 10 ns)
     - 26
   * - Request, as the management side now holds it, through the core's
       synchronizer
     - 3
   * - Total
     - 32

A core reset abandons the core access that was running, and the request is
carried out again after the core leaves reset, so the access itself does not
lengthen ``rst_n``. The 40 cycles leave 8 in reserve. The bridge's copy of the
core reset is released at the second ``mgmt_clk`` edge after ``rst_n`` rises,
after the acknowledge of an abandoned access has crossed back low, so
``reg_ack`` never rises on an answer from before the reset.

``mgmt_rst_n``, 10 ``mgmt_clk`` cycles (100 ns):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Management flops cleared at the first edge
     - 10 ns
   * - Request low through the core's synchronizer (3 ``clk`` edges)
     - 3.5 ns
   * - The core finishes the access it has started, at longest a weight
       write, and leaves the acknowledge low (37 ``clk`` edges)
     - 43.5 ns
   * - Acknowledge low through the management synchronizer (3 edges)
     - 30 ns
   * - Total
     - 87.0 ns, 9 ``mgmt_clk`` edges

The 10 cycles leave one in reserve. The core answers a request that the
management reset withdrew without raising the acknowledge, and the
management side starts a new request only when the acknowledge is low on
both sides, so a late answer is never taken for a new request.

After ``rst_n`` rises the histogram controllers clear every word of the six
histogram banks, 128 cycles, and ``drv_cpl_ready`` stays low until they
finish. The map's valid bits are cleared too, so software writes the map
again after a core reset.


Test
----

The design has full scan with 17 chains, chains 0 to 15 on ``clk`` and
chain 16 on ``mgmt_clk``, so no chain crosses between the clocks and no
lockup latch is needed. The chains are stitched by location after placement,
so that repair sees their loads. Each chain runs out and back along a band of
the strip: east along the band's south half and west along its north half,
so that its first and last flops lie within about 35 um of the scan ports on
the west edge. Chains that each covered one stretch of the strip ended up to
500 um from their ports, and the buffered wire back to the port held the
worst path of one routed pass. Every sixteenth of the strip is cut by y into
two pieces for each chain, one for each leg.

Once the clock tree stands the chains are stitched again in the same bands,
with the flops of each leaf next to each other and, within each piece, the
leaves from the latest clock arrival to the earliest, so that a shift path
goes to a flop clocked later than its source only where one piece meets the
next. Each chain then starts and ends on the flop of its first and last
piece whose clock arrives nearest the mean: scan_in and scan_out carry
budgets in the functional mode too, so these flops are port registers and
must lie within the port window of the mean. Each leg's own order would
start a chain on its first piece's latest leaf, which put release 1.5's
chain ends behind two late ingress clock gates, up to 77.7 ps after the
mean. The synthesis of the current RTL has 16,197 scan flops, so a ``clk``
chain holds about 1,000 flops (1,001 to 1,017 in release 1.7) and the
``mgmt_clk`` chain 68.

``scan_mode`` reaches every clock gate's test enable and the reset bypasses
(188 loads). The flow holds it by case analysis, so repair leaves its nets
alone and the tree is sized by rule: leaves of at most 8 loads within 30 um
of the strip, each on a BUFx4, hung on a chain of repeaters, one for each
60 um. The tree step moves clock gates to balance their registers, so it
builds the ``scan_mode`` tree again from where the gates then stand. Every
net of the ``scan_mode`` and ``scan_en`` trees must stay under
240 ps of slew at SS at the tree step and at the global route, and under
300 ps on the routed wires, and the flow's stages fail otherwise.

In shift mode (``scan_mode`` 1) both clocks run at 10 ns, every clock gate is
open and the reset synchronizers hold their resets released. ``scan_en`` is
left free there, so its tree to every scan flop's SE pin is timed for setup
and hold at the shift clock. It has the same budget against both clocks, and
each copy times the flops of its own clock. We assume that the tester interface takes half
of the shift period each way, so ``scan_in`` and ``scan_en`` have an input
delay of 5 ns (0 at least) and ``scan_out`` an output delay of 5 ns against
the 10 ns shift clock, which leaves 4,965 ps inside the block. That easily
covers the ``scan_en`` tree for setup. Hold binds instead: with 0 ns the tree
must be slower than the latest scan flop's clock against the mean, so the
flow repairs the ``scan_en`` paths with the extra margin of the paths between
clock branches. ``scan_mode`` is a static pin. It is set before a test and
held, case analysis holds it in both modes, and no path from it is timed.


Power and IR drop
-----------------

The SRAM macros
~~~~~~~~~~~~~~~

The requirements fix the IR analysis at 1.5 mW for each two-port macro and
0.3 mW for the map, 14 x 1.5 + 0.3 = 21.3 mW. The macro Liberty (typical
only, so these are estimates) charges 1.345 pJ for each rising and each
falling clock edge on each clock pin. A two-port macro with free-running
clocks would draw::

    2 pins x 2 edges x 1.345 pJ x 850 MHz = 4.6 mW

three times its allowance. Every macro port clock is therefore gated by that
port's enable in its wrapper. At full rate the eight in-flight banks share
one write and one read each cycle, so each bank averages about 0.6 mW, and
the six histogram banks share one read and one write for each completion,
about 0.8 mW each. Two cases exceed the allowance, and we accept both:

* the map is clocked for every command, about 2.3 mW at one command per
  cycle against its 0.3 mW, which the static analysis at the requirements'
  figures does not show,
* the histogram clear after a core reset writes all six banks every cycle,
  about 2.3 mW each, for 128 cycles.

First power estimate
~~~~~~~~~~~~~~~~~~~~

This is a rough estimate at 0.7 V, to be replaced by the sign-off power
figure from the workload run.

.. list-table::
   :header-rows: 1

   * - Part
     - Method
     - Estimate
   * - In-flight and histogram macros
     - 14 x 1.5 mW, the IR allowance
     - 21 mW
   * - Map macro
     - 0.3 mW, the IR allowance
     - 0.3 mW
   * - Flop clock pins
     - about half of the 15,300 flops clocked in a busy cycle, about 1 fJ
       each per cycle (clock pin energy and pin load of a scan flop in the
       typical Liberty), 7,700 x 1 fJ x 850 MHz
     - about 6.5 mW
   * - Clock tree
     - about as much again as the flops it drives
     - about 6.5 mW
   * - Logic and signal wires
     - about 15% of 96,700 cells switching each cycle at about 0.3 fJ, plus
       the long buses
     - about 5 mW
   * - Total
     -
     - about 40 mW, about 60 mA per rail

The macro rows use the IR allowance and are an upper bound. With gated
clocks at full rate the in-flight banks together should draw about 4.6 mW,
the histogram banks about 4.6 mW and the map about 2.3 mW. Leakage at the
slow corner is left to the sign-off figure.

Power grid
~~~~~~~~~~

The limit is 3% of 0.7 V, 21 mV, on each rail. The block is flat and has no
level above it inside this project, so all 21 mV are its own.

The grid is built by flow/pdn.tcl. The standard-cell rows have follow-pin
rails on M1 and M2. Vertical M9 straps, 1.8 um wide, stand in VDD and VSS
pairs 2.0 um apart; the pairs repeat with the macro row's pair period
(31.86 um), three to a period: one over each macro of a pair and one along
each pin channel, so that every macro has both supplies overhead and the
pattern covers the whole core. Each rail is stacked straight up to every M9
strap of its net that it crosses, with four cuts a level at a cut pitch of
0.114 um, which keeps the M3 tracks beside a stack free and the V6 cuts
82 nm apart. The macros' M4 supply pins are stacked up to the M9 straps that
cross them in the same way.

pdngen builds no M8 straps: it makes no rail stack through an M8 strap, so
every rail beneath one, of either net, is left with no way up and the grid
stops with PDN-0179. This was tried with 1.2 um pairs every 10.8 um across
the core and with 0.28 um straps over rails of their own net, with and
without an M2 to M8 connection. The horizontal M8 straps are therefore drawn
after pdngen (flow/pdn_m8.tcl): 0.36 um wide, each over a rail of its own
net across the core, VDD and VSS alternating every 1.35 um (M8_STRAP_PITCH
of 2.7 um a net). A strap joins every M9 strap of its net through the M8 pad
of the rail's stack beneath it. The other net's rails, 0.27 um either side,
keep their stacks, whose M8 pads stand 0.05 um clear of the strap (M8
spacing 0.04 um). Where a strap would come within spacing of the other
net's M8 shapes, as over the macros' supply stacks, it takes the next rail
of its net, and with none clear among the three nearest it is left out. In
the macro rows six VDD places find no clear rail, so the grid has 18 VDD and
23 VSS M8 straps. The M8 straps tie the M9 straps together, so that a strap
that no bump reaches draws its current over M8 rather than over the 18 nm
rails.

The grid is fed at pins on M9 that stand for the chip's bumps
(flow/bumps.tcl). We assume the bumps form a checkerboard of VDD and VSS at
a 43.2 um pitch, with pads of 16 x 16 um, which is an assumption about the
chip for chip integration to confirm. Each pad lands on every M9 strap of
its net that runs beneath it, as a 16 um long pin on each, or, with none
beneath it, on the nearest one within a quarter pitch. Over the 535.68 um
core that gives 24 bumps on VDD and 25 on VSS, with 39 and 42 pins.

Static drop solved on the first routed pass's placement and power, with the
grid rebuilt in place (own probe, not committed; it gives the sign-off run's
8.30% and 7.15% on that pass's grid): 5.33% on VSS and 4.01% on VDD with
the 0.114 um cut pitch, 2.55% and 4.01% with the pads on every strap beneath
them, 2.03% and 3.37% with 1.8 um straps. The worst VDD points are the
histogram banks whose own VDD strap no bump reaches. With the M8 straps
added in the same probe: 1.21% on VSS and 1.16% on VDD. No routed pass has
the M8 straps yet, and the sign-off deck has not read them.


Implementation rules
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Synthesis
     - Yosys with no adder map and ABC's area script (ABC_AREA = 1), whose
       mapping is delay-first with area recovery. On the RTL of freeze,
       timed at SS without wires, its worst slack was +180 ps against
       +61 ps from the speed script, for 0.2% more area and 112,067 cells
       in place of 102,806 (flow/config.mk).
   * - Threshold voltage
     - LVT throughout. SLVT only where timing needs it, at most 35% of the
       cells.
   * - Signal routing
     - M1 to M7. Long buses east-west on M4 and M6, north-south on M5 and M7.
   * - Power routing
     - Rails on M1 and M2, horizontal straps on M8 (drawn after pdngen, see
       the power grid) and vertical straps on M9.
   * - Clock routing
     - Double spacing on the inner nets; estimated on M5 before routing.
   * - Timing corners
     - Setup at SS 0.63 V 100 C with 5% OCV, hold also at FF.
   * - Hold repair
     - On the global route's wires, with 15 ps of margin at both corners.
       A register that a hold path from another clock branch reaches (the
       nearest clock gates above its two registers differ, or one has none)
       takes 12 ps more hold uncertainty on its clock pin during those
       repairs, chosen again before each one, since on release 1.3 such
       paths lost up to 21.8 ps between the global route and the routed
       wires and the others at most 13.9 ps (flow/grt_branch.tcl, record
       "Release 1.4"). Paths from input ports take the same 12 ps, since
       their budgets count from the register nearest the mean clock
       arrival, which sign-off picks again at each corner on the routed
       wires (record "Release 1.5"). The stage keeps the register that the
       tree step picked on placement estimates; on release 1.6's global
       route it came 18.5 ps at FF after the one that a fresh reading picks
       (record "Release 1.6"). ``GRT_REREAD_SDC = 1`` reads the constraints
       again on the global route; it is off, since its only trial stopped
       with a crash.
   * - Routed ECO
     - Threshold-voltage swaps only, between the LVT and SLVT versions of a
       cell, which have the same size and pin shapes in the kit: the routed
       wires stay on their pins and no net is routed again. Setup takes
       SLVT on failing paths; hold takes SLVT cells on failing hold paths
       back to LVT where their setup slack stays above 50 ps. A change of
       footprint stops the stage (flow/eco.tcl). The constraints are read
       again once the extracted wires are in, so that the port budgets
       count from the register nearest the routed mean arrival, as in
       sign-off. The swaps are made on
       the routed database in a session with nothing else loaded
       (flow/eco_apply.tcl), since the timing session's extraction and
       global router rewrite the wires, and every wire must then compare
       equal to the routed one (flow/eco_wires_check.tcl). Misses that need buffers
       or larger cells wait for the next routing run, since this flow's
       detailed router routes every net again whatever changed.


Sign-off figures
----------------

The testbench prints these lines, and the sign-off goals read them.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE dispatch_rate_pct``
     - Dispatches per 100 cycles over the workload's sustained window
     - at least 100
   * - ``FIGURE completion_rate_pct``
     - Drive completions accepted per 100 cycles over the same window
     - at least 100
   * - ``FIGURE dispatch_latency_cycles``
     - Worst acceptance edge to first dispatch, without contention
     - at most 8
   * - ``FIGURE estimate_latency_cycles``
     - Worst accepted completion to first selection that uses its estimate
     - at most 8
   * - ``FIGURE feedthrough_latency_cycles``
     - Feedthrough latency without back-pressure
     - exactly 1

Our own scripts measure utilization, clock skew and insertion delay, the
SLVT share, the scan shift through every chain, the four-state reset run and
the bus plan's slack.
