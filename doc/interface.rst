mikkeli-fde interface
=====================

This document gives everything that is seen at the ports and through the
registers of ``mikkeli_fde``: the port list, the word formats, the transfer
rules, the register map, what happens when requests meet on one address or
resource, and the resets. The testbench and the reference model are written
from it alone.

All times are counted in rising edges of ``clk`` unless a port belongs to
``mgmt_clk``. An *edge* is a rising edge of the port's clock, and a transfer
on a valid/ready port happens at an edge where both are sampled high.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - Management clock, 100 MHz, asynchronous to ``clk``. It may stop
       while the control port is idle (``reg_req`` and ``reg_ack`` low).
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - Management reset, active low. It takes effect only with
       ``mgmt_clk`` running.
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - Command descriptors from the fabric transport
   * - ``hcpl_valid``, ``hcpl_ready``, ``hcpl_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - Host completions to the fabric transport
   * - ``drv_dsp_valid``, ``drv_dsp_ready``, ``drv_dsp_data``
     - out, in, out
     - 1, 1, 150
     - clk
     - Dispatches to the drive side
   * - ``drv_cpl_valid``, ``drv_cpl_ready``, ``drv_cpl_data``
     - in, out, in
     - 1, 1, 24
     - clk
     - Drive completions
   * - ``drv_crd_return``
     - in
     - 24
     - clk
     - Bit *d* high in a cycle returns one credit of drive *d*
   * - ``drv_cong_level``
     - in
     - 96
     - clk
     - Congestion level of drive *d* in bits [4d+3:4d], 0 to 15
   * - ``ft_in_valid``, ``ft_in_ready``, ``ft_in_data``
     - in, out, in
     - 1, 1, 256
     - clk
     - Transport-to-DMA data, north side
   * - ``ft_out_valid``, ``ft_out_ready``, ``ft_out_data``
     - out, in, out
     - 1, 1, 256
     - clk
     - Transport-to-DMA data, south side
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - in, out, in
     - 1, 1, 1
     - mgmt_clk
     - Control port handshake
   * - ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, in, out
     - 12, 32, 32
     - mgmt_clk
     - Control port word address and data
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - Scan chains: 0 to 15 on ``clk``, 16 on ``mgmt_clk``

Every output is driven from a flop. ``scan_out`` is connected by scan
insertion and is 0 in the RTL.


Word formats
------------

Command descriptor (``cmd_data``). Bits [127:27] are not interpreted and
reach the drive unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Command ID
   * - [19:16]
     - Host, 0 to 15
   * - [25:20]
     - Namespace, 0 to 63
   * - [26]
     - Write (1) or read (0)
   * - [127:27]
     - Payload

Dispatch word (``drv_dsp_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:0]
     - Descriptor as received
   * - [138:128]
     - Tag
   * - [143:139]
     - Drive, 0 to 23
   * - [145:144]
     - Replica index, 0 to 2
   * - [149:146]
     - Host

