# Read one hand-off view of ble_capture back in OpenROAD (VIEW, with CORNER or MODE)

source build/setup/kit.tcl
set view $::env(VIEW)
set out build/handoff
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "build/final"}]

proc fail {message} {
    puts "handoff_read: FAIL $message"
    exit 1
}

# Warnings of the readers
proc quiet {script} {
    utl::teeStringBegin
    uplevel 1 $script
    set messages [utl::teeStringEnd]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages line]} {
        fail $line
    }
}

proc read_kit_lefs {} {
    global kit
    read_lef $kit(tech_lef)
    read_lef $kit(cell_lef)
    foreach lef $kit(macro_lefs) {
        read_lef $lef
    }
}

# Pins of the final DEF
proc def_pins {} {
    set pins {}
    set source [open $::final/ble_capture.def]
    set inside 0
    while {[gets $source line] >= 0} {
        if {[string match "PINS *" $line]} {
            set inside 1
        } elseif {[string match "END PINS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
            lappend pins [string map {\\ ""} $name]
        }
    }
    close $source
    return [lsort $pins]
}

proc def_die {} {
    set source [open $::final/ble_capture.def]
    while {[gets $source line] >= 0} {
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            close $source
            return [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
    }
    close $source
    fail "no DIEAREA in $::final/ble_capture.def"
}

switch $view {
    abstract {
        read_kit_lefs
        quiet { read_lef $out/ble_capture.lef }
        set master [[ord::get_db] findMaster ble_capture]
        if {$master eq "NULL"} {
            fail "the abstract has no macro ble_capture"
        }

        # Outline and pins against the final DEF
        set die [def_die]
        set size [list [$master getWidth] [$master getHeight]]
        if {$size ne $die} {
            fail "abstract size $size against the die $die (database units)"
        }
        set pins {}
        set layers {}
        foreach mterm [$master getMTerms] {
            lappend pins [$mterm getName]
            set type [$mterm getSigType]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict set layers [$mterm getName] [[$box getTechLayer] getName] 1
                }
            }
            if {[$mterm getName] in {VDD VSS}} {
                set expected [expr {[$mterm getName] eq "VDD" ? "POWER" : "GROUND"}]
                if {$type ne $expected || [dict keys [dict get $layers [$mterm getName]]] ne "TopMetal1"} {
                    fail "[$mterm getName] is $type on [dict keys [dict get $layers [$mterm getName]]], not $expected on TopMetal1"
                }
            }
        }
        if {[lsort $pins] ne [def_pins]} {
            fail "abstract pins differ from the DEF's"
        }
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
                fail "obstruction on TopMetal2"
            }
        }
        dict for {pin used} $layers {
            if {[dict exists $used TopMetal2]} {
                fail "pin $pin on TopMetal2"
            }
        }

        # Liberty views: one cell ble_capture with the abstract's pins
        foreach corner {slow typical fast} {
            quiet { read_liberty $out/ble_capture_$corner.lib }
            set names [lmap port [get_lib_pins ble_capture_$corner/ble_capture/*] {get_property $port name}]
            set buses [lmap name $names {expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : [continue]}}]
            set ports [lmap name $names {expr {$name in $buses ? [continue] : $name}}]
            if {[lsort $ports] ne [lsort $pins]} {
                fail "ble_capture_$corner.lib pins differ from the abstract's"
            }
        }
        puts [format "handoff_read: abstract %.2f x %.2f um, %d pins (VDD, VSS on TopMetal1), Liberty slow, typical and fast with the same pins" \
                  [expr {[lindex $size 0] / 1000.0}] [expr {[lindex $size 1] / 1000.0}] [llength $pins]]
    }
    netlist -
    netlist_pg {
        # Cells by their LEF alone, which gives every cell its supply pins;
        # the kit's Liberty has none on fill, tap and antenna cells.
        read_kit_lefs
        suppress_message ORD 2011
        set file [expr {$view eq "netlist" ? "ble_capture.v" : "ble_capture_pg.v"}]
        quiet {
            read_verilog $out/$file
            link_design ble_capture
        }
        set block [ord::get_db_block]
        # Supply connections by name, since a Verilog port has no supply type
        set supplies [lmap bterm [$block getBTerms] {
            expr {[$bterm getName] in {VDD VSS} ? [$bterm getName] : [continue]}
        }]
        set connected {}
        if {$view eq "netlist_pg"} {
            if {[lsort $supplies] ne {VDD VSS}} {
                fail "$file has supply ports {$supplies}, not VDD and VSS"
            }
            set pins [dict create VDD 0 VSS 0]
            foreach inst [$block getInsts] {
                foreach iterm [$inst getITerms] {
                    set type [[$iterm getMTerm] getSigType]
                    if {$type ni {POWER GROUND}} continue
                    set supply [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getName] ne $supply} {
                        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
                    }
                    dict incr pins $supply
                }
            }
            set connected [lmap supply {VDD VSS} {expr {"$supply [dict get $pins $supply]"}}]
        } elseif {$supplies ne {}} {
            fail "$file has supply ports {$supplies}"
        }
        set expected [expr {$view eq "netlist_pg" ? [def_pins] : [lmap pin [def_pins] {expr {$pin in {VDD VSS} ? [continue] : $pin}}]}]
        if {[lsort [lmap bterm [$block getBTerms] {$bterm getName}]] ne $expected} {
            fail "$file ports differ from the DEF's pins"
        }
        set supply_note [expr {$connected eq {} ? "" : ", supply pins [join $connected { and }]"}]
        puts "handoff_read: $file linked, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports$supply_note"
    }
    spef {
        source flow/setup.tcl
        set corner $::env(CORNER)
        read_db $::final/ble_capture.odb
        quiet { read_spef $out/ble_capture_$corner.spef }

        # Every driver with a load must be annotated; the others are
        # macro outputs and spare cells that drive no net with a load.
        utl::teeStringBegin
        report_parasitic_annotation -report_unannotated
        set report [utl::teeStringEnd]
        set loaded {}
        foreach line [split $report \n] {
            if {![regexp {^\s+(\S+/\S+)$} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
                lappend loaded $name
            }
        }
        if {$loaded ne {}} {
            fail "[llength $loaded] loaded drivers not annotated by ble_capture_$corner.spef, such as [lindex $loaded 0]"
        }
        puts "handoff_read: ble_capture_$corner.spef annotates every loaded net"
    }
    sdc {
        source flow/setup.tcl
        set mode $::env(MODE)
        read_db $::final/ble_capture.odb
        set ::clock_tree_built 1
        quiet { read_sdc $out/ble_capture_$mode.sdc }
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne {core_clk ring_clk smp_clk}} {
            fail "ble_capture_$mode.sdc defines {$clocks}"
        }
        puts "handoff_read: ble_capture_$mode.sdc read with clocks $clocks"
    }
    default {
        fail "unknown view $view"
    }
}
