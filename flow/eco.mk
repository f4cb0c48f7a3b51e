# Revision 1: synthesis of the patched sources, the functional patch and the
# patched layout, from the base's final database

ECO_BUILD    ?= build/eco
ECO_SYNTH_IN := eco/gcp_eco.patch $(GCP_SYNTH_IN)
ECO_BASE_SPEF := $(GCP_BUILD)/fix_after_ss.spef $(GCP_BUILD)/fix_after_ff.spef
ECO_LAYOUT_IN := $(GCP_BUILD)/final.odb $(ECO_BASE_SPEF) \
                 $(ECO_BUILD)/patch.json $(GCP_SETUP) flow/spef_filter.py flow/gcp/eco.tcl flow/gcp/eco_timing.tcl \
                 flow/gcp/eco_finish.tcl flow/reroute.tcl flow/route_held.py $(wildcard flow/route_held_*.tcl) \
                 flow/fix_rounds.sh flow/gcp/extract.tcl flow/gcp/fix.tcl flow/gcp/eco_metal.tcl flow/gcp/spare_wiring.tcl flow/eco_metal.sh

# Revision 1 is a placement ECO of the base, with new cells legalised among
# the base's (flow/gcp/eco.tcl). ECO_STYLE=metal wires the patch from the
# base's spare cells instead, with no cell added, moved, resized or removed
# (flow/gcp/eco_metal.tcl), which does not meet setup on this base (design
# review, N14); its sign-off would need the metal-only [frozen] table.
ECO_STYLE := placement

# The repair after the patch's routing: at most this many editing rounds,
# each routed by the held-wire router, then a round that only judges and
# fails the stage on a limit still missed (the base's repair stage, on the
# routed patch)
ECO_FIX_ROUNDS := 2

# The base's own extraction of its final database, written by the last
# round of the routed-database repair stage
$(ECO_BASE_SPEF): $(GCP_BUILD)/fix.odb
	@test -s $@ || { echo "$@ missing: rerun make fix"; exit 1; }

# Margin for the metal-only revision
# Revision 1's patch, worked out by the engine for the globally routed base,
# is wired from the spares in a scratch session, the base cells on its paths
# are sized for it, and the patch is taken out again (flow/gcp/margin.tcl).
# So the base depends on the revision-1 sources from this stage on.
GCP_MARGIN_DIR := $(GCP_BUILD)/margin

$(GCP_MARGIN_DIR)/layout.v: $(GCP_BUILD)/global_route.odb flow/gcp/write_netlist.tcl
	@mkdir -p $(GCP_MARGIN_DIR)
	env GCP_NETLIST_DB=$< GCP_NETLIST_OUT=$@ $(OPENROAD) -exit -no_init flow/gcp/write_netlist.tcl \
	    > $(GCP_MARGIN_DIR)/netlist.log 2>&1 || { tail -20 $(GCP_MARGIN_DIR)/netlist.log; exit 1; }

