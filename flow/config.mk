PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

# design
export PLATFORM = asap7
export DESIGN_NAME = girvan_zc
export DESIGN_NICKNAME = girvan_zc
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/girvan_zc.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/girvan_zc_func.sdc

# threads
export NUM_CORES = 8

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the platform sets this list with '=', so only an override keeps DFFHQx4 out. of the platform's barred
# xp cells the delay cells (HB) are freed, since each of them replaces three or four hold buffers.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
  MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan
# the outline is frozen at the RTL freeze (311.58 x 157.41 um), so a netlist change moves the
# utilization and not the die. the pre-floorplan hook reports the planned utilization in it.
export DIE_AREA = 0 0 311.58 157.41
export CORE_AREA = 1.08 1.08 310.50 156.33
export FLOORPLAN_UTILIZATION = 48
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/die_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl

# synthesis buffers are dropped here, since timing-driven placement removes and rebuilds them anyway
export REMOVE_ABC_BUFFERS = 1

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/routing_layers.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# spare cells and scan
# one cluster of spares holds the change order of one pair, as synthesized onto these gate types, with
# a few cells over for a late fix. the gates are SLVT, because a metal change can't resize them.
export SPARE_CELLS = SDFHx1_ASAP7_75t_R:2 INVx1_ASAP7_75t_SL:5 BUFx2_ASAP7_75t_SL:1 NAND2x1_ASAP7_75t_SL:2 \
  NOR2x1_ASAP7_75t_SL:2 AND2x2_ASAP7_75t_SL:3 OR2x2_ASAP7_75t_SL:1 NOR3x1_ASAP7_75t_SL:2 AND4x1_ASAP7_75t_SL:1 \
  AOI21x1_ASAP7_75t_SL:3 OAI21x1_ASAP7_75t_SL:1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_finish.tcl

# port buffers
# the smallest buffer is now a delay cell, so the port buffer is named
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl


# clock tree
# the tree is built of LVT BUFx12 with its skew bounded, since the builder otherwise spends skew on
# paths and moves the port registers away from the clock's mean arrival. clock gates may be copied,
# so that a gate sits near its registers and its enable, which comes from a port, sees a late clock.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 30 -apply_ndr none -clone_clock_gates
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_finish.tcl
ifeq ($(FLOW_VARIANT),1g25)
export LATE_CLOCK_GATES = u_writeback.u_out_gate.u_cell
endif
export CLOCKED_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

# detailed route
# timing is repaired once more on extracted wires after the route, by the router's own command
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_finish.tcl
export ROUTE_REPAIR_TCL = $(PROJECT_ROOT)/tools/route_repair.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
