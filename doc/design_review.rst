mikkeli-fde design review
=========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: ordinary traffic, limits and errors,
resets, and the area, timing and power budgets. The port specification was
reviewed again once it was written. Every finding below was shown with a
failing case and has been fixed. Testbench runs are named by their plusarg
(``+test=NAME``). The specification and the interface specification
describe the design after the fixes.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pending count per tag was decremented several stages after it was
       read, so two completions of one write on consecutive cycles both wrote
       the same value. The tag and its host credit were never freed, and the
       pool ran dry.
     - serious
     - A 3-bit replica mask per tag, read, tested and cleared in one stage
       after the entry has returned.
     - ``+test=workload`` (three-replica writes with completions on
       consecutive cycles, every tag recycled several times),
       ``+test=review``
   * - 2
     - Two completions of one drive into the same bin on consecutive cycles
       both read the old count from the histogram SRAM, and one count was
       lost.
     - serious
     - The controller beside each bank pair forwards the newest in-flight
       count for the same row and half, and writes one half with the write
       mask.
     - ``+test=review`` (same-drive, same-bin bursts),
       ``+test=random`` (histograms read back through the control
       port)
   * - 3
     - With the update split over two stages, two samples of 1,800 cycles
       from a mean of 1,000 gave 1,200 instead of the reference's 1,187.5.
     - serious
     - Error, mean and deviation are computed in one stage.
     - ``+test=review`` (back-to-back completions of one drive),
       ``+test=workload`` (every estimate compared bit for bit with the
       model)
   * - 4
     - A completion from a replica that had not been sent a read, or a
       duplicate answer to a write, was counted as a valid answer and
       completed the host command early.
     - serious
     - The replica mask records which replicas were sent the command. A
       completion with no set bit for its drive is dropped and counted in
       ``DROPPED``.
     - ``+test=random and +test=review``
   * - 5
     - With ``drv_dsp_ready`` registered, the engine loaded the next word in
       the cycle in which the drive side refused the current one, which was
       lost, and sent a word twice when ready rose. The same held for
       ``hcpl_ready`` and ``ft_out_ready``.
     - serious
     - Each ready input drives only its output register's hold and the pop
       behind it, in 551 ps (671 ps for ``hcpl_ready``). The selector
       commits into a dispatch buffer judged by its registered occupancy.
     - ``+test=random``, and the sign-off port budgets of the three
       ready inputs
   * - 6
     - A core reset just after the acknowledge of a control-port read had
       crossed cleared the read data before the management side sampled it,
       and the master read 0.
     - serious
     - The crossing's data registers have no reset and load only when their
       own side starts a transfer. Each reset's minimum length covers a round
       trip of the handshake. The bridge raises no acknowledge while its copy
       of the core reset is asserted, and the core answers the held request
       again after the reset.
     - ``+test=sweep`` (each reset started in each management edge of a read
       and of a write, at its minimum length: no acknowledge rises while the
       core is in reset, and an access acknowledged after ``rst_n`` fell reads
       or writes the register as it stands after the reset), ``+test=reset``
       (resets in traffic, with the six ready and valid outputs checked low
       from the second edge) and the sign-off crossings check
   * - 7
     - Changing ``OUT_WEIGHT`` with commands outstanding left each drive's
       running outstanding sum built from the old weight, so a drive was
       avoided until reset, or its sum wrapped negative.
     - serious
     - A weight write holds selection and completion acceptance while every
       sum is reloaded as the new weight times the outstanding count.
     - ``+test=review``
   * - 8
     - A write whose later replica waited for a credit was timed from the
       first replica's dispatch, so that drive's sample, and its score, grew
       by the whole wait.
     - serious
     - A write commits only when every replica has a credit and the buffer
       has room, on consecutive cycles. The completion subtracts the replica
       index from the latency.
     - ``+test=random`` (a write waiting for one replica's credit,
       estimates of all three drives compared with the model)
   * - 9
     - A free-running macro clock costs 1.345 pJ an edge on each of two
       clock pins, about 4.6 mW a macro (an estimate from the typical
       Liberty), three times the 1.5 mW that the IR budget allows.
     - serious
     - Each macro port clock is gated by that port's enable in the wrapper.
     - Flow runs: the sign-off power and static IR checks on the workload's
       activity (record "Release 1.7": 40.2 mW, 1.16% static drop)
   * - 10
     - The east logic could not hold its flops and logic in the area the
       first plan gave it, at about 75% before routing growth.
     - serious
     - No gap in the macro row, the feedthrough and stations in the band at
       mid-length, west logic about 70 um and east logic at least 90 um
       (about 227 um in the final outline).
     - Flow runs: the first placement's density map and its per-region
       utilization in the run record
   * - 11
     - The in-flight entry needed 69 bits with an opcode and a replica
       count, more than the 64-bit word.
     - minor
     - A write flag, and drive code 31 for an unused slot, give 60 bits.
     - The entry layout in the specification, ``+test=workload``
       (three-replica writes) and ``+test=latency`` (one-replica reads)

Port specification review
-------------------------

All four cases held against the plan as it stood, and each was fixed in the
interface specification and the unit specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A
     - After a core reset alone, an old drive completion could complete a
       new command that had been given the same tag, and the drive credits
       had no defined starting value.
     - serious
     - The drive side discards its commands, completions and credit returns
       for the engine while ``rst_n`` is low, and every drive starts with 32
       credits (the interface specification, section Drive credits).
     - ``+test=review``, ``+test=reset``
   * - B
     - With a three-slot dispatch buffer that a write needed empty, a
       stream of three-replica writes dispatched on only three cycles of
       four.
     - serious
     - A four-slot buffer, and a write starts when the registered occupancy
       leaves a free slot for each of its replicas.
     - ``+test=workload`` (back-to-back writes at one dispatch per cycle)
   * - C
     - A completion that retired in a drive's reload cycle during a weight
       change left that drive's running sum wrong for good, and the reload
       could split a write's replicas.
     - serious
     - The reload waits for a command boundary and for the completion
       pipeline to drain, and then reloads.
     - ``+test=review``
   * - D
     - Host back-pressure could hold accepted drive completions, which then
       updated their estimates later than the 8-cycle bound.
     - serious
     - A completion is accepted only while return space is reserved for it
       and for every completion already accepted, so accepted completions
       never stall.
     - ``+test=review``
