# DESIGN
export DESIGN_NAME     = rim
export DESIGN_NICKNAME = rim
export PLATFORM        = ihp-sg13g2

RIM_ROOT     ?= $(abspath $(dir $(DESIGN_CONFIG))..)
RIM_RTL_ROOT ?= $(RIM_ROOT)
export RIM_ROOT

# rtl/files.f: one path a line, relative to the repository root
export VERILOG_FILES = $(addprefix $(RIM_RTL_ROOT)/,$(shell sed -e 's/\#.*//' $(RIM_RTL_ROOT)/rtl/files.f))
export SYNTH_HDL_FRONTEND = slang

# The flow erases SDC_FILE after synthesis, so post_cts.tcl reads RIM_SDC
export SDC_FILE = $(RIM_ROOT)/flow/rim.sdc
export RIM_SDC  = $(SDC_FILE)

# Fixed thread count, so that runs repeat
export NUM_CORES = 8

# SRAM views
RIM_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
RIM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach m,$(RIM_MACROS),$(RIM_SRAM)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(RIM_MACROS),$(RIM_SRAM)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(RIM_MACROS),$(RIM_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(RIM_MACROS),$(RIM_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(RIM_MACROS),$(RIM_SRAM)/lib/$(m)_typ_1p20V_25C.lib)
# Named here so that the slang frontend treats the macros as black boxes
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Setup binds at slow and hold at fast; both are repaired. Synthesis maps at slow.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The RTL instantiates sg13g2_slgcp_1 in rim_cg, which the platform lists as
# dont-use. override stops the platform's later += from adding it back.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# SYNTHESIS
# Every module kept, so that placement and timing read by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1
# ABC's delay script gives slower logic on this kit than its area script
export ABC_AREA                = 1
# Core period; the SDC computes its periods by mode, so the flow can't read it there
export ABC_CLOCK_PERIOD_IN_PS  = 8695
# Booth multipliers: 92,194 cells against 106,000 with the plain array map,
# same RTL (trial synthesis, runs/place_p2.rst)
export SYNTH_ARGS              = -booth

# FLOORPLAN
# Outline (architecture, section 6): core area = (cells + macros) / RIM_UTILISATION,
# width = RIM_ASPECT x height. 620000 um2 is the planned cell area; at RTL freeze
# it takes the synthesised area after scan replacement: 1,570,018 um2 of
# standard cells at RTL freeze (run P4, floorplan database).
export RIM_CELL_AREA_UM2 = 1570018
export RIM_UTILISATION   = 0.47
export RIM_ASPECT        = 4
# Two rows between core and die, for the pins' escape
export RIM_CORE_MARGIN   = 7.56
# Keep-out on each macro edge that faces logic; the pin edges need room to fan out
export RIM_HALO          = 20
# Narrowest gap beside a bank for the bus pins (architecture, section 6: about 240 um)
export RIM_GAP_MIN       = 200
export PRE_FLOORPLAN_TCL   = $(RIM_ROOT)/flow/outline.tcl
export MAKE_TRACKS         = $(RIM_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL       = $(RIM_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(RIM_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RIM_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL         = $(RIM_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(RIM_ROOT)/flow/pdn.tcl
# ABC's buffers go; placement repair buffers what needs it
export REMOVE_ABC_BUFFERS  = 1

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# SRAM read-data registers held in front of their A_DOUT pins through global placement
export PRE_GLOBAL_PLACE_TCL  = $(RIM_ROOT)/flow/sram_regs.tcl
export POST_GLOBAL_PLACE_TCL = $(RIM_ROOT)/flow/sram_regs_free.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RIM_ROOT)/flow/scan_stitch.tcl
# 7 chains on clk and 1 on ring_clk (architecture, section 5)
export RIM_SCAN_CHAINS_CLK   = 7
# No chain ends on a synchroniser's first stage
export RIM_SCAN_SYNC_MODULES = rim_sync* rim_rst_sync*
export RIM_SCAN_SYNC_FIRST   = sync_q[0] meta_q

# CTS
# Trunk and taps of clk ahead of the tree (flow/clock_trunk.tcl, block plan, Clocks)
export PRE_CTS_TCL         = $(RIM_ROOT)/flow/clock_trunk.tcl
export RIM_CLOCK_COLUMNS   = 8
export RIM_CLOCK_ROWS      = 2
export RIM_CLOCK_REPEAT_UM = 1200
# No dummy loads, and sg13g2_buf_4 leaf buffers under the taps: the tree
# builder otherwise puts sg13g2_buf_16 everywhere (trials T11 to T13)
export RIM_CTS_FLAGS       = -dont_use_dummy_load -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4
# Pad buffers ahead of early taps (flow/clock_balance.tcl): one sg13g2_buf_4
# adds about 0.125 ns at slow; a deficit within 0.04 ns of a whole pad gets it
export RIM_CLOCK_BALANCE_NS = 0.04
export RIM_CLOCK_PAD_CELL   = sg13g2_buf_4
export RIM_CLOCK_PAD_NS     = 0.125
# Liberty's fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE  = 8
# Buffering inside a tap region and on ring_clk; 50 to 200 um serve on this kit
export CTS_BUF_DISTANCE  = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(RIM_ROOT)/flow/post_cts.tcl
# Rows of clock leaves per scan band, reordered after the tree
export RIM_SCAN_ROWS     = 3
# Margins for sign-off's extraction: run P5 missed hold by 0.022 ns on scan
# hops after 0.05 here, and setup by 0.097 ns where the flow read +0.33
export HOLD_SLACK_MARGIN  = 0.08
export SETUP_SLACK_MARGIN = 0.15
# SRAM clock pins this far ahead of the mean register arrival (flow/sram_clock.tcl)
export RIM_SRAM_CLOCK_LEAD = 0.3
# Further hold margin on SRAM inputs, whose hold is up to 1.0 ns at slow
# (architecture, section 4). It applies at both corners, and with 0.40 the
# extracted release 1.0 kept +0.39 ns at fast and +0.94 ns at slow on them.
export RIM_SRAM_HOLD_MARGIN = 0.20

# ROUTING
# Nets that repair_design leaves over Liberty's limits, and diodes at the SRAMs
export PRE_GLOBAL_ROUTE_TCL = $(RIM_ROOT)/flow/pre_grt.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
# Fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# No metal fill: the SoC fills the chip, this block included (doc/integration.rst)
export USE_FILL   = 0
