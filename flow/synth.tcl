# Yosys synthesis of ble_capture, flat, at the slow corner
yosys -import

set build $::env(FLOW_BUILD)
source $build/setup/kit.tcl
set out $build/synth
file mkdir $out

# Cells and macros as black boxes
read_liberty -lib $kit(cell_lib,slow)
foreach lib $kit(macro_libs,slow) {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy --top ble_capture --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top ble_capture
set units [lsort [regsub -all {ble_capture/} [tee -q -s result.string select -list ble_capture/c:u_*] {}]]

# Register arrays
# Every array is mapped to one register per element before the first
# flatten, which would otherwise drop the read port of a case-table ROM
# inside a submodule. The memory pass would merge the write ports of a
# shift array into one wide word and take output registers into read ports,
# so the flip-flops would lose their RTL names and the rtl check could not
# pair them.
yosys proc
memory_collect
memory_map

# Unit partitions
# ABC names every gate afresh. To keep the unit prefix on each cell for the
# placement guides, we flatten and optimize across units first, then map each
# unit as a module of its own and flatten again at the end.
flatten -noscopeinfo
foreach unit $units {
    setattr -set submod "\"$unit\"" ble_capture/c:$unit.* "ble_capture/c:\$flatten?$unit.*"
}
opt -full
opt_clean -purge

# Cells that the optimizer created join the unit that drives them, or else
# a unit next to them.
foreach expand {%co2 %x2} {
    for {set round 0} {$round < 8} {incr round} {
        foreach unit $units {
            setattr -set submod "\"$unit\"" ble_capture/a:submod=$unit $expand ble_capture/c:* %i ble_capture/a:submod %d
        }
    }
}
splitnets
sort

# Unit ports
# submod numbers the ports that it makes from unnamed wires in the order of
# the wires' addresses in memory, which changes from run to run and with the
# checkout's path, and ABC then meets its inputs in another order (45 cells
# apart between two builds of one commit). Those wires get names first, in
# sorted order. The list is split on line ends, since a Tcl list would read
# the backslash in a flattened name as an escape.
set links {}
foreach unit $units {
    set found [tee -q -s result.string select -list ble_capture/a:submod=$unit %x ble_capture/w:* %i \
        ble_capture/c:* ble_capture/a:submod=$unit %d %x ble_capture/w:* %i %i ble_capture/w:\$* %i]
    lappend links {*}[split [string trim $found] \n]
}
yosys cd ble_capture
set index 0
foreach name [lsort -unique $links] {
    yosys rename [regsub {^ble_capture/} $name {}] \\unit_link_[incr index]
}
yosys cd
puts "unit links named: $index"
submod
sort

synth -top ble_capture -noabc -run coarse: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Name every flip-flop after the bit that it drives, so that equivalence and
# crossing reports carry the RTL names.
splitnets
sort
yosys rename -wire {t:$_*DFF*}
opt -purge

set dont_use {}
foreach cell $kit(dont_use) {
    lappend dont_use -dont_use $cell
}

dfflibmap -liberty $kit(cell_lib,slow) {*}$dont_use
opt

setundef -zero

# Gate mapping
# ABC maps for delay with area recovery and no buffering. Its buffers would
# double the cell count, and repair_design buffers the placed netlist anyway.
# Its delay model has no wires, so it aims at 5.0 ns of the 7.142 ns period:
# aimed at the whole period, it chose near-ripple adders that lost 0.5 to
# 1 ns once placed.
set abc_script $out/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $handle
abc -script $abc_script -liberty $kit(cell_lib,slow) {*}$dont_use -constr $constraints -D 5000

# Gate names
# Going through Verilog gives every gate a public name inside its unit, which
# the final flatten keeps behind the unit prefix.
write_verilog -noattr $out/units.v
design -reset
read_liberty -lib $kit(cell_lib,slow)
foreach lib $kit(macro_libs,slow) {
    read_liberty -lib $lib
}
read_verilog $out/units.v
hierarchy -check -top ble_capture
yosys cd ble_capture
foreach unit $units {
    if {[tee -q -s result.string select -list c:ble_capture_$unit] ne ""} {
        yosys rename ble_capture_$unit $unit
    }
}
yosys cd
flatten

# A register keeps the prefix of the unit that it belongs to in the RTL, also
# where the optimizer gave its cell to the neighbouring unit.
yosys cd ble_capture
foreach unit $units {
    foreach home $units {
        foreach name [tee -q -s result.string select -list "c:$unit.$home.*"] {
            set name [regsub {^ble_capture/} $name {}]
            yosys rename $name [string range $name [string length "$unit."] end]
        }
    }
}
yosys cd
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Reports
tee -o $out/check.txt check -assert -mapped
set liberty_args [list -liberty $kit(cell_lib,slow)]
foreach lib $kit(macro_libs,slow) {
    lappend liberty_args -liberty $lib
}
tee -o $out/stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/ble_capture.v
