# ============================================================================
# scan_swap.tcl : flops replaced by their scan twins
# ============================================================================

source flow/settings.tcl

read_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A twin has two more pins than its flop, so odb cannot swap the master in
# place. Each flop is rebuilt as a scan flop under its own name, which keeps
# the register names that the equivalence proofs pair by. SI and SE stay
# open until the chains are stitched after global placement.
proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> function flavour]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $scan_swap $function]} {
        if {[string match DFF* $function]} {
            lappend kept "$name ($function has no scan twin)"
        }
        continue
    }
    if {[excluded $name]} {
        lappend kept "$name (excluded by name)"
        continue
    }

    set twin [$db findMaster [dict get $scan_swap $function]_ASAP7_75t_$flavour]
    set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

global_connect

puts "Scan swap: $swapped flops replaced, [llength $kept] kept out"
foreach entry $kept {
    puts "  kept out: $entry"
}

write_stage scan_swap
