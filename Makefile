# IM2 canceller implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP         := im2c
DESIGN_JSON ?= design.json
THREADS     ?= 4
BUILD       ?= build/$(TOP)
REPORTS     := $(BUILD)/reports
LOGS        := $(BUILD)/logs
STAMPS      := $(BUILD)/stamps
SDC         ?= constraints/func.sdc

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(RTL_FILES),)
$(error no RTL files found in $(DESIGN_JSON))
endif

# Kit macros
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Synthesis
CLOCK_PERIOD_PS := 7299

# Floorplan
UTILIZATION       := 53
DIE_OUTLINE       := 4271.40 854.28
ASPECT            := 5
CORE_MARGIN       := 20
MAX_LOCAL_DENSITY := 60
MACRO_HALO        := 10
# At 100 um the middle channel held all 211 congested global-route cells of run 29 (Metal4 and
# Metal2 across the rows) and the router led four nets over the SRAM edges beside it, where they
# shorted to the macros' Metal4 supply pins. The outline leaves 486 um at each end of rows A and B.
MIDDLE_CHANNEL    := 160
WEST_PASSAGE      := 60
TX_REGION_DENSITY := 40
# Global router's cell (15 tracks of 0.48 um, from the die origin) and the most that row C's
# pin edge may lie above one of its boundaries (flow/floorplan.tcl)
GRT_CELL_UM       := 7.2
ROW_C_EDGE_UM     := 1.0

# Power grid
SUPPLY_TAPS    := 5
RESERVED_M5_UM := 20

# Placement and routing estimates
MIN_SIGNAL_LAYER := Metal1
MAX_SIGNAL_LAYER := Metal5
PLACE_DENSITY_MARGIN := 0.10
TIMING_DRIVEN    := 1
# Extracted wire capacitance over the layers' LEF values (flow/wire_rc.tcl)
WIRE_CAP_SCALE   := 2.0

SYNTH_SETTINGS     := TOP MACROS CLOCK_PERIOD_PS
SCAN_SETTINGS      := TOP MACROS
FLOORPLAN_SETTINGS := MACROS UTILIZATION DIE_OUTLINE ASPECT CORE_MARGIN MAX_LOCAL_DENSITY MACRO_HALO \
                      MIDDLE_CHANNEL WEST_PASSAGE TX_REGION_DENSITY GRT_CELL_UM ROW_C_EDGE_UM
PDN_SETTINGS       := MACROS MACRO_HALO SUPPLY_TAPS RESERVED_M5_UM
PLACE_SETTINGS     := MACROS MIN_SIGNAL_LAYER MAX_SIGNAL_LAYER PLACE_DENSITY_MARGIN TIMING_DRIVEN WIRE_CAP_SCALE
ALL_SETTINGS       := $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS))

settings_of = $(foreach name,$(1),$(name)="$($(name))")

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
RUN_ENV  := $(call settings_of,$(ALL_SETTINGS)) REPORT_DIR=$(REPORTS) SDC_FILE=$(SDC) THREADS=$(THREADS)

SYNTH_V      := $(BUILD)/1_synth.v
SCAN_DB      := $(BUILD)/2_1_scan.odb
FLOORPLAN_DB := $(BUILD)/2_2_floorplan.odb
PDN_DB       := $(BUILD)/2_3_pdn.odb
GLOBAL_DB    := $(BUILD)/3_3_place_gp.odb
DETAILED_DB  := $(BUILD)/3_5_place_dp.odb

.PHONY: all synth scan floorplan pdn place ci-flow check-floorplan ci-floorplan \
        check-floorplan-bad clean FORCE

all: place

synth: $(SYNTH_V)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(DETAILED_DB)

# CI places without timing weights, which take about 8 of the 10 minutes CI gives the flow
CI_SETTINGS := TIMING_DRIVEN=0

ci-flow:
	@$(MAKE) --no-print-directory $(CI_SETTINGS) $(GLOBAL_DB)

ci-floorplan:
	@$(MAKE) --no-print-directory $(CI_SETTINGS) check-floorplan

