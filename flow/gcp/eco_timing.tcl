# Timing through the cells of the revision 1 patch

proc patch_pins {cells} {
    set pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}
proc patch_slack {cells tag} {
    global eco_dir
    set pins [patch_pins $cells]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 -sort_by_slack -scenes ss]
    if {[llength $paths] == 0} { error "no timing path through the patch" }
    set slack [get_property [lindex $paths 0] slack]
    set file $eco_dir/${tag}_patch_timing.rpt
    set out [open $file w]
    puts $out [format "%s: worst setup slack through the patch %.3f ns at ss" $tag $slack]
    close $out
    tee -file $file -append -quiet [list report_checks -through $pins -path_delay max -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 -scenes ss]
    tee -file $file -append -quiet [list report_checks -through $pins -path_delay min -group_path_count 2 \
        -digits 3 -scenes ff]
    puts [format "ECO timing %s: worst setup slack through the patch %.3f ns at ss" $tag $slack]
    return $slack
}
