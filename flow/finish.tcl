# ============================================================================
# finish.tcl : filler cells, final views and extracted timing
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

read_stage eco

set report_dir $build_dir/reports/finish
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so the views are written first.
write_stage finish
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/finish.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
read_timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules {*}[tool_options extract_parasitics]
write_spef $build_dir/finish.spef
read_spef  $build_dir/finish.spef

# The loads of each later read are timed only once the file is read again.
read_main_mode   [list read_spef $build_dir/finish.spef]
read_other_modes [list read_spef $build_dir/finish.spef]

clock_report  $report_dir
timing_report $report_dir
slvt_report   $report_dir
report_design_area > $report_dir/area.txt
