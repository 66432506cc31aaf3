export DESIGN_NAME = mikkeli_fde
export DESIGN_NICKNAME = mikkeli_fde
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/flow.sdc
export FLOW_SDC = constraints/flow.sdc
export SIGNOFF_SDC = constraints/func.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and the scan flops and clock gates are placed by script only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG*

# Corners: slow for synthesis, slow and fast for repair
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/rc.tcl

# Synthesis
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
# ABC's area script maps with 'map', which maps for delay and recovers area only where delay allows. The
# speed script's &nf chose area and laid the selector's prefix comparators out as chains of MAJ cells
# (about 400 ps of the second pass's worst path after the tree). On the same RTL, timed at SS with no
# wires and ideal clocks: worst slack +180.0 ps in place of +60.9, no endpoint under 150 ps in place of
# 1,171, 17,499 um2 in place of 17,466, and 112,067 cells in place of 102,806. The -D of the flow's ABC
# call is not used by either script.
export ABC_AREA = 1

# Floorplan: an 8:1 outline at 52% utilization of the synthesized cells and macros at TAG_DEPTH 1024,
# 17,460 um2 since the RTL's timing fixes. The core is 234 rows high, and its 2.16 um margin keeps the
# macros' M4 pins on track.
export DIE_AREA = 0 0 540 67.5
export CORE_AREA = 2.16 2.16 537.84 65.34
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Synthesis buffers are dropped at the floorplan instead of a wire-load repair, which took three minutes
# and is redone on placement parasitics anyway.
export REMOVE_ABC_BUFFERS = 1

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MAP_MACROS = *u_map.*
export HISTOGRAM_MACROS = *u_histogram.*
export INFLIGHT_MACROS = *u_store.*
export WEST_REGION_WIDTH = 70
export PIN_CHANNEL_WIDTH = 14.04
export PAIR_GAP = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
# After pdngen: horizontal M8 straps over rails of their own net, alternating VDD and VSS every half
# pitch (flow/pdn_m8.tcl), then the bumps' pins (flow/bumps.tcl)
export POST_PDN_TCL = flow/pdn_post.tcl
export M8_STRAP_WIDTH = 0.36
export M8_STRAP_PITCH = 2.7
# The chip's bumps are taken to lie on a 43.2 um grid, VDD and VSS alternating
export BUMP_PITCH = 43.2

# Placement
export PLACE_DENSITY = 0.60
# Slew and capacitance repaired with 20% in hand from placement on: at the routed pass about 300 data
# pins ended over the slew limit once the wires were extracted (worst the completion store's write_word,
# 0.55 ns against 0.32).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# The command queue and the selector in a band west of the drives' state (flow/loop_region.tcl): the
# band's east edge in um, empty for none
export PRE_GLOBAL_PLACE_TCL = flow/loop_region.tcl
export LOOP_REGION_EAST ?=
export LOOP_REGION_DENSITY = 0.55
export PRE_RESIZE_TCL = flow/scan_enable.tcl
# scan_mode tree (flow/scan_enable.tcl): leaves of at most this many loads within this width (um), and a
# repeater for each step (um) of the strip. Every net of the scan_mode and scan_en trees is checked
# against the slew target (ps at SS) at the tree step and the global route: 25% under the limit of 320,
# since routed slews read up to 1.27 times the global route's on 99% of nets (record "RC correlation",
# slew section). The routed wires are checked against the limit less 20 ps.
export SCAN_MODE_LEAF_LOADS = 8
export SCAN_MODE_LEAF_WIDTH = 30
export SCAN_MODE_CHAIN_STEP = 60
export SCAN_TREE_SLEW = 240
export SCAN_TREE_SLEW_ROUTED = 300
export POST_DETAIL_PLACE_TCL = flow/place.tcl
# Scan chains (flow/scan_stitch.tcl): stretches of the strip, each cut by y into a piece of every chain's
# outward and return leg
export SCAN_STRETCHES = 16
export PLACE_REPAIR_TIMING ?= 1

