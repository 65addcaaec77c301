# Hollandite-INV flow settings

export DESIGN_NAME    := hollandite_inv
export PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
export THREADS        ?= 4

# Libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
export VT_FLAVOURS := R L SL
export MACROS := fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256
export SS_LIBS := $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
export FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
export TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Synthesis
export SYNTH_PARAMETERS := WINDOWS_PER_PORT=1
export SYNTH_PERIOD_PS := 1111
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
# One round of the ABC speed script: on this design it placed with a tenth of the negative slack of five rounds
export SYNTH_ABC_SCRIPT := flow/scripts/abc.script
export SYNTH_EXTRA_MAP := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export SYNTH_DRIVER := BUFx4_ASAP7_75t_R
export SYNTH_LOAD_FF := 3.9
export TIE_HI := TIEHIx1_ASAP7_75t_R H
export TIE_LO := TIELOx1_ASAP7_75t_R L
export SYNTH_BUFFER := BUFx2_ASAP7_75t_R A Y

# Floorplan
export FP_UTILIZATION := 0.52
export FP_ASPECT := 0.5
# Core width and height in um, held at release 1.0's since the chip holds the outline (a die of 275.670 x 138.240 um
# with the margin below); the starting utilization follows from the netlist
export FP_CORE_SIZE := 271.350 133.920
export FP_CORE_MARGIN := 2.16
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um
export FP_HEIGHT_STEP := 2.16
export FP_SRAM_PIN_PITCH := 0.048
export FP_HALO := 2.16
# SRAMs not flush with an edge keep 14 um of rows plus the halo, so those rows get taps
export FP_EDGE_GAP := 16.2
export FP_CHANNEL := 18.36
export FP_PIN_LAYERS := M5 M7
export FP_PIN_DEPTH := 0.4
export FP_SIGNAL_LAYERS := M2 M7
export FP_CLOCK_LAYERS := M4 M7

# Power grid
export PDN_TAP_CELL := TAPCELL_ASAP7_75t_R
export PDN_TAP_DISTANCE := 25
export PDN_RAIL_PITCH := 0.54
# Straps: M5 over rows and SRAMs, M6 and M7 to carry the SRAMs' current to M8, M8 and M9 as supply pins.
# A design-time drop estimate on the first routed layout gave 46 mV with M5 alone up to M8 (0.12 um every 5.4 um),
# and 6.9 mV with this mesh (M8 every 10.8 um); M8 carries no signals, so it runs every 5.4 um.
export PDN_M5_WIDTH := 0.12
export PDN_M5_SPACING := 0.072
export PDN_M5_PITCH := 2.16
export PDN_M5_OFFSET := 0.3
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
export PDN_M6_PITCH := 4.32
export PDN_M6_OFFSET := 0.3
export PDN_M7_WIDTH := 0.544
export PDN_M7_SPACING := 0.096
export PDN_M7_PITCH := 5.4
export PDN_M7_OFFSET := 1.0
export PDN_M8_WIDTH := 1.6
export PDN_M8_SPACING := 1.1
export PDN_M8_PITCH := 5.4
export PDN_M8_OFFSET := 2.0
export PDN_M9_WIDTH := 1.6
export PDN_M9_SPACING := 1.6
export PDN_M9_PITCH := 21.6
export PDN_M9_OFFSET := 2.0
# Default via arrays break V6 spacing between M6 and M7, and the wires check between M8 and M9
export PDN_V6_CUT_PITCH := 0.078
export PDN_V8_CUT_PITCH := 0.114

# Placement
export PLACE_DENSITY := 0.60
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export PLACE_PORT_BUFFER := BUFx4_ASAP7_75t_R
export SCAN_ENABLE := scan_en
export SCAN_RESETS := core_rst_n ring_rst_n tb_rst_n
export SCAN_CORE_CHAINS := 16
# Each core chain runs down and up its strip twice, so it starts and ends at the north scan pins
export SCAN_COLUMNS := 4
# Each chain ends in an AND2 with the scan enable, so that scan_out reads 0 in functional mode
export SCAN_OUT_GATE := AND2x2_ASAP7_75t_R

