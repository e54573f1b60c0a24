proc dfs_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set ::$name $::env($name)
    } else {
        set ::$name $default
    }
}

# RUN
dfs_setting FLOW_THREADS 8
dfs_setting FLOW_ROOT    [file normalize [file join [file dirname [info script]] ..]]
dfs_setting FLOW_BUILD   [file join $::FLOW_ROOT build dfs_detector]
dfs_setting DESIGN_NAME  dfs_detector
# Constraint mode of the timing stages: mbist times every functional path and, besides,
# the transitions of mbist_en, which func holds at 0.
set ::FLOW_MODE mbist

# KIT
dfs_setting PLATFORM_DIR [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
dfs_setting SRAM_DIR     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set ::TECH_LEF  [file join $::PLATFORM_DIR lef sg13g2_tech.lef]
set ::SC_LEF    [file join $::PLATFORM_DIR lef sg13g2_stdcell.lef]
set ::SC_LIB(slow) [file join $::PLATFORM_DIR lib sg13g2_stdcell_slow_1p08V_125C.lib]
set ::SC_LIB(fast) [file join $::PLATFORM_DIR lib sg13g2_stdcell_fast_1p32V_m40C.lib]
set ::SC_LIB(typ)  [file join $::PLATFORM_DIR lib sg13g2_stdcell_typ_1p20V_25C.lib]
set ::SRAM_CORNER(slow) slow_1p08V_125C
set ::SRAM_CORNER(fast) fast_1p32V_m55C
set ::SRAM_CORNER(typ)  typ_1p20V_25C
set ::PLACE_SITE CoreSite
set ::ROW_H  3.78   ;# CoreSite height
set ::SITE_W 0.48   ;# CoreSite width

# MACROS (PORTS.MD)
# Found by master; the bank index comes from the instance name.
set ::BANK_MASTER RM_IHPSG13_2P_512x16_c2_bm_bist
set ::LOG_MASTER  RM_IHPSG13_2P_512x32_c2_bm_bist
set ::BANK_INDEX_RE {g_bank\\?\[([0-9]+)\\?\]}  ;# g_bank[b].u_bank.u_sram.u_macro (odb escapes [ ])
set ::LOG_LO_RE     {u_sram_lo}              ;# u_log.u_sram_lo.u_macro, log word 0 (timestamp)
set ::LOG_HI_RE     {u_sram_hi}              ;# u_log.u_sram_hi.u_macro, log word 1 (fields)
set ::BANK_COUNT 8
set ::LOG_COUNT  2
set ::SRAM_MASTERS [list $::BANK_MASTER $::LOG_MASTER]

# FLOORPLAN (UM)
# Core: a W x H box less its northeast quadrant (W/2 x H/2), W = ASPECT * H.
dfs_setting FP_CORE_H      1852.5   ;# 53% of the routed L at global route of release 1.2, see the specification's Floorplan
dfs_setting FP_ASPECT      1.6
dfs_setting FP_MARGIN      35.0     ;# core to die on every side (power ring inside it)
dfs_setting FP_DIE_POLYGON 1        ;# 1: six-corner die; 0: box die with the notch blocked
# Banks: two rows of four in the east of the south leg, flush with the east core edge.
dfs_setting FP_BANK_GAP     40.0    ;# between banks in a row (at least)
dfs_setting FP_BANK_CHANNEL 250.0   ;# between the two bank rows (about)
# Log pair: southwest corner, one above the other, pins facing.
dfs_setting FP_LOG_CHANNEL  250.0
dfs_setting FP_HALO         40.0    ;# placement keep-out around every macro
# sample_fifo: a band along the notch's west face, where the sample pins are
dfs_setting FP_FIFO_BAND    150.0
set ::FIFO_CELLS {u_fifo.*}
dfs_setting FP_MACRO_SNAP_X 0.48    ;# macro origins on the site grid (and so on the 5 nm grid)
# Pins (signals): layers by edge orientation, pitch in tracks.
set ::PIN_LAYER_H Metal3   ;# pins on vertical edges (west edge, west face of the notch)
set ::PIN_LAYER_V Metal2   ;# pins on horizontal edges (south edge)
set ::PIN_TRACK_H 0.42
set ::PIN_TRACK_V 0.48

# Interfaces and their edges (ports.md). Patterns are Tcl glob patterns on port names.
set ::IF_SAMPLE {adc_clk adc_rst_n adc_valid adc_i* adc_q*}
set ::IF_SOUTH  {clk rst_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* tx_active irq}
set ::IF_TEST   {test_mode scan_en scan_in* scan_out* mbist_en mbist_done mbist_fail}
# edge names: notch_west (the vertical edge of the cut-out that faces west), south, west
set ::IF_EDGES [list sample notch_west south south test west]

# ROUTING
set ::MIN_SIGNAL_LAYER Metal1
set ::MAX_SIGNAL_LAYER Metal5
set ::MIN_ROUTING_LAYER Metal2       ;# global router (Metal1 is pin access only)
set ::TRACKS_X 0.48                  ;# closing notes: 0.48 x 0.42 on Metal1..Metal5
set ::TRACKS_Y 0.42
dfs_setting GRT_ADJUST 0.3

# POWER GRID (UM)
set ::SUPPLY_LAYERS {Metal5 TopMetal1 TopMetal2}
dfs_setting PDN_RING_W      10.0    ;# ring on TopMetal2 (horizontal edges) and TopMetal1 (vertical)
# TopMetal lines wider than 5 um need 5 um to a neighbour over a parallel run of 50 um
# (the kit's recommended rule TM2.bR), so the ring halves and every strap keep that apart.
dfs_setting PDN_RING_SPACE  5.0
dfs_setting PDN_RING_OFFSET 2.0     ;# core edge to inner ring
dfs_setting PDN_CLEARANCE   5.5     ;# any TopMetal shape to its neighbour
dfs_setting PDN_STRAP_W     3.0     ;# regular straps, TopMetal1 (north) and TopMetal2 (east)
dfs_setting PDN_PITCH       80.0    ;# VDD to VDD, far from the inner corner
dfs_setting PDN_PITCH_DENSE 40.0    ;# near the inner corner of the L
dfs_setting PDN_DENSE_BAND  360.0   ;# half-width of the dense band around each inner-corner face
dfs_setting PDN_TAP_W       20.0    ;# tap trunks and supply pins
dfs_setting PDN_TAP_PAD     8.0     ;# pin depth from the die edge
# Taps: three per rail on the west edge (fractions of H from the core's south edge, TopMetal2
# trunks running east) and two per rail on the south edge (fractions of W from the core's
# west edge, TopMetal1 trunks running north). None on the notch.
set ::PDN_WEST_TAPS  {0.20 0.44 0.80}
set ::PDN_SOUTH_TAPS {0.40 0.80}
dfs_setting PDN_M5_W     3.0        ;# Metal5 straps over the macros
dfs_setting PDN_M5_PITCH 30.0

# PLACEMENT AND UTILIZATION
# Plan: 53% routed utilization (cells and macros over the L core). The clock tree, timing
# repair and ECO grow cell area by UTIL_GROWTH between placement and the routed layout (7.6%
# in release 1.1's first pass), so the pre-tree figure at placement is
# ((0.53 * core - macros) / (1 + UTIL_GROWTH) + macros) / core.
dfs_setting UTIL_ROUTED_PLAN 0.53
dfs_setting UTIL_ROUTED_BAND 0.005  ;# the routed figure is held to the plan within this
dfs_setting UTIL_GROWTH      0.076
dfs_setting UTIL_TOLERANCE   0.03   ;# allowed distance of the placed figure from the plan
dfs_setting UTIL_MIN_CHECK   1      ;# 0 on a scratch design much smaller than the plan
dfs_setting GPL_TIMING_DRIVEN 1     ;# the closing notes give no reason to turn it off on IHP
dfs_setting GPL_ROUTABILITY   0     ;# off: the notch reads as congested to the placer (24% of tiles "overflowed" at 7% cell use)
dfs_setting GPL_DENSITY_MARGIN 0.05
dfs_setting GPL_DENSITY_MIN    0.50  ;# see global_place.tcl

# SCAN
set ::SCAN_CHAINS 8
set ::SCAN_ADC_CHAIN 7
set ::SCAN_EN_PORT scan_en
set ::SCAN_IN_PORT  scan_in
set ::SCAN_OUT_PORT scan_out
set ::CORE_CLOCK_PORT clk
set ::ADC_CLOCK_PORT  adc_clk
# flop -> scan twin (same reset, Q, Q_N pins; adds SCD, SCE)
array set ::SCAN_TWIN {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set ::CLOCK_GATE_MASTERS {sg13g2_slgcp_1 sg13g2_lgcp_1}
# Synchronizer flops: a chain never ends on one (a first stage there fails 'crossings').
set ::SYNC_NAME_RE {stage_q}

# CLOCK TREE
# IHP's Liberty fanout limit of 8 holds on clock nets too, so leaves take 8 sinks at most.
# Cells by level. A clock buffer's internal energy grows with its size (0.16 pJ a cycle for
# buf_16 against 0.04 for buf_4 at typical), and every buffer switches twice a cycle, so only
# the root and the long hops of the trunk take buf_16. A leaf drives at most 8 register clock
# pins (24 fF) and its short wire, about 60 fF, which buf_4 drives in 0.12 ns at slow.
set ::CTS_ROOT_BUF sg13g2_buf_16
set ::CTS_BUF_LIST {sg13g2_buf_8 sg13g2_buf_16}
set ::CTS_LEAF_BUF sg13g2_buf_4
set ::CTS_SPLIT_BUF sg13g2_buf_8      ;# new branch points where a net drives over the fanout limit
# clk stages: trunk, then a gate or a head buffer, a drive buffer beside it, and the leaves.
# The head buffer of ungated registers stands in for a gate: sg13g2_slgcp_1 takes 0.19 ns at
# slow into a buf_8 input beside it, buf_2 0.15 ns.
set ::CTS_HEAD_BUF  sg13g2_buf_2
set ::CTS_DRIVE_BUF sg13g2_buf_8
dfs_setting CTS_GATE_LEAVES  7       ;# leaves below one gate or head, one short of the fanout limit
dfs_setting CTS_GATE_SPAN    600.0   ;# um, half perimeter of those leaves
dfs_setting CTS_GATE_GAP     100.0   ;# um; a wider gap between registers or leaves cuts their group there
# Cuts of each quadrant of the core below the trunk's root: 2 across the longer side, 4 in
# quarters. The smallest boxes, 183 x 114 um, get a tap buffer each.
set ::CTS_TRUNK_CUTS {2 2 4 4}
# Cells a clock buffer may take, smallest first, by class (see the clock tree stage).
dfs_setting CTS_SIZE_LEAF  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
dfs_setting CTS_SIZE_TREE  {sg13g2_buf_8 sg13g2_buf_16}
dfs_setting CTS_SIZE_DELAY {sg13g2_buf_8 sg13g2_buf_16}
dfs_setting CTS_SIZE_SLEW 0.12         ;# ns at slow, placement parasitics, at a clock buffer's loads
dfs_setting CTS_SIZE_SPAN 300.0        ;# um, half perimeter of a net above the leaves that keeps buf_16
dfs_setting CTS_CLUSTER_SIZE     8
dfs_setting CTS_CLUSTER_DIAMETER 60.0    ;# um
dfs_setting CTS_BUF_DISTANCE     300.0   ;# um
dfs_setting CTS_ROOT_WIRE        500.0   ;# um, longest wire between repeaters from a clock pin to its root, and in the trunk's branches
set ::STATIC_INPUTS {scan_en test_mode mbist_en}   ;# under case analysis in func
# Macro clocks: the four clock pins of a macro on one net, driven by a buffer beside the pins,
# which a feed buffer at the tap drives; the tap is where the macro ends up this far ahead of
# the mean register arrival at the slow corner.
set ::MACRO_CLOCK_PINS {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set ::MACRO_CLOCK_BUF  sg13g2_buf_8
set ::MACRO_FEED_BUF   sg13g2_buf_16
dfs_setting CTS_SINK_SLEW 0.12         ;# ns, estimated at slow, on a leaf before it is moved or split (0.15 left 152 ps at typical once routed)
dfs_setting CTS_LEAF_SPAN 150.0        ;# um, half perimeter of a leaf's sinks before it is split
dfs_setting CTS_GATE_ROOT_DISTANCE 20.0  ;# um, a gate farther than this from its subtree root moves to it
dfs_setting CTS_RAIL_LOAD 16            ;# clock buffer drive units on one rail in half a strap pitch
set ::CTS_RAIL_WEIGHT {sg13g2_buf_2 1 sg13g2_buf_4 2 sg13g2_buf_8 4 sg13g2_buf_16 8}
dfs_setting CTS_MACRO_LEAD     0.65    ;# ns, aim
dfs_setting CTS_MACRO_LEAD_MIN 0.5     ;# ns, accepted range
dfs_setting CTS_MACRO_LEAD_MAX 0.8
dfs_setting CTS_MACRO_LEAD_ROOM 0.06   ;# ns kept inside the range, for the repairs that follow
dfs_setting CTS_MACRO_TRIES    6
dfs_setting CTS_MACRO_THROUGH  0.22   ;# ns at slow from a tap to the macro pins, feed buffer beside the tap
dfs_setting CTS_MACRO_THROUGH_SLOPE 0.23  ;# ns a mm of feed wire, at slow with the tap wire estimate below
dfs_setting CTS_MACRO_FEED_MAX 1000.0  ;# um
set ::CTS_TAP_WIRE_LAYER Metal4       ;# clock wire resistance while the taps are measured
# Nets above the leaf buffers: twice the width and twice the spacing.
set ::CLOCK_NDR        CLOCK_2W2S
set ::CLOCK_NDR_LAYERS {Metal2 Metal3 Metal4 Metal5}

# TIMING REPAIR
dfs_setting RSZ_SETUP_MARGIN     0.2    ;# ns, after the tree on placement parasitics
dfs_setting RSZ_GRT_SETUP_MARGIN 0.1    ;# ns, at global route
dfs_setting RSZ_HOLD_MARGIN      0.15   ;# ns; 0.1 still left misses of 13 ps once extracted
dfs_setting RSZ_TNS_PERCENT      100
# The drive-1 buffer is kept out of every repair: as a fanout buffer it took 1.6 ns on
# 0.3 pF once the routed wires were extracted, on the worst setup paths of the second pass.
set ::RSZ_DONT_USE {sg13g2_buf_1}
# Slew and capacitance kept this far (percent) under the limits: single drive-1 buffers on
# long nets otherwise take over a nanosecond each once extracted.
dfs_setting RSZ_SLEW_MARGIN 40
dfs_setting RSZ_CAP_MARGIN  20
set ::RSZ_CHAIN_PATTERN rebuffer*   ;# repair_timing's own buffers
dfs_setting RSZ_CHAIN_MIN 3            ;# single-load buffers in series that make a chain

# GLOBAL ROUTE AND ANTENNAS
# Closing notes (IHP at size): crowding Metal2 slows detailed routing most.
set ::GRT_LAYER_ADJUST {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::ANTENNA_DIODE sg13g2_antennanp
dfs_setting GRT_ANTENNA_ITERATIONS 5
dfs_setting GRT_ANTENNA_MARGIN     30    ;# percent below the LEF ratio

# DECAP
# Placed at the end of global route, ahead of both detailed routes. The kit's Liberty gives
# the cells no capacitance: the values are from its SPICE netlist in ngspice (typical models,
# 1.2 V, 1 MHz), within 4% of these at the slow and fast corners.
set ::DECAP_MASTERS {sg13g2_decap_8 sg13g2_decap_4}
set ::DECAP_FF {sg13g2_decap_8 35.5 sg13g2_decap_4 17.9}
# One row in DECAP_FREE_ROW takes no decap and keeps its gaps for the ECO's buffers and
# upsized cells and for antenna diodes. In the other rows, DECAP_KEEP_SITES stay free beside
# every cell.
dfs_setting DECAP_FREE_ROW   2
dfs_setting DECAP_KEEP_SITES 2
dfs_setting DECAP_FACE_DEPTH 150.0  ;# um, depth of the notch-face regions in the decap report

# ECO ON THE ROUTED DATABASE
# Extraction as at sign-off: the kit's rules and cut resistances (ohms a cut), capacitance
# scaled by 1.12 at the slow corner and 0.88 at the fast one.
dfs_setting ECO_RCX_RULES [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set ::ECO_CUT_OHMS {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::ECO_CAP_SLOW 1.12
set ::ECO_CAP_FAST 0.88
dfs_setting ECO_SETUP_MARGIN 0.2    ;# ns; nets that the repair changes are timed without wires until rerouted
dfs_setting ECO_HOLD_MARGIN  0.05   ;# ns
dfs_setting ECO_SLEW_MARGIN  20     ;# percent
dfs_setting ECO_CAP_MARGIN   25     ;# percent; the final route read up to 16% above the first on long nets (313 fF against 270)
set ::ECO_CAP_BUFFER sg13g2_buf_4      ;# after a driver over its capacitance margin with no stronger cell of its function
dfs_setting ECO_SLEW_LIMIT     2.507  ;# ns, max_transition of every cell at slow
dfs_setting ECO_SLEW_CHECK_CAP 0.05   ;# pF; lighter nets are not searched for slew
dfs_setting ECO_MACRO_SLEW_LIMIT 0.5952 ;# ns, max_transition of the SRAMs' control inputs at slow

# DETAILED ROUTE, FILL AND STREAM
dfs_setting DRT_END_ITERATION 64
dfs_setting DRT_ANTENNA_ROUNDS 3        ;# antenna repair and reroute after detailed routing, at most
# Fill takes the sites that the decap cells of the global-route stage left free. With fill in
# place, the kit's Metal1, NWell and pSD rules (M1.b among them) found no marker around decap
# cells, whether placed before detailed routing or added to the routed block.
set ::FILL_MASTERS {sg13g2_fill_2 sg13g2_fill_1}
set ::RCX_RULES [file join $::PLATFORM_DIR rcx_patterns.rules]
set ::KLAYOUT_TECH [file join $::PLATFORM_DIR sg13g2.lyt]
set ::KLAYOUT_MAP  [file join $::PLATFORM_DIR sg13g2.map]
set ::SC_GDS [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell gds sg13g2_stdcell.gds]
set ::SRAM_GDS [lmap m $::SRAM_MASTERS { file join $::SRAM_DIR gds $m.gds }]
# The SRAM LEFs name bit-cell views that have no layout of their own in the GDS.
set ::GDS_ALLOW_EMPTY {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

# FILE NAMES IN FLOW_BUILD
set ::F_SYNTH     synth.v
set ::F_FLOORPLAN 2_floorplan.odb
set ::F_SCAN      3_scan.odb
set ::F_PDN       4_pdn.odb
set ::F_GPLACE    5_gplace.odb
set ::F_STITCH    6_stitch.odb
set ::F_PLACED    7_placed.odb
set ::F_CTS       8_cts.odb
set ::F_GROUTE    9_groute.odb
set ::F_ROUTE     10_route.odb
set ::F_ECO       11_eco.odb
set ::F_FINAL     final.odb
set ::F_FINAL_V   final.v
set ::F_GDS       final.gds

# POWER
# Activity from the gate-level workload of the locked testbench over its power window, which
# the bench prints as FIGURE power_from_ns and power_to_ns; a run that prints another window
# fails. Power at the typical corner, as at sign-off.
set ::POWER_TEST    workload
set ::POWER_FROM_NS 262829
set ::POWER_TO_NS   275047
set ::POWER_SCOPE   dfs_detector_tb/dut
set ::POWER_CORNER  typ
set ::POWER_SC_LIB  $::SC_LIB(typ)
set ::POWER_SRAM_CORNER typ_1p20V_25C
set ::POWER_MIN_ANNOTATED 0.95   ;# fraction of pins with activity from the simulation
set ::POWER_SIM_TIMEOUT   3600   ;# s, simulator build and run