# Clock tree: macro clock pins join after the tree is built, and the constraints are read again before
# repair, so the tree step's own repair is skipped
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold is repaired after the tree on placement parasitics with this margin (ps). With 15, the third pass
# stood at +6.8 ps there and at -31.5 ps at FF after routing (-56.3 ps in the flow's view with the scan
# enable free): the routed clock reached the feedthrough's out_data registers up to 87 ps after the mean.
# A trial tree with 50 inserted 20,210 hold buffers (+10.5% area, against 1,990) and still ended at
# -6.3 ps, so the margin stays at 15 and the late registers need a change to the tree instead.
export HOLD_SLACK_MARGIN = 15
# Leaf nets are split until their loads span at most 30 um (flow/cts_split.tcl). On the routed pass's tree
# with placement estimates, a span of 35 um took the worst register clock slew from 190 to 51 ps and the
# clock pins over 45 ps from 1,338 to 28; routed wires read about a fifth slower.
export CTS_LEAF_SPAN = 30

# Repair after the tree chases the worst setup endpoint only, with hold in full. Repair over every
# failing endpoint (TNS_END_PERCENT = 100) stopped at its iteration limit after 55 minutes, still on the
# worst endpoint.
export TNS_END_PERCENT ?= 0
# Clock gates moved by the slack of their registers' paths after balancing (flow/cts_skew.tcl). Off in the
# routed pass; see the first full pass record.
export CTS_SKEW ?= 0
# Port registers moved one by one toward the mean after the tree (flow/cts_post.tcl; empty turns it
# off). At 40 ps, trial F of record "Release 1.1" held them within -39.4 to +43.2 ps on its global route
# (release 1.1: -59.1 to +54.5), with the same setup and hold after repair. Not yet routed.
export CTS_PORT_WINDOW ?= 40
# Clock gates of port registers go first, to a tree net within ECO_GATE_REACH um, with up to CTS_GATE_PADS
# buffers (ECO_PAD_CELL, each taken at ECO_PAD_DELAY ps at SS) ahead of the gate for the steps between
# nets (flow/eco_clock.tcl). A leaf net takes at most ECO_CLOCK_LEAF_ADD moved clock pins and drives at
# most ECO_CLOCK_LEAF_LOADS pins after a move: on trial G of record "Release 1.2" the unbounded moves put
# up to 50 registers on one of the feedthrough's leaves, the cause of the release's clock slew row.
export CTS_GATE_PADS ?= 3
export ECO_GATE_REACH ?= 40
export ECO_PAD_CELL ?= BUFx4_ASAP7_75t_L
export ECO_PAD_DELAY ?= 30
export ECO_CLOCK_LEAF_ADD ?= 4
export ECO_CLOCK_LEAF_LOADS ?= 20
# and once more on a global route of the tree at the end of the step, gates first, each gate's move timed
# again on a new global route. On placement estimates alone (trial K of record "Release 1.3") the
# feedthrough's two gates stood at -27.8 to +11.2 ps and -25.6 to +7.5 ps after their moves, and at
# +12.3 to +67.5 ps and +21.0 to +62.0 ps on the global route.
export CTS_GRT_PORTS ?= 1
export SKIP_LAST_GASP = 1

# Routing layers: signals on M2 to M7, clocks on M4 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Global routing may end with a few overflowing cells, which detailed routing clears. The first full
# pass ended with an overflow of 37 in the in-flight banks' pin channels, where the bank read buses
# meet the ft_out wires on their way to the south edge. Detailed routing stops after round 7, so that a
# stubborn spot ends as markers rather than hours of repair: in the second full pass (14 threads) rounds
# 5 to 7 held at 56, 49 and 49 violations, and the stubborn-tiles round 8 grew past the machine's 47 GB:
# stopped by the kernel once, and run through once more with swap added (52 minutes, 47.8 GB resident
# at its peak and 33 GB swapped), taking the 49 violations to 15. The router runs every round up to
# and including this number, so 8 had still run round 8.
export DETAILED_ROUTE_END_ITERATION = 7