# Rebuild a stage only when the content of its inputs changes. The stamp is rewritten, and its
# date moves, only when the hash of the input files and settings differs from the last one.
# A stage depends on its input file by order alone, so a new date with the same content
# reruns nothing. Paths inside the build folder are hashed without it, so a build folder
# keeps its stamps when it is moved.
define stamp
	@mkdir -p $(STAMPS) $(REPORTS) $(LOGS)
	@{ sha256sum $(1) /dev/null | sed 's| $(BUILD)/| build/|'; echo '$(call settings_of,$(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(SYNTH_SETTINGS))

$(STAMPS)/scan: FORCE | $(SYNTH_V)
	$(call stamp,flow/scan.tcl $(SYNTH_V),$(SCAN_SETTINGS))

$(STAMPS)/floorplan: FORCE | $(SCAN_DB)
	$(call stamp,flow/floorplan.tcl $(SCAN_DB),$(FLOORPLAN_SETTINGS))

$(STAMPS)/pdn: FORCE | $(FLOORPLAN_DB)
	$(call stamp,flow/pdn.tcl $(FLOORPLAN_DB),$(PDN_SETTINGS))

$(STAMPS)/place_gp: FORCE | $(PDN_DB)
	$(call stamp,flow/place.tcl flow/regions.tcl flow/wire_rc.tcl $(SDC) $(PDN_DB),$(PLACE_SETTINGS))


$(STAMPS)/settings: FORCE
	$(call stamp,,$(ALL_SETTINGS))

$(SYNTH_V): $(STAMPS)/synth
	@echo "== synthesis"
	@$(RUN_ENV) DESIGN_JSON=$(DESIGN_JSON) SYNTH_NETLIST=$@ \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(SCAN_DB): $(STAMPS)/scan
	@echo "== scan replacement"
	@$(RUN_ENV) SYNTH_NETLIST=$(SYNTH_V) OUTPUT_DB=$@ $(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_1_scan.log

$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@echo "== floorplan"
	@$(RUN_ENV) INPUT_DB=$(SCAN_DB) OUTPUT_DB=$@ $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_2_floorplan.log

$(PDN_DB): $(STAMPS)/pdn
	@echo "== power grid"
	@$(RUN_ENV) INPUT_DB=$(FLOORPLAN_DB) OUTPUT_DB=$@ $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

$(GLOBAL_DB): $(STAMPS)/place_gp
	@echo "== global placement"
	@$(RUN_ENV) PLACE_STEP=global INPUT_DB=$(PDN_DB) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_3_place_gp.log

# Floorplan and scan rules on the placed design
$(BUILD)/flow.settings: $(STAMPS)/settings
	@rm -f $@.new
	@$(foreach name,$(ALL_SETTINGS),echo '$(name) {$($(name))}' >> $@.new;)
	@mv $@.new $@

check-floorplan: $(GLOBAL_DB) $(BUILD)/flow.settings
	@echo "== floorplan and scan rules"
	@CHECK_DB=$< CHECK_SETTINGS=$(BUILD)/flow.settings \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

check-floorplan-bad:
	@mkdir -p $(LOGS)
	@echo "== floorplan rules on a known bad case, which must fail them"
	@if CHECK_DEF=tests/cases/floorplan_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad.settings \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_bad.log; then \
	  echo "the bad case passed the check"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAILED" $(LOGS)/check_floorplan_bad.log || \
	  { echo "the check stopped before judging the bad case"; exit 1; }
	@echo "the bad case failed the check, as it must"

clean:
	rm -rf $(BUILD)

# Continuous integration, the README's test command
.PHONY: ci
ci:
	@.ci/run

# Scan chain stitching, between global and detailed placement

STITCH_DB := $(BUILD)/3_4_scan_stitch.odb

.PHONY: stitch check-scan check-scan-bad

stitch: $(STITCH_DB)

$(STAMPS)/stitch: FORCE | $(GLOBAL_DB)
	$(call stamp,flow/scan_stitch.tcl $(GLOBAL_DB),)

$(STITCH_DB): $(STAMPS)/stitch
	@echo "== scan chain stitching"
	@$(RUN_ENV) INPUT_DB=$(GLOBAL_DB) OUTPUT_DB=$@ $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_4_scan_stitch.log

# Detailed placement starts from the stitched database
$(STAMPS)/place_dp: FORCE | $(STITCH_DB)
	$(call stamp,flow/place.tcl flow/regions.tcl flow/wire_rc.tcl $(SDC) $(STITCH_DB),$(PLACE_SETTINGS))

$(DETAILED_DB): $(STAMPS)/place_dp
	@echo "== detailed placement"
	@mkdir -p runs
	@$(RUN_ENV) PLACE_STEP=detailed INPUT_DB=$(STITCH_DB) OUTPUT_DB=$@ IMAGE=runs/$(TOP)_placed.png \
	  $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_5_place_dp.log

# Nets across macro rows A and B on the detailed placement
MAX_CROSSINGS := 160

.PHONY: check-crossings check-crossings-bad
check-crossings: $(DETAILED_DB)
	@echo "== nets across rows A and B"
	@CHECK_DB=$< MAX_CROSSINGS=$(MAX_CROSSINGS) $(OPENROAD) tests/crossings/count.tcl 2>&1 | tee $(LOGS)/check_crossings.log

check-crossings-bad: $(DETAILED_DB)
	@echo "== nets across rows A and B against a limit of 20, which must fail"
	@if CHECK_DB=$< MAX_CROSSINGS=20 $(OPENROAD) tests/crossings/count.tcl 2>&1 | tee $(LOGS)/check_crossings_bad.log; then \
	  echo "the tight limit passed"; exit 1; \
	fi
	@grep -q "^FAIL  crossings" $(LOGS)/check_crossings_bad.log || { echo "the check stopped before judging"; exit 1; }
	@echo "the tight limit failed the check, as it must"

# Shift through every chain of the stitched database
check-scan: $(STITCH_DB)
	@echo "== scan shift"
	@SCAN_DB=$< tests/scan/run.sh

check-scan-bad: $(STITCH_DB)
	@mkdir -p $(LOGS)
	@echo "== scan shift with one chain cut, which must fail"
	@if SCAN_DB=$< tests/scan/run.sh tests/cases/scan_cut.txt 2>&1 | tee $(LOGS)/check_scan_bad.log; then \
	  echo "the cut chain passed the shift"; exit 1; \
	fi
	@grep -q "^FAIL  chain" $(LOGS)/check_scan_bad.log || \
	  { echo "the shift stopped before judging the cut chain"; exit 1; }
	@echo "the cut chain failed the shift, as it must"

# Clock tree, routing, finishing and GDS of im2c

# Cells that repair and the tree must not use
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
                  sg13g2_sdfbbp_1

# Clock tree
CTS_ROOT_BUFFER      := sg13g2_buf_16
CTS_BUFFERS          := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 50
CTS_BUF_DISTANCE     := 200
# Leaf buffers take the smallest of these whose slew at their sinks stays within CTS_LEAF_SLEW (ns,
# slow corner, placement estimate); the trunk keeps CTS_BUFFERS. At 0.15 ns the worst clock pin had
# 103 ps at the typical corner before routing, too near the sign-off's 150 ps once routed.
# Design repair at the tree step keeps REPAIR_MARGIN percent of slew and capacitance in hand for the
# routed wires.
CTS_LEAF_BUFFERS     := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_LEAF_SLEW        := 0.12
# A transmit tap hangs on the tree within this distance (um) of the middle channel, and buffers in
# front of it make up its latency
TAP_FEED_UM          := 400
# Buffer at each port that meets logic
PORT_BUFFER          := sg13g2_buf_4
REPAIR_MARGIN        := 10
# Clock wire resistance over Metal4's in the tree's estimates (flow/cts.tcl)
CTS_CLOCK_RES_SCALE  ?= 1
TRUNK_SPAN           := 400
HOLD_MARGIN          := 0.05
SETUP_PASSES         := 1000

# Routing
MIN_ROUTE_LAYER := Metal2
ROUTE_THREADS   := 8
# Congestion passes of the global router. A full route of run 38's repaired database ended with 1
# congested cell after 10 passes and none after 30, but with 30 the first route of the next
# attempt left 2 cells where 10 had left 1. These settings still let a layout go on to
# detailed routing, finishing and sign-off with overflow or router violations left in it, each
# then listed in signoff/pending.
GRT_ITERATIONS          := 10
# Route every net globally again after repair at global route (flow/grt.tcl). Off: in the first
# attempt of run 39 the full route moved the balanced clock tree's wires, fast-corner hold fell
# from +0.052 to -0.351 ns (TNS -31 ns), and 7 cells stayed congested.
GRT_FINAL_ROUTE         := 0
# Repair slew, capacitance, setup and hold on the global routes, with incremental rerouting.
# Percent of slew and capacitance kept in hand: with 25, run 30 left 9 capacitance pins over at
# the sign-off; with 40, run 32 left none.
GRT_REPAIR              := 1
GRT_REPAIR_MARGIN       ?= 40
# Setup slack in ns that repair at global route aims above zero: setup reads better once
# extracted than at global route, but the sign-off's slow corner scales the extracted
# capacitance by 1.12. With 0, run 30 missed setup by 0.744 ns at 47 endpoints; with 0.3, run 32
# missed it by 0.185 ns at 3.
GRT_SETUP_MARGIN        ?= 0.3
# Hold slack in ns that repair at global route aims above zero. The clock balance times the tree
# on global routes; with 0.05, run 38's fast-corner hold read 0.047 ns at global route and
# -0.008 ns extracted, at g_tx[1].u_tx.ref_data[11]_reg to g_rx[1].u_rx.u_lms.line[122]_reg/SCD.
GRT_HOLD_MARGIN         ?= 0.1
# Setup repair's serial buffer chains are taken out where each buffer stands within this distance
# (um) of the one that drives it (flow/repair_holds.tcl)
CHAIN_REACH_UM          := 50
GRT_ALLOW_CONGESTION    := 1
# Reroute the nets that cross congested cells in the incremental route after each repair at global
# route, until no cell overflows (flow/congestion.tcl). Without it, run 40's repair left 14
# congested cells (overflow 1 each) where its first route had left 1; with it alone, on run 40's
# grid, 8 were left (run 41a). Run 41, with the TopMetal1 straps apart, needed no clearing round.
GRT_CLEAR_CONGESTION    := 1
# Keep the clock tree's double-width rule at global route
CLOCK_NDR               := 1
# Balance the clock tree on the global routes (flow/clock_balance.tcl): sinks are brought within
# BALANCE_WINDOW_NS, centred BALANCE_OFFSET_NS above the median latency, late subtrees hung on an
# earlier branch net of a strong buffer within BALANCE_REACH_UM (wire counted at
# BALANCE_WIRE_NS_PER_MM), early ones fed through buffers of about BALANCE_FEED_NS each. A pass that
# does not narrow the spread is taken back. The window keeps 0.2 ns of the 0.6 ns skew limit for the
# spread of 0.19 ns between global-route and extracted latencies on run 35. The offset lifts the
# early end, since a gated subtree cannot come earlier than its gate: on run 35's global routes
# the spread came to 0.609 ns without it and 0.436 ns with it (derated latencies).
CLOCK_BALANCE          ?= 1
BALANCE_WINDOW_NS      := 0.4
BALANCE_OFFSET_NS      := 0.08
BALANCE_PASSES         := 3
BALANCE_REACH_UM       := 500
BALANCE_WIRE_NS_PER_MM := 0.2
BALANCE_FEED_BUFFER    := sg13g2_buf_4
BALANCE_FEED_NS        := 0.11
# Detailed routing passes: run 30 stopped at its limit of 5 with 3 shorts left (46, 7 and 3 after
# passes 3 to 5); the later passes work only around the markers left and take seconds
ROUTE_END_ITER          := 20
# Signal wires keep out of Metal4 inside the SRAMs, but for a band of this width (um) along
# each edge (flow/grt.tcl)
MACRO_M4_INSET          := 0.5
ROUTE_ACCEPT_VIOLATIONS := 1
ANTENNA_ITERATIONS      := 0
ANTENNA_CELL    := sg13g2_antennanp
# Antenna repair runs as a stage of its own on the repaired global routes
ANTENNA_PASSES  := 3
# Percent of the ratio kept in hand at global route: with 10, detailed routing's own layer
# choices left 25 nets over the rule in run 29
ANTENNA_MARGIN  := 30
# Diode repair on the detailed routes, each pass followed by an incremental detailed route. Run 38's
# two passes (17 and 2 diodes) left net21729 at ratio 258 against 200 on Metal3; passes stop once
# none is left
ANTENNA_DRT_PASSES := 4

# Finishing, with the flow's OpenRCX rules, since the kit ships none
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES  := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# Capacitance of the slow and fast corners over the rules' nominal one, as the sign-off times them
RC_SLOW_SCALE := 1.12
RC_FAST_SCALE := 0.88

CTS_SETTINGS    := MACROS DONT_USE_CELLS CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                   CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE TRUNK_SPAN HOLD_MARGIN SETUP_PASSES MIN_ROUTE_LAYER \
                   MAX_SIGNAL_LAYER CTS_LEAF_BUFFERS CTS_LEAF_SLEW TAP_FEED_UM PORT_BUFFER REPAIR_MARGIN \
                   CTS_CLOCK_RES_SCALE
ROUTE_SETTINGS  := MACROS DONT_USE_CELLS MIN_ROUTE_LAYER MAX_SIGNAL_LAYER ROUTE_THREADS ANTENNA_CELL \
                   GRT_ITERATIONS GRT_ALLOW_CONGESTION GRT_CLEAR_CONGESTION CLOCK_NDR GRT_REPAIR GRT_REPAIR_MARGIN GRT_SETUP_MARGIN SETUP_PASSES HOLD_MARGIN \
                   GRT_HOLD_MARGIN CHAIN_REACH_UM GRT_FINAL_ROUTE \
                   ROUTE_END_ITER ROUTE_ACCEPT_VIOLATIONS \
                   ANTENNA_ITERATIONS ANTENNA_DRT_PASSES ANTENNA_MARGIN MACRO_M4_INSET CLOCK_BALANCE \
                   BALANCE_WINDOW_NS BALANCE_OFFSET_NS BALANCE_PASSES BALANCE_REACH_UM BALANCE_WIRE_NS_PER_MM BALANCE_FEED_BUFFER \
                   BALANCE_FEED_NS
ANTENNA_SETTINGS := MACROS ROUTE_THREADS ANTENNA_CELL ANTENNA_PASSES ANTENNA_MARGIN
ECO_SETTINGS    := EXCEPTION_SDC ECO_HOLD_MARGIN ECO_SETUP_MARGIN MACROS DONT_USE_CELLS MIN_ROUTE_LAYER MAX_SIGNAL_LAYER ROUTE_THREADS ROUTE_END_ITER \
                   GRT_ALLOW_CONGESTION SETUP_PASSES HOLD_MARGIN ANTENNA_CELL ANTENNA_PASSES ANTENNA_MARGIN \
                   RCX_RULES RC_SLOW_SCALE RC_FAST_SCALE
FINISH_SETTINGS := MACROS FILL_CELLS RCX_RULES ECO
GDS_SETTINGS    := MACROS
BACKEND_SETTINGS := $(sort $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(ANTENNA_SETTINGS) $(ECO_SETTINGS) \
                    $(FINISH_SETTINGS))

BACKEND_ENV  = $(RUN_ENV) $(call settings_of,$(BACKEND_SETTINGS))
PYTHON_EXE  ?= python3

CTS_DB    := $(BUILD)/4_cts.odb
GRT_DB    := $(BUILD)/5_1_grt.odb
ANTENNA_DB := $(BUILD)/5_1_antenna.odb
ROUTE_DB  := $(BUILD)/5_2_route.odb
ROUTE_SPEF := $(BUILD)/5_2_route.spef
ECO_DB    := $(BUILD)/5_3_eco.odb
# The ECO stage stands between detailed routing and finishing when ECO is 1. On run 29 its routes
# added router violations (28 to 30, then 57 after its first antenna pass, all but a few the same
# Metal4 shorts of four nets to the SRAMs' supply pins beside the middle channel), which its
# check rejects, so finishing takes the routed database until those shorts are mended at their
# cause (runs/29_passages.rst). On run 39 its check passed (setup -0.182 to +0.150 ns by its own
# timing), but the sign-off found 41 clock nets of its layout open after its detailed route
# (routing, lvs and parasitics failed), which the ECO's own check did not look for; the routed
# layout without the ECO had none (runs/39_buffer_chains.rst). Its route had rerouted the clock
# nets on their routed wires under the double-width rule. The ECO now takes those wires off and
# lays them afresh, and its check counts open nets (runs/40_eco_clock_nets.rst).
ECO       ?= 1
# Exceptions of the functional mode that the sign-off reads beside its SDC (signoff/im2c.toml)
EXCEPTION_SDC := constraints/read_select.sdc
# Margins of the ECO's setup and hold repair beyond the SDC's uncertainty, on extracted routes, for
# the change between the estimates of the nets it reroutes and their extraction (flow/eco.tcl)
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN  := 0.04
FINISH_DB := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTE_DB))
FINAL_DB  := $(BUILD)/6_final.odb
FINAL_DEF := $(BUILD)/6_final.def
FINAL_V   := $(BUILD)/6_final.v
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: cts grt antenna route eco finish gds

