# The router's own commands stand behind these procedures, so that the
# stages keep to OpenROAD's commands.
source tools/hooks/pnr_hooks.tcl

set LANE_TOP mdaq_lane
set LANE_BUILD build/lane
# MDAQ_LANE_BUILD names another build folder (release 2.0: build/lane_r2).
if {[info exists ::env(MDAQ_LANE_BUILD)] && $::env(MDAQ_LANE_BUILD) ne ""} {
  set LANE_BUILD $::env(MDAQ_LANE_BUILD)
}
# MDAQ_RELEASE 2 selects the settings of release 2.0 (doc/plan.rst, section
# on release 2.0); release 1.x builds run without it and are unchanged.
set LANE_R2 [expr {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 2}]
# MDAQ_RELEASE 2.1 adds release 2.1's settings to release 2.0's (doc/plan.rst,
# section on release 2.1); release 2.0 builds run with 2 and are unchanged.
set LANE_R21 [expr {[info exists ::env(MDAQ_RELEASE)] && $::env(MDAQ_RELEASE) >= 2.1}]

# Threads: 4 unless MDAQ_THREADS says otherwise (placement and routing may be
# given 8 when the machine is free).
set LANE_THREADS 4
if {[info exists ::env(MDAQ_THREADS)] && $::env(MDAQ_THREADS) ne ""} {
  set LANE_THREADS $::env(MDAQ_THREADS)
}

# Run-time copies of the kit's files (flow/common/prepare_kit.py): the
# macro's Liberty without its internal and leakage power.
source build/kit/kit.tcl

# Liberty at the slow corner, LVT first: the first file sets the units and
# the LVT cells are preferred for flops and clock cells; SLVT cells are
# allowed for logic. The macro's run-time copy comes last.
set LANE_LIBS_SS [concat \
  [lsearch -all -inline $KIT_LIB_SS *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_SS *_SLVT_*] \
  [list $KIT_MACRO_LIB]]
set LANE_LIBS_TT [concat \
  [lsearch -all -inline $KIT_LIB_TT *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_TT *_SLVT_*] \
  [list $KIT_MACRO_LIB]]
set LANE_LIBS_FF [concat \
  [lsearch -all -inline $KIT_LIB_FF *_LVT_*] \
  [lsearch -all -inline $KIT_LIB_FF *_SLVT_*] \
  [list $KIT_MACRO_LIB]]
set LANE_LEFS [concat [list $KIT_TECH_LEF] $KIT_CELL_LEF [list $KIT_MACRO_LEF]]

# Cells that synthesis and repair do not use:
# - the fractional-drive cells, as the platform bars them, but for the
#   HB1xp67..HB4xp67 delay cells, which hold repair uses;
# - every flop without a scan twin of the same polarity: DFFHQx4 (Q output;
#   the scan flops have QN), the falling-edge flops, the flop with
#   asynchronous set and reset (the lane has no synchronizer), and latches;
# - the scan flops themselves, which the scan swap puts in after the
#   floorplan (flow/lane/scan.tcl);
# - every clock gate but the LVT ICGx2, which the RTL instantiates and
#   synthesis infers (LANE_CLOCK_GATE);
# - SLVT flops and clock gates: sequential cells stay LVT, but for the clock
#   gates whose enable comes straight from an input port, which
#   flow/lane/cts.tcl makes SLVT for their shorter setup time.
set LANE_DONT_USE {
  *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* FILLERxp5_ASAP7* HAxp5_ASAP7*
  INVxp*_ASAP7* MAJIxp5_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7*
  XNOR2xp5_ASAP7* XOR2xp5_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  SDF*_ASAP7_75t_*
  ICGx1_ASAP7_75t_* ICGx2p67DC_ASAP7_75t_* ICGx3_ASAP7_75t_*
  ICGx4*_ASAP7_75t_* ICGx5*_ASAP7_75t_* ICGx6p67DC_ASAP7_75t_*
  ICGx8DC_ASAP7_75t_* ICGx2_ASAP7_75t_SL
  DFFHQNx*_ASAP7_75t_SL
}
set LANE_CLOCK_GATE ICGx2_ASAP7_75t_L

# Scan swap: each plain flop and its scan twin (same drive, QN output).
set LANE_SCAN_MAP {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set LANE_SCAN_CHAINS 8

# Physical cells.
set LANE_SITE asap7sc7p5t
set LANE_TAP TAPCELL_ASAP7_75t_L
# Fillers, LVT and SLVT (each fills beside cells of its own threshold).
# No decap cells: put in after routing, they would meet the M1 wires.
set LANE_FILL {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}

# Constraints read by the flow: the functional mode, read with scan_en and
# scan_mode left free (::MDAQ_SCAN_FREE), so that repair also sees the scan
# paths; sign-off times shift mode from constraints/mdaq_lane/shift.sdc.
set LANE_SDC constraints/mdaq_lane/func.sdc

# Release 2.0's setup margin of the repairs (ps): the sign-off goal of 30
# ps and 5 ps for sign-off's own reading; the routed wires gave about 10 ps
# more than the global routes' estimate in the first runs of release 2.0
# (runs/release_2_0.rst). The ECO stage mends setup below 5 ps less.
set LANE_R2_SETUP_MARGIN 35
# Release 2.1: the ECO stage's threshold voltage recovery
# (flow/common/vt_relax.tcl) makes LVT, in batches of 100, the SLVT cells
# with over 50 ps of setup slack while the worst setup slack stays at 40
# ps (the goal's 30 ps and 10 for sign-off's reading) or what it was, until
# the SLVT share is 5.5% (the aim is release 2.0's 6.04% at most). The
# lane's tree of release 2.1 took its SLVT share to 7.64% through the
# repairs at the tree (runs/release_2_1.rst).
set LANE_R21_VT_RELAX_PS 50.0
set LANE_R21_VT_RELAX_BATCH 100
set LANE_R21_VT_FLOOR_PS 40.0
set LANE_R21_VT_SHARE_AIM 5.5

# Routing layers (locked: signals on M1 to M6).
set LANE_MIN_LAYER M2
set LANE_MAX_LAYER M6

# Release 2.0: the constraints read on parasitics extracted from the wires,
# so that the port reference (at_mean_arrival) follows the routed tree; the
# parasitics read again after the constraints' loads (review row P12).
proc mdaq_lane_constrain_extracted {sdc} {
  set ::clock_tree_built 1
  mdaq_pnr::extract
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  mdaq_pnr::extract
}
