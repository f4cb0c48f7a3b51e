# Own checks of the latency bound, the stall's reach, unknown control outputs, pattern writes across a core
# reset and the scan shift (Icarus, one thread each)

.PHONY: own-checks latency-check stall-check xcheck reset-write scan-shift

own-checks: latency-check stall-check xcheck reset-write

latency-check:
	tests/latency_check

stall-check:
	tests/stall_check

xcheck:
	tests/xcheck

reset-write:
	tests/reset_write

# netlist of SCAN_DB (default build/gcp/final.odb) against its chain report
scan-shift:
	tests/scan_shift