cts: $(CTS_DB)
grt: $(GRT_DB)
antenna: $(ANTENNA_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

$(STAMPS)/cts: FORCE | $(DETAILED_DB)
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/regions.tcl flow/repair_holds.tcl flow/wire_rc.tcl $(SDC) $(DETAILED_DB),$(CTS_SETTINGS) WIRE_CAP_SCALE)

$(STAMPS)/grt: FORCE | $(CTS_DB)
	$(call stamp,flow/grt.tcl flow/congestion.tcl flow/clock_tree.tcl flow/clock_balance.tcl flow/regions.tcl flow/repair_holds.tcl flow/wire_rc.tcl $(SDC) $(CTS_DB),$(ROUTE_SETTINGS) WIRE_CAP_SCALE)

$(STAMPS)/antenna: FORCE | $(GRT_DB)
	$(call stamp,flow/antenna.tcl $(GRT_DB),$(ANTENNA_SETTINGS))

$(STAMPS)/route: FORCE | $(ANTENNA_DB)
	$(call stamp,flow/route.tcl $(ANTENNA_DB),$(ROUTE_SETTINGS))

$(STAMPS)/eco: FORCE | $(ROUTE_DB)
	$(call stamp,flow/eco.tcl flow/eco_check.tcl flow/extract.tcl flow/corner_rc.tcl flow/names.tcl flow/regions.tcl \
	  flow/repair_holds.tcl $(SDC) $(EXCEPTION_SDC) \
	  $(ROUTE_DB) $(REPORTS)/route_drc.rpt $(RCX_RULES),$(ECO_SETTINGS))

