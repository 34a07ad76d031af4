# Flow settings of the wpe level, by stage

export DESIGN_NAME := wpe
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Kit views
# Slow corner (SS, 0.63 V, 100 C) and fast corner (FF, 0.77 V, 0 C). LVT is listed first, so it sets the units
# and gives ties and fill. The SRAMs have one typical view, which both corners read.
VT_FLAVOURS := LVT SLVT
vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeram7_64x256
MACRO_LIB_FILES := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call vt_libs,$(vt),SS)) $(MACRO_LIB_FILES)
export FAST_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),$(call vt_libs,$(vt),FF)) $(MACRO_LIB_FILES)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)

# Synthesis
# Flops stay plain DFFHQN, which the scan flop SDFH replaces one for one: DFFHQx4 (Q output), the
# asynchronous-reset flop, latches and the scan cells themselves are barred. The rest is the platform's list.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL*
SYNTH_UNITS := wpe_dispatch wpe_xbar wpe_winbuf wpe_engine wpe_stats wpe_solver wpe_ahb_slave \
               wpe_reg_crossing* wpe_regs

# Floorplan
export CORE_UTILIZATION := 55
export OUTLINE_ASPECT_RATIO := 1.5
export CORE_MARGIN := 2.16
export PLACE_SITE := asap7sc7p5t
export MACRO_ROWS_HALO_X := 2
export MACRO_ROWS_HALO_Y := 2
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE := 25
export IO_PLACER_H := M4
export IO_PLACER_V := M5
export KEEPOUT_SIZE := 25

# Routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export GRT_LAYER_ADJUSTMENT := 0.25

# Layout constraints and cells
# The layout times the functional mode with the scan paths open (flow/layout.sdc). Layout may size the scan
# flops that synthesis never saw, so its barred cells are synthesis's without SDF*.
export LAYOUT_SDC := flow/layout.sdc
# Grant terms, kept by every synthesis, and the grant reserve of the base's synthesis and building stages
export GRANT_TERMS ?=
export GRANT_RESERVE ?=
# Free sites on either side of the cells of the grant and its terms, over so many levels of their fan-in
export GRANT_ROOM ?= 0
export GRANT_ROOM_LEVELS ?= 8
export LAYOUT_DONT_USE_CELLS := $(filter-out SDF*,$(DONT_USE_CELLS))

# Placement
export PLACE_DENSITY := 0.60
export TNS_END_PERCENT := 100
export SETUP_SLACK_MARGIN := 0

# Clock tree
# SLVT buffers take a fifth off the latency of LVT ones (about 280 ps against 350 ps at SS), and with it the
# part of the skew that the derates make. The sink slew aim holds the clock pins at SS well inside the 60 ps
# that sign-off allows at TT.
export CLOCK_ROUTING_LAYERS := M5-M7
export CTS_BUF_LIST := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF := BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW := 30
export CTS_MAX_SINK_SLEW := 70

# Repair behind the tree
export HOLD_SLACK_MARGIN := 5

# Fill
# Each Vt has its own implant, so each gets fill cells of its own Vt.
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# Final netlist
# Taps and fill carry no logic and stay out of the final netlist.
export PHYSICAL_CELLS = $(TAP_CELL_NAME) $(FILL_CELLS)

# GDS
export KLAYOUT_TECH_FILE := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fakeram.*
PYTHON_EXE ?= python3
