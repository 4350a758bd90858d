# HAND-OFF VIEWS
HANDOFF_DIR     ?= $(FLOW_BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES   ?= func shift
HANDOFF_RUN      = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_TOP      = $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_SCRIPTS  = flow/handoff
PIN_ORDER_DOC   ?= doc/pin_order.rst
HANDOFF_SELFTEST_DIR ?= $(BUILD)/handoff_selftest
export HANDOFF_DIR

HANDOFF_VIEWS = $(HANDOFF_TOP).gds $(HANDOFF_TOP).lef $(HANDOFF_TOP).v $(HANDOFF_TOP).pwr.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP).$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP).$(mode).$(corner).sdc) $(HANDOFF_TOP)_$(corner).lib) \
  $(HANDOFF_DIR)/pin_order.rst

.PHONY: handoff pin-order handoff-selftest

# Port arcs of each timing model against the routed block's own timing
# under the model's conditions (flow/handoff/arc_check.py). Setup and hold
# requirements agreed to 0.01 ps on the clean builds of 10c28ef and
# 586d47a. A clock-to-output delay may differ by the block's own wire from
# the port's driver to the pin as well, which the model lumps into the pin's
# capacitance (runs/handoff.rst).
HANDOFF_ARC_TOLERANCE_PS ?= 0.1
HANDOFF_ARC_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/$(DESIGN_TOP).arcs.$(corner).txt)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_ARC_CHECKS)
	@echo "hand-off views in $(HANDOFF_DIR):"; cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Each corner is extracted and modelled in turn, since every session of the
# 100,000-cell block holds several GB and takes its own threads.
.NOTPARALLEL: handoff $(HANDOFF_VIEWS) $(HANDOFF_ARC_CHECKS)

# Runs a command into a hand-off log and shows the end of the log if it fails.
define handoff_logged
@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/checks
$(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }
endef

# Runs a check into its log and shows its verdict lines.
define handoff_check
@mkdir -p $(HANDOFF_DIR)/logs
@$(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)' $(HANDOFF_DIR)/logs/$(1).log; \
  if [ $$status -ne 0 ]; then tail -5 $(HANDOFF_DIR)/logs/$(1).log; echo "FAIL $(1): exit $$status"; exit 1; fi
endef

# FINAL DATABASE
# The views follow the final stage's outputs through this stamp, which only
# changes when they do. The flow stages are never prerequisites, so a
# hand-off after `make signoff` does not rebuild the block.
FINAL_OUTPUTS = $(addprefix $(FLOW_BUILD)/,final.odb final.v final.pwr.v final.gds)
HANDOFF_STAMP = $(HANDOFF_DIR)/checks/final.stamp

$(HANDOFF_STAMP): FORCE_HANDOFF
	@for file in $(FINAL_OUTPUTS); do \
	  test -f $$file || { echo "no $$file: the final stage has not run"; exit 1; }; \
	done
	@mkdir -p $(dir $@)
	@stat -c '%n %s %Y' $(FINAL_OUTPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE_HANDOFF
FORCE_HANDOFF:

# LAYOUT
$(HANDOFF_TOP).gds: $(HANDOFF_STAMP) $(HANDOFF_TOP).lef $(HANDOFF_SCRIPTS)/gds_check.py
	cp $(FLOW_BUILD)/final.gds $@.tmp
	$(call handoff_check,gds_check,$(KLAYOUT) -zz -r $(HANDOFF_SCRIPTS)/gds_check.py -rd gds=$@.tmp \
	  -rd design=$(DESIGN_TOP) -rd size="$$(awk '/^ *SIZE /{print $$2, $$4; exit}' $(HANDOFF_TOP).lef)")
	mv $@.tmp $@

$(HANDOFF_TOP).lef: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)/lef.tcl $(HANDOFF_SCRIPTS)/lef_check.tcl
	$(call handoff_logged,lef,HANDOFF_OUT=$@.tmp $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/lef.tcl)
	$(call handoff_check,lef_check,CHECK_LEF=$@.tmp CHECK_PORTS=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).ports \
	  $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/lef_check.tcl)
	mv $@.tmp $@

# NETLISTS
$(HANDOFF_TOP).v: $(HANDOFF_STAMP) $(HANDOFF_TOP).lef $(HANDOFF_SCRIPTS)/netlist_check.tcl
	cp $(FLOW_BUILD)/final.v $@.tmp
	$(call handoff_check,netlist_check,CHECK_NETLIST=$@.tmp CHECK_SUPPLIES=0 \
	  CHECK_PORTS=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).ports $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/netlist_check.tcl)
	mv $@.tmp $@

