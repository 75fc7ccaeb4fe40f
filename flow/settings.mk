# ----------------------------------------------------------------------------
# settings.mk
# Flow settings of the binarizer, by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================

TOP               := binarizer
REVISION          ?= base
FLOW_BUILD        ?= build/$(REVISION)
# The final revision builds from a patched copy of the base sources.
DESIGN_JSON       ?= $(if $(filter final,$(REVISION)),build/final/design.json,design.json)

PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
LIB_DIR           := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR           := $(PLATFORM_DIR)/lef

MACROS            := fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram7_64x28
MACRO_LIBS        := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS        := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# RVT comes first, so that it gives the flip-flops, the clock gates and the
# units; LVT and SLVT serve the late paths.
VT_FLAVOURS       := RVT LVT SLVT
VT_TAGS           := R L SL
cell_libs          = $(foreach vt,$(VT_FLAVOURS),\
                       $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS_SLOW         := $(call cell_libs,SS)
LIBS_FAST         := $(call cell_libs,FF)
TECH_LEF          := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS         := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

FUNC_SDC          := constraints/func.sdc
SHIFT_SDC         := constraints/shift.sdc

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_THREADS     := 8
MAX_SLVT_SHARE    := 0.35
# Cells without a scan twin, scan flops (swapped in after the floorplan) and
# the platform's small cells whose pins are hard to reach.
SYNTH_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*
REMAINDER_LANES   ?=

# ============================================================================
# Floorplan
# ============================================================================

UTILIZATION       := 0.51
# The base is held to the target, the final revision to its ceiling in the
# outline fixed at base RTL freeze.
UTILIZATION_MAX_final := 0.56
UTILIZATION_MAX   := $(UTILIZATION_MAX_$(REVISION))
ASPECT            := 2.0
# Empty until base RTL freeze, then the frozen core size, WIDTH HEIGHT in um.
CORE_SIZE         := 270.972 132.84
CORE_MARGIN       := 1.08
PAIR_GAP          := 1.08
# Two M4 pitches between the tile rows (see the floorplan document)
TILE_ROW_GAP      := 0.096
MIN_CHANNEL       := 6.0
MACRO_HALO        := 1.08
PIN_PITCH         := 0.192
WEST_PIN_PITCH    := 0.384
PIN_INSET         := 2.0
MACRO_PIN_GAP     := 2.0
PIN_ORDERS        := flow/pins/quantizer.order flow/pins/coder.order flow/pins/test.order
SITE              := asap7sc7p5t
TAP_CELL          := TAPCELL_ASAP7_75t_R
TAP_DISTANCE      := 25

# ============================================================================
# Scan
# ============================================================================

SCAN_CHAINS       := 16
SCAN_ENABLE       := scan_en
SCAN_IN           := scan_in
SCAN_OUT          := scan_out
SCAN_ASYNC_INPUTS := rst_n
SCAN_OUT_BUFFER   := BUFx2_ASAP7_75t_R

# ============================================================================
# Checks
# ============================================================================

EQUIVALENCE_BUDGET_S := 1200
EQUIVALENCE_THREADS  := 8
SIGNOFF_JOBS         := 4

# ============================================================================
# Placement
# ============================================================================

PLACE_THREADS     := 8
PLACE_DENSITY     := 0.62
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MAX_FANOUT        := 24
PHYSICAL_CELLS    := TAPCELL_ASAP7_75t_R
CLOCK_PORT        := clk

# Spare cells, placed fixed before global placement, the same in both
# revisions. A group holds two rows of cells (floorplan document, section 8).
# Groups stand on a grid over the south band and down the channels between
# the macro columns, with more where late changes land: the level unit's Rice
# chain and the significance unit in the south-west, the scan reader's
# permutation, and the CU sequencer (their register medians in release 1.2).
SPARE_LOWER          := SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R \
                        AOI21x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_UPPER          := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
                        OA21x2_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_PITCH          := 24
SPARE_BAND_ROWS      := 3
SPARE_CHANNEL_PITCH  := 23.4
SPARE_EXTRA          := 25,13 49,13 73,13 97,13 25,26 49,26 169,26 193,26

# ============================================================================
# Clock tree
# ============================================================================

# Tree buffers are LVT, whose shorter insertion delay leaves less for the
# derates to spread. The final revision's tree leaves out BUFx4, whose leaves
# under the large gated branches gained 4 to 7 ps each in routing, and its
# bound allows for the 20 ps that routing adds (run clock_skew_final). The
# same tree took the base revision's skew from 51 to 37 ps but cost it
# 1.1 mW of clock power, so the base keeps BUFx4 and the 30 ps bound (run
# clock_release12).
CTS_BUFFERS_base     := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_BUFFERS_final    := BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_BUFFERS          := $(CTS_BUFFERS_$(REVISION))
CTS_ROOT_BUFFER      := BUFx16f_ASAP7_75t_L
CTS_MAX_SKEW_base    := 30
CTS_MAX_SKEW_final   := 10
CTS_MAX_SKEW         := $(CTS_MAX_SKEW_$(REVISION))
CTS_CLUSTER_SIZE     := 20
CTS_CLUSTER_DIAMETER := 25
CLOCK_WIRE_LAYERS    := M4 M5
# Repairs after the tree and on the global routes aim 30 ps above the
# uncertainty, since the routed tree moved single register pairs of the
# level unit's Rice chain by 20 ps against each other (run clock_release12).
SETUP_MARGIN         := 30
HOLD_MARGIN          := 5

# ============================================================================
# Routing
# ============================================================================

CLOCK_MIN_LAYER      := M4
ROUTE_ADJUSTMENT     := 0.25
# Detailed routing starts only from a global route within this setup slack,
# about 5% of the period.
ROUTE_MIN_SLACK      := -55
# The routed database is repaired to this hold slack at FF, in ps. Sign-off's
# own extraction read hold up to 5.5 ps below the flow's at the macros'
# inputs, and up to 3.5 ps below it elsewhere (run hold_release12).
ECO_HOLD_MARGIN      := 6
# Each threshold flavour has its own fillers, so that implants stay whole.
FILL_CELLS           := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
