# Kintampo-MEE flow settings

# Design and platform
DESIGN := kintampo_mee
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR := flow
FLOW_BUILD := build/flow
THREADS := 6

# Synthesis
VT_TAGS := L SL
CLOCK_PERIOD_PS := 1000
KEEP_MIN_COST := 100
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFHQNx*_ASAP7_75t_SL *_ASAP7_75t_R

# Floorplan
# Frozen outline, 48% standard-cell utilization of the frozen netlist at 3:2
DIE_WIDTH := 260.82
DIE_HEIGHT := 173.88
CORE_MARGIN := 2.16
MACRO_HALO_X := 2.16
MACRO_HALO_Y := 1.08
MIN_CHANNEL_WIDTH := 10
# Gap between each key pair and the macro above it, ten M4 tracks. A gap of 2.16 um took 2.16 um from the strips
# over and under the stacks and quadrupled the global-route overflow after the tree (runs/stack-gap.rst).
STACK_GAP := 0.48
PIN_CORNER_SPACE := 4
# The 512-bit buses of both links are packed at every second M5 track over the second channel, so that each link's
# 1,024 data pins span about 98 um.
DATA_PIN_PITCH := 0.096
CONTROL_PIN_PITCH := 0.384
PINCH_LIMIT := 14
# Width (um) and global placement density (%) in front of each line buffer's pin face
FACE_WIDTH := 5.4
FACE_DENSITY := 30
# The round stages are fenced at 40% during global placement, because at 55% the packed ring raised the capped global
# route's overflow from 10,172 to 24,377 (runs/ring-fences.rst).
FENCE_DENSITY := 40
M7_STRAP_PITCH := 10.8

# Placement
PLACE_DENSITY := 0.60
SETUP_MARGIN := 0
# Placement repairs slew and load this far (%) under the limits, because the global routes come out longer and on
# slower layers than the placement estimate. On the third pass's global routes the pins over the slew limit had a
# median of 2.1 times their estimated slew, and the nets over 60% of the limit on the estimate carried 1,295 of
# those 2,225 pins (runs/next-pass-trial.rst).
PLACE_SLEW_MARGIN := 40
PLACE_CAP_MARGIN := 20

# Clock tree and global route
HOLD_MARGIN := 10
# Each leaf cluster holds at most 24 registers within 24 um, and each spine tap drives at most 20 leaf drivers. The
# macros are clocked from the spine node two levels above the taps, and the clusters that capture from input ports
# with little hold slack from the node one level above.
CLOCK_LEAF_BUFFER := BUFx8_ASAP7_75t_L
CLOCK_LEAF_GATE := ICGx4_ASAP7_75t_L
CLOCK_LEAF_FANOUT := 24
CLOCK_LEAF_SPAN := 24
CLOCK_TAP_FANOUT := 20
# Every gate and buffer of the tree is sized up until its loads are under this slew (ps) at SS on the placement
# estimate. The limit is 60 ps at TT, and on the ninth pass's routes the clusters of the pending-line table read 0.9
# to 1.0 times their estimate at SS.
CLOCK_DRIVER_SLEW := 60
CLOCK_MACRO_LEVEL := 2
# Macros clocked with the registers instead, for their writes
CLOCK_LATE_MACROS := u_line_buffer/*
CLOCK_PORT_LEVEL := 1
# A BUFx4 trim stage adds about 28 ps at SS in front of a channel root, and the stage that drives the root is then
# sized from this list to balance the rest.
CLOCK_TRIM_STEP := 28
CLOCK_TRIM_SIZES := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# No piece of the clock trunk is longer than this (um). The crossing of each macro stack takes 41 um, and on the
# third pass's global routes the unrepeated 60 to 80 um segments between channels reached 87 to 119 ps at SS.
CLOCK_TRUNK_SPAN := 45
# Register skew budgets at SS, TT and FF (ps), for the tree's delay buffers and the clock report
CLOCK_SKEW_SS := 100
CLOCK_SKEW_TT := 80
CLOCK_SKEW_FF := 60
# The scan_en tree is built in the clock tree stage. Each leaf buffer drives at most 30 sinks within 24 um, each
# branch at most 16 drivers, and every driver is sized up from this list until its loads are under the target slew
# (ps) at SS on the placement estimate. The limit is 320 ps, and in the fourth pass the scan_en nets came out at a
# median of 1.6 and a 90th percentile of 2.3 times their estimated slew on the extracted parasitics.
SCAN_ENABLE_SIZES := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
SCAN_ENABLE_LEAF_FANOUT := 30
SCAN_ENABLE_LEAF_SPAN := 24
SCAN_ENABLE_BRANCH_FANOUT := 16
SCAN_ENABLE_SLEW := 130
# The synchronous reset gets a tree of its own in the same stage, since placement's buffering of its 6,900 sinks
# left about 800 ps from the reset register to a clock gate's enable at global route. Each leaf buffer drives at
# most 24 sinks within 20 um and each branch at most 8 drivers, and the buffers are sized up to 80 ps of load slew.
RESET_SIZES := $(SCAN_ENABLE_SIZES)
RESET_LEAF_FANOUT := 24
RESET_LEAF_SPAN := 20
RESET_BRANCH_FANOUT := 8
RESET_SLEW := 80
GRT_ITERATIONS := 10
# Rounds of repair on the global routes. Each round repairs slew, setup and hold on the routed wires and routes the
# changes again, and the next round sees the real wires of the nets that the last one changed. Two rounds took the
# TNS from -75.9 to -13.4 ns and the pins over the slew limit from 960 to 393. A third round, in a trial without
# the slew repair, gained 0.7 ns of TNS and lost 32 ps of WNS on one net that it timed on its estimate
# (runs/grt-repair.rst).
GRT_REPAIR := 2

# Detailed route
# The router's memory grows with its threads, and 14 threads ran out of a 48 GB machine on this design.
ROUTE_THREADS := 8
# The router runs until it has no marker left, or to its last pass (ROUTE_END_ITERATION counts from 0).
ROUTE_END_ITERATION := 63

# Timing ECO on the routed database
ECO_PASSES := 4
# Rounds of setup repair, each on the extracted parasitics again. The nineteenth pass's three rounds gave -97.1,
# -74.5 and -59.5 ps and still gained about 15 ps a round (runs/nineteenth-pass.rst).
ECO_SETUP_ROUNDS := 6
# Moves of the setup rounds: threshold-voltage swaps alone keep every route
ECO_SETUP_SEQUENCE := vt_swap
# Most rounds of threshold-voltage swaps on the extraction of the routed ECO
ECO_SWAP_ROUNDS := 8
# The ECO repairs the hold of input ports this much (ps) beyond HOLD_MARGIN
PORT_HOLD_MARGIN := 10
# The ECO's hold repair first leaves alone every net whose worst setup slack is under this (ps), the delay of the
# largest hold buffer (HB4xp67) at SS
HOLD_SETUP_GUARD := 160
# Clock drivers are sized up in the ECO until their loads are 10% under this slew at TT (ps)
CLOCK_SLEW_LIMIT := 60
# The ECO's detailed route is started again after each pin-access stop, up to this many times. The ninth pass
# stopped on six pins in five attempts, each stop taking 2 to 8 minutes.
ECO_ROUTE_ATTEMPTS := 10