$(STAMPS)/finish: FORCE | $(FINISH_DB)
	$(call stamp,flow/finish.tcl flow/names.tcl $(SDC) $(FINISH_DB) $(RCX_RULES),$(FINISH_SETTINGS))

$(STAMPS)/gds: FORCE | $(FINAL_DB)
	$(call stamp,flow/gds.py $(FINAL_DEF),$(GDS_SETTINGS))

$(CTS_DB): $(STAMPS)/cts
	@echo "== clock tree"
	$(BACKEND_ENV) INPUT_DB=$(DETAILED_DB) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(GRT_DB): $(STAMPS)/grt
	@echo "== global routing"
	$(BACKEND_ENV) INPUT_DB=$(CTS_DB) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

$(ANTENNA_DB): $(STAMPS)/antenna
	@echo "== antenna repair"
	$(BACKEND_ENV) INPUT_DB=$(GRT_DB) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/5_1_antenna.log

# Detailed routing is pinned to ROUTE_THREADS, so that its result does not follow THREADS.
$(ROUTE_DB): $(STAMPS)/route
	@echo "== detailed routing"
	$(BACKEND_ENV) INPUT_DB=$(ANTENNA_DB) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Repair what routing left on the extracted parasitics, and route the changed nets again. The
# routed database is extracted in a session of its own, and copied through when nothing misses.
$(ECO_DB): $(STAMPS)/eco
	@echo "== ECO"
	$(BACKEND_ENV) INPUT_DB=$(ROUTE_DB) OUTPUT_SPEF=$(ROUTE_SPEF) \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/5_3_eco.log
	$(BACKEND_ENV) INPUT_DB=$(ROUTE_DB) INPUT_SPEF=$(ROUTE_SPEF) OUTPUT_DB=$@ \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee -a $(LOGS)/5_3_eco.log

