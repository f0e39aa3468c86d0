# Lane partition

export DESIGN_NAME = rtu_lane
FLOW_MACROS = fakeram7_64x256 fakeregfile_64x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis
# Flat, so that constants and the BIST collar muxes fold across the wrapper boundaries.
export SYNTH_HIERARCHICAL = 0

# floorplan
# Outline and its derivation: runs/outlines.rst
export DIE_AREA = 0 0 157.518 102.06
export CORE_AREA = 1.08 1.08 156.438 100.98
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
export SCAN_CHAINS = clk:LANE_CHAINS

# placement
# At the fixed outline the scan netlist needs a density of 0.61 at least, so the target is the
# placer's own figure for 90% use of the free area.
export PLACE_DENSITY = 0.67

# global route
# The repair after global routing reads a wire estimate corrected against sign-off's extraction
# (global_route_pre.tcl, runs/correlation.rst), with its own margins. The estimate reads the lane's
# near-critical endpoints slower than sign-off, so it needs no setup margin.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_pre.tcl
export GRT_SLEW_MARGIN = 30
export GRT_CAP_MARGIN = 20
export GRT_SETUP_MARGIN = 0
