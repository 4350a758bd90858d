# DESIGN
DESIGN_TOP    ?= hiiaka_vcs
FUNCTIONS     ?= 4
DESIGN_JSON   ?= design.json
RTL_FILES     ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc

# TOOLS
FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 8
ROUTE_THREADS ?= 12
YOSYS         ?= yosys
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
OPENROAD_RUN   = $(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# KIT
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       ?= $(PLATFORM_DIR)/lef
MACRO_NAMES   ?= fakeram7_64x256 fakeregfile_128x64 fakeram7_256x34

# SYNTHESIS
CLOCK_PERIOD_PS ?= 1250
SYNTH_LOGIC_VT  ?= L R
SYNTH_FLOP_VT   ?= L

# FLOORPLAN
CORE_UTILIZATION ?= 0.54
# The outline fixed at the RTL freeze, in rows and sites; empty sizes the
# core from the netlist at CORE_UTILIZATION.
CORE_ROWS        ?= 320
CORE_SITES       ?= 8023
ASPECT_RATIO     ?= 5
PAYLOAD_CHANNEL  ?= 32
TRACKER_CHANNEL  ?= 8
HEADER_CHANNEL   ?= 12
MACRO_HALO       ?= 2
LOGIC_BAND_MIN   ?= 28
PAYLOAD_CHANNEL_BLOCKAGE ?= 0
PAYLOAD_MIDDLE_GAP ?= 57.5
# Soft blockage under each macro beside the middle gap, inward and outward
# of its edge, in um (flow/floorplan.tcl). Off: at 12 and 6 um it moved the
# densest global routes to the blockage's edges and raised them (M2 318 to
# 342 guide tracks per 10 um tile), and the routed demand rose 8%
# (runs/closure.rst, Run 7).
MIDDLE_GAP_MOUTH_IN  ?= 0
MIDDLE_GAP_MOUTH_OUT ?= 0

# PLACEMENT
PLACE_DENSITY    ?= 0.62
PLACE_ROUTABILITY ?= 0
SETUP_MARGIN_PS  ?= 0
# Setup slack by which a register's D side must lead its failing Q side,
# after global placement, before it is moved toward its loads
# (flow/place.tcl).
REGISTER_PULL_GAP_PS ?= 100

# CLOCK TREE
CTS_INPUT        ?= scan.odb

# ROUTING
# Capacity the global router holds back on each layer. At 0.25 the netlist
# that keeps every register left an overflow of 28 after 50 congestion
# iterations, all in one column of GCells under the first payload pair's
# low half (runs/make_signoff.rst); at 0.20 on every layer it converged in
# 12 iterations. With 0.20 on M2 and M4 alone it converged too, but the
# incremental route during repair then stopped with GRT-0229.
#
# The RTL that keeps fab_tx_valid off the ingress enable started global
# routing at an overflow of 17,108 (12,208 on the clean build of 10c28ef),
# most of it around the first payload pair's low half and along the payload
# macros' pin edges, and at 0.20 it had not converged after 60 iterations.
# At 0.15 on M2 and M4 and 0.10 on M3 and M5 to M7, which carry less of
# their capacity (9% on M5 and under 1% on M7), it reached an overflow of 1
# in 50 (runs/closure.rst). Detailed routing of that route did not
# converge (Run 6). About a seventh of that demand was the write data, whose pins stood
# over the other payload pair; with the pins over the pair that stores them
# the placement routes at 0.20 on every layer with no overflow in 3 minutes,
# and at 0.15 and 0.10 its routed demand is 14% below Run 7's placement
# (runs/closure.rst, Run 8).
GRT_ADJUST_M2       ?= 0.20
GRT_ADJUST_M4       ?= 0.20
GRT_ADJUST_VERTICAL ?= 0.20
# Repair at global route aims above the limits, because detailed routing
# took 20 to 30 ps of setup on every pass so far and its detours pushed 683
# pins over the 320 ps slew limit on the clean build of 10c28ef. The slew
# and capacitance margins are in percent.
GRT_SETUP_MARGIN_PS ?= 30
GRT_SLEW_MARGIN     ?= 20
GRT_CAP_MARGIN      ?= 15
# Most of the routed slew misses were nets of 150 to 250 um from a BUFx2 or
# BUFx3, under the 151 um that the resizer takes by default.
GRT_MAX_WIRE_UM     ?= 100
HOLD_MARGIN_PS      ?= 10
# Shift-mode hold is repaired again on global-route parasitics at the end
# of the grt stage, so the shift-hold stage needs no more margin than
# functional repair. At 20 ps it put 1,215 buffers on scan-in hops that
# functional repair had left at +10 ps.
SHIFT_HOLD_MARGIN_PS ?= 10
# Share of nets, by slack, that the global router serves first while it
# removes congestion, and the most route-and-repair rounds.
GRT_CRITICAL_NETS   ?= 10
GRT_ITERATIONS      ?= 80
# Double spacing on the non-leaf clock nets at global route.
GRT_CLOCK_NDR       ?= 1
GRT_ROUNDS          ?= 2
# The router's markers stopped falling after about 15 iterations on this
# block (75 to 136 from iteration 14 to 21), so it stops at 30.
DROUTE_END_ITER     ?= 30

# CHECKS
SCAN_SHARE_MIN   ?= 0.99

export DESIGN_TOP FUNCTIONS RTL_FILES FUNC_SDC SHIFT_SDC FLOW_BUILD FLOW_THREADS ROUTE_THREADS
export PLATFORM_DIR LIB_DIR LEF_DIR MACRO_NAMES
export CLOCK_PERIOD_PS SYNTH_LOGIC_VT SYNTH_FLOP_VT
export CORE_UTILIZATION CORE_ROWS CORE_SITES ASPECT_RATIO PAYLOAD_CHANNEL TRACKER_CHANNEL HEADER_CHANNEL MACRO_HALO LOGIC_BAND_MIN PAYLOAD_CHANNEL_BLOCKAGE PAYLOAD_MIDDLE_GAP MIDDLE_GAP_MOUTH_IN MIDDLE_GAP_MOUTH_OUT
export PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN_PS REGISTER_PULL_GAP_PS SCAN_SHARE_MIN
export CTS_INPUT GRT_ADJUST_M2 GRT_ADJUST_M4 GRT_ADJUST_VERTICAL HOLD_MARGIN_PS DROUTE_END_ITER
export SHIFT_HOLD_MARGIN_PS GRT_CRITICAL_NETS GRT_ROUNDS GRT_ITERATIONS GRT_CLOCK_NDR GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN GRT_CAP_MARGIN GRT_MAX_WIRE_UM

FLOW_SETUP = flow/setup.tcl

# Runs a command into a stage log and shows the end of the log if it fails.
define logged
mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: flow synth floorplan pdn place place-image congestion check-floorplan early flow-clean
.PHONY: scan cts shift-hold grt route eco final gds layout-image

flow: place place-image check-floorplan

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.odb
place-image: $(FLOW_BUILD)/reports/place.png
scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/cts.odb
shift-hold: $(FLOW_BUILD)/shift_hold.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/synth.v: $(RTL_FILES) flow/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	$(call logged,synth,TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETUP) $(FUNC_SDC)
	$(call logged,floorplan,$(OPENROAD_RUN) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SETUP)
	$(call logged,pdn,$(OPENROAD_RUN) flow/pdn.tcl)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/pdn.odb flow/place.tcl $(FLOW_SETUP) $(FUNC_SDC)
	$(call logged,place,$(OPENROAD_RUN) flow/place.tcl)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/place.odb flow/scan.tcl $(FLOW_SETUP)
	$(call logged,scan,$(OPENROAD_RUN) flow/scan.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/scan.odb flow/cts.tcl $(FLOW_SETUP) $(FUNC_SDC)
	$(call logged,cts,$(OPENROAD_RUN) flow/cts.tcl)

$(FLOW_BUILD)/shift_hold.odb: $(FLOW_BUILD)/cts.odb flow/shift_hold.tcl flow/shift_sdc.tcl $(FLOW_SETUP) $(SHIFT_SDC)
	$(call logged,shift_hold,$(OPENROAD_RUN) flow/shift_hold.tcl)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/shift_hold.odb flow/grt.tcl flow/grt_shift.tcl flow/shift_sdc.tcl $(FLOW_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
	$(call logged,grt,$(OPENROAD_RUN) flow/grt.tcl)
	$(call logged,grt_shift,$(OPENROAD_RUN) flow/grt_shift.tcl)

# Detailed routing is the longest stage, so it takes more threads. Its
# result repeats exactly only at the same count.
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/grt.odb flow/route.tcl $(FLOW_SETUP)
	$(call logged,route,$(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/route.tcl)

# The ECO stage between them is in flow/eco.mk.
include flow/eco.mk

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/eco.odb flow/final.tcl flow/parasitics.tcl $(FLOW_SETUP) $(FUNC_SDC)
	$(call logged,final,$(OPENROAD_RUN) flow/final.tcl)

# The DEF is streamed with the kit's cell layouts. The SRAM macros have none
# and stay as black boxes.
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream.py
	$(call logged,stream,$(KLAYOUT) -zz -r flow/stream.py -rd design=$(DESIGN_TOP) \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd out=$(FLOW_BUILD)/final.gds)

layout-image: $(FLOW_BUILD)/reports/final.png

$(FLOW_BUILD)/reports/final.png: $(FLOW_BUILD)/final.gds flow/layout_image.py
	$(call logged,layout_image,QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/layout_image.py \
	  -rd gds=$(FLOW_BUILD)/final.gds -rd lyp=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd png=$(FLOW_BUILD)/reports/final.png)

$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/place.odb flow/unit_boxes.tcl flow/image.py
	$(call logged,unit_boxes,$(OPENROAD_RUN) flow/unit_boxes.tcl)
	$(call logged,image,QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/image.py \
	  -rd units=$(FLOW_BUILD)/reports/place.units.txt -rd png=$(FLOW_BUILD)/reports/place.png)

congestion: $(FLOW_BUILD)/reports/place.congestion.txt

$(FLOW_BUILD)/reports/place.congestion.txt: $(FLOW_BUILD)/place.odb flow/congestion.tcl $(FLOW_SETUP)
	$(call logged,congestion,$(OPENROAD_RUN) flow/congestion.tcl)

check-floorplan: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/logs
	@$(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)' $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

early: $(FLOW_BUILD)/place.odb
	signoff run signoff/hiiaka_vcs.toml --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# LANDING TEST
# Global placement alone, written as place.odb for the scan stage to stitch.
# It is no placement stage, so it refuses the full flow's build folder
# before anything is built there.
.PHONY: global-place global-place-folder

global-place: global-place-folder $(FLOW_BUILD)/pdn.odb flow/global_place.tcl $(FLOW_SETUP)
	$(call logged,global_place,$(OPENROAD_RUN) flow/global_place.tcl)

global-place-folder:
	@test "$(abspath $(FLOW_BUILD))" != "$(abspath build/flow)" || { echo "global-place needs a FLOW_BUILD of its own"; exit 1; }

flow-clean:
	rm -rf $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# PROJECT CHECKS
SLVT_DB          ?= $(FLOW_BUILD)/final.odb
SLVT_SHARE_MAX   ?= 0.32
UTILIZATION_DB   ?= $(FLOW_BUILD)/final.odb
UTILIZATION_MAX  ?= 0.75

.PHONY: slvt-share utilization

slvt-share: $(SLVT_DB)
	CHECK_DB=$(SLVT_DB) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) $(OPENROAD_RUN) scripts/slvt_share.tcl

utilization: $(FLOW_BUILD)/floorplan.odb $(UTILIZATION_DB)
	CHECK_DB=$(FLOW_BUILD)/floorplan.odb $(OPENROAD_RUN) scripts/utilization.tcl
	CHECK_DB=$(UTILIZATION_DB) UTILIZATION_MAX=$(UTILIZATION_MAX) $(OPENROAD_RUN) scripts/utilization.tcl

# SCAN CHECKS
.PHONY: scan-flush check-scan

SCAN_FLUSH_DB ?= $(FLOW_BUILD)/final.odb

scan-flush: $(SCAN_FLUSH_DB) tests/scan/scan_flush_tb.v scripts/scan_flush.sh
	scripts/scan_flush.sh $(SCAN_FLUSH_DB) $(FLOW_BUILD)/reports/scan.chains.txt

# RTL LOCKSTEP: random cycles on the RTL and on the netlist of LOCKSTEP_DB,
# every output compared; then the check's own test on the same netlist.
.PHONY: rtl-lockstep rtl-lockstep-selftest

LOCKSTEP_DB ?= $(FLOW_BUILD)/final.odb

rtl-lockstep: $(LOCKSTEP_DB) tests/lockstep/rtl_lockstep_tb.v scripts/rtl_lockstep.sh
	LOCKSTEP_DIR=$(FLOW_BUILD)/lockstep bash scripts/rtl_lockstep.sh $(LOCKSTEP_DB)

rtl-lockstep-selftest: $(LOCKSTEP_DB) tests/lockstep/selftest.sh
	LOCKSTEP_DIR=$(FLOW_BUILD)/lockstep_selftest bash tests/lockstep/selftest.sh $(LOCKSTEP_DB)

check-scan: $(FLOW_BUILD)/scan.odb
	@mkdir -p $(FLOW_BUILD)/logs
	@CHECK_SCAN=1 CHECK_DB=$(FLOW_BUILD)/scan.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_scan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error)' $(FLOW_BUILD)/logs/check_scan.log; exit $$status

# CLOCK REPORT
# On the routed database with its extraction, and on the grt stage's
# database with global-route parasitics from its routes, each corner in a
# session of its own.
.PHONY: trunk-report trunk-report-grt
TRUNK_DB ?= $(FLOW_BUILD)/final.odb
TRUNK_SPEF ?= $(FLOW_BUILD)/final.spef
TRUNK_GRT_DB ?= $(FLOW_BUILD)/grt.odb
TRUNK_GRT_SEGMENTS ?= $(FLOW_BUILD)/grt.segments

define trunk_report
@mkdir -p $(FLOW_BUILD)/logs
@status=0; for corner in slow fast; do \
  TRUNK_DB=$(1) TRUNK_SPEF=$(2) TRUNK_SEGMENTS=$(3) TRUNK_CORNER=$$corner $(OPENROAD_RUN) scripts/trunk_report.tcl \
    > $(FLOW_BUILD)/logs/$(4).$$corner.log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL)' $(FLOW_BUILD)/logs/$(4).$$corner.log || status=1; \
done; exit $$status
endef

trunk-report: $(TRUNK_DB) scripts/trunk_report.tcl
	$(call trunk_report,$(TRUNK_DB),$(TRUNK_SPEF),,trunk_report)

trunk-report-grt: $(TRUNK_GRT_DB) scripts/trunk_report.tcl
	$(call trunk_report,$(TRUNK_GRT_DB),,$(TRUNK_GRT_SEGMENTS),trunk_report_grt)

# The specification's measured trunk table, from the routed trunk report.
# TRUNK_TABLE_RUN names the build in the table.
.PHONY: trunk-table
TRUNK_TABLE_RUN ?= $(FLOW_BUILD)
trunk-table: scripts/trunk_table.py
	@test -f $(FLOW_BUILD)/logs/trunk_report.slow.log -a -f $(FLOW_BUILD)/logs/trunk_report.fast.log \
	  || { echo "no trunk report in $(FLOW_BUILD)/logs: run make trunk-report first"; exit 1; }
	python3 scripts/trunk_table.py $(FLOW_BUILD)/logs/trunk_report.slow.log $(FLOW_BUILD)/logs/trunk_report.fast.log \
	  "$(TRUNK_TABLE_RUN)" doc/trunk_measured.rst