# The ECO's before-and-after check on figures with added violations and lost slack, and on those
# of an ECO that left nets open
.PHONY: check-eco-bad
check-eco-bad:
	@mkdir -p $(LOGS)
	@echo "== ECO check on worse figures after the ECO, which must fail"
	@if tclsh flow/eco_check.tcl tests/cases/eco_bad.figures 2>&1 | tee $(LOGS)/check_eco_bad.log; then \
	  echo "the worse figures passed"; exit 1; \
	fi
	@grep -q "^ECO CHECK FAILED: worse after the ECO: hold_wns_fast hold_tns_fast route antenna" \
	  $(LOGS)/check_eco_bad.log || { echo "the check did not name the worse figures"; exit 1; }
	@echo "the worse figures failed the check, as they must"
	@echo "== ECO check on the figures of an ECO that left clock nets open, which must fail"
	@if tclsh flow/eco_check.tcl tests/cases/eco_open.figures 2>&1 | tee $(LOGS)/check_eco_open.log; then \
	  echo "the figures with open nets passed"; exit 1; \
	fi
	@grep -q "^ECO CHECK FAILED: worse after the ECO: opens$$" $(LOGS)/check_eco_open.log || \
	  { echo "the check did not name the open nets"; exit 1; }
	@echo "the figures with open nets failed the check, as they must"

$(FINAL_DB): $(STAMPS)/finish
	@echo "== finishing"
	$(BACKEND_ENV) INPUT_DB=$(FINISH_DB) OUTPUT_DB=$@ OUTPUT_DEF=$(FINAL_DEF) OUTPUT_V=$(FINAL_V) \
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_finish.log

$(FINAL_DEF) $(FINAL_V): $(FINAL_DB)

$(FINAL_GDS): $(STAMPS)/gds
	@echo "== GDS"
	$(BACKEND_ENV) INPUT_DEF=$(FINAL_DEF) OUTPUT_GDS=$@ \
	  $(PYTHON_EXE) flow/gds.py 2>&1 | tee $(LOGS)/6_gds.log

# Picture of the routed layout for the README
.PHONY: picture
picture: $(FINAL_DB)
	@INPUT_DB=$< IMAGE=runs/$(TOP)_routed.png $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log

# Map of the congested global-route cells over the macros
.PHONY: congestion-map
congestion-map: $(GRT_DB)
	@INPUT_DB=$< OUTPUT=$(REPORTS)/macro_boxes.txt $(OPENROAD) flow/macro_boxes.tcl > $(LOGS)/macro_boxes.log 2>&1
	@python3 flow/congestion_map.py $(REPORTS)/macro_boxes.txt $(REPORTS)/congestion.rpt runs/$(TOP)_congestion.png

# Clock tree and hold-buffer rules on the final database
.PHONY: check-clock check-clock-bad
check-clock: $(FINAL_DB)
	@echo "== clock tree and hold buffers, with the routed parasitics"
	@CHECK_DB=$< CHECK_SPEF=$(BUILD)/6_final.spef $(OPENROAD) tests/clock/check_tree.tcl 2>&1 | tee $(LOGS)/check_clock.log

check-clock-bad: $(FINAL_DB)
	@echo "== clock rules at a skew limit of 0.1 ns, which must fail"
	@if MAX_SKEW_NS=0.1 CHECK_DB=$< $(OPENROAD) tests/clock/check_tree.tcl 2>&1 | tee $(LOGS)/check_clock_bad.log; then \
	  echo "the tight limit passed"; exit 1; \
	fi
	@grep -q "^FAIL  clk" $(LOGS)/check_clock_bad.log || { echo "the check stopped before judging"; exit 1; }
	@echo "the tight limit failed the check, as it must"

# Static IR drop at 1.25 times the power-virus power on the final database
# The script builds the power comparison's netlist simulator from the 1_synth.v
# beside the database when it is missing or old, and reads 6_final.spef.
.PHONY: check-ir check-ir-bad
check-ir: $(FINAL_DB)
	@mkdir -p $(LOGS)
	@echo "== static IR drop"
	@tests/ir/run.sh $< 2>&1 | tee $(LOGS)/check_ir.log

check-ir-bad: $(FINAL_DB)
	@mkdir -p $(LOGS)
	@echo "== static IR drop at ten times the target power, which must fail"
	@if IR_SOLVE_OUT=build/ir/bad tests/ir/run.sh --settings tests/cases/ir_bad.settings $< 2>&1 | \
	  tee $(LOGS)/check_ir_bad.log; then \
	  echo "the tenfold power passed"; exit 1; \
	fi
	@grep -q "^FAIL  V[DS][DS]: worst drop" $(LOGS)/check_ir_bad.log || { echo "the check stopped before judging"; exit 1; }
	@echo "the tenfold power failed the check, as it must"
	@echo "== static IR drop with a netlist the simulator cannot build, which must fail"
	@if IR_NETLIST=tests/cases/sim_bad.v tests/ir/run.sh $< 2>&1 | tee $(LOGS)/check_ir_sim_bad.log; then \
	  echo "the netlist without ports passed"; exit 1; \
	fi
	@grep -q "^ir: no netlist simulator" $(LOGS)/check_ir_sim_bad.log || { echo "the check stopped for another reason"; exit 1; }
	@echo "the netlist without ports stopped the check, as it must"

# Metal1 rails fed by a via stack to TopMetal1 at least every STACK_GAP_UM
.PHONY: check-stacks check-stacks-bad
check-stacks: $(PDN_DB)
	@mkdir -p $(LOGS)
	@echo "== via stacks on the Metal1 rails"
	@STACKS_DB=$< STACKS_SETTINGS=tests/ir/limits.settings $(OPENROAD) tests/ir/rail_stacks.tcl 2>&1 | \
	  tee $(LOGS)/check_stacks.log

check-stacks-bad: $(PDN_DB)
	@mkdir -p $(LOGS)
	@echo "== via stacks at a stretch shorter than the strap pitch, which must fail"
	@if STACKS_DB=$< STACKS_SETTINGS=tests/cases/stacks_bad.settings $(OPENROAD) tests/ir/rail_stacks.tcl 2>&1 | \
	  tee $(LOGS)/check_stacks_bad.log; then \
	  echo "the short stretch passed"; exit 1; \
	fi
	@grep -q "^FAIL  V[DS][DS]: " $(LOGS)/check_stacks_bad.log || { echo "the check stopped before judging"; exit 1; }
	@echo "the short stretch failed the check, as it must"

