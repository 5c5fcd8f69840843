# =============================================================================
# attribution.mk : standard-cell area of a release against the release before
# =============================================================================

.PHONY: area-attribution

# The stage databases of this build against those of the base release; the
# hold and setup tables read the final layout, or that of a metal-only change
# made on it, which holds the same cells
BASE_FLOW_DIR    ?= $(BUILD)/base/flow
ATTR_CHANGE_DB   ?= $(FLOW_DIR)/final.odb
ATTR_DIR          = $(FLOW_DIR)/reports/attribution
ATTR_STAGES      := 3_pdn 4_place 5_repair 6_detail 7_cts 8_timing 9_groute 10_route 11_eco final
# The constraints of the release, kept apart from a working tree in change
ATTR_SDC_DIR     ?= constraints
ATTR_RUN          = SDC_DIR=$(ATTR_SDC_DIR) $(PNR_RUN) scripts/area_attribution.tcl

area-attribution: $(FLOW_DIR)/final.odb $(BASE_FLOW_DIR)/final.odb $(ATTR_CHANGE_DB) scripts/area_attribution.tcl
	@mkdir -p $(ATTR_DIR)/dumps
	@for stage in $(ATTR_STAGES); do \
	    for pair in new:$(FLOW_DIR) base:$(BASE_FLOW_DIR); do \
	        STEP=dump DB=$${pair#*:}/$$stage.odb OUT=$(ATTR_DIR)/dumps/$${pair%%:*}.$$stage.cells $(ATTR_RUN) \
	            > $(ATTR_DIR)/dump.log 2>&1 || { tail -5 $(ATTR_DIR)/dump.log; exit 1; }; \
	    done; \
	done
	STEP=dump DB=$(ATTR_CHANGE_DB) OUT=$(ATTR_DIR)/dumps/change.final.cells $(ATTR_RUN) \
	    > $(ATTR_DIR)/dump.log 2>&1 || { tail -5 $(ATTR_DIR)/dump.log; exit 1; }
	STEP=attribute DUMPS=$(ATTR_DIR)/dumps OUT=$(ATTR_DIR) LOGS_NEW=$(FLOW_DIR) LOGS_BASE=$(BASE_FLOW_DIR) \
	    CHANGE_DUMP=$(ATTR_DIR)/dumps/change.final.cells $(ATTR_RUN) \
	    > $(ATTR_DIR)/attribute.log 2>&1 || { tail -5 $(ATTR_DIR)/attribute.log; exit 1; }
	@for mode in func shift capture; do for corner in slow fast; do \
	    STEP=hold MODE=$$mode CORNER=$$corner DB=$(ATTR_CHANGE_DB) CELLS=$(ATTR_DIR)/area_cells_new.csv OUT=$(ATTR_DIR) \
	        $(ATTR_RUN) > $(ATTR_DIR)/hold_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(ATTR_DIR)/hold_$${mode}_$$corner.log; exit 1; }; \
	done; done
	STEP=hold_table OUT=$(ATTR_DIR) CELLS=$(ATTR_DIR)/area_cells_new.csv $(ATTR_RUN) \
	    > $(ATTR_DIR)/hold_table.log 2>&1 || { tail -5 $(ATTR_DIR)/hold_table.log; exit 1; }
	@for pair in new:$(ATTR_CHANGE_DB) base:$(BASE_FLOW_DIR)/final.odb; do \
	    mkdir -p $(ATTR_DIR)/setup_$${pair%%:*}; \
	    for sdc in flow func; do \
	        STEP=setup SDC=$$sdc DB=$${pair#*:} CELLS=$(ATTR_DIR)/area_cells_$${pair%%:*}.csv \
	            OUT=$(ATTR_DIR)/setup_$${pair%%:*} $(ATTR_RUN) > $(ATTR_DIR)/setup_$${pair%%:*}_$$sdc.log 2>&1 \
	            || { tail -5 $(ATTR_DIR)/setup_$${pair%%:*}_$$sdc.log; exit 1; }; \
	    done; \
	done
	@rm -f $(ATTR_DIR)/controls.txt
	@for db in $(BASE_FLOW_DIR)/7_cts.odb $(BASE_FLOW_DIR)/8_timing.odb $(BASE_FLOW_DIR)/final.odb \
	        $(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/8_timing.odb $(ATTR_CHANGE_DB); do \
	    STEP=controls DB=$$db OUT=$(ATTR_DIR)/controls.txt $(ATTR_RUN) > $(ATTR_DIR)/controls.log 2>&1 \
	        || { tail -5 $(ATTR_DIR)/controls.log; exit 1; }; \
	done
	@STEP=setup_table OUT=$(ATTR_DIR) $(ATTR_RUN) > $(ATTR_DIR)/setup_table.log 2>&1 \
	    || { tail -5 $(ATTR_DIR)/setup_table.log; exit 1; }
	cat $(ATTR_DIR)/area_attribution.txt $(ATTR_DIR)/hold_table.txt $(ATTR_DIR)/setup_table.txt $(ATTR_DIR)/controls.txt
