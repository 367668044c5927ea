# Release 1.2's first layout: the functional ECO on release 1.1's routed database
#
# Not included by the Makefile. The four RTL mends of release 1.2 change the compare stage's
# stall, which feeds most pipeline enables, so the edit would need some 2,000 new cells, and
# release 1.2 is laid out afresh by the base's flow (make final-1.2). These stages ran the ECO of
# the per-stream prefetch-off bit alone at commit 793348b, where make eco runs them.

.PHONY: eco-edit eco-route eco-repair eco
# The edit, derived from the base's and the patched copy's synthesized netlists
# and the netlist of release 1.1's routed database
ECO_EDIT := $(ECO_DIR)/edit/edit.tcl
ECO_BASE_DB := $(ECO_DB)
ECO_BASE_NETLIST := $(FINAL_DIR)/$(TOP).v

$(ECO_DIR)/edit/inputs.md5: FORCE | eco-synth $(SYNTH_NETLIST) $(ECO_BASE_NETLIST)
	$(call input_stamp,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BASE_NETLIST) scripts/eco_edit.py)

$(ECO_EDIT): $(ECO_DIR)/edit/inputs.md5
	python3 scripts/eco_edit.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --routed $(ECO_BASE_NETLIST) \
	  --liberty $(SLOW_CELL_LIBS) $(MACRO_LIBS) --tcl $@.new --summary $(@D)/summary.json
	mv $@.new $@

# Edit stage: new cells, sweep, clock and scan joins, placement with every other cell locked
ECO_EDIT_DB := $(ECO_FLOW_DIR)/edit/$(TOP).odb
ECO_EDIT_DEF := $(ECO_FLOW_DIR)/edit/$(TOP).def
eco-edit: $(ECO_EDIT_DB)

$(ECO_FLOW_DIR)/edit/inputs.md5: FORCE | $(ECO_EDIT) $(ECO_BASE_DB)
	$(call input_stamp,$(ECO_BASE_DB) $(ECO_EDIT) $(CHAINS_ORDER) flow/settings.tcl flow/backend.tcl flow/eco_procs.tcl flow/eco_edit.tcl)

$(ECO_EDIT_DB) $(ECO_EDIT_DEF) &: $(ECO_FLOW_DIR)/edit/inputs.md5
	FLOW_BASE_DB=$(ECO_BASE_DB) FLOW_EDIT=$(ECO_EDIT) FLOW_CHAINS_ORDER=$(CHAINS_ORDER) FLOW_RESULTS=$(@D) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_edit.tcl > $(@D)/edit.log 2>&1 \
	  || { tail -n 40 $(@D)/edit.log; rm -f $(ECO_EDIT_DB); exit 1; }
	@cat $(@D)/edit.txt | head -n 5

# Route stage: the changed nets alone, with every other wire held
ECO_ROUTE_DB := $(ECO_FLOW_DIR)/route/$(TOP).odb
ECO_ROUTE_DEF := $(ECO_FLOW_DIR)/route/$(TOP).def
eco-route: $(ECO_ROUTE_DB)

# $(call eco_route,EDITED_DEF,CHANGED_NETS,RESULT_DIR)
define eco_route
FLOW_DEF=$(1) FLOW_CHANGED_NETS=$(2) FLOW_RESULTS=$(3) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_route.tcl > $(3)/route.log 2>&1 \
	  || { tail -n 40 $(3)/route.log; exit 1; }; \
	python3 scripts/def_splice.py --into $(1) --wires $(3)/scratch.def --nets $(2) --out $(3)/$(TOP).def || exit 1; \
	FLOW_DEF=$(3)/$(TOP).def FLOW_RESULTS=$(3) \
	  $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_load_def.tcl > $(3)/load.log 2>&1 \
	  || { tail -n 40 $(3)/load.log; rm -f $(3)/$(TOP).odb; exit 1; }; \
	grep -E '^eco route:' $(3)/route.log $(3)/load.log
endef