# The flow's own repair at global route stays off (in the first full pass its incremental reroute ran
# for over 35 minutes in congested pin channels). flow/grt_post.tcl repairs on the global route's parasitics
# instead, now that global routing ends without overflow.
# Margins against the extracted wires: on the third pass the global route read setup 47 ps better per
# path than the SPEF (median of the 100 worst paths) and hold within 7 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
export GRT_SETUP_MARGIN ?= 45
# Slew margin (%) of the repairs on the global route. On release 1.1, nets at 150 ps or more read up to
# 1.31 times slower at SS once routed than on the global route (one net 1.52, median 1.01), and the
# in-flight store's write_word[32] net went from 250.3 to 329.0 ps: at 35% the global route holds pins
# to 208 ps, which 1.52 takes to 316 (record "RC correlation", slew section).
export GRT_SLEW_MARGIN ?= 35
# Hold margin (ps) of the repairs on the global route. At 15, release 1.2 left two paths at -1.2 ps at FF
# once routed: the launch clock came 26 ps earlier routed than on the global route and the capture clock
# 11 ps earlier, on the same data delay. At 20, trial K of record "Release 1.3" found 10,210 endpoints
# under the margin (at 15 the release 1.2 route had 923) and was stopped after 25 minutes of hold repair,
# over 4,000 iterations, still at +3.8 ps on one endpoint; so the margin stays at 15.
export GRT_HOLD_MARGIN ?= 15
# Read the constraints again on the global route before its repairs (flow/grt_post.tcl): 1 or 0
export GRT_REREAD_SDC ?= 0
# More hold margin (ps) at the global route for registers that a hold path from another clock branch
# reaches (flow/grt_branch.tcl): on release 1.3 such paths lost up to 21.8 ps once routed, and the rest
# at most 13.9 ps. At 12, that database's global route had 709 such registers within 27 ps (FF, the
# functional constraints) and 987 endpoints under the margin with them, where 20 ps everywhere had put
# 10,210 under it (trial K).
export GRT_BRANCH_HOLD_MARGIN ?= 12
export GRT_SETUP_ITERATIONS ?= 3000
# Rip-up and reroute rounds of the incremental global routes inside the repairs (flow/grt_post.tcl)
export GRT_REPAIR_CONGESTION_ITERATIONS ?= 3
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Capacity taken off each layer for global routing (flow/grt_layers.tcl), in place of the platform's 0.25
# on every layer, set only for global routing so that placement keeps the platform's figure
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl
export GRT_ADJUST_M2 = 0.55
export GRT_ADJUST_M3 = 0.45
export GRT_ADJUST_M4 = 0.30
export GRT_ADJUST_UPPER = 0.15

# Reports
export SKIP_REPORT_METRICS = 1

# Routed-database ECO (flow/eco.tcl): threshold-voltage swaps only. Setup repair iterations; hold swaps
# only where a cell's setup slack stays above the guard (ps), at most this many passes, each tracing a
# failing endpoint back through at most ECO_HOLD_DEPTH cells.
export ECO_SETUP_ITERATIONS = 2000
export ECO_HOLD_SETUP_GUARD = 50
export ECO_HOLD_PASSES = 6
export ECO_HOLD_DEPTH = 6
# A slew swap to SLVT stands only if the driver's output keeps this much hold slack (ps)
export ECO_SLEW_HOLD_GUARD ?= 3

# Trial rerouting ECO (flow/eco_route.tcl, outside the flow): port registers further than ECO_PORT_WINDOW
# (ps, on the slow corner's derated arrival) from the registers' mean move their clock pin to a leaf net
# within ECO_CLOCK_REACH (um); slew and capacitance margins in percent, setup and hold margins in ps
export ECO_PORT_WINDOW ?= 50
export ECO_CLOCK_REACH ?= 30
export ECO_SLEW_MARGIN ?= 5
export ECO_CAP_MARGIN ?= 5
export ECO_SETUP_MARGIN ?= 3
export ECO_HOLD_MARGIN ?= 5