$(GCP_MARGIN_DIR)/patch.json: $(GCP_MARGIN_DIR)/layout.v $(ECO_BUILD)/synth.v $(wildcard eco/engine/*.py) eco/engine/points.txt eco/engine/engine.mk
	$(MAKE) -f eco/engine/engine.mk eco-patch ECO_LAYOUT=$< ECO_NETLIST=$(ECO_BUILD)/synth.v ECO_PATCH=$@
	cp build/eco-engine/patch.rpt $(GCP_MARGIN_DIR)/patch.rpt

GCP_MARGIN_IN := $(GCP_BUILD)/global_route.odb $(GCP_MARGIN_DIR)/patch.json $(GCP_SETUP) flow/gcp/margin.tcl \
                 flow/gcp/spare_wiring.tcl constraints/gcp_func.sdc

$(GCP_BUILD)/margin.stamp: $(GCP_MARGIN_IN) gcp-force
	$(call gcp_stamp,$@,$(GCP_MARGIN_IN),$(GCP_STEPPING_MARGIN) threads=$(GCP_THREADS))

$(GCP_BUILD)/margin.odb: $(GCP_BUILD)/margin.stamp
	$(call gcp_run,margin,$(OPENROAD) -exit -no_init flow/gcp/margin.tcl)
	@grep "^margin" $(GCP_BUILD)/margin.log

.PHONY: margin
margin: $(GCP_BUILD)/margin.odb

.PHONY: eco-synth eco-layout eco-gds eco-signoff

eco-synth: $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# The patched copy is made again whenever the patch or the base sources change.
$(ECO_BUILD)/synth.stamp: gcp-force
	$(call gcp_stamp,$@,$(ECO_SYNTH_IN),LANES=$(GCP_LANES))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	$(MAKE) eco-src
	env TMPDIR=/tmp GCP_RTL="$$(ls $(ECO_BUILD)/src/rtl/*.sv | sort)" GCP_NETLIST=$@ \
	    $(YOSYS) -c flow/synth.tcl > $(ECO_BUILD)/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -E "^(cells|standard)" $(ECO_BUILD)/synth_cells.rpt

# The patch: the new cells and the pins that move to them
$(ECO_BUILD)/patch.json: $(ECO_BUILD)/synth.v $(GCP_BUILD)/final.odb $(wildcard eco/engine/*.py) eco/engine/points.txt eco/engine/engine.mk
	$(MAKE) -f eco/engine/engine.mk eco-patch ECO_LAYOUT=$(GCP_BUILD)/final.v ECO_NETLIST=$(ECO_BUILD)/synth.v ECO_PATCH=$@

# The patched layout
$(ECO_BUILD)/layout.stamp: $(ECO_BUILD)/patch.json gcp-force
	@mkdir -p $(ECO_BUILD)
	$(call gcp_stamp,$@,$(ECO_LAYOUT_IN),style=$(ECO_STYLE) router=$(ECO_ROUTER) fix_rounds=$(ECO_FIX_ROUNDS) threads=$(GCP_THREADS))

# The held-wire router routes the patch's nets and those on its cells' pin
# access, and every other net keeps the base's wires. On run 13's patch it
# routed 354 nets in two attempts with 0 violations. ECO_ROUTER=full routes
# every net again instead.
ECO_ROUTER := held

# The patch up to a legal placement and, with ECO_ROUTER=full, its routing in
# one session; otherwise the held-wire router on the changed nets alone. The
# repair rounds follow on the routed patch (ECO_FIX_ROUNDS), then fill and
# the final database in a session of their own. The net comparison then lists
# the nets whose wires changed, against the nets that the router and the
# repair rounds routed and those that the patch removed with its dead gates.
ifeq ($(ECO_STYLE),metal)
# The spares wired and routed, then a round of the base's repair stage that
# only judges, without port-register padding, since a metal-only change keeps
# the clock tree, and the fill and final database. The net comparison then
# lists the nets whose wires changed against those that the router routed.
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.stamp
	@echo "eco: $(ECO_BUILD)/eco.log"
	@start=$$(date +%s); \
	if ! env GCP_ECO_BUILD=$(ECO_BUILD) OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) flow/eco_metal.sh > $(ECO_BUILD)/eco.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/eco.log; exit 1; fi; \
	grep -E "^(eco|held route)" $(ECO_BUILD)/eco.log; \
	if ! env GCP_FIX_FROM=$(ECO_BUILD)/routed.odb GCP_FIX_WORK=$(ECO_BUILD)/fix GCP_FIX_OUT=$(ECO_BUILD)/fix.odb \
	    GCP_FIX_ROUNDS=0 GCP_FIX_PAD=0 GCP_FIX_ROUTER=held OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
	    flow/fix_rounds.sh > $(ECO_BUILD)/fix.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/fix.log; exit 1; \
	else grep -E "^fix|^port register" $(ECO_BUILD)/fix.log; fi; \
	if ! env GCP_ECO_BUILD=$(ECO_BUILD) GCP_ECO_STYLE=metal GCP_ECO_FINISH_DB=$(ECO_BUILD)/fix.odb \
	    $(OPENROAD) -exit -no_init flow/gcp/eco_finish.tcl > $(ECO_BUILD)/eco_finish.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/eco_finish.log; exit 1; fi; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/eco.runtime
	@grep "^ECO cells" $(ECO_BUILD)/eco_finish.log
	@cat $(ECO_BUILD)/routed_nets.txt $(ECO_BUILD)/fix_nets.txt > $(ECO_BUILD)/touched_nets.txt
	$(MAKE) --no-print-directory compare-routes BASE_DB=$(GCP_BUILD)/final.odb NEW_DB=$@ \
	    TOUCHED=$(ECO_BUILD)/touched_nets.txt REPORT=$(ECO_BUILD)/compare.rpt
else
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/layout.stamp
	@echo "eco: $(ECO_BUILD)/eco.log"
	@start=$$(date +%s); \
	if ! env GCP_ECO_BUILD=$(ECO_BUILD) GCP_ECO_LOG=$(ECO_BUILD)/eco.log GCP_ECO_ROUTER=$(ECO_ROUTER) \
	    GCP_ECO_BASE_SPEF_ss=$(word 1,$(ECO_BASE_SPEF)) GCP_ECO_BASE_SPEF_ff=$(word 2,$(ECO_BASE_SPEF)) $(OPENROAD) -exit -no_init flow/gcp/eco.tcl > $(ECO_BUILD)/eco.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/eco.log; exit 1; fi; \
	rm -f $(ECO_BUILD)/full_route.txt; \
	if [ "$(ECO_ROUTER)" = full ]; then \
	    echo "eco: every net routed again (router full)"; echo full > $(ECO_BUILD)/full_route.txt; \
	elif ! $(PYTHON) flow/route_held.py --def $(ECO_BUILD)/patched.def --nets $(ECO_BUILD)/nets.txt --cells $(ECO_BUILD)/cells.txt \
	    --out $(ECO_BUILD)/routed.odb --dir $(ECO_BUILD)/route --threads $(GCP_THREADS) \
	    --base $(GCP_BUILD)/final.odb --drc-report $(ECO_BUILD)/route_drc.rpt --antenna-report $(ECO_BUILD)/route_antennas.rpt \
	    > $(ECO_BUILD)/route.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/route.log; exit 1; \
	else grep "^held route" $(ECO_BUILD)/route.log; fi; \
	if ! env GCP_FIX_FROM=$(ECO_BUILD)/routed.odb GCP_FIX_WORK=$(ECO_BUILD)/fix GCP_FIX_OUT=$(ECO_BUILD)/fix.odb \
	    GCP_FIX_ROUNDS=$(ECO_FIX_ROUNDS) GCP_FIX_ROUTER=held OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
	    flow/fix_rounds.sh > $(ECO_BUILD)/fix.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/fix.log; exit 1; \
	else grep -E "^fix" $(ECO_BUILD)/fix.log; fi; \
	if ! env GCP_ECO_BUILD=$(ECO_BUILD) GCP_ECO_FINISH_DB=$(ECO_BUILD)/fix.odb $(OPENROAD) -exit -no_init flow/gcp/eco_finish.tcl > $(ECO_BUILD)/eco_finish.log 2>&1; then \
	    tail -30 $(ECO_BUILD)/eco_finish.log; exit 1; fi; \
	echo "eco $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/eco.runtime
	@grep "^ECO cells" $(ECO_BUILD)/eco_finish.log
	$(PYTHON) scripts/eco_except.py $(ECO_BUILD)/removed.txt signoff/gcp_eco.toml $(ECO_BUILD)/moved.txt
	@if [ -s $(ECO_BUILD)/full_route.txt ]; then \
	    $(MAKE) --no-print-directory compare-routes BASE_DB=$(GCP_BUILD)/final.odb NEW_DB=$@ \
	        TOUCHED=$(ECO_BUILD)/nets.txt REPORT=$(ECO_BUILD)/compare.rpt \
	        || echo "eco: the net comparison fails, as a full routing must (ECO_ROUTER=full)"; \
	else \
	    cat $(ECO_BUILD)/route/routed_nets.txt $(ECO_BUILD)/removed_nets.txt $(ECO_BUILD)/fix_nets.txt > $(ECO_BUILD)/touched_nets.txt; \
	    $(MAKE) --no-print-directory compare-routes BASE_DB=$(GCP_BUILD)/final.odb NEW_DB=$@ \
	        TOUCHED=$(ECO_BUILD)/touched_nets.txt REPORT=$(ECO_BUILD)/compare.rpt; \
	fi
endif

ECO_GDS_ARGS = -rd def_path=$(ECO_BUILD)/final.def -rd lef_paths="$(GCP_LEFS)" -rd gds_paths="$(GCP_GDS)" \
               -rd layer_tech=$(GCP_PLATFORM)/sky130hd.lyt -rd top=gcp -rd output=$@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb flow/gds.py $(GCP_LEFS) $(GCP_GDS)
	$(KLAYOUT) -zz -r flow/gds.py $(ECO_GDS_ARGS) > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -E "^(vias|instances):" $(ECO_BUILD)/gds.log

eco-signoff: $(ECO_BUILD)/final.gds
	signoff run signoff/gcp_eco.toml --out build/signoff-eco -j $(THREADS)

# The own layout checks on revision 1: routing (pin access, overflow), clocks at
# ss and ff, and the scan shift through the unchanged chains. With the
# held-wire router, the global and detailed routing of its last attempt are
# in that attempt's log, and its rule-check report stands for the markers
# that its database does not keep. The log's part up to the end of global
# routing is judged as the global-route log, as the base's global-route stage
# writes its own; the antenna repair after detailed routing routes its
# diodes' nets globally again (2 nets in run 14's revision 1), as the base's
# route stage does in its own log.
ECO_ROUTE_LAST = $(or $(lastword $(sort $(wildcard $(ECO_BUILD)/route/route_*.log))),$(ECO_BUILD)/route/no_attempt_log)
ifeq ($(ECO_ROUTER),full)
ECO_ROUTE_CHECK = GCP_GRT_LOG=$(ECO_BUILD)/global_route.log GCP_GRT_CONGESTION=$(ECO_BUILD)/grt_congestion.rpt \
    GCP_ROUTE_DRC=$(ECO_BUILD)/route_drc.rpt GCP_ROUTE_LOG=$(ECO_BUILD)/eco.log
else
ECO_ROUTE_CHECK = GCP_GRT_LOG=$(ECO_BUILD)/route/global_route.log GCP_GRT_CONGESTION=$(ECO_BUILD)/route/congestion.rpt \
    GCP_ROUTE_DRC=$(ECO_BUILD)/route_drc.rpt GCP_ROUTE_HELD_DRC=$(ECO_BUILD)/route_drc.rpt GCP_ROUTE_LOG=$(ECO_ROUTE_LAST)
endif
.PHONY: eco-checks
eco-checks: $(ECO_BUILD)/final.odb
	@status=0; \
	if [ "$(ECO_ROUTER)" != full ]; then \
	    rm -f $(ECO_BUILD)/route/global_route.log; \
	    if grep -q "^step global_route " $(ECO_ROUTE_LAST); then \
	        sed '/^step global_route /q' $(ECO_ROUTE_LAST) > $(ECO_BUILD)/route/global_route.log; \
	    else echo "eco-checks: $(ECO_ROUTE_LAST) does not show the end of global routing"; status=1; fi; \
	fi; \
	env GCP_ROUTE_DB=$(ECO_BUILD)/final.odb $(ECO_ROUTE_CHECK) \
	    $(OPENROAD) -exit -no_init scripts/check_routing.tcl || status=1; \
	for corner in ss ff; do \
	    env GCP_CLOCKS_DB=$(ECO_BUILD)/final.odb GCP_CHECKS_DIR=$(ECO_BUILD)/checks GCP_CLOCKS_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init scripts/check_clocks.tcl || status=1; \
	done; \
	SCAN_DB=$(ECO_BUILD)/final.odb SCAN_REPORT=$(GCP_BUILD)/scan_chains.rpt SCAN_DIR=build/owncheck/scan-eco \
	    tests/scan_shift || status=1; \
	exit $$status

# The C3 read of each bank at ss after global routing (estimates), after
# detailed routing (the first repair round's extraction), after the repair
# stage (its last extraction) and in revision 1 (the ECO stage's extraction),
# in build/c3/c3.txt
C3_DIR ?= build/c3
.PHONY: c3-report
c3-report: $(GCP_BUILD)/fix.odb $(ECO_BUILD)/final.odb
	@mkdir -p $(C3_DIR)
	@rm -f $(C3_DIR)/c3.txt
	@status=0; \
	for row in "global_route:$(GCP_BUILD)/global_route.odb:" \
	           "route:$(GCP_BUILD)/route.odb:$(GCP_BUILD)/fix/round1/extract_ss.spef" \
	           "fix:$(GCP_BUILD)/fix.odb:$(GCP_BUILD)/fix_after_ss.spef" \
	           "eco:$(ECO_BUILD)/final.odb:$(ECO_BUILD)/routed_ss.spef"; do \
	    IFS=: read -r stage db spef <<< "$$row"; \
	    env GCP_C3_DB=$$db GCP_C3_SPEF=$$spef GCP_C3_STAGE=$$stage GCP_C3_OUT=$(C3_DIR)/c3.txt \
	        $(OPENROAD) -exit -no_init scripts/c3_report.tcl > $(C3_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(C3_DIR)/$$stage.log; echo "c3-report: $$stage failed"; status=1; }; \
	done; \
	cat $(C3_DIR)/c3.txt; exit $$status

# The ECO stage's repair rounds on a bad input: a copy of the routed patch in
# which the ten first buf_12 and buf_16 of the netlist, by name, become buf_1.
# With no editing round left, the judging round must fail the rounds on the
# slew that this leaves.
ECO_FIX_FAULT_DIR := $(ECO_BUILD)/fix_fault

define ECO_FIX_FAULT_TCL
# Generated by flow/eco.mk for eco-fix-fault
source flow/gcp/setup.tcl
source flow/common.tcl
open_stage $(ECO_BUILD)/routed.odb
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]
set names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$$inst getMaster] getName] in {sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}} { lappend names [$$inst getName] }
}
set names [lrange [lsort $$names] 0 9]
if {[llength $$names] < 10} { error "only [llength $$names] buf_12 and buf_16 cells" }
foreach name $$names {
    puts "weakened: $$name"
    [[ord::get_db_block] findInst $$name] swapMaster $$weak
}
write_db $(ECO_FIX_FAULT_DIR)/routed.odb
endef

.PHONY: eco-fix-fault
eco-fix-fault: export ECO_FIX_FAULT_SCRIPT = $(ECO_FIX_FAULT_TCL)
eco-fix-fault: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_FIX_FAULT_DIR); mkdir -p $(ECO_FIX_FAULT_DIR)
	@printf '%s\n' "$$ECO_FIX_FAULT_SCRIPT" > $(ECO_FIX_FAULT_DIR)/weaken.tcl
	@$(OPENROAD) -exit -no_init $(ECO_FIX_FAULT_DIR)/weaken.tcl > $(ECO_FIX_FAULT_DIR)/weaken.log 2>&1 || { tail -20 $(ECO_FIX_FAULT_DIR)/weaken.log; exit 1; }
	@status=0; \
	env GCP_FIX_FROM=$(ECO_FIX_FAULT_DIR)/routed.odb GCP_FIX_WORK=$(ECO_FIX_FAULT_DIR)/fix GCP_FIX_OUT=$(ECO_FIX_FAULT_DIR)/fix.odb \
	    GCP_FIX_ROUNDS=0 GCP_FIX_PAD=0 GCP_FIX_ROUTER=held OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) \
	    flow/fix_rounds.sh > $(ECO_FIX_FAULT_DIR)/fix.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco-fix-fault: the repair rounds passed ten weakened drivers, see $(ECO_FIX_FAULT_DIR)/fix.log"; exit 1; fi; \
	if ! grep -q "limits missed after the last round" $(ECO_FIX_FAULT_DIR)/fix.log; then \
	    echo "eco-fix-fault: the rounds failed otherwise than on a limit missed, see $(ECO_FIX_FAULT_DIR)/fix.log"; exit 1; fi; \
	grep -m1 "^fix round 1:" $(ECO_FIX_FAULT_DIR)/fix.log; \
	echo "eco-fix-fault: passed, the judging round failed the weakened copy"


# The metal-only stage's own guards on bad inputs. A register of the base
# named as a changed cell has its clock wire over its clock pin, so the
# held-wire router with --hold-clocks must stop and name it. A patch that
# asks for a master which no spare offers (its first cell at drive 4) must
# stop the wiring.
ECO_GUARD_DIR := $(ECO_BUILD)/guards

.PHONY: eco-metal-fault
eco-metal-fault: $(ECO_BUILD)/final.odb
	@rm -rf $(ECO_GUARD_DIR); mkdir -p $(ECO_GUARD_DIR)/wire
	@status=0; \
	register=$$(grep -m1 -oE '^- \S+ sky130_fd_sc_hd__sdfrtp_[0-9]' $(ECO_BUILD)/patched.def | cut -d' ' -f2); \
	echo "$$register" > $(ECO_GUARD_DIR)/cells.txt; \
	if $(PYTHON) flow/route_held.py --def $(ECO_BUILD)/patched.def --nets $(ECO_BUILD)/nets.txt --cells $(ECO_GUARD_DIR)/cells.txt \
	    --out $(ECO_GUARD_DIR)/routed.odb --dir $(ECO_GUARD_DIR)/route --threads $(GCP_THREADS) --hold-clocks --no-diodes \
	    --attempts 1 > $(ECO_GUARD_DIR)/route.log 2>&1; then \
	    echo "eco-metal-fault: the router accepted a clock wire on $$register's pin access"; status=1; \
	elif ! grep -q "$$register" $(ECO_GUARD_DIR)/route/clock_blocked.txt 2>/dev/null; then \
	    echo "eco-metal-fault: the router failed without naming $$register, see $(ECO_GUARD_DIR)/route.log"; status=1; \
	else echo "eco-metal-fault: the router stopped on the clock wire over $$register"; fi; \
	$(PYTHON) -c "import json, re, sys; patch = json.load(open(sys.argv[1])); cell = patch['cells'][0]; \
	    cell['master'] = re.sub(r'_[0-9]+$$', '_2', cell['master']); json.dump(patch, open(sys.argv[2], 'w'))" \
	    $(ECO_BUILD)/patch.json $(ECO_GUARD_DIR)/wire/patch.json; \
	if env GCP_ECO_BUILD=$(ECO_GUARD_DIR)/wire $(OPENROAD) -exit -no_init flow/gcp/eco_metal.tcl > $(ECO_GUARD_DIR)/wire.log 2>&1; then \
	    echo "eco-metal-fault: the wiring accepted a master that no spare offers"; status=1; \
	elif ! grep -q "no free spare sky130_fd_sc_hd__.*_2" $(ECO_GUARD_DIR)/wire.log; then \
	    echo "eco-metal-fault: the wiring failed otherwise, see $(ECO_GUARD_DIR)/wire.log"; status=1; \
	else echo "eco-metal-fault: the wiring refused $$(grep -m1 -o 'no free spare [^ ]*' $(ECO_GUARD_DIR)/wire.log)"; fi; \
	exit $$status