$(ECO_FLOW_DIR)/route/inputs.md5: FORCE | $(ECO_EDIT_DB)
	$(call input_stamp,$(ECO_EDIT_DEF) $(ECO_FLOW_DIR)/edit/changed_nets.txt flow/settings.tcl flow/backend.tcl \
	  flow/eco_route.tcl flow/eco_load_def.tcl scripts/def_splice.py)

$(ECO_ROUTE_DB) $(ECO_ROUTE_DEF) &: $(ECO_FLOW_DIR)/route/inputs.md5
	$(call eco_route,$(ECO_EDIT_DEF),$(ECO_FLOW_DIR)/edit/changed_nets.txt,$(@D))

# Repair and routing in two rounds
# A round repairs setup and hold where they fall short, places the new cells with every other
# cell locked, and routes the changed nets with the others held. Routing can move the wires of
# nets beside the new cells, so the second round times the routed result again.
# $(call eco_repair_stage,INPUT_DB,INPUT_DEF,RESULT_DIR)
define eco_repair_stage
$(3)/inputs.md5: FORCE | $(1)
	$$(call input_stamp,$(2) $$(wildcard $(ECO_SRC)/constraints/*.sdc $(ECO_SRC)/constraints/*.tcl) flow/settings.tcl \
	  flow/backend.tcl flow/eco_procs.tcl flow/eco_repair.tcl)

$(3)/$(TOP).odb $(3)/$(TOP).def $(3)/changed_nets.txt &: $(3)/inputs.md5
	FLOW_ROUTE_DB=$(1) FLOW_SDC=$(ECO_FLOW_SDC) FLOW_RESULTS=$(3) \
	  $$(FLOW_PNR) -no_init -exit -threads $$(FLOW_THREADS) flow/eco_repair.tcl > $(3)/repair.log 2>&1 \
	  || { tail -n 40 $(3)/repair.log; rm -f $(3)/$(TOP).odb; exit 1; }
	@grep -E '^eco repair:' $(3)/repair.log
endef

# $(call eco_route_stage,REPAIR_DIR,RESULT_DIR)
define eco_route_stage
$(2)/inputs.md5: FORCE | $(1)/$(TOP).odb
	$$(call input_stamp,$(1)/$(TOP).def $(1)/changed_nets.txt flow/settings.tcl flow/backend.tcl \
	  flow/eco_route.tcl flow/eco_load_def.tcl scripts/def_splice.py)

$(2)/$(TOP).odb $(2)/$(TOP).def &: $(2)/inputs.md5
	@mkdir -p $(2)
	if [ -s $(1)/changed_nets.txt ]; then \
	  $$(call eco_route,$(1)/$(TOP).def,$(1)/changed_nets.txt,$(2)); \
	else \
	  cp $(1)/$(TOP).odb $(1)/$(TOP).def $(2)/; \
	fi
endef

$(eval $(call eco_repair_stage,$(ECO_ROUTE_DB),$(ECO_ROUTE_DEF),$(ECO_FLOW_DIR)/repair))
$(eval $(call eco_route_stage,$(ECO_FLOW_DIR)/repair,$(ECO_FLOW_DIR)/repaired))
$(eval $(call eco_repair_stage,$(ECO_FLOW_DIR)/repaired/$(TOP).odb,$(ECO_FLOW_DIR)/repaired/$(TOP).def,$(ECO_FLOW_DIR)/repair2))
$(eval $(call eco_route_stage,$(ECO_FLOW_DIR)/repair2,$(ECO_FLOW_DIR)/eco))

eco-repair: $(ECO_FLOW_DIR)/repair2/$(TOP).odb

# The ECO's layout: netlist and the router's extraction of the second round's result
ECO_LAYOUT_DB := $(ECO_FLOW_DIR)/eco/$(TOP).odb
ECO_LAYOUT_DEF := $(ECO_FLOW_DIR)/eco/$(TOP).def
ECO_LAYOUT_NETLIST := $(ECO_FLOW_DIR)/eco/$(TOP).v

$(ECO_LAYOUT_NETLIST): $(ECO_LAYOUT_DB) flow/eco_finish.tcl
	FLOW_SDC=$(ECO_FLOW_SDC) FLOW_RESULTS=$(@D) $(FLOW_PNR) -no_init -exit -threads $(FLOW_THREADS) flow/eco_finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -n 40 $(@D)/finish.log; rm -f $@; exit 1; }
	@cat $(@D)/timing.rpt

# Final GDS, DEF and netlist of the ECO, merged as the base's are
ECO_FINAL_DIR := $(ECO_FLOW_DIR)/final
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(TOP).gds
eco: $(ECO_FINAL_GDS) $(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).v $(ECO_FLOW_DIR)/stitch/chain_lengths.hex \
  $(ECO_FLOW_DIR)/cts/chains.order $(ECO_FLOW_DIR)/floorplan/$(TOP).def

$(ECO_FINAL_DIR)/inputs.md5: FORCE | $(ECO_LAYOUT_DEF) $(ECO_LAYOUT_NETLIST)
	$(call input_stamp,$(ECO_LAYOUT_DEF) $(ECO_LAYOUT_NETLIST) scripts/gds_merge.py)

$(ECO_FINAL_GDS): $(ECO_FINAL_DIR)/inputs.md5
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/gds_merge.py -rd def_file=$(ECO_LAYOUT_DEF) \
	  -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(TOP) -rd out=$(abspath $@) \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; rm -f $@; exit 1; }
	@test -s $@ || { tail -n 20 $(@D)/gds.log; echo "no GDS written"; exit 1; }
	@tail -n 2 $(@D)/gds.log

$(ECO_FINAL_DIR)/$(TOP).def: $(ECO_LAYOUT_DEF) | $(ECO_FINAL_GDS)
	cp $< $@

$(ECO_FINAL_DIR)/$(TOP).v: $(ECO_LAYOUT_NETLIST) | $(ECO_FINAL_GDS)
	cp $< $@

# The ECO keeps release 1.1's floorplan, which the floorplan check reads as the start
$(ECO_FLOW_DIR)/floorplan/$(TOP).def: $(FLOW_DIR)/floorplan/$(TOP).def
	mkdir -p $(@D)
	cp $< $@

# The scan files of the ECO's chains, where the own checks look for them
$(ECO_FLOW_DIR)/stitch/chain_lengths.hex: $(ECO_EDIT_DB)
	mkdir -p $(@D)
	cp $(ECO_FLOW_DIR)/edit/chain_lengths.hex $@

$(ECO_FLOW_DIR)/cts/chains.order: $(ECO_EDIT_DB)
	mkdir -p $(@D)
	cp $(ECO_FLOW_DIR)/edit/chains.order $@

# The ECO's drop against release 1.1's (the ninth run's ir items), within 0.02 points on each net
ECO_BASE_DROP := VDD=1.6796 VSS=2.2674
ECO_DROP_BOUND := 0.02

.PHONY: eco-drop eco-drop-rejects
eco-drop:
	python3 scripts/eco_drop.py --report $(ECO_SIGNOFF_DIR)/report.json --base $(ECO_BASE_DROP) --bound $(ECO_DROP_BOUND)

# The comparison must reject a report whose VSS drop rose by 0.04 points
eco-drop-rejects:
	@python3 scripts/eco_drop.py --report tests/cases/eco_drop_raised.json --base $(ECO_BASE_DROP) \
	  --bound $(ECO_DROP_BOUND); status=$$?; \
	if [ $$status -ne 1 ]; then echo "eco_drop.py gave $$status on the raised drop, not 1"; exit 1; fi; \
	echo "eco_drop.py rejects the raised drop"

# Picture of the ECO's layout with the cells that it added marked
ECO_PICTURE_DIR := $(ECO_DIR)/picture
ECO_PICTURE := $(ECO_PICTURE_DIR)/$(TOP)_eco.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).def flow/picture.tcl scripts/eco_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(ECO_FINAL_DIR)/$(TOP).def FLOW_PICTURE=$(abspath $(@D))/layout.png \
	  FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 40 $(@D)/picture.log; exit 1; }
	python3 scripts/eco_picture.py --base $(FINAL_DIR)/$(TOP).def --eco $(ECO_FINAL_DIR)/$(TOP).def \
	  --picture $(@D)/layout.png --out $@ --list $(@D)/marked.txt
