# POST-ROUTE ECO
# Margins the swaps and sizes aim for, in ps.
ECO_SETUP_MARGIN_PS ?= 5
ECO_HOLD_MARGIN_PS  ?= 5
# A cell is made faster only with this much hold slack through it, and
# slower only with this much setup slack.
ECO_HOLD_GUARD_PS   ?= 10
ECO_SETUP_GUARD_PS  ?= 50
# Slew limit in ps that the repairs aim under, below the cells' 320 ps.
ECO_SLEW_LIMIT_PS   ?= 310
# Buffer that takes the far sinks of a net still over that limit after the
# sizing rounds, and the most such buffers.
ECO_SLEW_BUFFER      ?= BUFx6f
ECO_SLEW_SPLIT_LIMIT ?= 20
# Rounds of each kind of change, each followed by a new timing update.
ECO_ROUNDS          ?= 6
# Share of standard cells that may be SLVT after the swaps.
ECO_SLVT_SHARE_MAX  ?= 0.30
# Most resized and most inserted cells, since each one's nets are routed
# again on the routed block. On Run 8's routed database 17 functional and
# 39 shift-mode endpoints were under the hold margin.
ECO_SIZE_LIMIT      ?= 200
ECO_INSERT_LIMIT    ?= 80
# Shift-mode hold endpoints get this cell, where functional setup through
# the pin has this much more than the setup guard.
ECO_SHIFT_HOLD_CELL     ?= HB1xp67_ASAP7_75t_R
ECO_SHIFT_SETUP_ROOM_PS ?= 60
# Detailed route attempts, each after a DRT-1231 stop, and pins whose nets
# are routed again from the start because they stopped an earlier run
# (instance/pin, as the router names them, with each $ written $$).
ECO_ROUTE_ATTEMPTS  ?= 5
ECO_REROUTE_PINS    ?=
# Rounds that route the nets named by router markers again, in a session
# of their own after the ECO route (flow/eco.tcl, marker repair).
ECO_MARKER_ROUNDS   ?= 3

export ECO_SLEW_LIMIT_PS ECO_SLEW_BUFFER ECO_SLEW_SPLIT_LIMIT ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_GUARD_PS ECO_SETUP_GUARD_PS
export ECO_ROUNDS ECO_SLVT_SHARE_MAX ECO_SIZE_LIMIT ECO_INSERT_LIMIT ECO_ROUTE_ATTEMPTS ECO_REROUTE_PINS ECO_MARKER_ROUNDS
export ECO_SHIFT_HOLD_CELL ECO_SHIFT_SETUP_ROOM_PS

.PHONY: eco

eco: $(FLOW_BUILD)/eco.odb

# A first session lists the shift-mode endpoints short of hold on the
# routed database. The main session writes eco.odb, and the markers
# session routes the nets of any router markers again and extracts it. The
# check sessions after it time the result in functional and shift mode and
# print the table of both.
# The grt stage writes its guides beside its database, grt.guides. They
# match the netlist, unlike those the detailed router leaves in route.odb.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb flow/eco.tcl flow/eco_markers.tcl flow/eco_slew.tcl flow/parasitics.tcl flow/shift_sdc.tcl $(FLOW_SETUP) $(FUNC_SDC) $(SHIFT_SDC)
	$(call logged,eco_shift_list,ECO_CHECK=shift_list $(OPENROAD_RUN) flow/eco.tcl)
	$(call logged,eco,$(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call logged,eco_markers,ECO_CHECK=markers $(OPENROAD) -exit -no_init -no_splash -threads $(ROUTE_THREADS) flow/eco.tcl)
	$(call logged,eco_func_after,ECO_CHECK=func_after $(OPENROAD_RUN) flow/eco.tcl)
	$(call logged,eco_shift_before,ECO_CHECK=shift_before $(OPENROAD_RUN) flow/eco.tcl)
	$(call logged,eco_shift_after,ECO_CHECK=shift_after $(OPENROAD_RUN) flow/eco.tcl)
	@cat $(FLOW_BUILD)/reports/eco.summary.txt
