# ============================================================================
# synth.tcl : gatesyn script for the ats_tracer netlist
# ============================================================================

set top        $env(TOP)
set file_list  $env(SYNTH_FILE_LIST)
set sdc_file   $env(SYNTH_SDC)
set netlist    $env(SYNTH_NETLIST)
set stages_dir $env(SYNTH_STAGES)
set hints_dir  $env(SYNTH_HINTS)
set report_dir $env(SYNTH_REPORTS)

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first Liberty sets the units
# (ps, fF), and the macro views, which are in ns and pF, come last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
set_dont_use $env(SYNTH_DONT_USE)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
proc read_file_list {path} {
    set words {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        regsub {//.*$} $line {} line
        regsub {#.*$} $line {} line
        set words [concat $words $line]
    }
    close $handle
    return $words
}

set sources  {}
set includes {}
set words    [read_file_list $file_list]
for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {[string match +incdir+* $word]} {
        foreach dir [split [string range $word 8 end] +] {
            if {$dir ne ""} { lappend includes $dir }
        }
    } elseif {$word eq "-I"} {
        incr i
        lappend includes [lindex $words $i]
    } else {
        lappend sources $word
    }
}

set read_options [list -top $top]
foreach dir $includes {
    lappend read_options -include $dir
}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend read_options -parameter $parameter
    }
}
read_rtl {*}$read_options {*}$sources

# ----------------------------------------------------------------------------
# Registers and polarity
# ----------------------------------------------------------------------------
# Registers keep their names, their count and their stored value so that
# the register-by-register proof against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $env(SYNTH_SDC_DIR) $sdc_file

# Clock gates that the RTL instantiates stay, also those held open in a mode.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
file delete -force $stages_dir $hints_dir
synthesize -effort $env(SYNTH_EFFORT) -goal $env(SYNTH_GOAL) -stages $stages_dir

write_netlist $netlist
write_hints $hints_dir

report_results                > $report_dir/results.txt
report_cell_usage -flat       > $report_dir/cells.txt
report_design_area            > $report_dir/area.txt
report_estimate -path_count 4 > $report_dir/estimate.txt
report_checks -path_count 20  > $report_dir/checks.txt
