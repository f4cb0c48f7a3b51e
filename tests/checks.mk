# Own checks of the latency bound, the stall's reach, unknown control outputs and the scan shift (Icarus, one thread each)

.PHONY: own-checks latency-check stall-check xcheck scan-shift

own-checks: latency-check stall-check xcheck

latency-check:
	tests/latency_check

stall-check:
	tests/stall_check

xcheck:
	tests/xcheck

# netlist of SCAN_DB (default build/gcp/final.odb) against its chain report
scan-shift:
	tests/scan_shift
