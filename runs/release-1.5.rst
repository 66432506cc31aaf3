Release 1.5: core reset at the ports, scan enable timed
========================================================

Release 1.5 mends three faults of release 1.4 (record "Release 1.4: make
signoff from a clean checkout") in one RTL and constraint change, and lays
the block out again with the flow of release 1.4. The only flow change is
that the hold repairs on the global route give the scan enable's paths the
same extra margin as the paths between clock branches.

Ready and valid outputs in a core reset
---------------------------------------

The six ready and valid flops took only the staged reset, which reaches them
at the third ``clk`` edge after ``rst_n`` falls. A command, a drive
completion or a feedthrough word offered at that edge was taken and then
cleared with the logic behind the port. The flops now also take the core
synchronizer's output (``port_rst`` in ``fde_ingress``, ``fde_hcpl_out``,
``fde_feedthrough``, ``fde_dispatch_buffer`` and ``fde_completion``), which
is asserted at once, so they clear at the first edge and are sampled low
from the second.

The testbench's reset output check ran from the fourth edge after the fall
and now runs from the second. On release 1.4's RTL with the new testbench,
every one of the 11 bench runs failed at the second edge after the first
fall of ``rst_n``::

    BENCH FAIL [reset] t=2352 edge 2: in core reset (2 edges after rst_n fell): cmd_ready 1 drv_cpl_ready 0 ft_in_ready 1 hcpl_valid 0 drv_dsp_valid 0 ft_out_valid 0

Control-port acknowledge in a core reset
----------------------------------------

The core side answered an access, the staged reset then cleared the
register and the core's acknowledge level, but the management side's
acknowledge synchronizer already held the level and raised ``reg_ack``. The
master dropped ``reg_req``, so the access was never carried out again.
``rst_n`` now also enters a reset synchronizer on ``mgmt_clk``
(``u_core_reset_mgmt``), and the bridge raises ``reg_ack`` only while its
output is released. The request stays up through the reset and the core
answers it again after it leaves reset.

The sweep (``+test=sweep``) starts each reset in each management edge of a
read and a write. Its core-reset cases accepted either value after a write
whose acknowledge came while ``rst_n`` was low. They now fail an acknowledge
that rises between the fall of ``rst_n`` and the core leaving reset, and
require the value from after the reset for an access acknowledged after the
fall. With the reset output check at its old edge, release 1.4's RTL failed
them four times::

    BENCH FAIL [sweep] t=2698920 edge 2295: read acknowledged during a core reset at offset 4
    BENCH FAIL [sweep] t=3080885 edge 2620: read acknowledged during a core reset at offset 5
    BENCH FAIL [sweep] t=11423300 edge 9714: write acknowledged during the core reset at offset 8, weight reads 00000010
    BENCH FAIL [sweep] t=11963300 edge 10173: write acknowledged during the core reset at offset 9, weight reads 00000010

On the mended RTL the bench passed (11 runs, 46 s), and coverage and
mutants passed with the same six survivors as release 1.4.

Scan enable in shift mode
-------------------------

The shift constraints held ``scan_en`` at 1 by case analysis, so no path
from it was timed in any sign-off mode. They now leave it free and hold only
``scan_mode``. Three steps followed:

#. With the budget against ``clk`` alone, the CI placement read -4,103.2 ps
   of setup at the 68 SE pins of chain 16 (``mgmt_clk``): the path fell
   under the control-port crossing bound of 1,176 ps, and had no hold check.
   The release run started on 8f7a14d was stopped during placement.
#. ``scan_en`` now has the same 5 ns budget against ``mgmt_clk``
   (``-add_delay``), and each clock's copy is false at the other clock's
   flops (common constraints, with their reasons). ``signoff run --early``
   on the release's placed database then failed ``constrained``, item
   ``crossings/shift``: the check asks a ``set_max_delay`` on those false
   copies, and none within the 1.176 ns limit can hold a 5 ns budget. The
   item stands in ``signoff/pending`` as a tool row.
#. ``scripts/scan_enable_timing.tcl`` (``make scan-enable-timing``, run by
   ``make signoff``) stands in for it. It requires a setup and a hold path
   from ``scan_en`` at every scan flop's SE pin, each from the budget against
   the flop's own clock. ``make scan-enable-timing-bad`` holds ``scan_en``
   at 1 in the shift constraints, as release 1.4 did, and fails with
   ``FAIL scan_en: setup timed at 0 of 16197 SE pins``.

