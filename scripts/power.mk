# Power split of a sign-off run, and its prediction on a layout stage

PYTHON      ?= python3
SIGNOFF_DIR ?= build/signoff
STAGE_DB    ?= build/gcp/clock.odb
ACTIVITY    ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_DIR   ?= build/power

.PHONY: power-split power-predict

power-split:
	$(PYTHON) scripts/power_split.py --work $(POWER_DIR)/split --out $(POWER_DIR)/split.txt split $(SIGNOFF_DIR)

# A prediction is compared with the split of the sign-off run whose activity it takes.
power-predict:
	$(PYTHON) scripts/power_split.py --work $(POWER_DIR)/predict --out $(POWER_DIR)/predict.txt \
	    predict $(STAGE_DB) --activity $(ACTIVITY) --signoff $(SIGNOFF_DIR) --reference $(POWER_DIR)/split.json
