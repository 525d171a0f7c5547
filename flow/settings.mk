# Layout settings by stage

# Inputs
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export LAYOUT_NETLIST  ?= $(SYNTH_DIR)/menton_fsc.v
export LAYOUT_SDC      ?= constraints/func.sdc
export LAYOUT_DIR      ?= build/layout
export LAYOUT_VT       ?= L R SL
export LAYOUT_MACROS   ?= fakeregfile_128x64 fakeregfile_32x46

# Cells that repairs leave alone; SLVT is kept to what synthesis chose, under its share of the cells
export DONT_USE_CELLS   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_SL

# Floorplan
# The outline was frozen at RTL freeze: 52% starting utilization at 1.6:1 (run R02)
export CORE_WIDTH       ?= 263.25
export CORE_HEIGHT      ?= 164.70
export CORE_MARGIN      ?= 1.08
export STRIP_WEST       ?= 10
export STRIP_EAST       ?= 60
export STRIP_NORTH      ?= 14
export STRIP_SOUTH      ?= 4

# Macros
export SRAM_CHANNEL     ?= 14
export SRAM_FILL_GAP    ?= 10
export SRAM_BAND        ?= 22
export MACRO_HALO       ?= 1.08

# Pins and routing layers
export PIN_LAYER_HOR    ?= M4
export PIN_LAYER_VER    ?= M5
export PIN_CORNER_GAP   ?= 4
export SIGNAL_LAYERS    ?= M2-M7
export CLOCK_LAYERS     ?= M4-M7

# Taps and power grid
export TAP_CELL         ?= TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     ?= 25
export PDN_M5_PITCH     ?= 4.32
export PDN_M6_PITCH     ?= 5.4
export PDN_M7_PITCH     ?= 10.8
export PDN_M8_PITCH     ?= 10.8
export PDN_M9_PITCH     ?= 10.8
export PDN_SRAM_M5_PITCH ?= 2.16
export PDN_TAG_SRAM      ?= fakeregfile_32x46
export PDN_TAG_M5_PITCH  ?= 0.72

# Scan
export SCAN_CHAINS      ?= 16
export SCAN_ENABLE      ?= scan_en
export SCAN_BUFFER      ?= BUFx4_ASAP7_75t_L
export SCAN_TREE_FANOUT ?= 32
export SCAN_CLOCK_PENALTY ?= 12

# Placement
export REGION_NET_FANOUT ?= 40
# Spares for the saturating revision, an ALU: 64 ORs for the result bits, 32
# AO22s for the refill choice, buffers for the two flags, and a few gates in
# hand, all SLVT since they sit on the forwarding loop and the refill paths
export SPARE_CELLS      ?= OR2x2_ASAP7_75t_SL 68 AO22x1_ASAP7_75t_SL 36 BUFx4_ASAP7_75t_SL 12 AND3x1_ASAP7_75t_SL 4 \
	NOR2x1_ASAP7_75t_SL 4 INVx1_ASAP7_75t_SL 4 AO21x1_ASAP7_75t_SL 4
# Nets that the base keeps for the revision: add_carry, forward_hit and 32
# bits of refill_after_saturation in each of the four ALUs
export ECO_KEPT_NETS    ?= 136
export SPARE_TIE        ?= TIELOx1_ASAP7_75t_L
export SPARE_TIE_FANOUT ?= 8
export SPARE_COLUMNS    ?= 16
export SPARE_PITCH_X    ?= 1.0
export SPARE_PITCH_Y    ?= 0.54
export PLACE_DENSITY    ?= 0.62
export PLACE_SEED       ?= 1
export PLACE_SETUP_MARGIN ?= 130
export LOOP_SLVT_PINS   ?= u_bank_*u_alu*fwd_word_q*/D
export STAMP_SLVT_PINS  ?= u_bank_*u_alu*t_refill_q*/D
export STAMP_SLVT_STARTS ?= u_bank_*u_alu*t_* u_bank_*u_alu*fwd_word_q*
export STAMP_SLVT_BELOW ?= 120
# Layout's own budgets in ps, from the launching clock pin, for the kept nets
# that the base reads nowhere: the revision adds the flag, its buffers and an
# OR after the carry (about 130 ps), and an AO22 after each refill bit
export KEPT_CARRY_BUDGET  ?= 800
export KEPT_REFILL_BUDGET ?= 950

# Clock tree
export CLOCK_WIRE_LAYER  ?= M5
export CTS_BUFFERS       ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER   ?= BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW      ?= 20
export CTS_MAX_SLEW      ?= 50
export CTS_MAX_SINK_SLEW ?= 40
# Width of the window into which the routed clock leaves are trimmed, in ps
# at the slow corner (flow/clock_trim.tcl)
export CLOCK_TRIM_WINDOW ?= 22
# A trimmed leaf takes setup time from the paths on one side of its
# registers (up to about 10 ps); it is left as it is where such a path has
# less than the floor, in ps. The registers of the forwarding loop and the
# stamp paths have a floor above the reserves that the saturating revision
# needs on them (101 and 98 ps), so that the trim spends none of them
export CLOCK_TRIM_SLACK_FLOOR ?= 60
export CLOCK_TRIM_LOOP_FLOOR  ?= 115
export CLOCK_TRIM_LOOP_REGISTERS ?= *u_alu.fwd_word_q* *u_alu.t_*
export SRAM_CLOCK_LEAD   ?= 40
export SRAM_CLOCK_TOLERANCE ?= 5
export SRAM_CLOCK_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Hold repair keeps more in hand at the early stages, which lose a few ps to
# the routed wires, so that later stages find few endpoints to mend again
export HOLD_MARGIN_CTS    ?= 6
export HOLD_MARGIN_GROUTE ?= 4
export HOLD_MARGIN_DROUTE ?= 2
export HOLD_SWAP_BELOW   ?= 7
export HOLD_SWAP_SLACK   ?= 40

# Global and detailed route
export ROUTE_WNS_LIMIT   ?= -50
export SRAM_PIN_KEEPOUT_LAYER ?= M5
export SRAM_PIN_KEEPOUT ?= 0.05

# Fill and final views
export FILL_CELLS        ?= $(foreach vt,$(LAYOUT_VT),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export GDS_TECH          ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_LEFS          ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(LAYOUT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export GDS_CELLS         ?= $(foreach vt,$(LAYOUT_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY   ?= fakeregfile_.*

# Hand-off views
export HANDOFF_PERIOD    ?= 1111

# ECO of the saturating revision
# Spares that the edits use are placed again at their connections
export ECO_MOVE_SPARES  ?= 1
# Least distance in um from a macro at which new and used spare cells are placed
export ECO_MACRO_CLEARANCE ?= 3.0
# Calls of the detailed router on the ECO's changed nets while violations are left
export ECO_ROUTE_CALLS  ?= 3
# Calls of the detailed router in the metal-only ECO, each freeing the nets
# that the last one's violations name
export ECO_METAL_ROUTE_CALLS ?= 6
# Nets whose wiring the metal-only ECO holds while it routes: all, or the clock nets alone
export ECO_METAL_HOLD ?= clock