The flow's own view always left ``scan_en`` free, and on release 1.4's routed
database it read -3.80 ps of hold at 14 SE pins after the global route's
repairs to a 15 ps margin. The hold repairs on the global route now give a
register that a hold path from ``scan_en`` reaches within 27 ps the same
12 ps of extra margin as a path between clock branches
(``flow/grt_branch.tcl``).

``scan_mode`` is a static pin, held by case analysis in both modes, and the
integration notes give it no budget.

The first run, stopped
----------------------

A first ``make signoff THREADS=14 SIGNOFF_CORES=12`` began on a fresh clone
of a8a93c5 and was moved on to c80931a during the tree step (the later
commits add the pending rows, the own-clock test of
``scripts/scan_enable_timing.tcl`` and a line of the specification, which
the flow does not read). A CI check ran beside it for its first 1 h 40 min.
It reached the global route with no overflow (1,110,344 um before the
repairs), setup +48.77 ps and hold +15.02 ps after repair, 1,452 registers
with the branch margin, and was stopped in round 1 of detailed routing
(37,743 violations after round 0), since at its pace it would have ended
past the time set for landing. The picture
``runs/global-route-release-1.5.png`` is of its global-route database.

The second run
--------------

Release 1.5 is commit 36f8f48, whose RTL, constraints and flow are those of
c80931a; the commits between change documents and the reason text of one
pending row. ``make signoff THREADS=14 SIGNOFF_CORES=12`` ran on a fresh
clone of it from 16:28, with an empty ``build/`` (a link to an empty
folder under /var/cache), the lock copied in beside the clone and nothing
else running beside it but single-threaded read-only timing sessions on its
saved databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 3 min 17 s and 35 s
     - as the first run
   * - Placement
     - 15 min 26 s global, 1 min 27 s resize, 3 min 57 s detailed
     - setup +50.78 ps (placement estimate), TNS 0; HPWL after detailed
       placement 706,521.8 um, as the first run
   * - Tree (flow/cts_post.tcl)
     - 23 min 24 s
     - setup +8.12 ps, hold +4.84 ps after 4,735 hold buffers, as the
       first run
   * - Global route and its repair
     - 2 h 20 min 5 s
     - no overflow, 1,107,218 um before the repairs (first run: 1,110,344);
       1,439 registers with the branch margin; 2,916 hold endpoints under
       the margin at the first repair, 98, 4 and none after it; setup
       +49.56 ps, hold +15.00 ps
   * - Detailed routing
     - stopped at 21:01, 1 h 13 min in: round 0 52 min 2 s (peak
       36.6 GB), round 1 at 20% after 16 min 9 s
     - 37,584 violations after round 0 (first run: 37,743)

Round 1 ran at about 8 min for each tenth, so the route would have ended
after 22:00 and the ECO, GDS, views, sign-off and own scripts about an
hour later, past the time set for landing; the run was stopped. The ECO,
the GDS, the views, the whole ``signoff run`` and the project's own scripts
did not run. The cores then went to the CI check of this record's commit
and to release 1.4's flow up to the tree step (section below).

Lines of the second run's global-route and detailed-route logs
(``5_1_grt.log``, ``5_2_route.log``)::

    [INFO RSZ-0046] Found 2916 endpoints with hold violations.
        final |       5 |      28 |            0 |    +1.1% | -23.373 | -38.050 | u_completion.u_store.entry_word[22]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0046] Found 98 endpoints with hold violations.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    Hold with the branch margin on 1439 clock pins:
    worst slack min 15.00
    Global route, after repair
    worst slack max 49.56
    worst slack min 15.00
    Elapsed time: 2:20:05[h:]min:sec.
    [INFO DRT-0199]   Number of violations = 37584.
        Completing 20% with 37584 violations.