Drive completion (``drv_cpl_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [10:0]
     - Tag
   * - [15:11]
     - Drive
   * - [23:16]
     - Status, 0 for success

Host completion (``hcpl_data``).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - Command ID
   * - [19:16]
     - Host
   * - [27:20]
     - Status of the last replica to answer (0 for a refusal)
   * - [29:28]
     - Kind: 0 completed, 1 refused because the namespace is not mapped,
       2 refused because the host is at its limit
   * - [30]
     - Replica error: an earlier replica of a write answered with a non-zero status
   * - [41:31]
     - Tag (0 for a refusal)
   * - [63:42]
     - Latency in cycles from the commit of replica 0 to the acceptance of
       the last answer, held at 2^22 - 1 when larger (0 for a refusal)


Transfers
---------

The valid/ready ports follow the usual rules. A sender holds valid and data
until the transfer. The engine never withdraws ``hcpl_valid``,
``drv_dsp_valid`` or ``ft_out_valid`` before the transfer, and never changes
the word that it shows. ``cmd_ready``, ``drv_cpl_ready`` and ``ft_in_ready``
are flops, so they can drop one edge after the engine runs out of room. The
engine does not require valid to wait for ready.


Command processing
------------------

A command accepted on the command port is looked up in the namespace map.

* If the namespace entry is not valid, or its replica count is 0, the command
  is refused with kind 1.
* Otherwise, if the host's outstanding count has reached its limit
  (``HOST_LIMIT``), the command is refused with kind 2.
* Otherwise the command takes a tag from the pool, the host's outstanding
  count rises by one, and the command travels east to the dispatch queue.

A refusal becomes a host completion with kind 1 or 2, the command ID and host
of the command, and every other field 0. Refused commands take no tag and do
not count against the host.

Commands leave the dispatch queue in the order in which they were accepted.
The command at the head of the queue is handled as follows, and blocks the
commands behind it until it commits.

Read
   The replicas are the first *count* drives of the namespace entry. Among the
   replicas whose drive has at least one credit, the one with the lowest score
   is chosen. Equal scores go to the lower replica index. If no replica has a
   credit, the read waits. One dispatch is sent, with the chosen drive and its
   replica index.

Write
   The write waits until every replica's drive has at least one credit and
   the dispatch buffer has a free slot for every replica. Its replicas then
   commit on consecutive cycles in replica order, and one dispatch is sent to
   each.

A dispatch *commits* at the edge at which it enters the four-slot dispatch
buffer. Commits are at most one per edge. At each commit the drive's credit
count falls by one and its outstanding count rises by one. While
``drv_dsp_ready`` is high at every edge, the buffer never holds more than the
word being shown, and a word appears on the port at its commit edge (so the
testbench sees it first at the following edge).

The score of drive *d* is::

    score = (mean >> 4) + 2 * (deviation >> 4)
          + OUT_WEIGHT * outstanding + CONG_WEIGHT * congestion

where ``mean`` and ``deviation`` carry 4 fraction bits, ``outstanding`` is the
drive's outstanding count, and ``congestion`` is the drive's field of
``drv_cong_level``. A change of ``drv_cong_level`` is used by selections from
the third edge after it is sampled.

The tag is ``TAG_DEPTH`` deep (1024 in this configuration, tags 0 to 1023).
The order in which free tags are handed out is free. When no tag is free,
commands wait in the ingress and ``cmd_ready`` falls.


Drive credits
-------------

Every drive has 32 credits when the core leaves reset. A commit to the drive
takes one, and each cycle in which its bit of ``drv_crd_return`` is high
returns one. The count holds at 63. The drive side must discard every command,
completion and credit return that it holds for this engine while ``rst_n`` is
low, and restarts with 32 credits for each drive. Credit returns are counted
from the edge at which ``cmd_ready`` first rises after a core reset, that
edge included. A credit returned at edge R can be taken by a commit from
edge R + 2.


Completion processing
---------------------

Each tag in flight keeps a mask of the replica indices that still owe an
answer: all of the namespace's replicas for a write, and the chosen one for a
read. A drive completion for tag *t* from drive *d* clears the lowest set
mask bit whose replica drive is *d*. If there is no such bit (a tag not in
flight, a duplicate answer, or a drive that was not sent the command), the
completion is dropped and ``DROPPED`` counts it. A dropped completion changes
nothing else.

A write's mask is set for all its replicas when replica 0 commits, so an
answer for a later replica of the same write is accepted even if it comes
before that replica's own commit. Its sample then wraps modulo 2^24, as
below.

A completion is judged against the command that held its tag at its
acceptance edge. If a new command commits on the same tag at that edge or at
one of the three edges after it, which only a stale or wrong completion can
meet, the completion is dropped and counted, and the new command's mask is
set as committed. The later replicas of one write are not a new command.

A completion that clears a bit makes a latency sample::

    latency = (acceptance edge) - (commit edge of replica 0) - (write ? r : 0)

counted in edges modulo 2^24, where *r* is the cleared replica index (so every
sample measures its own replica), and for a read the commit edge is that of
the one dispatch. The sample updates the drive's estimates, as in the
least-mean-squares weight update of the reference, with a step of 2^-3 for
the mean and 2^-2 for the deviation, and 4 fraction bits::

    error     = (latency << 4) - mean
    mean      = mean + (error >>> 3)
    deviation = deviation + ((|error| - deviation) >>> 2)

``>>>`` is an arithmetic shift, which rounds towards minus infinity. Both
updates use the mean from before the sample. Mean and deviation are 28 bits
and start at 0. The same completion lowers the drive's outstanding count by
one and adds one to the drive's histogram bin for the latency::

    L < 16:          bin 0
    16 <= L < 2^20:  bin 4 * (m - 4) + (the two bits of L below its leading one)
    L >= 2^20:       bin 63

where *m* is the position of the leading one of L. Counts are 32 bits and wrap.

When the mask of a tag becomes empty, a host completion with kind 0 is sent
for it. Its latency field is the cleared replica's sample without the
subtraction of *r*. The tag and the host's outstanding count are released at
the edge after the host completion's transfer on ``hcpl_*``. Host
completions and refusals leave in any order.


Latency bounds
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Measured as
   * - Command accepted to its first dispatch
     - 8 edges
     - dispatch transfer edge minus command acceptance edge, with an empty
       dispatch queue, a free tag, a credit at the chosen drive,
       ``drv_dsp_ready`` high and no ``OUT_WEIGHT`` or ``CONG_WEIGHT`` write
       under way
   * - Completion accepted to the first selection that uses its estimate
     - 8 edges
     - commit edge of the first read whose choice depends on the new estimate
       minus the completion's acceptance edge
   * - Feedthrough
     - exactly 1 edge
     - ``ft_out`` transfer edge minus ``ft_in`` transfer edge, with
       ``ft_out_ready`` high. The rate is one word per edge while
       ``ft_out_ready`` is high.

A drive completion that has been accepted is never held up by the host
completion port. The engine takes ``drv_cpl_ready`` low instead while it
cannot reserve room on the return path for every completion already accepted.

``drv_cpl_ready`` is also low while the core is in reset, during the
histogram clear of 128 cycles after a core reset, during an ``OUT_WEIGHT`` or
``CONG_WEIGHT`` write, and for one cycle for each histogram read.


Register map
------------

The control port is a four-phase handshake on ``mgmt_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
engine raises ``reg_ack`` with ``reg_rdata`` valid for a read, the master
drops ``reg_req``, and the engine drops ``reg_ack``. The master holds every
input stable from ``reg_req`` rising until ``reg_ack`` rises, and raises
``reg_req`` again only after ``reg_ack`` has fallen. Addresses are word
addresses. Reads of unlisted addresses return 0 and writes to them are
acknowledged and ignored. Bits outside a register's fields read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000 + n, n < 64
     - ``NS_MAP[n]``
     - RW
     - [4:0] drive 0, [9:5] drive 1, [14:10] drive 2, [16:15] replica count,
       [31] valid
     - valid 0
   * - 0x040 + h, h < 16
     - ``HOST_LIMIT[h]``
     - RW
     - [10:0] limit of host h's outstanding count
     - 96
   * - 0x050
     - ``OUT_WEIGHT``
     - RW
     - [7:0]
     - 16
   * - 0x051
     - ``CONG_WEIGHT``
     - RW
     - [7:0]
     - 32
   * - 0x058
     - ``DROPPED``
     - RO
     - [31:0] completions dropped, wraps
     - 0
   * - 0x059
     - ``REFUSED``
     - RO
     - [31:0] commands refused, wraps
     - 0
   * - 0x060 + h, h < 16
     - ``HOST_OUTSTANDING[h]``
     - RO
     - [10:0]
     - 0
   * - 0x100 + d, d < 24
     - ``MEAN[d]``
     - RO
     - [27:0], 4 fraction bits
     - 0
   * - 0x120 + d, d < 24
     - ``DEVIATION[d]``
     - RO
     - [27:0], 4 fraction bits
     - 0
   * - 0x140 + d, d < 24
     - ``OUTSTANDING[d]``
     - RO
     - [10:0]
     - 0
   * - 0x160 + d, d < 24
     - ``CREDIT[d]``
     - RO
     - [5:0]
     - 32
   * - 0x180 + d, d < 24
     - ``SCORE[d]``
     - RO
     - [25:0]
     - the score formula (0 with ``drv_cong_level`` at 0)
   * - 0x800 + 64 d + b, d < 24, b < 64
     - ``HIST[d][b]``
     - RO
     - [31:0]
     - 0

An ``NS_MAP`` read returns the fields as written, with bits [30:17] as 0. The
map's drive numbers for the used slots must be 0 to 23 and distinct. The
replica count is 1 to 3. A map entry is used by a command only if valid is 1
and the count is not 0.

Every register except the map contents is cleared to its reset value by
``rst_n``. The map's valid bits are cleared too, so the map must be written
again after a core reset.


Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Map write and a command on the same namespace
     - A command accepted before ``reg_req`` rises uses the old entry. A
       command accepted after ``reg_ack`` rises uses the new one. A command
       accepted in between uses one or the other, never a mix.
   * - Map read and command traffic
     - Each map access takes one cycle from the command port (``cmd_ready``
       low for about one cycle). Commands are not reordered.
   * - Weight write during traffic
     - The engine stops committing at the next command boundary (a write's
       replicas are never split), stops accepting completions, lets the
       accepted ones update their drives, then loads every drive's weighted
       outstanding term from the new weight. Selections after ``reg_ack``
       rises use the new weight. Commands and completions wait and are not
       lost.
   * - Histogram read and an update of the same bin
     - The read returns a count that includes every completion accepted before
       ``reg_req`` rose and none accepted after ``reg_ack`` rose.
   * - Completions of one tag on consecutive cycles
     - Each sees the mask left by the one before. Both are counted and the
       host completion is sent once, after the last owed answer.
   * - Commit and completion on one drive in the same cycle
     - Both apply. The outstanding count is unchanged, and the credit count
       falls by one and rises by any credit returned in that cycle.
   * - Refusals and completions at the host completion port
     - The order between them is free. Each leaves exactly once.
   * - Estimate reads during traffic
     - A read returns the value of some edge between ``reg_req`` rising and
       ``reg_ack`` rising.
   * - Host release or ``HOST_LIMIT`` write and a command of that host
     - The command is checked against the host's count and limit as they
       stand at one edge, from the edge after its acceptance up to the edge
       at which its dispatch or refusal first shows on a port. Every release
       up to its acceptance edge counts.


Resets
------

Both resets are asserted asynchronously and released through synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 40 ``clk`` cycles
     - Clears every core register. Every queued command and completion is
       lost, every tag is free, the estimates, counts, limits and weights
       return to their reset values, the map's valid bits are cleared and
       the histograms are cleared (128 cycles after release). ``cmd_ready``,
       ``drv_cpl_ready``, ``ft_in_ready``, ``hcpl_valid``, ``drv_dsp_valid``
       and ``ft_out_valid`` are cleared at the first edge of ``clk`` after
       ``rst_n`` falls, so they are sampled low from the second edge until
       the engine is out of reset. ``reg_ack`` does not rise from the fall
       of ``rst_n`` until the second edge of ``mgmt_clk`` after it rises. A
       control-port request that has not been acknowledged is carried out
       after the core leaves reset. The control port keeps running.
   * - ``mgmt_rst_n``
     - 10 ``mgmt_clk`` cycles
     - Returns the control port to idle with ``reg_ack`` and ``reg_rdata``
       at 0. A register access that the core has started is completed in the
       core. Command, completion and feedthrough traffic is not affected.

The lengths cover the synchronizers, the reset pipeline of the strip and one
round trip of the control-port handshake, including the longest core access
(a weight write), so an acknowledge from before a reset is never taken for a
new one. After ``rst_n`` rises, ``cmd_ready`` and ``ft_in_ready`` rise within
8 edges. ``drv_cpl_ready`` rises within 150 edges or, with an
``OUT_WEIGHT`` or ``CONG_WEIGHT`` write under way then, when that write
ends. A histogram read waits for the clear to finish. After
``mgmt_rst_n`` rises, a request is taken from the fourth edge of
``mgmt_clk``.
