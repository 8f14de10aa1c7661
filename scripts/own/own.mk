# Own sign-off checks: the targets that the signoff command does not measure
# Each check fails on a missing input, so signoff-own must run after the full
# flow and the views. OWN_ODB, OWN_CLOCK_ODB and OWN_NETLIST may point at an
# earlier checkpoint while the flow is being built up.

OWN_DIR ?= build/own
OWN_ODB ?= $(FLOW_DIR)/final/fhgw.odb
OWN_CLOCK_ODB ?= $(OWN_ODB)
OWN_SYNTH ?= $(FLOW_DIR)/synth/fhgw.v
OWN_NETLIST ?= $(FLOW_DIR)/final/fhgw.v
OWN_FLOORPLAN ?= $(FLOW_DIR)/floorplan/fhgw.odb
OWN_VIEWS ?= $(FLOW_DIR)/views
OWN_MODES ?= --mode func=constraints/fhgw_func.sdc --mode shift=constraints/fhgw_shift.sdc
OWN_REPORT ?= build/signoff/fhgw/report.json
OWN_PLACED ?= $(FLOW_DIR)/global_place/fhgw.odb
OWN_ECO_BEFORE ?= $(FLOW_DIR)/detail_route/fhgw.odb
OWN_CHECKS = own-reset-x own-scan-flush own-clock-tree own-vt-mix own-floorplan own-liberty-views own-spare-reach \
  own-eco-swaps

.PHONY: signoff signoff-own own-faults $(OWN_CHECKS)

own-reset-x:
	$(PYTHON) scripts/own/reset_x.py --netlist synth=$(OWN_SYNTH) --netlist final=$(OWN_NETLIST) --work $(OWN_DIR)/reset_x

own-scan-flush:
	$(PYTHON) scripts/own/scan_flush.py --odb $(OWN_ODB) --work $(OWN_DIR)/scan_flush

own-clock-tree:
	$(PYTHON) scripts/own/clock_tree.py --odb $(OWN_CLOCK_ODB) $(OWN_MODES) --work $(OWN_DIR)/clock_tree

own-vt-mix:
	openroad -python -no_splash -exit scripts/own/vt_mix.py $(OWN_ODB)

# Utilization and outline at the floorplan, and macros, pins, layers and
# chains on the final layout
own-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --floorplan $(OWN_FLOORPLAN) --placed $(OWN_ODB)

own-liberty-views:
	$(PYTHON) scripts/own/liberty_views.py --odb $(OWN_ODB) --netlist $(OWN_NETLIST) --views $(OWN_VIEWS) --work $(OWN_DIR)/liberty_views

# Spares as held since global placement, and the patch list's reach
own-spare-reach:
	openroad -python -no_splash -exit scripts/own/spare_reach.py --placed $(OWN_PLACED) --finished $(OWN_ODB) \
	  --patches scripts/own/spare_patches.toml --report $(OWN_DIR)/spare_reach.rpt

# The ECO stage changes nothing but threshold-voltage flavours
own-eco-swaps:
	openroad -python -no_splash -exit scripts/own/eco_swaps.py $(OWN_ECO_BEFORE) $(OWN_ODB)

# Every check runs, and the target fails if any one did.
signoff-own:
	@rm -rf $(OWN_DIR)/logs; mkdir -p $(OWN_DIR)/logs; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "$$check: running, log in $(OWN_DIR)/logs/$$check.log"; \
	  $(MAKE) --no-print-directory $$check > $(OWN_DIR)/logs/$$check.log 2>&1; \
	  code=$$?; \
	  echo "own check exit $$code" >> $(OWN_DIR)/logs/$$check.log; \
	  [ $$code -eq 0 ] || failed="$$failed $$check"; \
	done; \
	$(PYTHON) scripts/own/summary.py --logs $(OWN_DIR)/logs --report $(OWN_REPORT) --out $(OWN_DIR)/summary.txt \
	  $(OWN_CHECKS) || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own: PASS"

# Sign-off from a clean checkout
# The flow must reach GDS, or there is nothing to judge. After that every
# step runs, and the target fails if the views, the signoff command or any
# own check failed. SIGNOFF OPEN exits 0 while each miss stands in
# signoff/pending.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
signoff:
	$(MAKE) gds picture
	@status=0; \
	$(MAKE) views || status=1; \
	signoff run signoff/fhgw.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

own-faults:
	$(PYTHON) scripts/own/faults.py --odb $(OWN_ODB) --clock-odb $(OWN_CLOCK_ODB) --netlist $(OWN_NETLIST) \
	  --views $(OWN_VIEWS) --placed $(OWN_PLACED) --eco-before $(OWN_ECO_BEFORE) --work $(OWN_DIR)/faults
