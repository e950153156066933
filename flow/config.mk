# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64 fakeram7_64x256
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_SOURCE)/$(macro).lib)

# LIBRARIES
# RVT comes first: it gives the flops, the clock gates and the clock buffers. LVT and SLVT
# serve only logic, and the SLVT share is held to the chip's leakage budget by a script.
VT_LIST := RVT LVT SLVT
lib_files = $(foreach vt,$(VT_LIST),$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
            OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123,$(LIB_DIR)/asap7sc7p5t_$(group).lib))
LIB_DIR := build/flow/lib
SLOW_LIBS = $(call lib_files,SS)
FAST_LIBS = $(call lib_files,FF)
SLOW_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops must map to the DFFHQN family that SDFH replaces.
# The xp5 and xp67 sizes are mapped, since several functions exist only in them and the x1
# sizes are half as wide again; timing repair upsizes them where a path needs it. The xp33
# sizes and the hold buffers stay out: with xp33 mapped, placement closed 29 ps worse.
DONT_USE := *xp33*_ASAP7* HB* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
SYNTH_UNITS := leq_ctl leq_ring leq_fft leq_bfly leq_eng leq_dmp
# ABC maps for logic delay alone, so its target leaves room for clock-to-output, setup and the
# 27 ps uncertainty of the 909 ps period; at 909 every adder stage came out a full period long.
SYNTH_CLOCK_PS := 760
SYNTH_LOAD := 3.9
TIE_HIGH := TIEHIx1_ASAP7_75t_R H
TIE_LOW := TIELOx1_ASAP7_75t_R L

# SCAN
SCAN_CHAINS := 16
RING_CHAIN := 15

# FLOORPLAN
DIE_WIDTH := 199.152
DIE_HEIGHT := 153.360
CORE_MARGIN := 2.16
KEEPOUT_SIZE := 20.0
KEEPOUT_HEIGHT_FRACTION := 0.40
MACRO_HALO := 1.0
MACRO_CHANNEL := 15.0
TAP_DISTANCE := 25

# POWER GRID
PDN_M7_PITCH := 3.6

# PLACEMENT
PLACE_DENSITY := 0.62
REPAIR_TIMING := 1
THREADS := 8
