# Shared ORFS settings

export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FLOW_LEVEL_DIR = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)
export DESIGN_NICKNAME = $(DESIGN_NAME)

# constraints
# The flow SDC times the functional clocks with scan_en and mbist_en left free. A copy in the level's
# build folder stands in only while constraints/ has none.
FLOW_SDC_RELEASED = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME)/flow.sdc
export SDC_FILE = $(if $(wildcard $(FLOW_SDC_RELEASED)),$(FLOW_SDC_RELEASED),$(WORK_HOME)/flow.sdc)

# sources
export SYNTH_HDL_FRONTEND = slang
# FLOW_RTL may name a copy of rtl/ taken while the RTL is still changing, so that one run reads one
# version of every file.
export FLOW_RTL ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(FLOW_RTL)/rtu_pkg.sv \
  $(filter-out %/rtu_pkg.sv,$(sort $(wildcard $(FLOW_RTL)/*.sv)))

# macros from the kit
MACRO_DIR = $(PLATFORM_DIR)
export ADDITIONAL_LEFS += $(foreach macro,$(FLOW_MACROS),$(MACRO_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(foreach macro,$(FLOW_MACROS),$(MACRO_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfile has no GDS cell at all.
export GDS_ALLOW_EMPTY = fake.*

# corners
# The macros have a single typical view, read at both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the partitions' typical views only (power at the top)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The platform maps for the fast corner by default, so synthesis names the slow one.
export CORNER = WC

# The first threshold named gives the flops, ties and clock buffers. SLVT stays available for the
# critical paths, and the placed review counts its share against the cap of 25% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Adders go to ABC as logic rather than to the stock FAx1 and HAxp5 cells, which are slow at the
# slow corner, and the netlist is mapped once, by the flow's ABC step, instead of twice.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC's speed script. The area script also maps for delay but takes more SLVT cells.
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/canonicalize.tcl

# floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_skip_io_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_post.tcl

# clock tree and repair
# Own tree steps (cts_pre.tcl, cts_post.tcl): clock wires estimated on M5, memory clock pins on the
# register tree, and repair after the flow SDC is read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RTU_FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The stock per-stage metrics reports repeat what sign-off measures, at about half a minute a stage.
export SKIP_REPORT_METRICS = 1
# Hold repair aims 10 ps past zero, because flat timing reads a block's hold a few ps worse than the
# block alone. A margin of 20 ps cost the lane 9,474 hold buffers on 7,536 endpoints after its tree.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
