# tools
export THREADS ?= 6
export FLOW_HOME ?= /opt/orfs/flow

# synthesis
export FIFO_DEPTH ?= 7
export SYNTH_VT ?= LVT
export SLVT_SHARE_MAX ?= 0.25
export ABC_DELAY ?= 1087
export ABC_DRIVER ?= BUFx2_ASAP7_75t_L
export ABC_LOAD ?= 4
export DONT_USE = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R

# floorplan
# the core is fixed at the outline that 52% starting utilization at an aspect of 2.5 gave at RTL freeze
# (run 008: cells 7,137 um2 and SRAMs 3,612 um2 over 0.52), so that a later RTL change can't move it;
# with its margin the die is 229.986 x 92.880 um, 21,361 um2. utilization and aspect only report now.
export CORE_UTILIZATION ?= 0.52
export CORE_ASPECT ?= 2.5
export CORE_WIDTH ?= 227.826
export CORE_HEIGHT ?= 90.720
export CORE_MARGIN ?= 1.08
export MACRO_HALO ?= 2.16
export MACRO_STACK_GAP ?= 4.32
export MACRO_BAND_FROM_SOUTH ?= 0.22
export RING_CHANNEL ?= 4.32
export BANK1_EAST_SITES ?= 6
export TAP_DISTANCE ?= 25
export ROW_MIN_WIDTH ?= 2.16
export PIN_LAYER_PORTS ?= M5
export PIN_LAYER_FASTOR ?= M7
export PIN_LAYER_SIDES ?= M6
export SOUTH_PIN_PITCH ?= 0.288

# power grid
export PDN_STRAP_WIDTH ?= 0.32
export PDN_STRAP_PITCH ?= 5.4
export SRAM_POWER_MW ?= 2.5

# scan
export SCAN_CHAINS_CLK ?= 15

# placement
export PLACE_DENSITY ?= 0.62

# clock tree
export CTS_BUFFER ?= BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 30
export CTS_WIRE_LAYER ?= M5
export CLOCK_LAYERS ?= M4-M7
export CLOCK_DELAY_BUFFER ?= BUFx4_ASAP7_75t_L
export PORT_SKEW_TARGET ?= 20
export SETUP_MARGIN ?= 0
export HOLD_MARGIN ?= 16
# hold margin over HOLD_MARGIN's on the paths between clk and axi_clk, for an offset between the clock roots;
# release 1.0 without it tolerated 5.5 ps with the axi_clk root late at FF
export CROSSING_HOLD_MARGIN ?= 16
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
# pinned to the count of run 008, so that a rebuild repeats its routing
export ROUTE_THREADS ?= 8
export ROUTE_ADJUSTMENT ?= 0.25
export ROUTE_SLACK_GATE ?= 30
# percent of the slew and capacitance limits kept free by the repair at global route
export SLEW_MARGIN ?= 30

# eco on the routed database
# the clock-pin slew target sits 2 ps under the sign-off limit of 60 ps at TT, since a round reroutes every signal net
export ECO_CLOCK_SLEW ?= 58
export ECO_HOLD_MARGIN ?= 6
export ECO_SETUP_MARGIN ?= 5
# one repair round for the slew, setup and hold misses that extraction shows
export ECO_ROUNDS ?= 1
# nets to route again in the first round whatever it changes
export ECO_REROUTE_NETS ?=
# a round routes every net again from its guides, as the route stage does. a detailed route over the kept
# wires of run 014 found 1,130 violations in untouched routing in its first pass and 1,061 after the second.
export ECO_REROUTE_ALL ?= 1
