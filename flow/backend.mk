# Clock tree, routing, finishing and GDS

BACKEND = flow/setup.tcl flow/backend.tcl $(FUNC_SDC)
# ECO_SKIP=1 passes the routed block to finishing without the ECO stage's repair.
ECO_SKIP ?= 0
export ECO_SKIP
# ECO_ROUTE=1 adds the rerouting repair (buffers, sizing and incremental
# detailed route, flow/eco_route.tcl) after the threshold-voltage swaps. It
# is off by default: it has not been seen to converge (on the fifth pass's
# routed block the router left 2,580 violations after 28 buffers, cause not
# found), and no step that has not been seen to work runs in the sign-off
# build. With it off, a miss that the swaps leave is reported by the ECO
# stage and fails sign-off.
ECO_ROUTE ?= 0
export ECO_ROUTE
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts global-route detail-route eco finish gds backend picture

cts: place
	@$(STAGE) --name cts --dir $(FLOW_DIR)/cts $(STA_FATAL) \
	  --inputs flow/cts.tcl flow/scan.tcl $(BACKEND) $(FLOW_DIR)/place/fhgw.odb \
	  --outputs $(FLOW_DIR)/cts/repaired.odb \
	  -- $(OPENROAD) flow/cts.tcl
	@$(STAGE) --name cts_mirror --dir $(FLOW_DIR)/cts $(STA_FATAL) \
	  --inputs flow/cts_mirror.tcl $(BACKEND) $(FLOW_DIR)/cts/repaired.odb \
	  --outputs $(FLOW_DIR)/cts/fhgw.odb \
	  -- $(OPENROAD) flow/cts_mirror.tcl
	@cat $(FLOW_DIR)/cts/tree.rpt $(FLOW_DIR)/cts/cts.rpt

global-route: cts
	@$(STAGE) --name global_route --dir $(FLOW_DIR)/global_route $(STA_FATAL) \
	  --inputs flow/global_route.tcl $(BACKEND) $(FLOW_DIR)/cts/fhgw.odb \
	  --outputs $(FLOW_DIR)/global_route/fhgw.odb \
	  -- $(OPENROAD) flow/global_route.tcl
	@cat $(FLOW_DIR)/global_route/global_route.rpt

detail-route: global-route
	@$(STAGE) --name detail_route --dir $(FLOW_DIR)/detail_route $(STA_FATAL) \
	  --inputs flow/detail_route.tcl $(BACKEND) $(FLOW_DIR)/global_route/fhgw.odb \
	  --outputs $(FLOW_DIR)/detail_route/fhgw.odb \
	  -- $(OPENROAD) flow/detail_route.tcl
	@cat $(FLOW_DIR)/detail_route/detail_route.rpt

eco: detail-route
	tclsh tests/cases/eco/slew_report.tcl
	@$(STAGE) --name eco --dir $(FLOW_DIR)/eco $(STA_FATAL) --setting ECO_SKIP=$(ECO_SKIP) --setting ECO_ROUTE=$(ECO_ROUTE) \
	  --inputs flow/eco.tcl flow/eco_route.tcl flow/slew_report.tcl $(BACKEND) $(FLOW_DIR)/detail_route/fhgw.odb $(FLOW_DIR)/detail_route/fhgw.spef $(FLOW_DIR)/detail_route/detail_route.rpt \
	  --outputs $(FLOW_DIR)/eco/fhgw.odb \
	  -- $(OPENROAD) flow/eco.tcl
	@cat $(FLOW_DIR)/eco/eco.rpt

finish: eco
	@$(STAGE) --name finish --dir $(FLOW_DIR)/final $(STA_FATAL) \
	  --inputs flow/finish.tcl $(BACKEND) $(FLOW_DIR)/eco/fhgw.odb \
	  --outputs $(FLOW_DIR)/final/fhgw.odb $(FLOW_DIR)/final/fhgw.def $(FLOW_DIR)/final/fhgw.v \
	  -- $(OPENROAD) flow/finish.tcl
	@cat $(FLOW_DIR)/final/final.rpt

gds: finish
	@$(STAGE) --name gds --dir $(FLOW_DIR)/final \
	  --inputs flow/gds.py $(FLOW_DIR)/final/fhgw.def \
	  --outputs $(FLOW_DIR)/final/fhgw.gds \
	  -- $(KLAYOUT_PYTHON) flow/gds.py $(FLOW_DIR)/final/fhgw.def $(FLOW_DIR)/final/fhgw.gds

backend: gds

# Layout picture for runs/ and the README
picture: gds
	$(KLAYOUT_PYTHON) flow/picture.py $(FLOW_DIR)/final/fhgw.gds runs/layout.png
