# Hand-off folders of both revisions, their manifests and the committed views

HANDOFF          ?= build/handoff
HANDOFF_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES    := func shift
HANDOFF_VIEWS_IN := $(GCP_SETUP) flow/gcp/views.tcl constraints/gcp_func.sdc
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),gcp_$(mode)_$(corner).sdc))
HANDOFF_FILES    := gcp.gds gcp.def gcp.v gcp_pg.v gcp.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),gcp_$(corner).lib gcp_$(corner).spef) $(HANDOFF_SDCS)
HANDOFF_COMMITTED := gcp.lef $(foreach corner,$(HANDOFF_CORNERS),gcp_$(corner).lib) $(HANDOFF_SDCS)

# Final databases of the revisions
# Through the flow's own rules by default, so that a stale layout is made
# again first. An absolute path takes the database as it stands: make then
# sees a plain file and starts no stage.
HANDOFF_REV0_LAYOUT ?= $(GCP_BUILD)
HANDOFF_REV1_LAYOUT ?= $(ECO_BUILD)

# Timing sessions of the SDCs and their check
# Their results do not depend on the thread count.
HANDOFF_SDC_THREADS ?= 2

# Modes and corners of the SDC check, and where sign-off's timing reports lie
HANDOFF_CHECK_RUNS ?= func:ss_100C_1v60 shift:ss_100C_1v60 func:ff_n40C_1v95 shift:ff_n40C_1v95
HANDOFF_REV0_SIGNOFF ?= build/signoff/timing
HANDOFF_REV1_SIGNOFF ?= build/signoff-eco/timing

.PHONY: handoff handoff-rev0 handoff-rev1 views-commit handoff-sdc-check handoff-sdc-check-rev0 handoff-sdc-check-rev1

handoff: handoff-rev0 handoff-rev1

# $(call handoff_run,LOG,COMMAND): one session with its log and run time
# A failed session removes its target, so that a partial view is never taken
# as up to date.
define handoff_run
	@mkdir -p $(dir $1)
	@echo "$(notdir $(basename $1)): $1"
	@start=$$(date +%s); \
	if ! $2 > $1 2>&1; then tail -30 $1; rm -f $@; echo "$(notdir $(basename $1)) failed, see $1"; exit 1; fi; \
	echo "$(notdir $(basename $1)) $$(( $$(date +%s) - start )) s" | tee $(basename $1).runtime
endef

# $(call handoff_corner,REVISION,LAYOUT,CORNER): Liberty and SPEF of one corner
define handoff_corner
$(HANDOFF)/$1/gcp_$3.lib $(HANDOFF)/$1/gcp_$3.spef &: $2/final.odb $(HANDOFF_VIEWS_IN)
	$$(call handoff_run,$(HANDOFF)/log/$1/views_$3.log,env GCP_CORNER=$3 $$(HANDOFF_$1_ENV) $(OPENROAD) -exit -no_init flow/gcp/views.tcl)
endef

# $(call handoff_sdc,REVISION,LAYOUT,MODE,CORNER): SDC of one mode with the
# port budgets resolved at one corner
# The chip's tools cannot source the sign-off helper that constraints/ uses,
# so each budget's reference pin is written out as the helper found it on the
# final layout with this corner's Liberty and SPEF.
define handoff_sdc
$(HANDOFF)/$1/gcp_$3_$4.sdc: $2/final.odb $(HANDOFF)/$1/gcp_$4.spef $(GCP_SETUP) flow/gcp/handoff_sdc.tcl constraints/gcp_$3.sdc
	$$(call handoff_run,$(HANDOFF)/log/$1/sdc_$3_$4.log,env GCP_CORNER=$4 GCP_MODE=$3 GCP_THREADS=$(HANDOFF_SDC_THREADS) $$(HANDOFF_$1_ENV) $(OPENROAD) -exit -no_init flow/gcp/handoff_sdc.tcl)
endef

# $(call handoff_rules,REVISION,TITLE,LAYOUT,LAYOUT_TARGET,LAYOUT_LOG,GDS_TARGET,SIGNOFF)
define handoff_rules
HANDOFF_$1_ENV := GCP_VIEWS_DB=$3/final.odb GCP_VIEWS_DIR=$(HANDOFF)/$1

$(HANDOFF)/$1/gcp.gds: $3/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$1/gcp.def: $3/final.odb
	@mkdir -p $$(@D)
	cp $3/final.def $$@

$(HANDOFF)/$1/gcp.v: $3/final.odb
	@mkdir -p $$(@D)
	cp $3/final.v $$@

$(HANDOFF)/$1/gcp_pg.v: $3/final.odb
	@mkdir -p $$(@D)
	cp $3/final_pg.v $$@

$(HANDOFF)/$1/gcp.lef: $3/final.odb $(GCP_SETUP) flow/gcp/abstract.tcl
	$$(call handoff_run,$(HANDOFF)/log/$1/abstract.log,env $$(HANDOFF_$1_ENV) $(OPENROAD) -exit -no_init flow/gcp/abstract.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$1,$3,$(corner))
)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$1,$3,$(mode),$(corner))
))

