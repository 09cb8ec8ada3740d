# ============================================================================
# gate.tcl : stops the CI flow on an unsound stitched design
# ============================================================================

source flow/settings.tcl

read_stage scan_stitch
set failures {}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every object query of the SDC must find something, so each query is wrapped
# while the file is read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::gate_$query
    proc ::$query {args} [format {
        set found [::gate_%1$s {*}$args]
        if {[llength $found] == 0} {
            lappend ::failures "%1$s $args matches nothing"
        }
        return $found
    } $query]
}
read_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::gate_$query ::$query
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $setup_report
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        lappend failures $text
    }
}

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
    puts "GATE FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] gate failures with [file tail $sdc_file]"
}
puts "GATE PASS: [file tail $sdc_file]"
