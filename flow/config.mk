export DESIGN_NAME = tsi
export DESIGN_NICKNAME = tsi
export PLATFORM = sky130hd

export TSI_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export TSI_FLOW = $(TSI_ROOT)/flow
export TSI_VIEWS ?= $(TSI_ROOT)/build/flow/views
export VERILOG_FILES = $(TSI_VERILOG_FILES)
export SDC_FILE = $(TSI_FLOW)/tsi_flow.sdc
export NUM_CORES = 8

# sram views
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(TSI_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(TSI_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# corners
# The SRAM has only a typical view, so it joins both corners with it.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12860
# No register is removed as a constant or merged (flow/synth.tcl).
export SYNTH_SCRIPT = $(TSI_FLOW)/synth.tcl

# floorplan
# The outline is derived from the netlist in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(TSI_FLOW)/outline.tcl
# Pins are placed by script, so the flow's own pin placer is skipped.
export FOOTPRINT_TCL = $(TSI_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TSI_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TSI_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(TSI_FLOW)/tapcell.tcl
export PDN_TCL = $(TSI_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TSI_FLOW)/power_sources.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# The core region and the legs hold most cells, at about 53% of their rows
# after scan replacement; the gaps and strips are partly blocked.
# Placement reads the layer capacities of global route. Its routability
# step may inflate cells up to a density of 0.80. At 0.70, which kept the
# band floorplan from packing half of the band to 90%, the step never acted
# in the ring, and detailed route spent hours on met1 pin access in the core
# column with the heaviest horizontal load (route-25, route-26).
export PLACE_DENSITY = 0.58
export PRE_GLOBAL_PLACE_TCL = $(TSI_FLOW)/pre_global_place.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.80
export POST_GLOBAL_PLACE_TCL = $(TSI_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TSI_FLOW)/pre_detail_place.tcl

# timing repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
# clock tree
# The stamp of placement ends at the line above, so this section has no blank
# line ahead of it.
export PRE_CTS_TCL = $(TSI_FLOW)/pre_cts.tcl
CLOCK_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
# The clock hooks place every clk buffer and the mclk leaves, so the tree
# builder only joins the mclk leaves to their tap.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 100 \
  -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -apply_ndr none

# timing after the tree
# Port budgets follow the built tree, so the SDC is read again in the hook and
# the flow's own repair inside the tree step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TSI_FLOW)/post_cts.tcl
export TSI_SDC_FILE = $(TSI_FLOW)/tsi_flow.sdc
# routing
# TSI_CONGESTED_ROUTE lets global route keep an overflowing result for
# detailed route. At 0 global route, the hook's routes and the repair
# stage's incremental route stop on any overflow.
export TSI_CONGESTED_ROUTE = 0
# TSI_MACRO_OVERFLOW is 1 while overflowing gcells lie over the macros. At
# 0, on either route, antennas are repaired after global and detailed route,
# detailed route runs until it converges, and the routed database is
# repaired ahead of the fill. The route of the fifth revision overflows
# outside the macros only (route-23: 7 of 535 gcells over them, route-23f:
# 0 of 622), and detailed route converged on it: 23 iterations to no
# violation in route-23d, 20 in route-23fd, every violation after the
# second iteration in the core region.
export TSI_MACRO_OVERFLOW = 0
# Global route's own layer adjustments, met1 to met4. The placer and the
# gaps are planned with those of flow/route_layers.tcl (0.45, 0.35, 0.1 and
# 0.1). With them global route overflowed in one column of the core region
# and sent about 90 nets round the macro ring at up to 21 times their
# half-perimeter, which took 3.6 to 8.8 ns of wire on the worst paths after
# routing (route-23fd: -3.995 ns at ss). The same placement routes at these
# without overflow or detour (-0.538 ns at global-route parasitics).
export TSI_ROUTE_ADJUSTMENTS = 0.30 0.20 0.05 0.05
# Layer capacities and conb_1 padding are set in the hooks, since the placer
# would read them too. The hook after global route repairs antennas with a
# margin, so the flow's own repair there is skipped.
export PRE_GLOBAL_ROUTE_TCL = $(TSI_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TSI_FLOW)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export TSI_ANTENNA_ROUNDS = 5
# TSI_CLOCK_RULE sets the trunk and tap rule of flow/clock_routing.tcl
# before this route, so that its overflow counts their width, and routes
# those nets first. It is held at 0 and review case R11 stays open. With the
# rule global route takes it off congested clock nets a round at a time and
# starts its iterations again (GRT-0273, 104 of 548 nets in eight rounds
# over two hours in grid-01), and on route-24's placement, which routes
# without overflow, the reroute after the first antenna diodes stopped on a
# net that kept the rule (GRT-0183).
export TSI_CLOCK_RULE ?= 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -verbose
ifeq ($(TSI_MACRO_OVERFLOW),1)
# On a route that overflows over the macros the reroute after the diodes
# does not end in reasonable time (over 30 minutes in route-02, over 20
# after 4,800 diodes in route-05), so the hook only checks the antennas.
export TSI_ANTENNA_ROUNDS = 0
endif
ifeq ($(TSI_CONGESTED_ROUTE),1)
export GLOBAL_ROUTE_ARGS += -allow_congestion
endif
# Slew, capacitance, setup and hold are repaired on the global route's
# parasitics as well, so that the repair on the routed database changes few
# cells. Repaired there alone, route-31 changed 803 cells after detailed
# route (setup -1.638 ns at ss), and the route of their 1,770 nets had not
# converged after five iterations and 55 minutes.
export SKIP_INCREMENTAL_REPAIR = 0
# detailed routing
# The layers come from the database, which global route set to met1 to met4.
# The hook routes the clock trunk and tap nets alone ahead of the signals and
# prints the iterations and time of each detailed route. With no
# -droute_end_iter the router stops once an iteration ends without a
# violation, or after its own limit of 64 iterations.
export PRE_DETAIL_ROUTE_TCL = $(TSI_FLOW)/pre_detail_route.tcl
# A clock net whose guides are longer by more than this (um) than those of a
# route of the clock nets alone takes the latter (flow/pre_detail_route.tcl).
export TSI_CLOCK_DETOUR = 100
# Detailed route and the repair stage's reroute run on 14 threads, the
# stages before them on NUM_CORES, so that their results stay those of
# the runs recorded at 8. Both hooks set the count.
export TSI_ROUTE_THREADS = 14
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 5
# Diodes for what the repair after global route left are placed by the
# repair stage after its own reroute (flow/route_repair.tcl), so that each
# antenna round's detailed route also serves the hold buffers; the flow's
# rounds in this stage are skipped. An incremental route after route-23d's
# repair took 1,943 s.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
ifeq ($(TSI_MACRO_OVERFLOW),1)
# On a route that overflows over the macros detailed route stops after its
# second iteration (the count starts at 0), so that the pass reaches
# sign-off.
export DETAILED_ROUTE_ARGS = -droute_end_iter 1 -verbose 1 -drc_report_iter_step 1
endif
# repair after routing
# Hold in both modes, slew, capacitance and antennas are repaired on the
# routed database ahead of the fill, only the changed nets are routed again,
# and the stage saves its own database (flow/route_repair.tcl).
export PRE_FILLCELL_TCL = $(TSI_FLOW)/route_repair.tcl
# Held at 0: the stage's route of the changed nets does not converge in
# reasonable time. In route-31 1,770 nets went from 53,709 to 14,344
# violations in five iterations and 55 minutes, and in route-32, after the
# repair at global route, 884 nets from 24,892 to about 14,000 in two
# iterations, mostly met1 and met2 shorts with nets that kept their wires.
# The fill follows detailed route directly, and the routed database keeps
# the misses that the repair would take (runs/route-32.rst).
export TSI_ROUTE_REPAIR = 0
ifeq ($(TSI_MACRO_OVERFLOW),1)
# On a route with violations left the stage's incremental detailed route
# works through every violation of the base, a full pass (route-05).
export TSI_ROUTE_REPAIR = 0
endif
export TSI_DONT_USE = $(DONT_USE_CELLS)
export TSI_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
export TSI_DETAILED_ROUTE_ARGS = $(DETAILED_ROUTE_ARGS)
export TSI_HOLD_MARGIN = 0.05
export TSI_REPAIR_ANTENNA_ROUNDS = 3
# A second round runs on the first's extraction where timing still fails
# (route-26's repair estimated -0.087 ns at ss on new nets whose wires it
# could only estimate).
export TSI_REPAIR_ROUNDS = 2
# finishing
# Clock balance on the routed database ahead of the final report
# (flow/clock_eco.tcl). The three registers of clknet_leaf_29 (u_d3's port 1
# capture bits 8 to 10) arrive 30 ps ahead of every other clk sink at ss
# after routing and set the skew at 0.605 ns against 0.6 (route-32), so
# their leaf inverter takes a clkinv_4.
export PRE_FINAL_REPORT_TCL = $(TSI_FLOW)/clock_eco.tcl
export TSI_CLOCK_RESIZE = clkbuf_leaf_29 sky130_fd_sc_hd__clkinv_4
export TSI_FILL_CELLS = $(FILL_CELLS)
# end of settings
