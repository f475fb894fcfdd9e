# Global placement of ble_capture

source flow/setup.tcl
set out build/global

read_db build/pdn/ble_capture.odb
set_dont_use $kit(dont_use)
read_constraints
set_layers

# Unconstrained endpoints
# Every endpoint must be timed. The scan inputs of the flops float until the
# chains are stitched, and only those are let through.
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set messages [utl::redirectStringEnd]
set untimed {}
set scan_inputs 0
foreach line [split $messages \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} continue
    if {[regexp {/SC[DE]$} $name]} {
        incr scan_inputs
    } else {
        lappend untimed $name
    }
}
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {SCD SCE} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts "unstitched scan inputs: $floating"
if {[llength $untimed] || $scan_inputs > $floating} {
    error "[expr {[llength $untimed] + $scan_inputs - $floating}] endpoints are unconstrained: [lrange $untimed 0 9]"
}

# Unit guides
# The global placer has no soft regions: a region with members is a fence.
# The guides therefore hold each unit during global placement only, with the
# cells of no unit in the west band, and are dissolved before repair and
# legalization, which then move cells freely.
set block [ord::get_db_block]
set guide_of [dict create]
set groups [dict create]
foreach region [$block getRegions] {
    set property [odb::dbStringProperty_find $region units]
    if {$property eq "NULL"} continue
    set group [odb::dbGroup_create $region "[$region getName]_cells"]
    foreach unit [$property getValue] {
        dict set guide_of $unit $group
    }
    dict set groups [$region getName] $group
}
# A top-level cell joins the guide of the first unit cell that it connects
# to. Sent to the west band, the buffers between the record builder's
# output registers and the rec_* pins crossed the strip twice.
proc unit_of {inst} {
    return [lindex [split [$inst getName] .] 0]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of $inst]
    if {![dict exists $guide_of $unit]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_unit [unit_of [$other getInst]]
                if {[dict exists $guide_of $other_unit]} {
                    set unit $other_unit
                    break
                }
            }
            if {[dict exists $guide_of $unit]} break
        }
    }
    [dict get $guide_of [expr {[dict exists $guide_of $unit] ? $unit : "u_regs"}]] addInst $inst
}

# Placement is not timing-driven. Its first timing pass runs repair_design
# on the unbuffered netlist, free to resize flops, and had not finished after
# ten minutes. Repair and timing repair follow in the place stage.
# The placer sizes its density bins from each guide's average cell, and
# bins hundreds of um wide let the matcher's channels and the filter bank's
# south rows fill up. A 128 x 128 grid makes them 34 x 7 um. Routability mode
# widens cells where the estimate is crowded, but it also raises a guide's
# target density, up to 0.94 in route-2, so the raise is capped at 0.72
# (runs/route-1.rst, runs/route-3.rst).
global_placement -density 0.62 -routability_max_density 0.72 -bin_grid_count 128 -routability_driven -pad_left 1 -pad_right 1

foreach group [dict values $groups] {
    odb::dbGroup_destroy $group
}

# Scan chains, stitched by location
source flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/ble_capture.odb
