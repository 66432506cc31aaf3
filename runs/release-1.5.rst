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

The run
-------

Release 1.5 is commit c80931a. It has no sign-off verdict: ``make signoff
THREADS=14 SIGNOFF_CORES=12`` was stopped in detailed routing. It began on a
fresh clone of a8a93c5 at 11:25, with an empty build/ (a link
to an empty folder under /var/cache), the lock beside the clone and an empty
``signoff/pending``. At 12:18, during the tree step, the clone was moved on
to c80931a, which adds the two pending rows and the own-clock test of
``scripts/scan_enable_timing.tcl`` and changes a line of the specification.
The flow reads none of them, so every stage ran from the same inputs as at
a8a93c5. A CI check (``.ci/run`` on clean clones of a8a93c5 and c80931a,
8 threads) ran beside it until 13:05, which slowed placement, the tree and
the global route against release 1.4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - Synthesis (1_2_yosys) and floorplan
     - 4 min 3 s and 2 min 0 s
     - 111,431 cells at synthesis
   * - Placement
     - 20 min 44 s global, 2 min 7 s resize, 5 min 56 s detailed
     - setup +50.78 ps (placement estimate), TNS 0
   * - Tree (flow/cts_post.tcl)
     - 30 min 22 s
     - setup +8.12 ps, hold +4.84 ps after 4,735 hold buffers (release 1.4:
       1,410 buffers and -17.19 ps; not analysed)
   * - Global route and its repair
     - 1 h 10 min 1 s (release 1.4: 22 min 49 s)
     - no overflow, 1,110,344 um before the repairs; 1,452 registers with
       the branch margin (release 1.4: 1,207), among them the scan flops
       that ``scan_en`` reaches within 27 ps; 3,038 hold endpoints under
       the margin at the first repair, 91, 7 and none after it; setup
       +48.77 ps, hold +15.02 ps, TNS 0
   * - Detailed routing
     - stopped at 15:45, 1 h 54 min in, in round 1 (39.0 GB)
     - 37,743 violations after round 0 (release 1.4: 37,281), 19,362 at
       60% of round 1

Lines of the global route's log::

    Branch hold margin: 15172 hold endpoints within 27 ps, 1404 more registers reached from another clock branch or from scan_en take 20 ps of hold uncertainty (1404 in all)
      99 paths scan_en -> u_ingress.u_cbus_gate.u_icg
    [INFO RSZ-0046] Found 3038 endpoints with hold violations.
    Hold with the branch margin on 1452 clock pins:
    worst slack min 15.02
    Global route, after repair
    worst slack max 48.77

The picture (``runs/global-route-release-1.5.png``, from
``scripts/write_def.tcl`` and ``scripts/layout_picture.py`` on
``5_1_grt.odb``) shows the placed cells, the macro row and the pins; the
global route's guides are not drawn.

Round 0 of the router took about 66 min and round 1 had reached 60% after
47 min, against 1 h 33 min for the whole route of release 1.4 with nothing
beside it. At that rate the route, ECO, GDS, sign-off and the project's own
scripts would have ended about 17:15, so the run was stopped at 15:45 and
none of them ran.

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

A synchronous shift mode was also measured, to see whether the two clocks
could be timed together there with no crossing at all: on the release's
tree database (placement parasitics, ``clk`` reaching its registers at
about 477 ps and ``mgmt_clk`` at about 75 ps at SS) the paths from
``mgmt_clk`` to ``clk`` read down to -320.1 ps of hold, so that form was
not taken.

Not run
-------

The routed database, ECO, GDS, the whole ``signoff run``, the hand-off
views and the project's own scripts on the routed database of release 1.5
(scan shift, clock report, SLVT share, bus plan, latency on the routed
netlist). The cause of the tree step's larger hold repair was not looked
into.
