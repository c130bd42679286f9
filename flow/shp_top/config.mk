export PLATFORM = asap7
export DESIGN_NAME = shp_top
export DESIGN_NICKNAME = shp_top

TOP_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_SCRIPTS = $(TOP_PROJECT)/flow/scripts

export NUM_CORES = 4

# slice views
TOP_SLICE_VIEWS ?= $(TOP_PROJECT)/build/shp_top/slice_abstract
export ADDITIONAL_LEFS = $(TOP_SLICE_VIEWS)/shp_slice.lef
export ADDITIONAL_LIBS = $(TOP_SLICE_VIEWS)/shp_slice_slow.lib

# synthesis
SLICE_UNITS = shp_slice shp_link_in shp_batch_engine shp_count shp_scan shp_scatter \
  shp_drain shp_hash_lane shp_reduce shp_sram_sp_256x128 shp_sram_tp_64x64
TOP_VERILOG_FILES ?= $(filter-out $(SLICE_UNITS:%=$(TOP_PROJECT)/rtl/%.sv), \
  $(wildcard $(TOP_PROJECT)/rtl/shp_*.sv))
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = shp_slice
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# constraints
# SDC_FILE is gone from the environment after synthesis, so hooks read TOP_SDC
export TOP_SDC = $(TOP_PROJECT)/constraints/shp_top.sdc
export SDC_FILE = $(TOP_SDC)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/shp_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_VIEWS)/shp_slice_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export TOP_PINS = $(TOP_PROJECT)/flow/shp_top.pins
# spine between the slice rows, which sets the west and east strips of the 2:1 outline
export TOP_SPINE = 44
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_pins_clear.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_checks.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_SCRIPTS)/top_report.tcl