The picture (``runs/global-route-release-1.5-second.png``, from
``scripts/write_def.tcl`` and ``scripts/layout_picture.py --no-power`` on
this run's ``5_1_grt.odb``) shows the placed cells, the macro row and the
pins; the global route's guides are not drawn.

.. image:: global-route-release-1.5-second.png
   :width: 100%

The global route's first hold repair took about 1 h 40 min of the stage's
2 h 20 min, for 2,916 endpoints (the first run's took 3,038 in a stage of
70 min beside a CI check). The resizer's "Iteration" column counts
endpoints, not passes: in its source (RepairHold) one pass visits every
endpoint under the margin, worst first, and the column steps once for each.
So the repair made one pass over the 2,916 endpoints, at about 2 s each,
and its total fell from -11,447.9 ps to -38.1 ps; it did not sit on one
endpoint. From its 130th iteration to its end the worst endpoint stayed at
-23.37 ps (with the branch margin's 20 ps of uncertainty):
``u_completion.u_store.entry_word[22]``'s scan input, whose path runs
directly from the QN pin of ``u_feedthrough.out_data[21]``, a register of
the feedthrough's output port. The repair ended on it with RSZ-0064
("Unable to repair all hold checks within margin"), while the design's
worst setup slack stood at +45.01 ps, on the 45 ps setup margin of the
stage's repairs. In the same source a hold buffer is taken back when the
design's worst setup slack falls and ends under the setup margin; that
this held the endpoint back is reasoned from the source and was not
traced. After the second setup repair (worst setup +49.56 ps) the second
hold repair fixed it with one HB4xp67: a timing session on the stage's
database (global-route parasitics, flow constraints, BC) reads +27.8 ps
there without the branch margin.

The same source sets its count of inserted buffers to zero whenever it
takes one back, which is why the log's "Buffers" column falls (from 121
to 8 between iterations 120 and 130) and why the RSZ-0032 lines ("Inserted
28 hold buffers") undercount, as release 1.4's record found by counting
``hold*`` cells.

Why an endpoint took about 2 s is not known. Two one-thread sessions on
the stage's final database (``5_1_grt.odb``, global-route parasitics, flow
constraints, WC and BC), run beside this record's detailed route, repaired
hold to a margin of 30 ps, which put 13,598 endpoints under it: without the
branch margin about 0.15 s an endpoint (2,520 in 6 min), and with it
(1,402 registers at 20 ps of uncertainty, 14,831 endpoints) about 0.2 s
(100 every 20 s). A sampled profile of the first (``perf record``) shows
the global router's incremental route (``FastRouteCore::run`` and its
overflow counts over the whole grid) beside the timer's arrival search.
The second session again at 14 threads, beside the resumed run's
one-thread ECO, took about 0.09 s an endpoint (3,340 in 5 min), and about
0.14 s with two busy loops beside it (17 threads on 15 cores). So neither
the branch margin, nor the global router's incremental routes, nor the
thread count or an overloaded machine alone makes an endpoint cost 2 s.
What these sessions do not repeat is the stage's own state: its global
route built in the session, the first slew repair and its incremental
route, and the setup repair, all before the hold repair.

The tree step's hold repair
---------------------------

The tree step put in 4,735 hold buffers, where release 1.4's put in 1,410
and ended at -17.19 ps after legalisation; release 1.4's final netlist held
6,114 cells named ``hold*``, so its global route added about 4,700. Three
sessions on this run's tree database (``4_cts.odb``), run beside the global
route, read where the buffers go (``make clock-report`` and two ad hoc
sessions, not in the tree):

- By the first sequential pins that each buffer's chain reaches, through
  logic where it feeds logic (an odb walk, no timing): 1,055 reach only
  SRAM inputs (write data, address, mask and enables), 594 SRAM inputs and
  flops, 1,803 only flops' D pins, 1,198 only flops' SI pins (shift paths)
  and 85 other pins.
- Clock arrival at SS on placement estimates (``make clock-report``): the
  registers arrive from 361.8 to 537.8 ps (mean 437.1 ps), the 29 SRAM
  clock pins from 469.0 to 584.1 ps (mean 516.2 ps). The SRAMs are clocked
  one clock gate after the registers among which their gates sit
  (flow/cts_post.tcl), and each SRAM input needs about 50 ps of hold, so
  the SRAM input paths start furthest short; the worst before the repair
  was -148.7 ps at ``waddr_in[0]`` of histogram bank 0.
