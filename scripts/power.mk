# Power split of a sign-off run, and its prediction on a layout stage

PYTHON      ?= python3
SIGNOFF_DIR ?= build/signoff
STAGE_DB    ?= build/gcp/clock.odb
ACTIVITY    ?= $(SIGNOFF_DIR)/activity/activity.tcl
POWER_DIR   ?= build/power

.PHONY: power-split power-predict clock-trial

power-split:
	$(PYTHON) scripts/power_split.py --work $(POWER_DIR)/split --out $(POWER_DIR)/split.txt split $(SIGNOFF_DIR)

# A prediction is compared with the split of the sign-off run whose activity it takes.
power-predict:
	$(PYTHON) scripts/power_split.py --work $(POWER_DIR)/predict --out $(POWER_DIR)/predict.txt \
	    predict $(STAGE_DB) --activity $(ACTIVITY) --signoff $(SIGNOFF_DIR) --reference $(POWER_DIR)/split.json

# Trial of this checkout's clock structure on the placement of TRIAL_COMMIT
# (release 1.0.1, run 14), with its clock power predicted on the trial's
# global route against the split of the sign-off run in SIGNOFF_DIR, whose
# activity it takes.
TRIAL_COMMIT ?= 45f4afc
TRIAL_DIR    ?= build/trial

clock-trial:
	scripts/clock_trial.sh $(TRIAL_COMMIT) $(TRIAL_DIR)
	$(MAKE) --no-print-directory power-split POWER_DIR=$(TRIAL_DIR)/power
	$(MAKE) --no-print-directory power-predict POWER_DIR=$(TRIAL_DIR)/power STAGE_DB=$(TRIAL_DIR)/gcp/global_route.odb
