# ORFS configuration of dsc_encoder on ASAP7, read with the project root as the working directory

export DESIGN_NAME = dsc_encoder
export DESIGN_NICKNAME = dsc_encoder
export PLATFORM = asap7

export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = constraints/dsc_encoder_flow.sdc

# Macros, typical view only
SRAM_MASTERS = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# LVT comes first, so that flops and clock buffers are LVT, and RVT and SLVT are offered to repair.
# The stock adder map and ABC's area script were too slow for 1250 ps on ASAP7.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# The RTL is SystemVerilog with packages and packed structs, which only the slang front end reads
export SYNTH_HDL_FRONTEND = slang

# Two corners for every repair, macros in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = $(FLOW_DIE_AREA)
export CORE_AREA = $(FLOW_CORE_AREA)
# The floorplan step sources FOOTPRINT_TCL ahead of its remove_buffers; we use it to keep the forwarded-clock chains.
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
# The stock floorplan step repairs setup without wires and made no progress on the loop core, so it only
# strips the synthesis buffers and timing is repaired after global placement.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/place_fanout.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT = 100

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
# The clock muxes select each clock ahead of its reference pin, where the stock report_checks never ends.
export SKIP_REPORT_METRICS = 1

# The clock tree, routing and final stages, in a file of their own so that a change there redoes only them
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
