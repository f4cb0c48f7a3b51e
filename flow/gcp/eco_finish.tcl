# Revision 1 of gcp: fill, cell counts and final database of the routed patch

source flow/gcp/setup.tcl
source flow/common.tcl
source flow/gcp/eco_timing.tcl

set eco_dir [setting GCP_ECO_BUILD build/eco]
# The routed patch after its repair rounds (flow/fix_rounds.sh)
open_stage [setting GCP_ECO_FINISH_DB $eco_dir/fix.odb]
set ::clock_tree_built 1
read_sdc $sdc(func)
set block [ord::get_db_block]

# Filler cells
set fill_cells {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_cells
check_placement -verbose
global_connect
step fill

# Cells added, moved, resized and removed against the base
set base_cells {}
set channel [open $eco_dir/base_cells.txt]
while {[gets $channel line] >= 0} {
    lassign $line name master x y
    dict set base_cells $name [list $master $x $y]
}
close $channel
# A metal-only revision adds no cell: its patch is the spares that it wired.
set metal [expr {[setting GCP_ECO_STYLE placement] eq "metal"}]
set channel [open $eco_dir/[expr {$metal ? "wired.txt" : "added.txt"}]]
set added {}
set patch_cells [expr {$metal ? 0 : ""}]
while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    if {[regexp {^patch (\d+)$} $line -> count]} {
        set patch_cells $count
        continue
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL"} { error "added cell $line is not in the routed database" }
    lappend added $inst
}
close $channel
if {$patch_cells eq ""} { error "$eco_dir/added.txt has no patch count" }
set moved {}
set resized 0
set removed 0
dict for {name place} $base_cells {
    lassign $place master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    lassign [$inst getLocation] nx ny
    if {$nx != $x || $ny != $y} { lappend moved $name }
}
# The base cells moved by the patch's legalisation and by the repair rounds,
# for [frozen].except (flow/gcp/eco.tcl wrote the first part)
set channel [open $eco_dir/moved.txt w]
puts -nonewline $channel [join [lsort $moved] \n]
close $channel
set added_names {}
foreach inst $added { dict set added_names [$inst getName] 1 }
set new_cells 0
set diodes 0
set routed_repair 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $base_cells [$inst getName]] || [string match {*__fill_*} $master]} continue
    incr new_cells
    if {[dict exists $added_names [$inst getName]]} continue
    if {$master eq "sky130_fd_sc_hd__diode_2"} { incr diodes } else { incr routed_repair }
}
if {$metal} {
    puts [format "ECO cells: %d added, %d moved, %d resized, %d removed, %d spares wired" \
        $new_cells [llength $moved] $resized $removed [llength $added]]
} else {
    puts [format "ECO cells: %d added (%d patch, %d repair, %d repair after routing, %d diodes), %d moved, %d resized, %d removed" \
        $new_cells $patch_cells [expr {[llength $added] - $patch_cells}] $routed_repair $diodes \
        [llength $moved] $resized $removed]
}

# Database, DEF and netlists
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
write_verilog -remove_cells [concat $fill_cells $decap_cells $tap_cell] $eco_dir/final.v
write_verilog -include_pwr_gnd $eco_dir/final_pg.v
step write_db

# Routed timing
# Extraction comes after the database is written, because extract_parasitics
# drops the router's patches (1,561 met3 minimum-area markers at sign-off in
# the first pass of run 11).
foreach {corner rules} {ss max ff min} {
    extract_rc $rules
    write_spef $eco_dir/routed_$corner.spef
}
read_spef -corner ss $eco_dir/routed_ss.spef
read_spef -corner ff $eco_dir/routed_ff.spef
report_stage_timing eco_routed $eco_dir
patch_slack $added routed
step routed_timing
