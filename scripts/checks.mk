# Own checks of the layout targets that sign-off does not measure: global-route overflow, SRAM pin access,
# clock insertion delay and skew at the port registers and SRAM clock pins, and the final utilisation

GCP_BUILD ?= build/gcp
OPENROAD  ?= openroad

.PHONY: layout-checks check-routing check-clocks check-utilisation

layout-checks: check-routing check-clocks check-utilisation

check-routing: $(GCP_BUILD)/fix2/fix.odb
	GCP_ROUTE_DB=$(GCP_BUILD)/fix2/fix.odb $(OPENROAD) -exit -no_init scripts/check_routing.tcl

# One session a corner, and both corners run even when the first fails
check-clocks: $(GCP_BUILD)/fix2/fix.odb
	@status=0; for corner in ss ff; do \
	    GCP_CLOCKS_DB=$(GCP_BUILD)/fix2/fix.odb GCP_CLOCKS_CORNER=$$corner $(OPENROAD) -exit -no_init scripts/check_clocks.tcl || status=1; \
	done; exit $$status

# The routed design sits at the utilisation that fixed the outline, so the
# band is narrower than at placement.
check-utilisation: $(GCP_BUILD)/final.odb
	GCP_CHECK_DB=$(GCP_BUILD)/final.odb GCP_UTILISATION_BAND="0.01 0.01" $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Free area, density and spare clock fanout beside the arbiter and the fill unit
.PHONY: eco-room
eco-room: $(GCP_BUILD)/global_route.odb
	set -o pipefail; $(OPENROAD) -exit -no_init scripts/eco_room.tcl | grep -v '^\[INFO' | tee $(GCP_BUILD)/eco_room.rpt
