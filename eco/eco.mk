# ECO: the fill preempts a gather at three of four buffered entries (revision 1)

ECO_COPY := build/eco/src
ECO_SIGNOFF := signoff run signoff/gcp_eco.toml

.PHONY: eco-src eco-bench eco-cases-check eco-own-checks eco-diff

# Base sources copied and patched. The patch must apply exactly, so a base change that moves it
# stops here. build/eco/design.json names the copy, since signoff reads paths from the root.
eco-src:
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r rtl tb model tests design.json $(ECO_COPY)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_COPY) < eco/gcp_eco.patch
	$(PYTHON) eco/relocate.py $(ECO_COPY)/design.json build/eco/design.json $(ECO_COPY)

# the patched model's self-checks, and the patched cases equal to the patched generator's
eco-cases-check: eco-src
	$(PYTHON) $(ECO_COPY)/model/test_model.py
	rm -rf build/eco/cases-check
	mkdir -p build/eco/cases-check
	$(PYTHON) $(ECO_COPY)/model/gen_cases.py build/eco/cases-check
	diff -r $(ECO_COPY)/tests/cases build/eco/cases-check

eco-bench: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-eco-bench -j $(THREADS)

# latency bound and stall reach on the patched RTL
eco-own-checks: eco-src
	cd $(ECO_COPY) && tests/latency_check && tests/stall_check && tests/reset_write

# the patch again from an edited copy in build/eco/src, against the base sources
eco-diff:
	rm -rf build/eco/base
	mkdir -p build/eco/base
	cp -r rtl tb model tests design.json build/eco/base/
	cd build/eco && diff -ruN -x build -x __pycache__ base src > patch.diff; test $$? -eq 1
	sed -E 's/^((---|\+\+\+) [^\t]+)\t.*$$/\1/' build/eco/patch.diff > eco/gcp_eco.patch