# VCD codes that read_vcd misreads, on the two cases in tests/cases
# Each case as written must stop read_vcd or give a pin the wrong activity, and
# read right once tests/power/vcd_codes.py has renamed its codes, which the
# power comparison and the IR drop check do to every dump. The rename must stop
# on a variable line it cannot parse.
VCD_CASES := vcd_codes vcd_codes_value
VCD_OUT   := build/vcd_codes

.PHONY: check-vcd-codes
check-vcd-codes:
	@mkdir -p $(VCD_OUT)
	@echo "== VCD codes: each case must fail read_vcd as written and pass once renamed"
	@for case in $(VCD_CASES); do \
	  if VCD_CASE=tests/cases/$$case.vcd $(OPENROAD) tests/power/vcd_case.tcl > $(VCD_OUT)/$$case.raw.log 2>&1; then \
	    echo "$$case as written passed read_vcd"; exit 1; \
	  fi; \
	  grep -q -E "stoll|^VCD CASE FAILED" $(VCD_OUT)/$$case.raw.log || \
	    { echo "read_vcd stopped on $$case for another reason, see $(VCD_OUT)/$$case.raw.log"; exit 1; }; \
	  echo "$$case as written: $$(grep -m 1 -E 'stoll|^VCD CASE [^F]' $(VCD_OUT)/$$case.raw.log)"; \
	  python3 tests/power/vcd_codes.py tests/cases/$$case.vcd $(VCD_OUT)/$$case.vcd || exit 1; \
	  VCD_CASE=$(VCD_OUT)/$$case.vcd $(OPENROAD) tests/power/vcd_case.tcl > $(VCD_OUT)/$$case.log 2>&1 || \
	    { echo "$$case renamed failed read_vcd, see $(VCD_OUT)/$$case.log"; exit 1; }; \
	  echo "$$case renamed: $$(grep '^VCD CASE' $(VCD_OUT)/$$case.log)"; \
	done
	@sed -e '/level/s/ \$$end$$//' tests/cases/vcd_codes.vcd > $(VCD_OUT)/vcd_codes_bad.vcd
	@if python3 tests/power/vcd_codes.py $(VCD_OUT)/vcd_codes_bad.vcd $(VCD_OUT)/vcd_codes_bad.out.vcd \
	  > $(VCD_OUT)/vcd_codes_bad.log; then \
	  echo "the rename passed a variable line without \$$end"; exit 1; \
	fi
	@grep -q "cannot parse the variable" $(VCD_OUT)/vcd_codes_bad.log || \
	  { echo "the rename stopped on the bad line for another reason, see $(VCD_OUT)/vcd_codes_bad.log"; exit 1; }
	@echo "a variable line without \$$end: $$(cat $(VCD_OUT)/vcd_codes_bad.log)"
	@echo "every case failed as written and passed renamed, as it must"

# Register port across a core reset, with the core synchronizer a cycle late. The port in
# tests/cases counts edges after the reset instead of waiting for the core, and must hang.
.PHONY: check-port check-port-bad
check-port:
	@mkdir -p build/port
	@echo "== register port across a core reset"
	@tests/port/run.sh 2>&1 | tee build/port/check_port.log

check-port-bad:
	@mkdir -p build/port
	@echo "== the same sweep on a port that counts edges after the reset, which must hang"
	@if tests/port/run.sh --port tests/cases/reg_port_edge_count.sv 2>&1 | tee build/port/check_port_bad.log; then \
	  echo "the earlier port passed"; exit 1; \
	fi
	@grep -q "SETTLE FAIL: no acknowledge" build/port/check_port_bad.log || { echo "the sweep stopped before judging"; exit 1; }
	@echo "the earlier port hung, as it must"

# Register port with rst_n falling just before and just after each reg_clk edge of a transfer.
# Registers of the port other than synchronizer first stages must take the same value either
# way, and every outcome of the first stages must complete the transfer as the specification
# says. The port in tests/cases takes core_up from a synchronizer that rst_n clears, and must fail.
.PHONY: check-split check-split-bad
check-split:
	@mkdir -p build/port
	@echo "== register port with a core reset at each edge of a transfer"
	@tests/port/split.sh 2>&1 | tee build/port/check_split.log

check-split-bad:
	@mkdir -p build/port
	@echo "== the same sweep on a port whose logic takes the core reset unsynchronized, which must fail"
	@if tests/port/split.sh --port tests/cases/reg_port_async_up.sv 2>&1 | tee build/port/check_split_bad.log; then \
	  echo "the earlier port passed"; exit 1; \
	fi
	@grep -q "rst_n reaches port_state" build/port/check_split_bad.log || { echo "the sweep stopped before judging"; exit 1; }
	@grep -q "no acknowledge" build/port/check_split_bad.log || { echo "no hang found on the earlier port"; exit 1; }
	@echo "the earlier port took the reset at the edge and hung, as it must"

# Full sign-off: the command on every check, then the project's own scripts. Four lines run side
# by side: the sign-off command (SIGNOFF_JOBS cores), the gate-level BIST (three simulators, about
# an hour), the gate-level BIST with a stuck cell (in build/gls_bad, about an hour) and the other
# own checks one after another (up to four cores). The IR check writes the power-virus activity and
# the IR maps that the views take, so it comes before them. Every step runs, each line's log is
# printed when it ends, and the target fails at the end when any step failed, naming each.
SIGNOFF_JOBS   ?= $(THREADS)
# The sign-off writes its figures to runs/signoff.csv (signoff run --record); SIGNOFF_RECORD= leaves
# them out
SIGNOFF_RECORD ?= --record
SIGNOFF_CHECKS := check-floorplan check-crossings check-crossings-bad check-scan check-scan-bad \
  check-clock check-clock-bad check-stacks check-stacks-bad check-ir check-ir-bad check-power \
  check-port check-port-bad check-split check-split-bad views check-views

.PHONY: signoff check-power
signoff: $(FINAL_GDS)
	@mkdir -p $(LOGS)
	@failed=""; \
	echo "make signoff: sign-off command, gate-level BIST and own checks side by side"; \
	signoff run signoff/im2c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(LOGS)/signoff_command.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory check-gls > $(LOGS)/signoff_gls.log 2>&1 & gls=$$!; \
	$(MAKE) --no-print-directory check-gls-bad GLS_LOGS=build/gls_bad GLS_BUILD=build/gls_bad \
	  > $(LOGS)/signoff_gls_bad.log 2>&1 & gls_bad=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	tests/xcheck/run.sh || failed="$$failed xcheck"; \
	tests/multicycle/run.sh || failed="$$failed multicycle"; \
	wait $$command || failed="$$failed signoff"; \
	cat $(LOGS)/signoff_command.log; \
	wait $$gls || failed="$$failed check-gls"; \
	cat $(LOGS)/signoff_gls.log; \
	wait $$gls_bad || failed="$$failed check-gls-bad"; \
	cat $(LOGS)/signoff_gls_bad.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Power of the power virus and of each BIST group on the final database and its parasitics. The