HANDOFF_$1_MANIFEST := --file gcp.gds $6 $3/gds.log \
    $(foreach file,gcp.def gcp.v gcp_pg.v,--file $(file) $4 $5) \
    --file gcp.lef handoff-$1 $(HANDOFF)/log/$1/abstract.log \
    $(foreach corner,$(HANDOFF_CORNERS),--file gcp_$(corner).lib handoff-$1 $(HANDOFF)/log/$1/views_$(corner).log \
        --file gcp_$(corner).spef handoff-$1 $(HANDOFF)/log/$1/views_$(corner).log) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        --file gcp_$(mode)_$(corner).sdc handoff-$1 $(HANDOFF)/log/$1/sdc_$(mode)_$(corner).log))

# The manifest is written on every run, so that it carries the commit of the
# checkout it was made in.
$(HANDOFF)/$1/MANIFEST: $(addprefix $(HANDOFF)/$1/,$(HANDOFF_FILES)) scripts/manifest.py gcp-force
	$(PYTHON) scripts/manifest.py --title "$2" --folder $(HANDOFF)/$1 $$(HANDOFF_$1_MANIFEST)

handoff-$1: $(HANDOFF)/$1/MANIFEST
	@ls -l $(HANDOFF)/$1

$(foreach file,$(HANDOFF_COMMITTED),views/$1/$(file)): views/$1/%: $(HANDOFF)/$1/%
	@mkdir -p $$(@D)
	cp $$< $$@

views-commit: $(addprefix views/$1/,$(HANDOFF_COMMITTED))

# Hand-off SDCs read with the folder's netlist and SPEF alone, against the
# sign-off way and sign-off's own slacks; every run goes on after a failure.
handoff-sdc-check-$1: $(addprefix $(HANDOFF)/$1/,gcp.v $(HANDOFF_SDCS) $(foreach corner,$(HANDOFF_CORNERS),gcp_$(corner).spef))
	@status=0; for run in $(HANDOFF_CHECK_RUNS); do \
	    mode=$$$${run%%:*}; corner=$$$${run#*:}; \
	    for role in handoff reference compare; do \
	        log=$(HANDOFF)/log/$1/sdc_check/$$$${mode}_$$$${corner}_$$$$role.log; \
	        mkdir -p $$$$(dirname $$$$log); \
	        if ! env GCP_THREADS=$(HANDOFF_SDC_THREADS) GCP_CHECK_ROLE=$$$$role GCP_CHECK_MODE=$$$$mode GCP_CHECK_CORNER=$$$$corner GCP_CHECK_FOLDER=$(HANDOFF)/$1 \
	                GCP_CHECK_DB=$3/final.odb GCP_CHECK_SIGNOFF=$7/$$$$mode/$$$$corner GCP_CHECK_DIR=$(HANDOFF)/log/$1/sdc_check \
	                $(OPENROAD) -exit -no_init scripts/handoff_sdc_check.tcl > $$$$log 2>&1; then \
	            grep -v '^\[' $$$$log | tail -20; echo "$1 $$$$mode $$$$corner: $$$$role failed, see $$$$log"; status=1; break; \
	        fi; \
	    done; \
	    grep -h '^hand-off\|^sign-off' $$$$log | sed "s/^/$1 /"; \
	done; exit $$$$status

handoff-sdc-check: handoff-sdc-check-$1
endef

$(eval $(call handoff_rules,rev0,gcp revision 0 (base),$(HANDOFF_REV0_LAYOUT),finish,$(HANDOFF_REV0_LAYOUT)/finish.log,gds,$(HANDOFF_REV0_SIGNOFF)))
$(eval $(call handoff_rules,rev1,gcp revision 1 (fill preemption),$(HANDOFF_REV1_LAYOUT),eco-layout,$(HANDOFF_REV1_LAYOUT)/eco.log,eco-gds,$(HANDOFF_REV1_SIGNOFF)))

# Timing excerpts of the sign-off runs of both revisions
# They are written on every call, from whatever run is in the folder, and
# fail when the run left no report.
EXCERPTS ?= runs

.PHONY: timing-excerpts

timing-excerpts: $(EXCERPTS)/timing_rev0.txt $(EXCERPTS)/timing_rev1.txt

$(EXCERPTS)/timing_rev0.txt: scripts/timing_excerpt.py gcp-force
	@mkdir -p $(@D)
	$(PYTHON) scripts/timing_excerpt.py build/signoff $@ --title "gcp revision 0 (base)"

$(EXCERPTS)/timing_rev1.txt: scripts/timing_excerpt.py gcp-force
	@mkdir -p $(@D)
	$(PYTHON) scripts/timing_excerpt.py build/signoff-eco $@ --title "gcp revision 1 (fill preemption)"