- Grouped by clock gate (an ad hoc session), three gates of the command path,
  ``u_ingress.u_check_gate``, ``u_ingress.u_cbus_gate`` and
  ``u_cbus_station.u_gate`` (438 registers), clock their registers at 512
  to 538 ps, 75 to 100 ps after the mean; the other gates' registers lie
  from 399.9 to 475.3 ps. Paths into those three were among the worst before
  the repair (``u_ingress.check_data[11]`` SI, ``u_ingress.cbus_word[135]``
  D, ``u_cbus_station.data_q[121]`` SI). Why the gate balance
  (flow/cts_balance.tcl) left them late was not read.

Release 1.4's flow was run again up to the tree step (a clean clone of
b1a0429, ``make cts THREADS=6``, beside the CI check, after the second run
was stopped). Its placement read +40.38 ps, as release 1.4's, and its tree
step's log gives release 1.4's figures (setup +5.65 ps, hold -17.19 ps
after 1,410 hold buffers). The step had not written its database when this
record was written, so the sessions above were not run on it. From the two
logs:

.. list-table::
   :header-rows: 1

   * - Tree step's hold repair
     - Release 1.4 (b1a0429)
     - Release 1.5 (36f8f48)
   * - Endpoints under the 15 ps margin
     - 4,355
     - 5,220
   * - Worst and total before the repair
     - -116.6 ps, -90.0 ns (an SRAM write-data pin of store bank 1)
     - -148.7 ps, -136.3 ns (an SRAM address pin of histogram bank 0)
   * - Hold buffers and the area they add
     - 1,410, +2.2%
     - 4,735, +2.5%
   * - Registers' mean clock arrival (the step's own lines)
     - 507.3 ps after the second gate balance, 517.6 ps at the port-register
       moves
     - 459.0 ps and 469.8 ps

So the area of the hold repair grew by a seventh, and the buffer count more
than threefold: release 1.4's repair put in about three times the area for
each buffer. Which cells each repair chose was not read. The tree of release
1.5 reaches its registers about 48 ps sooner, with the SRAM clock pins one
gate behind them, and its worst hold endpoint before the repair was 32 ps
worse.

The two runs' synthesis netlists differ in 488 lines, all in which
histogram bank's name an equal net keeps (``ones_16`` and ``ones_32`` of
banks 0 to 2), so their databases differ in names; placement and tree
gave the same figures, but the global routes came out 3,126 um apart.

The resumed run
---------------

