Release 1.4: make signoff from a clean checkout
===============================================

Release 1.4 changes one thing against release 1.3 (record "Release 1.3:
make signoff from a clean checkout"): hold paths between clock branches
take more margin in the hold repairs on the global route. The RTL is that
of fc0d724, frozen, as in releases 1.1 to 1.3. Everything up to the end of
the tree step is the same flow as release 1.3's.

Hold margin
-----------

Release 1.3 missed hold at FF by 1.6 ps on seven endpoints. The cause was
read on its databases with two ad hoc OpenSTA sessions (not committed) at
FF with the functional constraints: one on the global route after its
repair (``5_1_grt.odb``, global-route parasitics), one on the final
database with sign-off's SPEF (``6_final.odb``, ``6_final.spef``). Each
listed every endpoint with less than 40 ps of hold slack (18,240 and
18,697), and every register's clock arrival; 17,726 endpoints are in both
lists.

- From the global route to the routed wires, an endpoint's hold slack
  moved by -0.6 ps at the median; 1% lost more than 12.5 ps, 0.1% more
  than 17.2 ps, the worst 21.8 ps.
- The clock pins came out earlier routed than on the global route by
  amounts that differ from one branch to another: the early arrival of
  the cbus station's and the ingress input gate's registers about 27 ps
  earlier, the late arrival of the queue slots' and the check gate's
  registers about 15 ps earlier. A hold path from the first to the second
  loses the difference.
- Grouped by the nearest clock gate above each register (or the root), the
  paths with both registers in one group lost at most 13.9 ps (5,424
  paths below no gate, mean -0.7 ps). The paths between two groups lost up
  to 21.8 ps: cbus station to queue slot 0, 3 and 4 (167 paths, mean
  about -12.5 ps), input gate to check gate (69 paths, mean -13.8 ps),
  between mask groups, from the root to the result gate.
- All 21 endpoints under 3 ps once routed, the seven misses among them,
  ran between two groups; they had read +15.0 to +23.8 ps on the global
  route, whose hold margin is 15 ps.

A margin for all paths had been tried: at 20 ps (trial K of record
"Release 1.3") 10,210 endpoints fell under it and its repair did not
finish. The fix takes the margin to the paths that need it: before the
hold repairs on the global route, a register that a hold path from another
clock branch reaches within 27 ps takes 12 ps more hold uncertainty on its
clock pin (20 ps in all, where the clock has 8), and loses it again before
the stage writes its constraints (flow/grt_branch.tcl,
``GRT_BRANCH_HOLD_MARGIN = 12``). On release 1.3's global route, with the
functional constraints at FF alone, that chose 709 registers and put 987
endpoints under the 15 ps margin. With the release 1.3 figures, the paths
between branches would end at 27 - 21.8 = +5.2 ps at the least and the
others at 15 - 13.9 = +1.1 ps.

Trial B1 at the global route
----------------------------

The first form of the change chose the registers once, before the first
hold repair. Trial B1 ran it from release 1.3's tree database (the flow up
to the tree step is unchanged, and its placement, tree and global route
repeat exactly at any thread count), the global route and its repairs at
4 threads (``build/flow/trialB1``, 31 min 6 s):

- 1,180 registers chosen, among them 102 paths from the input gate to the
  check gate, 159 from the skid gate to the out gate and 36 or so from the
  cbus station to each queue slot;
- the first hold repair found 2,075 endpoints under the margin (release
  1.3: 760) and inserted 124 hold buffers, then 8, 7 and none in the later
  rounds (release 1.3: 665, 4, 4 and none);
- at the end setup +45.38 ps (release 1.3 +47.84), hold +15.00 ps, no
  placement violation, scan trees 205.8 ps at worst, and the constraints
  the stage wrote have the same four uncertainty lines as release 1.3's.

On trial B1's global route, each endpoint's slack plus what the same
endpoint lost between release 1.3's global route and its routed wires gave
+1.19 ps at the least, on ``u_feedthrough.skid_data[3]``'s scan input from
``u_completion.u_store.entry_word[34]``: a path from the return gate to the
skid gate, which read +31.2 ps on release 1.3's global route and +16.4 ps
at the end of trial B1, so it was not chosen before the first repair and
had fallen under the window by the end. The same session with the choice
made again on trial B1's final global route found 26 more registers. So the
release chooses again before every hold repair of the stage (four in all),
and a register once chosen keeps its margin to the end of the stage.

The release's global route
--------------------------

The release's stage log (``5_1_grt.log``) chose 1,180 registers before the
first hold repair, 25 more before the second and 2 before the third, none
before the fourth: 1,207 in all. The hold repairs found 2,075, 55, 11 and
no endpoints under the margin and inserted 124, 51 and 8 hold buffers
(release 1.3: 665, 4 and 4). At the end, with the margin still on, hold
read +15.00 ps; with it taken off, setup +45.38 ps, hold +15.00 ps, TNS 0.

The same estimate as for trial B1, on the release's global route: each
endpoint's slack (FF, functional constraints) plus what that endpoint lost
from release 1.3's global route to its routed wires gave no endpoint under
+3 ps, and +8.37 ps at the least, on a scan input between two mask groups
(``u_completion.u_masks.groups[53].entries[14].entry[1]``, +29.27 ps on the
global route, outside the 27 ps window). This is an estimate from one
routed run's losses: the detailed route is not bit-exact and its losses
differ from run to run.
