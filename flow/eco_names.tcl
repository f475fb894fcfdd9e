# Net names of the ECO sessions
# The clock-tree stage names some nets after the buffers that drive them,
# and a SPEF node of such a net reads back as an instance pin, which leaves
# the net without parasitics. They are renamed before the first extraction.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    incr renamed
}
puts "nets renamed: $renamed"