The second run's databases up to ``5_1_grt.odb`` were kept. A clone of
36f8f48 took that folder as ``build/``, with its tracked files and the lock
dated before the databases (their content is that of the run), so that
``make signoff THREADS=14 SIGNOFF_CORES=12`` found every stage up to the
global route up to date and began at detailed routing (23:25:55). Nothing
else ran beside it but one-thread sessions (section above, and the session
below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Detailed routing
     - 3 h 29 min 44 s (release 1.4: 1 h 33 min 5 s), 40.8 GB peak
     - 37,584 / 3,202 / 2,023 / 13 / 0 violations by round (rounds of
       60 min 36 s, 73 min 58 s, 43 min 5 s, 20 min 59 s and 1 min 7 s)
   * - ECO, first try at 14 threads
     - stopped by signal 11 in its extraction session (flow/eco_extract.tcl)
     - the ECO itself had run: setup +13.35 ps, hold +0.58 ps in the
       flow's own view, no swap
   * - ECO, second try at 14 threads
     - stopped by signal 11 in the ECO session (flow/eco.tcl), at its first
       timing after extraction
     -
   * - ECO, ``make eco THREADS=1`` (03:27 to 03:41)
     - about 14 min
     - setup +13.35 ps, hold +0.58 ps, no swap; the wire check passed on
       120,641 signal wires
   * - Finish, GDS merge, views (``make signoff THREADS=14`` once more)
     - report 8 min 28 s, merge 32 s, views about 4 min
     -
   * - ``signoff run -j 12 --record`` (from 03:57:40)
     - 3,048 s, clocks and sdc the last to end
     - SIGNOFF FAIL: 26 passed; slack and clocks failed (below);
       constrained open only on its pending tool row; figures written to
       ``runs/signoff.csv``

Both crashes were in OpenSTA's threaded arrival search, while it seeded
the input delays that count from a reference pin
(``ArrivalVisitor::enqueueRefPinInputDelays``), with different frames
below it (``dbNetwork::vertexId``, then ``dbModITerm::getParent``). The
same ECO session had passed that point at 14 threads on the first try. It
is taken as a race in the timer and was not traced; at one thread the ECO
ran through. The remaining stages ran at 14 threads.

Lines of the run's output::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 3:29:44[h:]min:sec. CPU time: user 164378.80 sys 1378.19 (1317%). Peak memory: 40780840KB.
    ECO applied: 0 threshold-voltage swaps
    FAIL  slack        38 of 42 items passed, 789 s
            fail hold/func/TT: -0.000482 ns (at least 0), drv_cong_level[50] to u_dispatch.g_drive[12].u_drive.congestion_q[2]$_SDFF_PP0_/D; 1 of 34079 endpoints miss, by 0.000482 ns in all
            fail hold/func/FF: -0.005676 ns (at least 0), drv_cpl_data[6] to u_completion.stage0_tag[6]$_DFF_P_/D; 8 of 34079 endpoints miss, by 0.03089 ns in all
            fail hold/shift/TT: -0.000482 ns (at least 0), drv_cong_level[50] to u_dispatch.g_drive[12].u_drive.congestion_q[2]$_SDFF_PP0_/D; 1 of 50274 endpoints miss, by 0.000482 ns in all
            fail hold/shift/FF: -0.005676 ns (at least 0), drv_cpl_data[6] to u_completion.stage0_tag[6]$_DFF_P_/D; 8 of 50274 endpoints miss, by 0.03089 ns in all

Later lines of the same run::

    OPEN  constrained  18 of 19 items passed, 3045 s
    FAIL  clocks       13 of 16 items passed, 3046 s
            fail port_skew/func/SS/clk: 0.077674 ns (at most 0.0588), u_ingress.check_data[11]$_DFF_P_/CLK at 0.4973, mean 0.4196; 5 of 1173 port registers over
            fail port_skew/func/TT/clk: 0.072963 ns (at most 0.0588), u_ingress.cbus_word[27]$_DFF_P_/CLK at 0.3848, mean 0.3119; 5 of 1173 port registers over
            fail port_skew/func/FF/clk: 0.071591 ns (at most 0.0588), u_ingress.cbus_word[27]$_DFF_P_/CLK at 0.3227, mean 0.2511; 5 of 1173 port registers over
    SIGNOFF FAIL mikkeli_fde (not signed off): 26 passed; failed: slack, clocks; open: constrained; not applicable: frozen, antenna, rebuilt, levels, record
    FOUR-STATE PASS

The project's own scripts that ended in the same command: the four-state
run passed, the scan shift passed through all 17 chains (1,001 to 1,017
flops on ``clk``, 68 on ``mgmt_clk``), and ``make scan-enable-timing``
found setup and hold timed at all 16,197 SE pins, with setup +4,087.1 ps
and hold -0.8 ps over WC and BC loaded together. Sign-off's shift mode
counts the same 8 hold misses as its functional mode, none of them at an
SE pin; the script's -0.8 ps comes from a session with both corners
loaded, whose budgets count from another register (section below), and
the script checks that every pin is timed, not its slack.

Later in the same command, the clock report read the ``clk`` port
registers from -30.3 to +20.8 ps against the mean at the first corner and
-17.1 to +22.4 ps at the second (1,158 registers, where sign-off counts
1,173), so it did not see the five registers that fail sign-off's port
skew; the SLVT share was within its 35% bound; the bus plan slack failed
on the same input paths as sign-off (``FAIL drive completion, pins to
input: hold slack -5.6 ps at BC`` and ``FAIL congestion, pins to drives:
hold slack -5.1 ps at BC``).

The port-skew misses are on the ingress registers behind two of the three
late command-path gates of the tree-step section (``u_ingress.check_data``
and ``u_ingress.cbus_word``): 5 of 1,173 port registers arrive up to
77.7 ps after the mean at SS, against a limit of 58.8 ps. So the late
gates that the tree step left are a sign-off miss, not only a cost in
hold buffers.

So release 1.5 is not signed off: hold misses at FF on 8 endpoints (worst
-5.68 ps, -30.9 ps in all) and at TT on one (-0.48 ps), in both modes, all
from input ports (``drv_cpl_data[6]`` and ``drv_cong_level[49]``,
``[50]``, ``[59]``, ``[78]`` among the five worst) to the registers behind
them. The layout picture of the final database is
``runs/routed-release-1.5.png`` (``scripts/write_def.tcl`` and
``scripts/layout_picture.py`` on ``6_final.odb``).

.. image:: routed-release-1.5.png
   :width: 100%

Why the ECO did not see them
----------------------------

The port budgets count from the register whose clock arrives nearest the
mean (``at_mean_arrival`` in the common constraints), and the register is
chosen when the constraints are read. Sign-off reads them at each corner
alone, with the routed parasitics in: at FF it counts from
``u_completion.u_masks.groups[57].entries[15].entry[1]``, whose clock
arrives at 234.3 ps. flow/eco.tcl reads the flow constraints once, before
it extracts the wires, so its view counts from
``u_completion.u_masks.groups[0].entries[11].entry[0]`` (the register
that the final constraints, ``6_final.sdc``, also name), whose clock
arrives at 240.6 ps at FF: 6.3 ps later, which is the gap between the
ECO's +0.58 ps and sign-off's -5.68 ps. Two one-thread sessions on the
final database and SPEF (functional constraints, read again once the SPEF
is in, as ``scripts/timing_session.tcl`` does) gave -5.68 ps on
``drv_cpl_data[6]`` with FF alone, and -5.55 ps at FF with both corners
loaded, where the constraints count from
``u_ingress.input_data[23]``. The path itself: the port, a hold buffer
(``hold20405``, BUFx2) and a wire buffer (``wire5516``, BUFx10) to
``u_completion.stage0_tag[6]``, whose clock arrives at 291.8 ps at FF,
57 ps after the reference.

The mend is in the ECO's view: read the constraints again after the
extraction, and judge hold at FF with that corner alone, as sign-off
does. The input paths have their 590 ps budget against a 1,176 ps
period, so slower threshold-voltage versions of their buffers fit without
new routing. That mend and the run after it were not made.

Checks on the change
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lint``
     - clean
   * - Bench (``signoff run --only lock,design,bench``)
     - 11 runs pass (46 s); on release 1.4's RTL all 11 fail, as above
   * - Coverage and mutants (``make function-sources``)
     - pass, the same six survivors as release 1.4
   * - ``.ci/run`` on a clean clone of c80931a, empty HOME
     - passed, exit 0, in 43 min 32 s with the release run beside it
   * - ``signoff run --early`` on the release's placed database
     - lock, placement, exceptions and sdc pass; constrained 18 of 19, with
       ``crossings/shift`` open on its pending row
   * - ``make scan-enable-timing`` on the release's placed database
     - all 16,197 SE pins timed from their own clock's copy, setup
       +4,192.4 ps, hold +80.7 ps (ideal clocks)
   * - ``make scan-enable-timing-bad`` on the CI placement
     - fails as it must: 0 of 16,197 SE pins timed
   * - ``.ci/run`` on a clean clone of 6af02fb (this record's documents
       aside, the tree of the second run), empty HOME, with release 1.4's
       flow at 6 threads beside it
     - passed, exit 0, in 51 min 2 s
   * - ``signoff run --early`` again with signoff 1.6d, whose notes ask
       that every ``tool:`` row be tried again, on the first run's placed
       database (``-j 12``, 2 min 58 s)
     - the same: constrained 18 of 19, ``crossings/shift`` open on its
       row (68 ``mgmt_clk`` and 16,129 ``clk`` SE pins without a bound), so
       both rows stay

A synchronous shift mode was also measured, to see whether the two clocks
could be timed together there with no crossing at all: on the release's
tree database (placement parasitics, ``clk`` reaching its registers at
about 477 ps and ``mgmt_clk`` at about 75 ps at SS) the paths from
``mgmt_clk`` to ``clk`` read down to -320.1 ps of hold, so that form was
not taken.

Not run
-------

- The project's own scripts after the bus plan (bus layers, floorplan
  check, latency on the RTL and the routed netlist): they had not ended
  when this record was written, and the run was stopped with the session.
- ``make handoff`` on the release.
- The ECO mend above, and a run after it.
- The three sessions of the tree-step section on release 1.4's tree
  database, whose step had not ended.
- A trace of the global route's first hold repair on
  ``u_completion.u_store.entry_word[22]``, to confirm why it took no buffer,
  and a session that repeats the stage's own global routes before its
  hold repair, to find why each endpoint took about 2 s there.
