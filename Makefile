# Forcola-FHGW build

PYTHON ?= python3
FLOW_DIR ?= build/flow
CARRIERS ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# The frozen outline (README, RTL freeze)
DIE_WIDTH ?= 201.036
DIE_HEIGHT ?= 320.362
FUNC_SDC ?= constraints/fhgw_func.sdc
export FLOW_DIR CARRIERS RTL_FILES DIE_WIDTH DIE_HEIGHT FUNC_SDC

# Flow
# A stage runs again only when the content of its inputs or settings changes.
# A constraint that names nothing is fatal in every OpenROAD stage, and so is
# any finding of check_setup at placement.
STAGE = $(PYTHON) flow/stage.py
OPENROAD = openroad -no_init -no_splash -exit
STA_FATAL = --fatal '\[WARNING STA-[0-9]+\] .* not found' --fatal 'STA-0471'
SETUP_FATAL = --fatal '^Warning: There (is|are) [0-9]+ '
SHARED = flow/setup.tcl $(FUNC_SDC)

.PHONY: synth floorplan macros pins pdn global-place place audit check-floorplan early flow-faults ci-flow clean-flow

synth:
	@$(STAGE) --name synth --dir $(FLOW_DIR)/synth \
	  --inputs flow/synth.tcl $(RTL_FILES) --setting CARRIERS=$(CARRIERS) \
	  --outputs $(FLOW_DIR)/synth/fhgw.v $(FLOW_DIR)/synth/stat.json \
	  -- yosys -c flow/synth.tcl
	@$(PYTHON) flow/cell_report.py $(FLOW_DIR)/synth/stat.json --json $(FLOW_DIR)/synth/units.json \
	  | tee $(FLOW_DIR)/synth/units.rpt

floorplan: synth
	@$(STAGE) --name floorplan --dir $(FLOW_DIR)/floorplan $(STA_FATAL) $(SETUP_FATAL) \
	  --inputs flow/floorplan.tcl flow/scan.tcl $(SHARED) $(FLOW_DIR)/synth/fhgw.v \
	  --setting DIE_WIDTH=$(DIE_WIDTH) --setting DIE_HEIGHT=$(DIE_HEIGHT) \
	  --outputs $(FLOW_DIR)/floorplan/fhgw.odb \
	  -- $(OPENROAD) flow/floorplan.tcl
	@cat $(FLOW_DIR)/floorplan/floorplan.rpt

macros: floorplan
	@$(STAGE) --name macros --dir $(FLOW_DIR)/macros $(STA_FATAL) \
	  --inputs flow/macros.tcl $(SHARED) $(FLOW_DIR)/floorplan/fhgw.odb \
	  --outputs $(FLOW_DIR)/macros/fhgw.odb \
	  -- $(OPENROAD) flow/macros.tcl

pins: macros
	@$(STAGE) --name pins --dir $(FLOW_DIR)/pins $(STA_FATAL) \
	  --inputs flow/pins.tcl $(SHARED) $(FLOW_DIR)/macros/fhgw.odb \
	  --outputs $(FLOW_DIR)/pins/fhgw.odb \
	  -- $(OPENROAD) flow/pins.tcl

pdn: pins
	@$(STAGE) --name pdn --dir $(FLOW_DIR)/pdn $(STA_FATAL) \
	  --inputs flow/pdn.tcl $(SHARED) $(FLOW_DIR)/pins/fhgw.odb \
	  --outputs $(FLOW_DIR)/pdn/fhgw.odb \
	  -- $(OPENROAD) flow/pdn.tcl

global-place: pdn
	@$(STAGE) --name global_place --dir $(FLOW_DIR)/global_place $(STA_FATAL) $(SETUP_FATAL) \
	  --inputs flow/global_place.tcl flow/scan.tcl flow/spares.tcl $(SHARED) $(FLOW_DIR)/pdn/fhgw.odb \
	  --outputs $(FLOW_DIR)/global_place/fhgw.odb \
	  -- $(OPENROAD) flow/global_place.tcl

place: global-place
	@$(STAGE) --name place --dir $(FLOW_DIR)/place $(STA_FATAL) $(SETUP_FATAL) \
	  --inputs flow/place.tcl flow/scan.tcl flow/spares.tcl $(SHARED) $(FLOW_DIR)/global_place/fhgw.odb \
	  --outputs $(FLOW_DIR)/place/fhgw.odb \
	  -- $(OPENROAD) flow/place.tcl
	@cat $(FLOW_DIR)/place/place.rpt

# Checks on the placed block
# Each reads what an earlier run left and fails when it is missing, so that
# the fault runner can point them at damaged copies. They read the legalized
# global placement, where continuous integration stops.
AUDIT_ODB ?= $(FLOW_DIR)/global_place/fhgw.odb
AUDIT_DIR ?= $(FLOW_DIR)/audit
PLACED_ODB ?= $(FLOW_DIR)/global_place/fhgw.odb
export AUDIT_ODB

audit:
	@$(STAGE) --name audit --dir $(AUDIT_DIR) $(STA_FATAL) $(SETUP_FATAL) \
	  --inputs flow/audit.tcl flow/spares.tcl $(SHARED) $(AUDIT_ODB) \
	  -- $(OPENROAD) flow/audit.tcl

check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --floorplan $(FLOW_DIR)/floorplan/fhgw.odb --placed $(PLACED_ODB)

early:
	signoff run signoff/fhgw.toml --early $(PLACED_ODB)

flow-faults:
	$(PYTHON) tests/faults/run.py --flow-dir $(FLOW_DIR)

# Synthesis through legalized global placement, then every check of the
# placed block. The three checks read the checkpoint and write apart, so
# they run side by side; make fails if any of them fails.
ci-flow:
	$(MAKE) global-place
	$(MAKE) -j3 --output-sync=target audit check-floorplan early

clean-flow:
	rm -rf $(FLOW_DIR)

# Own sign-off checks
include scripts/own/own.mk

# Clock tree to GDS
include flow/backend.mk

# Hand-off views
include flow/views.mk

# The integration notes' table of spare islands, from the finished block
SPARE_TABLE_ODB ?= $(FLOW_DIR)/final/fhgw.odb
SPARE_TABLE_SOURCE ?= the finished block of the last make signoff
.PHONY: spare-table spare-picture
spare-table:
	openroad -python -no_splash -exit scripts/spare_table.py $(SPARE_TABLE_ODB) \
	  --out doc/spare_islands.rst --source "$(SPARE_TABLE_SOURCE)"

# The spare islands over the placement, for the runs record
spare-picture:
	openroad -python -no_splash -exit scripts/spare_picture.py $(SPARE_TABLE_ODB) runs/spares.png 600

# Checks of the six-instance column on the views
include flow/column.mk

# Clock-tree figures and the clock network's power
include flow/clock.mk

# Static drop under a chip-wide bump array at the phases of the column
include flow/phases.mk

# Bench, cases and continuous integration
SIGNOFF_JOBS ?= 8

.PHONY: bench cases ci ci-checks signoff

bench:
	signoff run signoff/fhgw.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

cases:
	$(PYTHON) model/gen_cases.py

# The test command: function checks on the RTL beside the flow through
# legalized global placement with every check of the placed block. The two
# share nothing, so they run side by side, each with its output kept
# together; make fails if either fails.
ci:
	$(MAKE) --no-print-directory clock-report-faults
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-checks ci-flow

ci-checks:
	signoff run signoff/fhgw.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/signoff
