# Counter hold (CTRL bit 2) in spare cells of group 9
#
# Group 9 is the nearest group to the register file whose four tie nets lie
# on Metal1 to Metal3 alone, so they can be routed again whole.
#
# One line for each pin that gets a new net. The connection is either the
# net that a pin of release 1.2's database has before the edit (at), or a
# net that the edit makes (new). Every 'at' is read before any pin moves.
#
# cell                          pin      connection                                     stands for

# The register, from the staging clock and the register file's reset
spare_9_flop_0                  CLK      at u_regs.lt_wdata\[56\]$_DFFE_PN0P_/CLK           staging_clk
spare_9_flop_0                  RESET_B  at u_regs.table_tag\[30\]$_DFF_PN0_/RESET_B        rst_n
spare_9_flop_0                  D        new u_regs.counter_hold_next                   counter_hold next state
spare_9_flop_0                  Q        new u_regs.counter_hold                        counter_hold

# Load on a CTRL write
spare_9_mux_0                   A0       at u_regs.command_data\[2\]$_DFFE_PN0P_/Q       command_data[2]
spare_9_mux_0                   A1       new u_regs.counter_hold                        counter_hold
spare_9_mux_0                   S        at u_regs._11097_/A2                           no CTRL write (write_strobe and command_addr 0x0001, inverted)
spare_9_mux_0                   X        new u_regs.counter_hold_next                   counter_hold next state

# Read-back in CTRL bit 2
spare_9_and_or_0                A1       at u_regs._09020_/A                            read_source 17 (CTRL)
spare_9_and_or_0                A2       new u_regs.counter_hold                        counter_hold
spare_9_and_or_0                B1       at u_regs._08849_/B                            read_value[2] of the other sources
spare_9_and_or_0                Y        new u_regs.counter_hold_read_n                 read_value[2], inverted
spare_9_inverter_0              A        new u_regs.counter_hold_read_n                 read_value[2], inverted
spare_9_inverter_0              Y        new u_regs.counter_hold_read                   read_value[2]
u_regs._08849_                  B        new u_regs.counter_hold_read                   read_value[2]

# Counter clock enable
spare_9_inverter_1              A        at u_regs.u_gate_counters.u_cell/GATE          count_pulse or reset
spare_9_inverter_1              Y        new u_regs.counter_enable_n                    counter enable, inverted
spare_9_nor_0                   A        new u_regs.counter_enable_n                    counter enable, inverted
spare_9_nor_0                   B        new u_regs.counter_hold                        counter_hold
spare_9_nor_0                   Y        new u_regs.counter_enable_local                counter enable and not counter_hold

# The gate stands 230 um from group 9. Driven by the NOR alone, the wire's
# slew was 0.77 ns at slow against 0.75 ns (first build), so a spare buf_4
# drives it.
spare_9_strong_buffer_0         A        new u_regs.counter_enable_local                counter enable and not counter_hold
spare_9_strong_buffer_0         X        new u_regs.counter_enable                      counter enable and not counter_hold
u_regs.u_gate_counters.u_cell   GATE     new u_regs.counter_enable                      counter enable and not counter_hold
