# ECO equivalence proof and layout patch with the project's own engine (eco/engine)

ECO_ENGINE      := build/eco-engine
ECO_ENGINE_SRC  ?= build/eco/src/rtl
ECO_NETLIST     ?= build/eco/synth.v
ECO_LAYOUT      ?= build/gcp/final.v
ECO_PATCH       ?= build/eco/patch.json
PYTHON          ?= python3
YOSYS           ?= yosys
PDK_ROOT        ?= /opt/pdk

# Functional mode: scan enable and scan mode low at the ports
ECO_MODE := --constant scan_en=0 --constant scan_mode=0

# Where the ECO cannot act, from registers alone: the fill buffer holds fewer than three entries
# (so no write is urgent) and the ring's request address is not ID (0x005, whose revision field
# changes)
ECO_HOLD := --assume '!(u_fill.buffer_count[2] | u_fill.buffer_count[1] & u_fill.buffer_count[0])' \
            --assume '!(!read_address[15] & !read_address[14] & !read_address[13] & !read_address[12] & \
                        !read_address[11] & !read_address[10] & !read_address[9] & !read_address[8] & \
                        !read_address[7] & !read_address[6] & !read_address[5] & !read_address[4] & \
                        !read_address[3] & read_address[2] & !read_address[1] & read_address[0])'

ECO_PROVE := $(PYTHON) eco/engine/prove.py $(ECO_MODE)

# Scan outputs carry the last chain register only in the layout and are don't-care in functional
# mode, and the lockup latch exists only in the layout. Spare flip-flops are placed in the layout
# alone, so they are proved constant with their resets inactive instead of paired.
ECO_SPARE       := spare_*
ECO_LAYOUT_ONLY := --ignore 'port/scan_out\[[0-9]\]' --ignore 'scan_lockup/D' --spare '$(ECO_SPARE)'

.PHONY: eco-engine-netlists eco-proof eco-proof-fault eco-proof-undecided eco-proof-spare-fault eco-patch
.SECONDARY:

# RTL copies: the ECO as it is, a faulty ECO that preempts at two entries, and base and ECO with
# the change points kept for the patch
$(ECO_ENGINE)/base-keep/rtl.stamp: $(wildcard rtl/*.sv) eco/engine/keep_rtl.py
	$(PYTHON) eco/engine/keep_rtl.py base-keep rtl $(ECO_ENGINE)/base-keep/rtl
	touch $@

$(ECO_ENGINE)/%/rtl.stamp: $(wildcard $(ECO_ENGINE_SRC)/*.sv) eco/engine/keep_rtl.py
	$(PYTHON) eco/engine/keep_rtl.py $* $(ECO_ENGINE_SRC) $(ECO_ENGINE)/$*/rtl
	touch $@

$(ECO_ENGINE)/%/synth.v: $(ECO_ENGINE)/%/rtl.stamp
	env TMPDIR=/tmp GCP_RTL="$(sort $(wildcard $(ECO_ENGINE)/$*/rtl/*.sv))" GCP_BUILD=$(ECO_ENGINE)/$* \
	    GCP_NETLIST=$@ $(YOSYS) -c flow/synth.tcl > $(ECO_ENGINE)/$*/synth.log 2>&1 || \
	    { tail -20 $(ECO_ENGINE)/$*/synth.log; exit 1; }

eco-engine-netlists: $(addprefix $(ECO_ENGINE)/,plain/synth.v fault/synth.v base-keep/synth.v eco-keep/synth.v)

# Proof against the base synthesis and against the base layout netlist
eco-proof:
	$(ECO_PROVE) --base build/gcp/synth.v --eco $(ECO_NETLIST) $(ECO_HOLD) --report $(ECO_ENGINE)/proof-synth.rpt
	$(ECO_PROVE) --base $(ECO_LAYOUT) --eco $(ECO_NETLIST) $(ECO_HOLD) $(ECO_LAYOUT_ONLY) \
	    --report $(ECO_ENGINE)/proof-final.rpt

# Both must fail: the faulty copy preempts at two entries, which the condition allows, and an
# endpoint left undecided by tiny budgets is never taken as equal
eco-proof-fault: $(ECO_ENGINE)/fault/synth.v
	if $(ECO_PROVE) --base build/gcp/synth.v --eco $< $(ECO_HOLD) \
	    --report $(ECO_ENGINE)/fault.rpt > $(ECO_ENGINE)/fault.log 2>&1; then \
	    echo "the proof passed a patch that preempts at two entries"; exit 1; fi
	grep -E '^(verdict|endpoints)' $(ECO_ENGINE)/fault.rpt
	grep -q '^verdict FAIL' $(ECO_ENGINE)/fault.rpt

eco-proof-undecided:
	if $(ECO_PROVE) --base build/gcp/synth.v --eco $(ECO_NETLIST) $(ECO_HOLD) --no-lemmas \
	    --output-budget 1 --cut-size 1 --cut-budget 1 \
	    --report $(ECO_ENGINE)/undecided.rpt > $(ECO_ENGINE)/undecided.log 2>&1; then \
	    echo "the proof passed with undecided endpoints"; exit 1; fi
	grep -E '^(verdict|endpoints)' $(ECO_ENGINE)/undecided.rpt
	grep -q '^verdict FAIL' $(ECO_ENGINE)/undecided.rpt

# Must fail on the spares alone: one spare flip-flop's D is moved to a register output and another's
# reset to the live reset net, while every paired endpoint stays equal
eco-proof-spare-fault:
	mkdir -p $(ECO_ENGINE)
	rm -f $(ECO_ENGINE)/spare-fault.rpt
	$(PYTHON) eco/engine/spare_fault.py --spare '$(ECO_SPARE)' $(ECO_LAYOUT) $(ECO_ENGINE)/spare-fault.v \
	    > $(ECO_ENGINE)/spare-fault.txt
	if $(ECO_PROVE) --base $(ECO_ENGINE)/spare-fault.v --eco $(ECO_NETLIST) $(ECO_HOLD) $(ECO_LAYOUT_ONLY) \
	    --report $(ECO_ENGINE)/spare-fault.rpt > $(ECO_ENGINE)/spare-fault.log 2>&1; then \
	    echo "the proof passed spare flip-flops on live nets"; exit 1; fi
	grep -E '^(verdict|endpoints|spares|spare) ' $(ECO_ENGINE)/spare-fault.rpt
	grep -q '^verdict FAIL' $(ECO_ENGINE)/spare-fault.rpt
	grep -q 'differ under assumptions 0, undecided 0$$' $(ECO_ENGINE)/spare-fault.rpt
	! grep -qE '^(base only|ECO only) ' $(ECO_ENGINE)/spare-fault.rpt
	while read name field; do \
	    grep -qE "^spare $$name .*$$field varies.* FAIL$$" $(ECO_ENGINE)/spare-fault.rpt || \
	    { echo "spare $$name: $$field not found varying"; exit 1; }; done < $(ECO_ENGINE)/spare-fault.txt
	test "$$(grep -c '^spare .* FAIL$$' $(ECO_ENGINE)/spare-fault.rpt)" = "$$(wc -l < $(ECO_ENGINE)/spare-fault.txt)"

# Logic masters of the base's spare cells (flow/gcp/spares.tcl)
ECO_MASTERS := $(addprefix sky130_fd_sc_hd__,inv_1 nand2_1 nor2_1 and2_1 or2_1 nor3_1 a21oi_1 o21ai_0 \
               a21o_1 a21boi_0 a21bo_1 o21bai_1 a22oi_1 xor2_1 mux2_1 mux4_1)

# Layout patch: the ECO's corrections at the kept change points, on the layout nets that carry the
# base terms, in the spare masters alone, checked against the ECO netlist at every endpoint
eco-patch: $(ECO_ENGINE)/eco-keep/synth.v $(ECO_ENGINE)/base-keep/synth.v eco/engine/points.txt
	$(PYTHON) eco/engine/patch.py --base $(ECO_LAYOUT) --eco $(ECO_NETLIST) \
	    --keep $(ECO_ENGINE)/eco-keep/synth.v --base-keep $(ECO_ENGINE)/base-keep/synth.v \
	    --points eco/engine/points.txt $(ECO_MODE) $(ECO_LAYOUT_ONLY) --masters $(ECO_MASTERS) \
	    --patch $(ECO_PATCH) --report $(ECO_ENGINE)/patch.rpt
