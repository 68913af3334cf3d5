# Tools behind the flow: gatesyn synthesizes, laypnr runs the layout steps of the OpenROAD-flow-scripts
# make flow. Every other file speaks of synthesis and the router only.

PNR_EXE ?= /usr/local/bin/laypnr
SYNTH_EXE ?= gatesyn

# synthesis, at the slow corner, into a flat netlist that the layout flow takes as it is
SYNTH_RUN = NUM_CORES=$(FLOW_THREADS) $(SYNTH_EXE) tools/synth.tcl

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) constraints/flow.sdc $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }

# The layout tool takes OpenROAD's commands and the flow's steps unchanged, but its database is its
# own, so layouts go to OpenROAD (pictures) and to sign-off as DEF.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) CTS_ARGS='$(PNR_CTS_ARGS)' \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_finish.tcl) HOLD_ECO_ARGS='$(PNR_HOLD_ECO_ARGS)' \
  PDN_PAD_ARGS='$(PNR_PDN_PAD_ARGS)'

# The supply stacks' M6 pads keep the minimum width (flow/pdn.tcl), which laypnr's add_pdn_connect
# gives with an option of its own.
PNR_PDN_PAD_ARGS = -min_width_layers {M6}

# laypnr's hold repair also pads endpoints that already meet the margin, and may move cells. After
# routing, the hold step repairs only the endpoints under the margin and moves nothing.
PNR_HOLD_ECO_ARGS = -hold_missed_only -skip_cell_moves

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. Its arguments replace the
# flow's, so the buffers and the bound are taken from the layout settings (CTS_BUF_LIST, CTS_MAX_SKEW)
# when the flow reads them.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $$(CTS_BUF_LIST) -max_skew $$(CTS_MAX_SKEW)

# equivalence of the placed, scan-stitched netlist with the RTL
EQUIV_CHECK = NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) tools/equiv.sh

# scan shift through every chain of a routed netlist, in the simulator
SCAN_SHIFT = env FLOW_HOME=$(FLOW_HOME) bash tools/scan_shift.sh

# tier reset sweep of a routed netlist with its own layout's delays, in the simulator
RESET_SWEEP = env FLOW_HOME=$(FLOW_HOME) bash tools/reset_sweep.sh

# The layout tool also writes the hand-off abstract and the Liberty models of the routed block.
VIEWS_PNR = $(PNR_EXE) -threads $(FLOW_THREADS) -exit

# global-routing overflow after the router's congestion passes, read from its log, and its bad inputs
ROUTE_OVERFLOW = bash tools/route_overflow.sh
ROUTE_OVERFLOW_CASE = bash tools/route_overflow_case.sh
