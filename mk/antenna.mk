# =============================================================================
# antenna.mk : stricter antenna deck on the GDS that make signoff built
# =============================================================================

.PHONY: antenna-strict antenna-strict-bad

# The released layout of the level, in a folder of its own
ANTENNA_GDS     ?= $(FLOW_DIR)/final.gds
ANTENNA_DIR     ?= $(LEVEL_DIR)/antenna-strict
ANTENNA_TOP     ?= $(TOP)
ANTENNA_TIMEOUT ?= 3600
ANTENNA_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

# One core, about 9 minutes on the block; the GDS is read as it is, never
# rebuilt here, so a missing one fails
antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: no $(ANTENNA_GDS); run make signoff first"; exit 1; }
	@mkdir -p $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py deck $(ANTENNA_KIT) $(ANTENNA_DIR)/strict.drc
	@rm -f $(ANTENNA_DIR)/antenna.lyrdb
	@start=$$(date +%s); \
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	    -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb \
	    > $(ANTENNA_DIR)/antenna.log 2>&1 || { tail -5 $(ANTENNA_DIR)/antenna.log; exit 1; }; \
	echo "antenna-strict: $(ANTENNA_GDS) took $$(( $$(date +%s) - start )) s"
	python3 scripts/antenna_strict.py summary $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/summary.txt

# A gate on a Metal1 plate with no diode must fail the same target
antenna-strict-bad:
	@mkdir -p $(ANTENNA_DIR)/bad
	python3 scripts/antenna_strict.py bad $(ANTENNA_DIR)/bad/antenna_bad.gds
	@if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_DIR)/bad/antenna_bad.gds \
	        ANTENNA_TOP=antenna_bad ANTENNA_DIR=$(ANTENNA_DIR)/bad > $(ANTENNA_DIR)/bad.log 2>&1; then \
	    echo "antenna-strict-bad: the deck passed a gate on a plate without a diode"; exit 1; \
	fi
	@grep -E "^FAIL Ant.b_Metal1 +1 markers" $(ANTENNA_DIR)/bad/summary.txt \
	    || { echo "antenna-strict-bad: the bad layout failed for another reason"; exit 1; }
	@echo "antenna-strict-bad: the unprotected gate fails the deck, as it must"
