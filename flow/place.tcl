# ============================================================================
# place.tcl : detailed placement with design and timing repair
# ============================================================================

source flow/settings.tcl

read_stage scan_stitch
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Hold waits for the clock tree, since ideal clocks show no skew to repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report_dir $build_dir/reports/place
file mkdir $report_dir

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -max                                  > $report_dir/wns.txt
report_tns -max                                          > $report_dir/tns.txt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} > $report_dir/setup.txt
report_design_area                                       > $report_dir/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt

# Threshold flavours, taps included
set flavours [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set report [open $report_dir/flavours.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

write_stage place