# model writes the candidate windows into build/model/candidates first, since a fresh clone has
# none (the first run 29 comparison failed on their absence).
check-power: $(FINAL_DB)
	@mkdir -p $(LOGS)
	@echo "== power virus against the BIST groups, with the routed parasitics"
	@python3 model/gen_cases.py --out build/model power_virus > $(LOGS)/check_power_candidates.log 2>&1 || \
	  { echo "the model did not write the candidate windows, see $(LOGS)/check_power_candidates.log"; exit 1; }
	@POWER_FLOW=$(BUILD) POWER_REFRESH=1 tests/power/run.sh 2>&1 | tee $(LOGS)/check_power.log

# Hand-off views, written from the final database

VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/view_checks
FINAL_SPEF   := $(BUILD)/6_final.spef
VIEW_MODES   := func shift mbist
VIEW_CORNERS := slow typ fast
# Worst slacks of the written SDC are compared at this corner
SDC_CHECK_CORNER := slow
PIN_PLAN     := tests/views/pin_edges.settings

VIEW_LAYOUT := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).pwr.v $(VIEWS)/$(TOP).lef
VIEW_SDC    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_LIB    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEF   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
MODEL_SDC   := $(BUILD)/views_model.sdc

# Power-virus activity and IR maps, from tests/ir/run.sh on the final database
VIRUS_LABEL := $(shell awk '$$1 == "virus" {print $$2}' tests/power/windows.settings)
IR_DIR      ?= build/ir
VIRUS_VCD   ?= $(IR_DIR)/$(VIRUS_LABEL).vcd
IR_MAPS     ?= $(IR_DIR)/ir_map.png $(IR_DIR)/ir_map_VDD.png $(IR_DIR)/ir_map_VSS.png
VIEW_POWER  := $(foreach file,$(VIRUS_VCD) $(IR_MAPS),$(VIEWS)/$(notdir $(file)))

VIEW_ENV = MACROS="$(MACROS)" FILL_CELLS="$(FILL_CELLS)" INPUT_DB=$(FINAL_DB) INPUT_SPEF=$(FINAL_SPEF)

.PHONY: views check-views check-abstract check-abstract-bad check-model check-model-bad \
        check-view-sdc check-view-sdc-bad

views: $(VIEWS)/$(TOP).gds $(VIEW_LAYOUT) $(VIEW_SDC) $(VIEW_LIB) $(VIEW_SPEF) $(VIEW_POWER)
	@cd $(VIEWS) && sha256sum $(notdir $^) > SHA256SUMS
	@echo "views of $(FINAL_DB) in $(VIEWS):"
	@cd $(VIEWS) && ls -l $(notdir $^) | awk '{printf "  %-28s %12d\n", $$9, $$5}'

$(FINAL_SPEF): $(FINAL_DB)

$(VIEWS)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP)_%.spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_LAYOUT) &: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "== netlists and abstract"
	@$(VIEW_ENV) VIEW_STEP=layout OUTPUT_V=$(VIEWS)/$(TOP).v OUTPUT_PWR_V=$(VIEWS)/$(TOP).pwr.v \
	  OUTPUT_LEF=$(VIEWS)/$(TOP).lef $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_layout.log

# The mbist constraints read the functional ones
$(VIEWS)/$(TOP)_mbist.sdc: constraints/func.sdc

# Exceptions that the sign-off reads beside each mode's SDC (signoff/im2c.toml)
MODE_EXCEPTIONS_func  := $(EXCEPTION_SDC)
MODE_EXCEPTIONS_mbist := $(EXCEPTION_SDC)
MODE_EXCEPTIONS_shift :=

$(VIEWS)/$(TOP)_%.sdc: constraints/%.sdc $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl $(EXCEPTION_SDC)
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "== SDC of $* mode"
	@$(VIEW_ENV) VIEW_STEP=sdc MODE=$* MODE_SDC=$< MODE_EXCEPTIONS="$(MODE_EXCEPTIONS_$*)" OUTPUT_SDC=$@ \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# Timing models come from the functional SDC without its driving cells, which would otherwise
# be counted into every arc of the model.
$(MODEL_SDC): $(VIEWS)/$(TOP)_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(MODEL_SDC) $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "== timing model at the $* corner"
	@$(VIEW_ENV) VIEW_STEP=model CORNER=$* MODEL_SDC=$(MODEL_SDC) OUTPUT_LIB=$@ \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_model_$*.log

# Stop on a missing power-virus activity or IR map, or on maps older than the final database
$(VIRUS_VCD):
	@echo "views: no power-virus activity $@. Run tests/ir/run.sh $(FINAL_DB), or give VIRUS_VCD."
	@exit 1

$(IR_MAPS): $(FINAL_DB)
	@if [ -f $@ ]; then \
	  echo "views: IR map $@ is older than $(FINAL_DB). Run tests/ir/run.sh $(FINAL_DB) again."; \
	else \
	  echo "views: no IR map $@. Run tests/ir/run.sh $(FINAL_DB), or give IR_MAPS."; \
	fi
	@exit 1

define copy_view
$(VIEWS)/$(notdir $(1)): $(1)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach file,$(VIRUS_VCD) $(IR_MAPS),$(eval $(call copy_view,$(file))))

# Checks of the views
check-views: check-abstract check-model check-view-sdc

check-abstract: $(VIEW_LAYOUT)
	@mkdir -p $(LOGS)
	@echo "== abstract against the pin plan"
	@CHECK_LEF=$(VIEWS)/$(TOP).lef CHECK_NETLIST=$(VIEWS)/$(TOP).v PIN_PLAN=$(PIN_PLAN) SUPPLY_TAPS=$(SUPPLY_TAPS) \
	  $(OPENROAD) tests/views/check_abstract.tcl 2>&1 | tee $(LOGS)/check_abstract.log

