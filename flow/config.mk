# ORFS design configuration for merganser_oeq, and the settings of our own stages

export DESIGN_NAME     = merganser_oeq
export DESIGN_NICKNAME = merganser_oeq
export PLATFORM        = asap7
export WORK_HOME       = ./build/flow/orfs

# Sources
RTL_FILE_LIST ?= rtl/files.f
FLOW_SDC      ?= constraints/merganser_oeq_flow.sdc
rtl_entries    = $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_FILE_LIST) 2>/dev/null | grep -v '^[+-]')
export VERILOG_FILES = $(foreach f,$(rtl_entries),$(if $(wildcard $(f)),$(f),$(dir $(RTL_FILE_LIST))$(f)))
export SDC_FILE      = $(FLOW_SDC)
export FLOW_SDC RTL_FILE_LIST

# Macros
asap7_dir   = $(FLOW_HOME)/platforms/asap7
macro_names = fakeregfile_128x64 fakeram_256x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach m,$(macro_names),$(asap7_dir)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(macro_names),$(asap7_dir)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE          =

# The platform assigns DONT_USE_CELLS outright, so flow.mk passes this on make's command line.
# DFFHQx4 is barred so that every plain flop maps to DFFHQN, the footprint of the scan flop SDFH.
export DONT_USE_LIST = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. With the area script the three flavours tie, and the mix came out with
# half the cells SLVT. Placement repair swaps Vt where slack asks for it, and the share is measured.
SYNTH_DONT_USE = *_ASAP7_75t_R *_ASAP7_75t_SL

# Libraries for the two-corner stages (the macros have a typical view only, used at both corners)
vt_tags = L R SL
corner_libs = $(foreach vt,$(vt_tags), \
  $(asap7_dir)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(asap7_dir)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(asap7_dir)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(asap7_dir)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(asap7_dir)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(ADDITIONAL_LIBS)
export SLOW_LIB_FILES    = $(call corner_libs,SS)
export FAST_LIB_FILES    = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)

# Floorplan
export CORE_UTILIZATION  = 52
export CORE_ASPECT       = 1.6
export CORE_MARGIN       = 1.08
export MACRO_HALO        = 2.0
export MACRO_PIN_CHANNEL = 6.0

# Outline from the first synthesis at TAPS 2 ('make outline'). Its 6,529 um2 of standard cells and the
# 7,933 um2 of the macros fill 52% of 27,811 um2. A die of 1.6 to 1 with the 1.08 um margin then
# gives this core, rounded to whole rows and sites, at 51.75%.
export CORE_WIDTH  ?= 212.112
export CORE_HEIGHT ?= 131.76

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62

# Power grid strap pitches, um
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_M7_PITCH = 10.8
export PDN_M8_PITCH = 10.8
export PDN_M9_PITCH = 10.8
export PDN_MACRO_M5_PITCH = 2.16
export PDN_MACRO_M6_PITCH = 2.16
export PDN_MACRO_M7_PITCH = 4.32

# Clock trees. The root delays aim at the placement estimate, which read 14 and 13 ps under the routed
# mean on core (r09, r17), and 10 ps over and 5 ps under it on tx (r09, r17). The goals sit by the
# mean of those offsets from the 380 and 350 ps targets; the last stage trims the rest on the routed
# wires (flow/closure.tcl).
export CTS_CLUSTER_DIAMETER = 25
export CORE_LATENCY_GOAL = 367
export TX_LATENCY_GOAL = 352

# The macro branches arrive this much ahead of the registers' mean, ps at SS. At FF the
# lead shrinks to about 65 ps, which covers the macros' 50 ps hold and 8 ps of uncertainty.
export MACRO_CLOCK_LEAD = 100

# Routing: the platform's clock layers, and its capacity adjustment on the layers with cell pins. With
# 0.25 on M4 to M7 too, the pin channel of the middle capture pair overflowed by one track in 33 gcells.
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export UPPER_LAYER_ADJUSTMENT = 0.12

# Fill after routing, in each Vt, because the filler next to a cell must share its implant. The
# decap cells are left out, because added after routing they can break the spacing to wires.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# The closure stage on the rerouted wires (flow/closure.sh): its repair targets are sign-off's floors
# of +10 ps setup at SS and +5 ps hold at FF, each with 5 ps more for the difference between the
# flow's timing and sign-off's, which is at most 3 ps on the worst paths (runs/r18_correlation.rst).
export CLOSE_ROUNDS = 3
export CLOSE_SETUP_MARGIN = 15
export CLOSE_HOLD_MARGIN = 10
