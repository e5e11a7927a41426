# Inverell-RDC physical design settings

# Design
DESIGN_JSON ?= design.json
DESIGN_TOP = rdc
FIR_TAPS ?= 10
FLOW_THREADS = 8

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib

# Slow corner views
corner_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SYNTH_VT = L R
SLOW_LIBS = $(call corner_libs,SS,L R SL) $(MACRO_LIBS)
FAST_LIBS = $(call corner_libs,FF,L R SL) $(MACRO_LIBS)
TYPICAL_LIBS = $(call corner_libs,TT,L R SL) $(MACRO_LIBS)
SYNTH_LIBS = $(call corner_libs,SS,$(SYNTH_VT)) $(MACRO_LIBS)
DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Synthesis
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH at the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*
SYNTH_CLOCK_PS = 941
TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
TIELO_CELL = TIELOx1_ASAP7_75t_L L

# Floorplan
# The die is the outline frozen with the RTL (runs/outline.rst), sized then
# from the synthesized cell and macro area at 53% starting utilization.
DIE_WIDTH = 200.88
DIE_HEIGHT = 100.44
CORE_UTILIZATION = 0.53
DIE_ASPECT = 2
CORE_MARGIN = 2.16
MACRO_CHANNEL = 14
SITE = asap7sc7p5t
TAP_CELL = TAPCELL_ASAP7_75t_L
TAP_DISTANCE = 25
SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Power grid
STRAP_WIDTH = 1.6
STRAP_PITCH = 40
MESH_PITCH = 5.4

# Placement
PLACE_DENSITY = 0.62
PORT_BUFFER = BUFx4_ASAP7_75t_R
REPAIR_MARGIN = 20
PLACE_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
