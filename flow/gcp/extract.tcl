# Extraction of a routed database at ss and ff, in a session of its own
#
# extract_parasitics drops the router's patches from the database in memory
# (1,561 met3 minimum-area markers at sign-off in run 11), so a session that
# goes on to write the database must not extract.

source flow/gcp/setup.tcl
source flow/common.tcl

open_stage [setting GCP_EXTRACT_DB $build_dir/route.odb]
set spef_dir [setting GCP_EXTRACT_DIR $build_dir]

# The kit's rules at max for ss and min for ff, as the hand-off views use
# them. They read the worst setup slack within 1 ps of sign-off's (run 08).
foreach {corner rules} {ss max ff min} {
    extract_rc $rules
    write_spef $spef_dir/extract_$corner.spef
}
