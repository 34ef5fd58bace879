# FDB flow settings

DESIGN       := fdb
FLOW_THREADS := 12
FLOW_CPUS    ?= 0-11

# Kit
# The installed locations, for shells that do not set them
ifeq ($(strip $(PDK_ROOT)),)
PDK_ROOT     := /opt/pdk
endif
ifeq ($(strip $(FLOW_HOME)),)
FLOW_HOME    := /opt/orfs/flow
endif
export PDK_ROOT FLOW_HOME
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
WAY_MACRO    := RM_IHPSG13_1P_512x64_c2_bm_bist
AGE_MACRO    := RM_IHPSG13_2P_512x16_c2_bm_bist

# Synthesis
SYNTH_PERIOD_PS := 8000
SYNTH_DONT_USE  := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Floorplan, in um from the core's lower left corner
CORE_WIDTH       := 2947.2
CORE_ROWS        := 487
DIE_MARGIN_X     := 10.08
DIE_MARGIN_Y     := 11.34
WEST_COLUMN      := 300.0
WAY_GAP          := 120.0
CHANNEL_HEIGHT   := 120.0
AGE_X            := 2520.0
MACRO_HALO       := 5.0
MACRO_WELL_CLEARANCE := 1.8
MOUTH_OUTSIDE    := 20.0
MOUTH_INSIDE     := 40.0
TARGET_UTIL_PCT  := 52

# Power grid
PDN_FIRST_VDD_ROW := 7

# Routing layers
SIGNAL_LAYERS    := Metal1-Metal5
SUPPLY_PIN_LAYER := TopMetal1

# Placement
PLACE_DENSITY    := 0.55
PLACE_GPL_ARGS   :=
