# Proustite-CPE design configuration

export DESIGN_NAME = proustite_cpe
export DESIGN_NICKNAME = proustite_cpe
export PLATFORM = ihp-sg13g2

FLOW_DIR = flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_2P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_512x32_c2_bm_bist

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/proustite_cpe_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# Map for the slow corner, time at slow and fast
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Layer RC fitted to sign-off's extraction, per corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
export DIE_AREA = 0 0 3130 2408
export CORE_AREA = 4.8 3.78 3125.36 2404.22
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_anchor.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export TNS_END_PERCENT = 100
# Sign-off extracts the slow corner at maximum RC and read 0.55 ns worse
# setup and 0.1 ns worse hold than the flow on the first route
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3

# Repair slew and capacitance with 20% to spare, since sign-off reads the
# slow corner's wires 1.12 times heavier (432 fF against 300 on one flop)
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Keep port buffers through timing repair
export SKIP_BUFFER_REMOVAL = 1

# Clock tree
# Leaves stay within the kit's fanout limit of 8. flow/cts.tcl builds the
# trunk and hands the tree builder its nets through CTS_ARGS, repeating
# these two as flags.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
# The tree's buffers by level (specification, section Power)
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_TREE_BUF = sg13g2_buf_8
export CTS_SINK_BUF = sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Repair after the tree in our own hook, which reads the SDC again once the
# tree exists. ORFS has unset SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC = constraints/proustite_cpe_func.sdc

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Two rounds of antenna repair on the global routes, the rest after
# detailed routing. Each round reroutes incrementally for about 14 minutes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 2

# Finish, with plain fill cells, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
