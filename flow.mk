# gcp flow: synthesis, floorplan and placement, with the flow's own checks
#
# Each stage reruns only when the content of its inputs changes: a stage's
# stamp file holds the checksums of its inputs and settings, and is rewritten
# only when they differ from the last run.

GCP_BUILD   ?= build/gcp
GCP_LANES   ?= $(or $(LANES),4)
GCP_RTL     ?= $(sort $(wildcard rtl/*.sv))

# Thread count of every layout stage
# Placement and routing repeat exactly only at a fixed thread count, so the
# count is part of each stage's settings, and THREADS on make's command line
# sets only make's own jobs and the sign-off's. Seven lets two builds run
# side by side on 15 cores.
override GCP_THREADS := 7

YOSYS       ?= yosys
OPENROAD    ?= openroad
KLAYOUT     ?= klayout
PDK_ROOT    ?= /opt/pdk
export GCP_BUILD GCP_LANES GCP_THREADS GCP_RTL
export GCP_UTILISATION GCP_CELL_GROWTH GCP_CORE_WIDTH GCP_CORE_HEIGHT GCP_PLACE_DENSITY GCP_BANK_CLOCK_LEVELS
export GCP_SETUP_MARGIN GCP_HOLD_MARGIN GCP_CLOCK_CLUSTER_SIZE GCP_CLOCK_CLUSTER_DIAMETER GCP_DECAP_PF
export GCP_CLOCK_GROUP_SIZE GCP_CLOCK_GROUP_DIAMETER GCP_STEPPING_MARGIN

GCP_SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
GCP_SRAM_LIBS := $(foreach sram,$(GCP_SRAMS),$(GCP_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
GCP_SRAM_LEFS := $(foreach sram,$(GCP_SRAMS),$(GCP_BUILD)/lef/$(sram).lef)
GCP_SETUP     := flow/gcp/setup.tcl flow/common.tcl
GCP_SYNTH_IN  := $(GCP_RTL) flow/synth.tcl flow/abc.script flow/gcp/setup.tcl
GCP_FLOOR_IN  := $(GCP_BUILD)/synth.v $(GCP_SRAM_LIBS) $(GCP_SRAM_LEFS) $(GCP_SETUP) flow/gcp/floorplan.tcl flow/gcp/grid.tcl
GCP_PLACE_IN  := $(GCP_BUILD)/floorplan.odb $(GCP_SETUP) flow/gcp/place.tcl flow/gcp/spares.tcl flow/gcp/scan.tcl constraints/gcp_func.sdc

.PHONY: synth floorplan place clock global-route route fix synth-lanes flow-gate check-floorplan gcp-clean
.PHONY: gcp-force

synth: $(GCP_BUILD)/synth.v
floorplan: $(GCP_BUILD)/floorplan.odb
place: $(GCP_BUILD)/place.odb $(GCP_BUILD)/place.png
clock: $(GCP_BUILD)/clock.odb
global-route: $(GCP_BUILD)/global_route.odb
route: $(GCP_BUILD)/route.odb
fix: $(GCP_BUILD)/fix.odb

# $(call gcp_stamp,STAMP,FILES,SETTINGS)
define gcp_stamp
	@mkdir -p $(dir $1)
	@{ md5sum $2 && echo '$3'; } > $1.$$$$ && \
	if cmp -s $1.$$$$ $1; then rm $1.$$$$; else mv $1.$$$$ $1; echo "$1: inputs changed"; fi
endef

# $(call gcp_run,STAGE,COMMAND): run a stage with its log and its run time
define gcp_run
	@echo "$1: $(GCP_BUILD)/$1.log"
	@start=$$(date +%s); \
	if ! $2 > $(GCP_BUILD)/$1.log 2>&1; then tail -30 $(GCP_BUILD)/$1.log; echo "$1 failed, see $(GCP_BUILD)/$1.log"; exit 1; fi; \
	echo "$1 $$(( $$(date +%s) - start )) s" | tee $(GCP_BUILD)/$1.runtime
endef

# Synthesis
$(GCP_BUILD)/synth.stamp: gcp-force
	$(call gcp_stamp,$@,$(GCP_SYNTH_IN),LANES=$(GCP_LANES))

$(GCP_BUILD)/synth.v: $(GCP_BUILD)/synth.stamp
	$(call gcp_run,synth,env TMPDIR=/tmp GCP_NETLIST=$@ $(YOSYS) -c flow/synth.tcl)
	@cat $(GCP_BUILD)/synth_cells.rpt

# SRAM Liberty with the block's address and mask pin limit in place of 0.04 ns
$(GCP_BUILD)/lib/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib flow/sram_lib.tcl flow/gcp/setup.tcl
	tclsh flow/sram_lib.tcl $< $@

# SRAM LEF with a gate area on each input, for antenna repair
$(GCP_BUILD)/lef/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef flow/sram_lef.tcl
	tclsh flow/sram_lef.tcl $< $@

# Floorplan
$(GCP_BUILD)/floorplan.stamp: $(GCP_FLOOR_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_FLOOR_IN),$(GCP_UTILISATION) $(GCP_CELL_GROWTH) $(GCP_CORE_WIDTH) $(GCP_CORE_HEIGHT) threads=$(GCP_THREADS))

$(GCP_BUILD)/floorplan.odb: $(GCP_BUILD)/floorplan.stamp
	$(call gcp_run,floorplan,$(OPENROAD) -exit -no_init flow/gcp/floorplan.tcl)

# Placement
$(GCP_BUILD)/place.stamp: $(GCP_PLACE_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_PLACE_IN),$(GCP_PLACE_DENSITY) threads=$(GCP_THREADS))

$(GCP_BUILD)/place.odb: $(GCP_BUILD)/place.stamp
	$(call gcp_run,place,$(OPENROAD) -exit -no_init flow/gcp/place.tcl)
	@head -1 $(GCP_BUILD)/place_timing.rpt

$(GCP_BUILD)/place.png: $(GCP_BUILD)/place.odb flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd boxes=$(GCP_BUILD)/place.boxes -rd png=$@

# Clock trees and repair
GCP_CLOCK_IN := $(GCP_BUILD)/place.odb $(GCP_SETUP) flow/gcp/clock.tcl flow/gcp/clock_gates.tcl flow/gcp/macro_buffers.tcl constraints/gcp_func.sdc

$(GCP_BUILD)/clock.stamp: $(GCP_CLOCK_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_CLOCK_IN),$(GCP_SETUP_MARGIN) $(GCP_HOLD_MARGIN) $(GCP_CLOCK_CLUSTER_SIZE) $(GCP_CLOCK_CLUSTER_DIAMETER) $(GCP_CLOCK_GROUP_SIZE) $(GCP_CLOCK_GROUP_DIAMETER) $(GCP_BANK_CLOCK_LEVELS) threads=$(GCP_THREADS))

$(GCP_BUILD)/clock.odb: $(GCP_BUILD)/clock.stamp
	$(call gcp_run,clock,$(OPENROAD) -exit -no_init flow/gcp/clock.tcl)
	@head -1 $(GCP_BUILD)/clock_timing.rpt

# Global routing
GCP_GROUTE_IN := $(GCP_BUILD)/clock.odb $(GCP_SETUP) flow/gcp/global_route.tcl constraints/gcp_func.sdc

$(GCP_BUILD)/global_route.stamp: $(GCP_GROUTE_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_GROUTE_IN),$(GCP_SETUP_MARGIN) $(GCP_HOLD_MARGIN) threads=$(GCP_THREADS))

$(GCP_BUILD)/global_route.odb: $(GCP_BUILD)/global_route.stamp
	$(call gcp_run,global_route,$(OPENROAD) -exit -no_init flow/gcp/global_route.tcl)
	@head -1 $(GCP_BUILD)/global_route_timing.rpt

# Detailed routing
GCP_DROUTE_IN := $(GCP_BUILD)/margin.odb $(GCP_SETUP) flow/gcp/detail_route.tcl

$(GCP_BUILD)/route.stamp: $(GCP_DROUTE_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_DROUTE_IN),$(GCP_DECAP_PF) threads=$(GCP_THREADS))

$(GCP_BUILD)/route.odb: $(GCP_BUILD)/route.stamp
	$(call gcp_run,route,$(OPENROAD) -exit -no_init flow/gcp/detail_route.tcl)

# Last repairs on the routed database, in rounds of at most GCP_FIX_ROUNDS
# (4) with a judging round after them. Each round extracts, repairs slew,
# capacitance, setup and hold, and has the held-wire router route only the
# nets that it changed. The stage fails when the judging round still finds a
# miss. The net comparison then shows that no other net's wires changed.
GCP_FIX_ROUNDS := 4

# The held-wire router routes only the nets of the cells that a round
# changed, and the nets whose wires lie on those cells' pin access. Every
# other net keeps its wires. GCP_FIX_ROUTER=full routes every net again in
# the round's own session instead.
GCP_FIX_ROUTER := held
GCP_FIX_IN := $(GCP_BUILD)/route.odb $(GCP_SETUP) flow/fix_rounds.sh flow/gcp/extract.tcl flow/reroute.tcl flow/gcp/fix.tcl flow/route_held.py \
              flow/gcp/spare_wiring.tcl \
              $(wildcard flow/route_held_*.tcl) constraints/gcp_func.sdc
GCP_FIXED  := $(GCP_BUILD)/fix.odb

$(GCP_BUILD)/fix.stamp: $(GCP_FIX_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_FIX_IN),rounds=$(GCP_FIX_ROUNDS) router=$(GCP_FIX_ROUTER) threads=$(GCP_THREADS))

$(GCP_BUILD)/fix.odb: $(GCP_BUILD)/fix.stamp $(GCP_SRAM_LIBS) $(GCP_SRAM_LEFS)
	$(call gcp_run,fix,env GCP_FIX_ROUNDS=$(GCP_FIX_ROUNDS) GCP_FIX_ROUTER=$(GCP_FIX_ROUTER) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) flow/fix_rounds.sh)
	@tail -1 $(GCP_BUILD)/fix.log
	@if [ -s $(GCP_BUILD)/fix_full_route_rounds.txt ]; then \
	    echo "fix: rounds $$(cat $(GCP_BUILD)/fix_full_route_rounds.txt) routed every net again (held-wire routing failed)"; \
	    $(MAKE) --no-print-directory compare-routes BASE_DB=$(GCP_BUILD)/route.odb NEW_DB=$@ \
	        TOUCHED=$(GCP_BUILD)/fix_nets.txt REPORT=$(GCP_BUILD)/fix_compare.rpt \
	        || echo "fix: the net comparison fails, as a full routing round must (GCP_FIX_ROUTER=full)"; \
	else \
	    $(MAKE) --no-print-directory compare-routes BASE_DB=$(GCP_BUILD)/route.odb NEW_DB=$@ \
	        TOUCHED=$(GCP_BUILD)/fix_nets.txt REPORT=$(GCP_BUILD)/fix_compare.rpt; \
	fi

# Cell count at each legal lane count, by parameter override at synthesis
GCP_LANE_COUNTS := 3 4 5

define gcp_lanes_rules
$(GCP_BUILD)/lanes$1/synth.stamp: gcp-force
	$$(call gcp_stamp,$$@,$$(GCP_SYNTH_IN),LANES=$1)

$(GCP_BUILD)/lanes$1/synth.v: $(GCP_BUILD)/lanes$1/synth.stamp
	$$(call gcp_run,lanes$1/synth,env TMPDIR=/tmp GCP_LANES=$1 GCP_NETLIST=$$@ $$(YOSYS) -c flow/synth.tcl)
endef
$(foreach lanes,$(GCP_LANE_COUNTS),$(eval $(call gcp_lanes_rules,$(lanes))))

synth-lanes: $(foreach lanes,$(GCP_LANE_COUNTS),$(GCP_BUILD)/lanes$(lanes)/synth.v)
	@for lanes in $(GCP_LANE_COUNTS); do grep -E "^(LANES|cells|standard)" $(GCP_BUILD)/lanes$$lanes/synth_cells.rpt; done | tee $(GCP_BUILD)/lanes.rpt

# Checks on the placed design
flow-gate: $(GCP_BUILD)/place.odb constraints/gcp_shift.sdc
	$(OPENROAD) -exit -no_init scripts/flow_gate.tcl

check-floorplan: $(GCP_BUILD)/place.odb
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

gcp-clean:
	rm -rf $(GCP_BUILD)

# Clock tree figures at ss, tt and ff, and every enable's gating check at
# ss, on one stage's database: on placement estimates, or with the sign-off's
# extractions (REPORT_SPEF_DIR=build/signoff/parasitics)
REPORT_DB       ?= $(GCP_BUILD)/clock.odb
REPORT_SPEF_DIR ?=
REPORT_DIR      ?= $(GCP_BUILD)/reports
report_spef      = $(if $(REPORT_SPEF_DIR),$(REPORT_SPEF_DIR)/$1.spef)

.PHONY: clock-report gating-report

clock-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/clock.txt
	@for corner in ss:ss_100C_1v60 tt:tt_025C_1v80 ff:ff_n40C_1v95; do \
	    short=$${corner%%:*}; spef=$(if $(REPORT_SPEF_DIR),$(REPORT_SPEF_DIR)/$${corner#*:}.spef); \
	    env GCP_CLOCK_REPORT_DB=$(REPORT_DB) GCP_CLOCK_REPORT_CORNER=$$short GCP_CLOCK_REPORT_SPEF=$$spef \
	        GCP_CLOCK_REPORT_OUT=$(REPORT_DIR)/clock.txt $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
	        > $(REPORT_DIR)/clock_$$short.log 2>&1 || { tail -5 $(REPORT_DIR)/clock_$$short.log; exit 1; }; \
	done
	@cat $(REPORT_DIR)/clock.txt

gating-report:
	@mkdir -p $(REPORT_DIR)
	@env GCP_GATING_DB=$(REPORT_DB) GCP_GATING_SPEF=$(call report_spef,ss_100C_1v60) GCP_GATING_STAGE=$(notdir $(basename $(REPORT_DB))) \
	    GCP_GATING_OUT=$(REPORT_DIR)/gating.txt $(OPENROAD) -exit -no_init scripts/gating_report.tcl > $(REPORT_DIR)/gating.log 2>&1 \
	    || { tail -5 $(REPORT_DIR)/gating.log; exit 1; }
	@head -12 $(REPORT_DIR)/gating.txt

# ---------------------------------------------------------------------------
# Finishing: filler cells, final database, GDS and the hand-off views

FLOW_HOME     ?= /opt/orfs/flow
GCP_PLATFORM  := $(FLOW_HOME)/platforms/sky130hd
GCP_LEFS      := $(GCP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(GCP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(GCP_SRAM_LEFS)
GCP_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                 $(foreach sram,$(GCP_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)
GCP_FINISH_IN := $(GCP_FIXED) $(GCP_SETUP) flow/gcp/finish.tcl

.PHONY: finish gds views

finish: $(GCP_BUILD)/final.odb $(GCP_BUILD)/final.png
gds: $(GCP_BUILD)/final.gds

# Fill and final database
$(GCP_BUILD)/finish.stamp: $(GCP_FINISH_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_FINISH_IN),threads=$(GCP_THREADS))

$(GCP_BUILD)/final.odb: $(GCP_BUILD)/finish.stamp
	$(call gcp_run,finish,env GCP_FINISH_DB=$(GCP_FIXED) $(OPENROAD) -exit -no_init flow/gcp/finish.tcl)

$(GCP_BUILD)/final.png: $(GCP_BUILD)/final.odb flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd boxes=$(GCP_BUILD)/final.boxes -rd png=$@

# GDS from the final DEF with the cells' and SRAMs' layouts
GCP_GDS_ARGS  = -rd def_path=$(GCP_BUILD)/final.def -rd lef_paths="$(GCP_LEFS)" -rd gds_paths="$(GCP_GDS)" \
                -rd layer_tech=$(GCP_PLATFORM)/sky130hd.lyt -rd top=gcp -rd output=$@

$(GCP_BUILD)/final.gds: $(GCP_BUILD)/final.odb flow/gds.py $(GCP_LEFS) $(GCP_GDS)
	$(call gcp_run,gds,$(KLAYOUT) -zz -r flow/gds.py $(GCP_GDS_ARGS))
	@grep -E "^(vias|instances):" $(GCP_BUILD)/gds.log

# Hand-off views of the base revision, in the hand-off folder of flow/handoff.mk
views: handoff-rev0

# Pictures of the routed block
# The databases are named by absolute path, which make takes as plain files
# outside the stage rules, so a picture never starts a stage.
GCP_ROUTED_GDS   := $(abspath $(GCP_BUILD)/final.gds)
GCP_GROUTED_ODB  := $(abspath $(GCP_BUILD)/global_route.odb)

.PHONY: route-image congestion-image

route-image: $(GCP_BUILD)/route.png
congestion-image: $(GCP_BUILD)/congestion.png

$(GCP_BUILD)/route.png: $(GCP_ROUTED_GDS) flow/route_image.py
	$(call gcp_run,route_image,$(KLAYOUT) -zz -r flow/route_image.py -rd gds=$< -rd png=$@)

$(GCP_BUILD)/congestion.csv: $(GCP_GROUTED_ODB) $(GCP_SETUP) flow/gcp/congestion.tcl
	$(call gcp_run,congestion,$(OPENROAD) -exit -no_init flow/gcp/congestion.tcl)

$(GCP_BUILD)/congestion.png: $(GCP_BUILD)/congestion.csv flow/congestion_image.py
	$(call gcp_run,congestion_image,$(KLAYOUT) -zz -r flow/congestion_image.py -rd cells=$< \
	    -rd boxes=$(GCP_BUILD)/congestion.boxes -rd png=$@)
	@grep "cells at 90%" $(GCP_BUILD)/congestion_image.log
