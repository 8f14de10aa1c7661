# Clock-tree figures: where each branch spends its delay, and the clock
# network's power by group

CLOCK_DIR ?= build/clock
# The database whose tree is reported, and the own clock-tree check's logs
# of the same database (make own-clock-tree with OWN_CLOCK_ODB set to it)
CLOCK_ODB ?= $(OWN_CLOCK_ODB)
CLOCK_LOGS ?= $(OWN_DIR)/clock_tree
# Instance power: the sign-off run's, or the tree stage's estimate
SIGNOFF_POWER ?= build/signoff/fhgw/power/instances.tsv
TREE_POWER_ODB ?= $(FLOW_DIR)/cts/fhgw.odb
TREE_POWER_ACTIVITY ?= build/signoff/fhgw/activity/activity.tcl

.PHONY: clock-tree-report clock-power tree-power hold-buffers clock-report-faults

clock-tree-report:
	@mkdir -p $(CLOCK_DIR)
	openroad -python -no_splash -exit scripts/clock/tree_dump.py $(CLOCK_ODB) --out $(CLOCK_DIR)/structure.json
	$(PYTHON) scripts/clock/tree_report.py --structure $(CLOCK_DIR)/structure.json \
	  --log SS=$(CLOCK_LOGS)/func_SS.log --log TT=$(CLOCK_LOGS)/func_TT.log --log FF=$(CLOCK_LOGS)/func_FF.log \
	  | tee $(CLOCK_DIR)/tree.rpt

clock-power:
	@mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/clock/power_groups.py $(SIGNOFF_POWER) | tee $(CLOCK_DIR)/power.rpt

# Hold buffers by the kind of endpoint that they serve
HOLD_BUFFERS_ODB ?= $(FLOW_DIR)/final/fhgw.odb
hold-buffers:
	@mkdir -p $(CLOCK_DIR)
	openroad -python -no_splash -exit scripts/clock/hold_buffers.py $(HOLD_BUFFERS_ODB) | tee $(CLOCK_DIR)/hold_buffers.rpt

# The placed block's power with a sign-off run's activity, before routing
tree-power:
	@mkdir -p $(CLOCK_DIR)
	POWER_ODB=$(TREE_POWER_ODB) POWER_ACTIVITY=$(TREE_POWER_ACTIVITY) POWER_OUT=$(CLOCK_DIR)/tree_power.tsv \
	  $(OPENROAD) scripts/clock/tree_power.tcl > $(CLOCK_DIR)/tree_power.log 2>&1 \
	  || { tail -20 $(CLOCK_DIR)/tree_power.log; exit 1; }
	@grep -q "^POWER DONE" $(CLOCK_DIR)/tree_power.log || { echo "tree-power: the session stopped early"; exit 1; }
	$(PYTHON) scripts/clock/power_groups.py $(CLOCK_DIR)/tree_power.tsv | tee $(CLOCK_DIR)/tree_power.rpt

# The report scripts on good and damaged inputs
clock-report-faults:
	$(PYTHON) tests/faults/clock_reports.py