check-abstract-bad:
	@mkdir -p $(LOGS)
	@echo "== abstract with a transmit pin on the south edge, which must fail"
	@if CHECK_LEF=tests/cases/abstract_bad.lef PIN_PLAN=$(PIN_PLAN) SUPPLY_TAPS=$(SUPPLY_TAPS) \
	  $(OPENROAD) tests/views/check_abstract.tcl 2>&1 | tee $(LOGS)/check_abstract_bad.log; then \
	  echo "the bad abstract passed"; exit 1; \
	fi
	@grep -q "^FAIL  tx1_valid" $(LOGS)/check_abstract_bad.log || \
	  { echo "the check stopped before judging the bad abstract"; exit 1; }
	@echo "the bad abstract failed the check, as it must"

MODEL_CHECK_ENV = INPUT_DB=$(FINAL_DB) INPUT_SPEF=$(FINAL_SPEF) INPUT_NETLIST=$(VIEWS)/$(TOP).v \
                  INPUT_LEF=$(VIEWS)/$(TOP).lef MACROS="$(MACROS)" THREADS=$(THREADS)

check-model: $(VIEW_LIB) $(VIEW_LAYOUT) $(FINAL_SPEF)
	@mkdir -p $(LOGS)
	@echo "== timing models against full timing of the routed block"
	@for corner in $(VIEW_CORNERS); do \
	  $(MODEL_CHECK_ENV) tests/views/check_model.sh $$corner $(VIEWS)/$(TOP)_$$corner.lib \
	    $(VIEW_CHECKS)/model || exit 1; \
	done 2>&1 | tee $(LOGS)/check_model.log

check-model-bad: $(VIEW_LIB) $(VIEW_LAYOUT) $(FINAL_SPEF)
	@mkdir -p $(LOGS)
	@echo "== a timing model checked at another corner, which must fail"
	@corner=$$(awk '$$1 == "CORNER" {print $$2}' tests/cases/model_bad.settings); \
	model=$$(awk '$$1 == "MODEL" {print $$2}' tests/cases/model_bad.settings); \
	[ -n "$$corner" ] && [ -n "$$model" ] || { echo "tests/cases/model_bad.settings must give CORNER and MODEL"; exit 1; }; \
	echo "the $$model model against full timing at the $$corner corner"; \
	if $(MODEL_CHECK_ENV) tests/views/check_model.sh $$corner $(VIEWS)/$(TOP)_$$model.lib \
	  $(VIEW_CHECKS)/model_bad 2>&1 | tee $(LOGS)/check_model_bad.log; then \
	  echo "the model of another corner passed"; exit 1; \
	fi
	@grep -q "^FAIL   " $(LOGS)/check_model_bad.log || \
	  { echo "the check stopped before judging the model"; exit 1; }
	@echo "the model of another corner failed the check, as it must"

SDC_CHECK_ENV = INPUT_DB=$(FINAL_DB) INPUT_SPEF=$(FINAL_SPEF) MACROS="$(MACROS)" CORNER=$(SDC_CHECK_CORNER) \
                THREADS=$(THREADS)

check-view-sdc: $(VIEW_SDC) $(FINAL_SPEF)
	@mkdir -p $(LOGS)
	@echo "== written SDC against the project's SDC, mode by mode"
	@{ $(foreach mode,$(VIEW_MODES),MODE_EXCEPTIONS="$(MODE_EXCEPTIONS_$(mode))" $(SDC_CHECK_ENV) \
	  tests/views/check_sdc.sh $(mode) constraints/$(mode).sdc $(VIEWS)/$(TOP)_$(mode).sdc $(VIEW_CHECKS)/sdc && ) \
	  true; } 2>&1 | tee $(LOGS)/check_view_sdc.log

check-view-sdc-bad: $(FINAL_DB) $(FINAL_SPEF)
	@mkdir -p $(LOGS)
	@echo "== functional SDC with budgets from the clock edge at the port, which must fail"
	@if $(SDC_CHECK_ENV) tests/views/check_sdc.sh func constraints/func.sdc tests/cases/sdc_bad_func.sdc \
	  $(VIEW_CHECKS)/sdc_bad 2>&1 | tee $(LOGS)/check_view_sdc_bad.log; then \
	  echo "the bad SDC passed"; exit 1; \
	fi
	@grep -q -E "^FAIL +(setup|hold) " $(LOGS)/check_view_sdc_bad.log || \
	  { echo "the check stopped before judging the bad SDC"; exit 1; }
	@echo "the bad SDC failed the check, as it must"

# Memory BIST on a routed netlist, read back through the register port. FINAL names the
# flow folder of the netlist, database and parasitics; the run only reads it.
FINAL ?= $(BUILD)
GLS_LOGS := build/gls

.PHONY: check-gls check-gls-bad
check-gls:
	@mkdir -p $(GLS_LOGS)
	@echo "== memory BIST on the routed netlist, without delays and at the slow and fast corners"
	@FINAL=$(FINAL) tests/gls/run.sh zero slow fast slow-16 2>&1 | tee $(GLS_LOGS)/check_gls.log

check-gls-bad:
	@mkdir -p $(GLS_LOGS)
	@echo "== memory BIST with one cell of macro 5 stuck, which must fail group 2 alone"
	@FINAL=$(FINAL) tests/gls/run.sh break zero-break 2>&1 | tee $(GLS_LOGS)/check_gls_bad.log

# Testbench runs at 10 and 12 taps
TAPS_LOGS := build/taps

.PHONY: check-taps check-taps-bad
check-taps:
	@mkdir -p $(TAPS_LOGS)
	@echo "== testbench at 10 and 12 taps"
	@tests/taps/run.sh 10 12 2>&1 | tee $(TAPS_LOGS)/check_taps.log

check-taps-bad:
	@mkdir -p $(TAPS_LOGS)
	@echo "== receive spacing limit of 15 cycles at 12 taps, which must fail"
	@if MAX_SPACING=15 tests/taps/run.sh 12 2>&1 | tee $(TAPS_LOGS)/check_taps_bad.log; then \
	  echo "the tight limit passed"; exit 1; \
	fi
	@grep -q "^FAIL  TAPS = 12 power_virus  receive spacing 16 cycles over 15" $(TAPS_LOGS)/check_taps_bad.log || \
	  { echo "the check stopped before judging"; exit 1; }
	@echo "the tight limit failed the check, as it must"
