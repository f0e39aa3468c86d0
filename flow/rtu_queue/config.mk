# Queue partition

export DESIGN_NAME = rtu_queue
FLOW_MACROS = fakeram7_256x32 fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# synthesis
# Flat, so that constants and the BIST collar muxes fold across the wrapper boundaries.
export SYNTH_HIERARCHICAL = 0

# floorplan
# Outline and its derivation: runs/outlines.rst
export DIE_AREA = 0 0 93.96 93.42
export CORE_AREA = 1.08 1.08 92.88 92.34
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_partition.tcl

# scan
export SCAN_CHAINS = clk:QUEUE_CHAINS

# placement
export PLACE_DENSITY = 0.62
