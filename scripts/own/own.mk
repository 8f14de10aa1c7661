# Own sign-off checks: the targets that the signoff command does not measure
# Each check fails on a missing input, so signoff-own must run after the full
# flow. OWN_ODB and OWN_CLOCK_ODB may point at an earlier checkpoint while
# the flow is being built up.

OWN_DIR ?= build/own
OWN_ODB ?= $(FLOW_DIR)/final/fhgw.odb
OWN_CLOCK_ODB ?= $(OWN_ODB)
OWN_SYNTH ?= $(FLOW_DIR)/synth/fhgw.v
OWN_MODES ?= --mode func=constraints/fhgw_func.sdc --mode shift=constraints/fhgw_shift.sdc
OWN_CHECKS = own-reset-x own-scan-flush own-clock-tree own-vt-mix

.PHONY: signoff-own own-faults $(OWN_CHECKS)

own-reset-x:
	$(PYTHON) scripts/own/reset_x.py --netlist $(OWN_SYNTH) --work $(OWN_DIR)/reset_x

own-scan-flush:
	$(PYTHON) scripts/own/scan_flush.py --odb $(OWN_ODB) --work $(OWN_DIR)/scan_flush

own-clock-tree:
	$(PYTHON) scripts/own/clock_tree.py --odb $(OWN_CLOCK_ODB) $(OWN_MODES) --work $(OWN_DIR)/clock_tree

own-vt-mix:
	openroad -python -no_splash -exit scripts/own/vt_mix.py $(OWN_ODB)

# Every check runs, and the target fails if any one did.
signoff-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-own: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-own: PASS"

own-faults:
	$(PYTHON) scripts/own/faults.py --odb $(OWN_ODB) --clock-odb $(OWN_CLOCK_ODB) --work $(OWN_DIR)/faults
