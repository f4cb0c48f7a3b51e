# Own checks of the latency bound, the stall's reach and unknown control outputs (Icarus, one thread each)

.PHONY: own-checks latency-check stall-check xcheck

own-checks: latency-check stall-check xcheck

latency-check:
	tests/latency_check

stall-check:
	tests/stall_check

xcheck:
	tests/xcheck
