# Layout stages of maritsa_vaf through global placement, and the layout picture

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS := 8

# The place-and-route command comes from tools/tools.mk, and OpenROAD draws the picture.
FLOW_PNR = $(or $(PNR),$(error PNR, the place-and-route command, is not set in tools/tools.mk))
OPENROAD ?= openroad
PICTURE_WIDTH ?= 1200

FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(TOP).odb
PLACE_DB := $(FLOW_DIR)/place/$(TOP).odb
PLACE_DEF := $(FLOW_DIR)/place/$(TOP).def
PLACE_NETLIST := $(FLOW_DIR)/place/$(TOP).v
PICTURE := $(FLOW_DIR)/picture/$(TOP).png

.PHONY: floorplan place picture check-floorplan-rejects FORCE
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
picture: $(PICTURE)

# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp of checksums is replaced only when a sum differs.
define input_stamp
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

# Floorplan, pins, power grid and scan flops
$(FLOW_DIR)/floorplan/inputs.md5: FORCE | $(FLOW_NETLIST)
	$(call input_stamp,$(FLOW_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl)

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.md5
	FLOW_NETLIST=$(FLOW_NETLIST) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -n 40 $(@D)/floorplan.log; rm -f $@; exit 1; }

# Taps, checks, global placement and first timing
$(FLOW_DIR)/place/inputs.md5: FORCE | $(FLOORPLAN_DB)
	$(call input_stamp,$(FLOORPLAN_DB) $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl) flow/settings.tcl flow/place.tcl)

$(PLACE_DB) $(PLACE_DEF) $(PLACE_NETLIST) &: $(FLOW_DIR)/place/inputs.md5
	FLOW_FLOORPLAN_DB=$(FLOORPLAN_DB) FLOW_SDC=$(FLOW_SDC) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -n 40 $(@D)/place.log; rm -f $(PLACE_DB); exit 1; }

# Picture from the placed DEF, or from another stage's with PICTURE_DEF
PICTURE_DEF ?= $(PLACE_DEF)

$(FLOW_DIR)/picture/inputs.md5: FORCE | $(PICTURE_DEF)
	$(call input_stamp,$(PICTURE_DEF) flow/settings.tcl flow/picture.tcl)

$(PICTURE): $(FLOW_DIR)/picture/inputs.md5
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PICTURE_DEF) FLOW_PICTURE=$(abspath $@) FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 40 $(@D)/picture.log; rm -f $@; exit 1; }
	test -s $@

# The floorplan check must reject a layout that breaks its rules
check-floorplan-rejects:
	@mkdir -p $(FLOW_DIR)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_wrong.def \
	  --start-def tests/cases/floorplan_wrong.def --settings flow/settings.tcl \
	  > $(FLOW_DIR)/floorplan_wrong.log 2>&1; status=$$?; \
	cat $(FLOW_DIR)/floorplan_wrong.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan.py gave $$status on the wrong layout, not 1"; exit 1; fi; \
	for reason in "starting utilization" "frozen order" "above M7" "not flush with the core's north edge" \
	  "do not face each other" "within a macro's halo" "from a tap" "signal wires on" "left unswapped" \
	  "branches or stops" "off the placement grid"; do \
	  grep -q "$$reason" $(FLOW_DIR)/floorplan_wrong.log || { echo "no failure for: $$reason"; exit 1; }; \
	done; \
	echo "check_floorplan.py rejects the wrong layout for every planted fault"

self-test: check-floorplan-rejects

FORCE:
