# ============================================================================
# route_repair.tcl : reroute the nets named by routing violations
# ============================================================================

# Sourced by route.tcl after detailed routing. A violation that the router
# leaves after its last round stays where it is, so the wires of the nets
# that it names are removed and routed again around the sound wires, at most
# twice. The result is the count of violations left.

proc route_violations {path} {
    set report [open $path]
    set text [read $report]
    close $report
    set nets {}
    foreach {all name} [regexp -all -inline -line {net:(\S+)} $text] {
        if {[lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    return [list [regexp -all -line {^violation type:} $text] $nets]
}

lassign [route_violations $report_dir/drc.rpt] violations nets

for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
    puts [format "route repair %d: %d violations on nets %s" $round $violations [join $nets " "]]
    file copy -force $report_dir/drc.rpt $report_dir/drc_before_repair_$round.rpt
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            error "route repair: no net $name in the design"
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_route \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer    $route_top_layer \
        -droute_end_iter      $route_iterations_dr \
        -or_seed              $route_seed \
        -output_drc           $report_dir/drc.rpt \
        -verbose              1
    lassign [route_violations $report_dir/drc.rpt] violations nets
}

set violations
