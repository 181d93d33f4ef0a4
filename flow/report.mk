# Pictures of the placed and routed design, and figures of the placement

PYTHON_EXE ?= python3
OPENROAD ?= openroad
REPORT_DIR ?= $(FLOW_BUILD)/report
PICTURE ?= $(REPORT_DIR)/$(DESIGN_NAME)_placed.png

picture:
	mkdir -p $(REPORT_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/picture.py $(PLACED_DEF) $(PICTURE) $(PICTURE_OPTIONS) \
	  > $(REPORT_DIR)/picture.log 2>&1 || { tail -5 $(REPORT_DIR)/picture.log; exit 1; }
	tail -1 $(REPORT_DIR)/picture.log

ROUTED_PICTURE ?= $(REPORT_DIR)/$(DESIGN_NAME)_routed.png

routed-picture: final-views
	mkdir -p $(REPORT_DIR)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/picture.py --routed $(FINAL_DEF) $(ROUTED_PICTURE) \
	  > $(REPORT_DIR)/routed_picture.log 2>&1 || { tail -5 $(REPORT_DIR)/routed_picture.log; exit 1; }
	tail -1 $(REPORT_DIR)/routed_picture.log

placement-figures: placed-def
	mkdir -p $(REPORT_DIR)
	PLACED_DEF=$(PLACED_DEF) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit flow/placement_figures.tcl \
	  > $(REPORT_DIR)/placement_figures.log 2>&1 || { tail -5 $(REPORT_DIR)/placement_figures.log; exit 1; }
	sed -n '/^Die /,$$p' $(REPORT_DIR)/placement_figures.log | tee $(REPORT_DIR)/placement_figures.txt

.PHONY: picture routed-picture placement-figures
