# Hand-off views of the finished block

# Input checkpoint
# VIEW_STAGE is the target that builds VIEW_ODB. Set it empty, with VIEW_ODB
# and VIEWS_DIR, to write views of another checkpoint without running the flow.
VIEW_ODB ?= $(FLOW_DIR)/final/fhgw.odb
VIEW_GDS ?= $(FLOW_DIR)/final/fhgw.gds
VIEW_STAGE ?= finish
VIEW_GDS_STAGE ?= gds
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = SS TT FF
VIEW_PARASITICS ?= extracted
VIEW_THREADS ?= 4
SHIFT_SDC ?= constraints/fhgw_shift.sdc
SIGNOFF_SDC = /opt/signoff/sdc.tcl
export VIEW_ODB VIEWS_DIR VIEW_PARASITICS VIEW_THREADS SHIFT_SDC

VIEW_INPUTS = flow/views.tcl flow/setup.tcl $(VIEW_ODB)
VIEW_RUN = $(OPENROAD) flow/views.tcl

# Timing views read the extracted SPEF. VIEW_PARASITICS = estimated takes the
# placement estimate instead, to try the views on an unrouted database.
ifeq ($(VIEW_PARASITICS),extracted)
VIEW_SPEF = $(VIEWS_DIR)/fhgw.spef
VIEW_PARASITICS_STAGE = view-spef
else
VIEW_SPEF =
VIEW_PARASITICS_STAGE = $(VIEW_STAGE)
endif
VIEW_TIMING = $(VIEW_INPUTS) $(SIGNOFF_SDC) $(VIEW_SPEF)
VIEW_SETTING = --setting VIEW_PARASITICS=$(VIEW_PARASITICS)

.PHONY: views view-gds view-lef view-netlist view-spef view-sdc view-models

view-gds: $(VIEW_GDS_STAGE)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEW_GDS) $(VIEWS_DIR)/fhgw.gds

view-lef: $(VIEW_STAGE)
	@$(STAGE) --name lef --dir $(VIEWS_WORK) \
	  --inputs $(VIEW_INPUTS) \
	  --outputs $(VIEWS_DIR)/fhgw.lef \
	  -- env VIEW=lef $(VIEW_RUN)
	$(PYTHON) flow/views_lef.py $(VIEWS_DIR)/fhgw.lef

view-netlist: $(VIEW_STAGE)
	@$(STAGE) --name netlist --dir $(VIEWS_WORK) \
	  --inputs $(VIEW_INPUTS) \
	  --outputs $(VIEWS_DIR)/fhgw.v \
	  -- env VIEW=netlist $(VIEW_RUN)

view-spef: $(VIEW_STAGE)
	@$(STAGE) --name spef --dir $(VIEWS_WORK) \
	  --inputs $(VIEW_INPUTS) \
	  --outputs $(VIEWS_DIR)/fhgw.spef \
	  -- env VIEW=spef $(VIEW_RUN)

view-sdc: $(VIEW_PARASITICS_STAGE)
	@$(STAGE) --name sdc_func --dir $(VIEWS_WORK) $(STA_FATAL) $(VIEW_SETTING) \
	  --inputs $(VIEW_TIMING) $(FUNC_SDC) \
	  --outputs $(VIEWS_DIR)/fhgw_func.sdc \
	  -- env VIEW=sdc VIEW_MODE=func $(VIEW_RUN)
	@$(STAGE) --name sdc_shift --dir $(VIEWS_WORK) $(STA_FATAL) $(VIEW_SETTING) \
	  --inputs $(VIEW_TIMING) $(SHIFT_SDC) \
	  --outputs $(VIEWS_DIR)/fhgw_shift.sdc \
	  -- env VIEW=sdc VIEW_MODE=shift $(VIEW_RUN)

# One session a corner
# write_timing_model gives only the latest clock-to-output and counts the
# clock latency into every setup arc, so views_model.py adds the earliest
# clock-to-output and rewrites the setup of ports whose bound ignores the
# latency, from figures that the same session measures.
view-model-%: $(VIEW_PARASITICS_STAGE)
	@$(STAGE) --name model_$* --dir $(VIEWS_WORK) $(STA_FATAL) $(VIEW_SETTING) \
	  --inputs $(VIEW_TIMING) $(FUNC_SDC) \
	  --outputs $(VIEWS_WORK)/fhgw_$*.raw.lib $(VIEWS_WORK)/fhgw_$*_ports.txt \
	  -- env VIEW=model VIEW_CORNER=$* $(VIEW_RUN)
	@$(STAGE) --name model_ports_$* --dir $(VIEWS_WORK) \
	  --inputs flow/views_model.py $(VIEWS_WORK)/fhgw_$*.raw.lib $(VIEWS_WORK)/fhgw_$*_ports.txt \
	  --outputs $(VIEWS_DIR)/fhgw_$*.lib \
	  -- $(PYTHON) flow/views_model.py $(VIEWS_WORK)/fhgw_$*.raw.lib $(VIEWS_WORK)/fhgw_$*_ports.txt \
	  $(VIEWS_DIR)/fhgw_$*.lib

view-models: $(addprefix view-model-,$(VIEW_CORNERS))

views: view-gds view-lef view-netlist view-spef view-sdc view-models
