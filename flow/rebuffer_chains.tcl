# Rebuffer chains
# Setup repair can string rebuffer cells one after another on a path and
# then fail on it. After the clock-tree stage of route-9's first try, 38
# sg13g2_buf_1 in series (4.8 ns) stood on the way into u_dft8.pair_re and
# left -0.59 ns that no later repair could take back. A run of four or more
# is taken out again, with the rest of its chain.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next {}
    set fed {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
            set following [[[lindex $loads 0] getInst] getName]
            dict set next [$inst getName] $following
            dict set fed $following 1
        }
    }
    set names {}
    dict for {head following} $next {
        if {[dict exists $fed $head]} continue
        set chain [list $head]
        set name $head
        while {[dict exists $next $name]} {
            set name [dict get $next $name]
            lappend chain $name
        }
        if {[llength $chain] >= 4} {
            lappend names {*}$chain
        }
    }
    # remove_buffers without an argument strips every buffer, the clock tree too
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "rebuffer cells taken out of chains: [llength $names]"
    return [llength $names]
}
