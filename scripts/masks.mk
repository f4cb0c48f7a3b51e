# Mask list of revision 1: the GDS layers that differ from the base

KLAYOUT      ?= klayout
PDK_ROOT     ?= /opt/pdk
GCP_BUILD    ?= build/gcp
ECO_BUILD    ?= build/eco
MASK_BASE    ?= $(GCP_BUILD)/final.gds
MASK_REVISED ?= $(ECO_BUILD)/final.gds
MASK_DIR     ?= build/masks
MASK_REPORT  ?= $(MASK_DIR)/mask_list.txt
MASK_LOG     ?= $(basename $(MASK_REPORT)).log
MASK_TECH    ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyt

# Four threads for the tiled XOR
MASK_THREADS := 4

MASK_COMPARE = $(KLAYOUT) -zz -r scripts/gds_layers.py -rd layer_tech=$(MASK_TECH) -rd threads=$(MASK_THREADS)

.PHONY: mask-list mask-list-fault

# The GDS files are read as plain files, not as targets, so that the list
# never starts a layout stage. A missing GDS fails the script.
mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(MASK_COMPARE) -rd base=$(MASK_BASE) -rd revised=$(MASK_REVISED) -rd report=$(MASK_REPORT) \
	    > $(MASK_LOG) 2>&1 || { tail -20 $(MASK_LOG); echo "mask-list: failed, see $(MASK_LOG)"; exit 1; }
	@tail -5 $(MASK_REPORT)
	@echo "mask-list: wrote $(MASK_REPORT)"

# The comparison on bad inputs: a revision that does not exist and a copy of
# the base cut off halfway, each of which must stop the script with an error
# and leave no report
MASK_FAULT_DIR := $(MASK_DIR)/fault

mask-list-fault:
	@rm -rf $(MASK_FAULT_DIR)
	@mkdir -p $(MASK_FAULT_DIR)
	@size=$$(stat -c %s $(MASK_BASE)) && head -c $$((size / 2)) $(MASK_BASE) > $(MASK_FAULT_DIR)/truncated.gds
	@status=0; \
	for revised in $(MASK_FAULT_DIR)/missing.gds $(MASK_FAULT_DIR)/truncated.gds; do \
	    log=$(MASK_FAULT_DIR)/$$(basename $$revised .gds).log; \
	    if $(MASK_COMPARE) -rd base=$(MASK_BASE) -rd revised=$$revised -rd report=$(MASK_FAULT_DIR)/report.txt > $$log 2>&1; then \
	        echo "mask-list-fault: the comparison passed with $$revised"; status=1; \
	    elif ! grep -q '^error: ' $$log; then \
	        echo "mask-list-fault: no error line for $$revised, see $$log"; status=1; \
	    elif [ -e $(MASK_FAULT_DIR)/report.txt ]; then \
	        echo "mask-list-fault: a report was written for $$revised"; status=1; \
	    else \
	        echo "mask-list-fault: $$(basename $$revised) refused: $$(grep -m1 '^error: ' $$log)"; \
	    fi; \
	done; \
	rm -f $(MASK_FAULT_DIR)/truncated.gds; \
	exit $$status