# Spare cells
# Groups of 14 cells (1.458 um2) for metal-only fixes, spread by placed cell area over a grid of 12 x 6 bins, the
# registers of the control units counted three times; derived in the plan
export SPARE_GROUPS := 96
export SPARE_COLUMNS := 12
export SPARE_ROWS := 6
export SPARE_MIN_SHARE := 0.02
# Farthest that any placed cell may lie from the centre of its nearest group, in um (Manhattan)
export SPARE_REACH := 40
export SPARE_CONTROL_UNITS := u_regs u_timeout u_scoreboard u_collector
export SPARE_CONTROL_WEIGHT := 3
export SPARE_CELLS := inv1 INVx1_ASAP7_75t_R inv2 INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R \
  nand1 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R \
  and AND2x2_ASAP7_75t_R or OR2x2_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R aoi AOI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R \
  flop DFFHQNx1_ASAP7_75t_R

# Picture
export PICTURE_WIDTH := 900

# Clock trees
# M5 wires and SLVT buffers keep the insertion delay down; the SRAM clock pins are hung back at the offsets of flow/clock_offsets.csv
export CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_WIRE_LAYER := M5
export CTS_GATE := ICGx3_ASAP7_75t_SL
export CTS_OPTIONS :=
export CTS_SRAM_CLOCK_PINS := clk rclk wclk
export CTS_TAP_BUFFER := BUFx8_ASAP7_75t_SL
export CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_OFFSETS := flow/clock_offsets.csv
# The tree stage hangs each SRAM this much earlier than its plan; the routed ECO then slows its buffer pair by flavour
# onto the plan. Flavours can only slow a pair that is already SLVT, and in the third run the routed offsets moved by
# -21 to +19 ps from the tree stage's.
export CTS_OFFSET_BIAS := 12
# Clock pins farther than CTS_LEAF_REACH from their leaf buffer get a copy of it, one for each group of CTS_LEAF_SPAN;
# gaps of CTS_LEAF_GAP or more separate groups
export CTS_LEAF_REACH := 35
export CTS_LEAF_SPAN := 20
export CTS_LEAF_GAP := 10

# Slew and capacitance repair at placement, after the tree and at global route
# On pins over 230 ps at global route, the extracted slew of the same net ran up to 1.22 times the estimate in the
# second run and 1.27 times in the third (an AOI221x1 net at 324 ps with a 20% margin), so slew repairs aim 25% under
# the 320 ps limit. Capacitance had no miss and keeps 10%.
export REPAIR_SLEW_MARGIN := 25
export REPAIR_CAP_MARGIN := 10
# A BUFx10 net of 69 loads over 37 um read 204 ps at global route and 331 ps extracted (FF) in the third run, with the
# same total wire resistance and capacitance: the routed tree puts more of both between the driver and its far loads.
# Fanout is capped, so such nets are split before routing; 146 nets had more than 48 loads in that run.
export REPAIR_MAX_FANOUT := 48

# Timing repair after the tree
export RESIZE_SETUP_MARGIN := 10
export RESIZE_MAX_HOLD_PERCENT := 15
# Hold repair uses the kit's hold cells, which give more delay for their area than BUFx2, the smallest buffer that
# placement may use
export RESIZE_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold margins by class, at the tree, at global route and in its second round, from the worst drift of FF hold
# slack between the global-route estimate and the extracted layout in release 1.0's fifth build, plus 2 ps:
# flop to flop 12.5 ps (scan hops across leaves; 11.0 functional, 10.5 scan hops in a leaf), ports and SRAM pins 16.6
export HOLD_MARGIN_CORE := 15
export HOLD_MARGIN_EDGE := 19
# Hold endpoints after the tree are counted under release 1.0's single margin, for comparison
export CTS_HOLD_REPORT_MARGIN := 20

# Routing
# M2 and M3 keep more room: the first detailed-route pass of the third run left 8,522 M2 end-of-line and 3,094 M3
# spacing markers among signal wires, crowded over the ITAG busy array; these adjustments took M2 demand at
# global route from 294k to 229k with no overflow and setup at +10.1 ps, against the stock 0.25 everywhere
export GRT_ADJUSTMENTS := M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.25
export DRT_END_ITERATION := 64

# Finishing
export FINAL_FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY := fake.*
export CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Timing ECO on the routed layout
export ECO_SETUP_MARGIN := 5
# Swaps are undone on any path that they leave with less hold slack than this at the fast corner
export ECO_HOLD_GUARD := 5
# SRAM clock pairs whose extracted offset misses the plan by more than this are tuned by flavour before the swaps
export ECO_OFFSET_TOLERANCE := 4