$(HANDOFF_TOP).pwr.v: $(HANDOFF_STAMP) $(HANDOFF_TOP).lef $(HANDOFF_SCRIPTS)/netlist_check.tcl
	cp $(FLOW_BUILD)/final.pwr.v $@.tmp
	$(call handoff_check,netlist_check.pwr,CHECK_NETLIST=$@.tmp CHECK_SUPPLIES=1 \
	  CHECK_PORTS=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).ports $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/netlist_check.tcl)
	mv $@.tmp $@

# PARASITICS
$(HANDOFF_TOP).%.spef: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)/extract.tcl
	$(call handoff_logged,extract.$*,HANDOFF_CORNER=$* \
	  $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/extract.tcl)

# CONSTRAINTS
# The port budgets become numbers of the corner's own extraction. Each SDC
# is then read on the hand-off netlist and must give every port the slack
# that the project's SDC gives it on the final database.
define handoff_sdc
$(HANDOFF_TOP).$(1).%.sdc: $(HANDOFF_TOP).%.spef $(HANDOFF_TOP).v $(2) \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/rewrite_sdc.tcl $(HANDOFF_SCRIPTS)/sdc_check.tcl \
    $(HANDOFF_SCRIPTS)/corner.tcl flow/shift_sdc.tcl
	$$(call handoff_logged,sdc.$(1).$$*,HANDOFF_CORNER=$$* HANDOFF_MODE=$(1) HANDOFF_OUT=$$@.tmp \
	  $$(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/sdc.tcl)
	$$(call handoff_check,sdc_check.$(1).$$*,HANDOFF_CORNER=$$* CHECK_MODE=$(1) CHECK_SDC=$$@.tmp CHECK_NETLIST=$(HANDOFF_TOP).v \
	  CHECK_SPEF=$(HANDOFF_TOP).$$*.spef CHECK_SLACK=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).$(1).$$*.slack \
	  $$(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/sdc_check.tcl)
	mv $$@.tmp $$@
endef
$(eval $(call handoff_sdc,func,$(FUNC_SDC)))
$(eval $(call handoff_sdc,shift,$(SHIFT_SDC)))

# TIMING MODELS
$(HANDOFF_TOP)_%.lib: $(HANDOFF_TOP).func.%.sdc $(HANDOFF_TOP).%.spef $(HANDOFF_SCRIPTS)/model.tcl \
    $(HANDOFF_SCRIPTS)/model_check.tcl $(HANDOFF_SCRIPTS)/corner.tcl
	$(call handoff_logged,model.$*,HANDOFF_CORNER=$* HANDOFF_OUT=$@.tmp \
	  $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/model.tcl)
	$(call handoff_check,model_check.$*,CHECK_LIBERTY=$@.tmp CHECK_LIBRARY=$(DESIGN_TOP)_$* \
	  CHECK_PORTS=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).ports $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/model_check.tcl)
	mv $@.tmp $@

# MODEL ARCS
# compare.tcl times the routed block on the corner's SPEF with the SDC that
# the model was written with, without derates and clock uncertainty, and
# arc_check.py reads the model's arcs for the same ports.
$(HANDOFF_DIR)/checks/$(DESIGN_TOP).arcs.%.txt: $(HANDOFF_TOP)_%.lib $(HANDOFF_TOP).%.spef \
    $(HANDOFF_SCRIPTS)/compare.tcl $(HANDOFF_SCRIPTS)/arc_check.py
	$(call handoff_logged,compare.$*,HANDOFF_CORNER=$* COMPARE_BARE=1 \
	  COMPARE_SDC=$(HANDOFF_DIR)/checks/$(DESIGN_TOP).func.$*.model.sdc $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/compare.tcl)
	$(call handoff_check,arc_check.$*,python3 $(HANDOFF_SCRIPTS)/arc_check.py $(HANDOFF_DIR)/logs/compare.$*.log \
	  $(HANDOFF_TOP)_$*.lib $(HANDOFF_DIR)/checks/$(DESIGN_TOP).func.$*.model.sdc $(HANDOFF_ARC_TOLERANCE_PS))
	cp $(HANDOFF_DIR)/logs/arc_check.$*.log $@

# PIN ORDER
$(HANDOFF_DIR)/pin_order.rst: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)/pin_order.tcl
	$(call handoff_logged,pin_order,PIN_ORDER_FILE=$@ $(HANDOFF_RUN) $(HANDOFF_SCRIPTS)/pin_order.tcl)

# The table kept in the documents is refreshed from the hand-off copy.
pin-order: $(HANDOFF_DIR)/pin_order.rst
	cp $< $(PIN_ORDER_DOC)

handoff-selftest:
	HANDOFF_SELFTEST_DIR=$(HANDOFF_SELFTEST_DIR) OPENROAD_RUN="$(HANDOFF_RUN)" bash $(HANDOFF_SCRIPTS)/selftest.sh
