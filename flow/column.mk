# Checks of the six-instance column
# Reads the hand-off views and the own clock check's logs, and fails on a
# missing one. The hops are timed twice: from the Liberty models, without
# OCV derates, and flat, two instances of the netlist with the SPEF, the
# port nets stitched across the seam, and the derates, in OpenSTA (about
# 5 minutes at 4 threads). COLUMN_REPORT can point away from VIEWS_DIR when the views are
# another build's and must stay untouched.

COLUMN_REPORT ?= $(VIEWS_DIR)/column.rpt
COLUMN_WORK ?= $(FLOW_DIR)/column

.PHONY: column column-faults

# Every script runs, and the target fails if any one did.
column:
	@mkdir -p $(dir $(COLUMN_REPORT))
	@status=0; \
	{ \
	  $(PYTHON) scripts/column/check_column.py $(VIEWS_DIR)/fhgw.lef || status=1; \
	  echo; \
	  $(PYTHON) scripts/column/hop_timing.py --sdc $(VIEWS_DIR)/fhgw_func.sdc \
	    --liberty $(VIEWS_DIR)/fhgw_SS.lib $(VIEWS_DIR)/fhgw_TT.lib $(VIEWS_DIR)/fhgw_FF.lib || status=1; \
	  echo; \
	  $(PYTHON) scripts/column/insertion.py --logs $(OWN_DIR)/clock_tree || status=1; \
	  echo; \
	  $(PYTHON) scripts/column/flat_hop.py --views $(VIEWS_DIR) --work $(COLUMN_WORK)/flat || status=1; \
	} > $(COLUMN_REPORT) 2>&1; \
	cat $(COLUMN_REPORT); \
	if [ $$status -ne 0 ]; then echo "column: FAIL, see $(COLUMN_REPORT)"; exit 1; fi; \
	echo "column: PASS, report in $(COLUMN_REPORT)"

# A moved twin pin for the column check; a raised setup and a raised hold
# constraint for the model hop timing, a cut clk period and an unstitched
# seam net for the flat hop timing, and a cut clock log for the insertion.
column-faults:
	$(PYTHON) tests/faults/column_moved_pin.py --lef $(VIEWS_DIR)/fhgw.lef --work $(COLUMN_WORK)/faults
	$(PYTHON) tests/faults/column_timing.py --views $(VIEWS_DIR) --logs $(OWN_DIR)/clock_tree \
	  --work $(COLUMN_WORK)/faults
