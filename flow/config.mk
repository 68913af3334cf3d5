# Layout settings for pme_top, read by the OpenROAD-flow-scripts make flow

export DESIGN_NAME = pme_top
export DESIGN_NICKNAME = pme_top
export PLATFORM = asap7
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Libraries: the first threshold gives the flops, clock buffers, taps and fill
export ASAP7_USE_VT = RVT LVT SLVT

# Corners: the macros have a typical view only, which serves both
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# Wire values for every step: the platform's, with clock wires on M5 and the supply layers M8 and M9
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
export MACRO_ROWS_HALO_X = 2.592
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 1.08 0.54
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_crossing.tcl

# Scan: flops swapped for their scan twins at the floorplan, chains stitched after a first placement
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_MAX_FLOPS = 1000

# Spare cells, laid once the placement is known and outside the scan chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Routing layers: signals on M2 to M7, M8 and M9 kept for supplies
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62

# Port buffers in RVT, since SLVT is kept for timing repair
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R

# Hold repair margin in ps before routing. Sign-off read FF hold 3.6 ps below the flow's margin of
# 10 ps in run 8, and the release aims at 10 ps at sign-off. The step after routing (hold_eco.tcl)
# repairs every endpoint under 12 ps on the extracted wires, so the margin before routing need not
# cover the routing's error as well: at 12 ps instead of 16, trial P of release 1.4 took 2,515 hold
# buffers and a cell area of 7,711.5 um2 (7,765.9 to 7,857.9 um2 at 16 in trials C to N).
export HOLD_SLACK_MARGIN = 12

# Setup repair margin in ps. The release aims at 3 % of each period at sign-off (30 ps for core_clk),
# and sign-off read the worst core path some 10 ps below the flow's estimate in a trial.
export SETUP_SLACK_MARGIN = 40

# Clock trees from the three clock pins through their muxes, built of strong SLVT buffers so that
# each functional tree stays under about 290 ps at SS. The tree builder's skew bound leaves out the
# 5 % derates, which add about a tenth of the insertion to the skew (some 29 ps), so it is set well
# below the release's aim of 72 ps.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export PRE_CTS_TCL = $(FLOW_DIR)/cts_ports.tcl

# Port budgets follow the trees, so repair after the tree waits for the constraints to be read again
# (cts_repair.tcl), under a name of our own because the flow clears SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export LAYOUT_SDC_FILE = $(SDC_FILE)

# Global routing keeps a tenth of M6 and M7 in reserve and a quarter of the lower layers.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_reserve.tcl

# Global routing goes on past overflow that it can't clear, so that detailed routing and sign-off
# show where it stays.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Finishing: the two-clock macro ships no layout, like fakeram
export GDS_ALLOW_EMPTY = fake.*
