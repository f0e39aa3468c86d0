# Shared ORFS settings

export PLATFORM = asap7
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export FLOW_LEVEL_DIR = $(PROJECT_ROOT)/flow/$(DESIGN_NAME)
export DESIGN_NICKNAME = $(DESIGN_NAME)

# constraints
# The constraints folder holds the flow SDC (functional clocks, scan_en and mbist_en free).
# Until it exists, a temporary copy in the level's build folder stands in.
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

# synthesis
# The platform maps for the fast corner by default.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/canonicalize.tcl

# floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 4 4
export MAX_ROUTING_LAYER = M6

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/place_skip_io_post.tcl

# clock tree and repair
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
