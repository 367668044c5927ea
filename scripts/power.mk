# Power breakdown of the sign-off run and structure of the final clock trees (after flow/backend.mk)

.PHONY: power-breakdown power-breakdown-rejects clock-tree-report clock-tree-rejects

POWER_DIR ?= build/power
POWER_SIGNOFF_DIR ?= build/signoff/$(TOP)
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_NETLIST ?= $(FINAL_DIR)/$(TOP).v
POWER_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_64x64,$(ASAP7_DIR)/lef/$(macro).lef)

# Sign-off's groups, the standard cells by class and by unit
power-breakdown:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/power_breakdown.py --power $(POWER_SIGNOFF_DIR)/power --netlist $(POWER_NETLIST) \
	  --lef $(POWER_LEFS) --config $(POWER_CONFIG) --report $(POWER_SIGNOFF_DIR)/report.json \
	  --tsv $(POWER_DIR)/instances.tsv > $(POWER_DIR)/power_breakdown.txt; status=$$?; \
	cat $(POWER_DIR)/power_breakdown.txt; exit $$status

# A power table with one row whose parts miss its total must fail, and so must a broken line
# and a report whose clock group differs. With that row mended the same input must pass.
POWER_CASE := tests/cases/power_unbalanced
power_case = python3 scripts/power_breakdown.py --power $(POWER_CASE) --netlist $(POWER_CASE)/power_unbalanced.v \
  --lef $(POWER_LEFS) --config $(POWER_CASE)/limits.toml --report $(POWER_CASE)/report.json

power-breakdown-rejects:
	@mkdir -p $(POWER_DIR)
	@$(power_case) > $(POWER_DIR)/unbalanced.txt 2>&1; status=$$?; cat $(POWER_DIR)/unbalanced.txt; \
	test $$status -eq 1 || { echo "power_breakdown.py gave $$status on the unbalanced table, not 1"; exit 1; }; \
	grep -q '^power_breakdown: .*instances.tsv:7: _101_ has internal, switching and leakage of 0.00031 mW but a total of 0.00041 mW' \
	  $(POWER_DIR)/unbalanced.txt || { echo "power_breakdown.py failed, but not on the row of _101_"; exit 1; }
	@sed '7s/4\.1e-7$$/3.1e-7/' $(POWER_CASE)/instances.tsv > $(POWER_DIR)/mended.tsv
	@$(power_case) --instances $(POWER_DIR)/mended.tsv > $(POWER_DIR)/mended.txt 2>&1 \
	  || { cat $(POWER_DIR)/mended.txt; echo "power_breakdown.py fails on the mended table too"; exit 1; }
	@sed '7s/\t/ /' $(POWER_DIR)/mended.tsv > $(POWER_DIR)/broken_line.tsv
	@$(power_case) --instances $(POWER_DIR)/broken_line.tsv > $(POWER_DIR)/broken_line.txt 2>&1; status=$$?; \
	cat $(POWER_DIR)/broken_line.txt; \
	test $$status -eq 1 && grep -q "broken_line.tsv:7: cannot parse" $(POWER_DIR)/broken_line.txt \
	  || { echo "power_breakdown.py did not reject the broken line"; exit 1; }
	@sed 's/"clock_power_mw": 0.00182/"clock_power_mw": 0.01182/' $(POWER_CASE)/report.json > $(POWER_DIR)/other_report.json
	@$(power_case) --instances $(POWER_DIR)/mended.tsv --report $(POWER_DIR)/other_report.json \
	  > $(POWER_DIR)/other_report.txt 2>&1; status=$$?; \
	grep '^FAIL' $(POWER_DIR)/other_report.txt; \
	test $$status -eq 1 && grep -q "^FAIL: the clock group is 0.002 mW here but 0.012 mW in the report" $(POWER_DIR)/other_report.txt \
	  || { echo "power_breakdown.py did not reject a report whose clock group differs"; exit 1; }
	@echo "power_breakdown.py rejects the unbalanced row, the broken line and a report that differs, and passes the mended table"

# Levels, leaves, clock gates and wire of each tree below its root
CLOCK_TREE_DEF ?= $(FINAL_DIR)/$(TOP).def
CLOCK_TREE_ROOTS := --clock clk=u_core_switch --clock pclk=u_apb_switch --clock tck=tck
CLOCK_TREE_BOUNDS := --max-levels clk=10 --max-levels pclk=5

clock-tree-report:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/clock_tree_report.py --def $(CLOCK_TREE_DEF) --lef $(POWER_LEFS) $(CLOCK_TREE_ROOTS) \
	  $(CLOCK_TREE_BOUNDS) --gates > $(POWER_DIR)/clock_tree.txt; status=$$?; \
	sed '/^Clock gates of/,/^$$/d' $(POWER_DIR)/clock_tree.txt; \
	echo "clock gates and their fanout in $(POWER_DIR)/clock_tree.txt"; exit $$status

# A tree with twelve buffers between the core switch and one register must break the bound of clk
clock-tree-rejects:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/clock_tree_report.py --def tests/cases/clock_tree_deep.def --lef $(POWER_LEFS) \
	  $(CLOCK_TREE_ROOTS) $(CLOCK_TREE_BOUNDS) > $(POWER_DIR)/clock_tree_deep.txt 2>&1; status=$$?; \
	cat $(POWER_DIR)/clock_tree_deep.txt; \
	test $$status -eq 1 || { echo "clock_tree_report.py gave $$status on the deep tree, not 1"; exit 1; }; \
	test "$$(grep -c '^FAIL' $(POWER_DIR)/clock_tree_deep.txt)" -eq 1 \
	  && grep -q '^FAIL: clk has 1 of 3 sinks more than 10 buffer levels below its root, the deepest at 12' \
	  $(POWER_DIR)/clock_tree_deep.txt || { echo "clock_tree_report.py failed, but not on the depth of clk alone"; exit 1; }; \
	echo "clock_tree_report.py rejects the deep tree"

self-test: power-breakdown-rejects clock-tree-rejects
