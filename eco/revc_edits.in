# Revision C's functional patch, as gates and connections on revision B's
# routed netlist (build/revb/6_final.v). It is written by hand as
# eco/revc_edits.in, with a role in braces in place of each name of
# revision B, and make revc-names writes eco/revc_edits.txt from it with the
# names that scripts/revc_names.py finds by structure; change the template,
# not the written file. scripts/eco_spares.py binds each new gate to the nearest
# free spare of its kind and writes the metal edits, and the routed result
# is proved equivalent to revision C's RTL. A name that is missing stops
# the stage.
#
# Lines: cell NAME MASTER, near NAME INST, net NAME, connect INST PIN NET,
# tie INST PIN low|high, remove INST (see scripts/eco_spares.py).

# Extension correlator: the pilot counter loads when symbol[6:0] is 0x7f.
# {compare} is the four-input NAND of the compare, with symbol[7] on
# its {compare_pin} input. That input takes symbol[6], which another input already has,
# so symbol[7] drops out. No spare.
connect {compare} {compare_pin} {compare_symbol6}

# Sequencer: owner_refined = peak_s0 + ((owner_length + 1) << 6)
#   + ((pilots & owner_length[3:1]) << 4).
# Revision B adds pilots & owner_length[2] at bit 4 (the NAND
# {pilot_bit4} gives its complement), pilots & owner_length[3] at bit 5
# (the AND {pilot_bit5}), the increment's low bit, ~owner_length[0] from
# the inverter {length0_inverter}, into the full adder {adder_bit6} at
# bit 6, and the increment's carry, owner_length[0], into the full adder
# {adder_bit7} at bit 7 beside owner_length[1] and peak_s0[7]. With
# b = pilots & owner_length[3], bits 10 to 6 of the added term are
# owner_length + 1 + b: its low bit is xnor(owner_length[0], b) and its
# carry into bit 7 is owner_length[0] | b. Bits 4 and 5 move down by one
# length bit.
#
# The carry starts the adder's longest path, so it is made by NANDs of
# revision B beside the adder rather than by spares some 50 um away:
# {hold_b} gives ~b, and {hold_a}, {hold_a_distance} um from {adder_bit7},
# joins it with ~owner_length[0] from {length0_inverter} into the carry.
# The carry takes the fastest input of {adder_bit7}, the carry input, and
# {adder_bit7_carry_in_net} moves from there to the input that
# owner_length[0] leaves; the three inputs are alike in function. A third
# NAND, {hold_c}, gives ~b again for a spare XOR of owner_length[0] and ~b,
# the low bit, which takes the adder input of {length0_inverter}, so that
# the carry's nets carry no long branch. The XOR takes owner_length[0]
# from the net that {length0_inverter} had ({length0_inverter_in}),
# and {length0_inverter} takes it from the register itself where that
# differs. Each of the three NANDs held a register
# (nand(enable, register) into the register's o21ai), a path of ample
# slack, and that part moves to a spare NAND. A connection that revision B
# has already is left out of the written patch. Four spares.
connect {pilot_bit4} {pilot_bit4_pin} u_sequencer.owner_length[1]
connect {pilot_bit5} {pilot_bit5_pin} u_sequencer.owner_length[2]
cell revc_hold_a sky130_fd_sc_hd__nand2_1
near revc_hold_a {hold_a_load}
net revc_hold_a_n
connect revc_hold_a A {hold_a_enable}
connect revc_hold_a B {hold_a_data}
connect revc_hold_a Y revc_hold_a_n
connect {hold_a_load} B1 revc_hold_a_n
cell revc_hold_b sky130_fd_sc_hd__nand2_1
near revc_hold_b {hold_b_load}
net revc_hold_b_n
connect revc_hold_b A {hold_b_enable}
connect revc_hold_b B {hold_b_data}
connect revc_hold_b Y revc_hold_b_n
connect {hold_b_load} B1 revc_hold_b_n
connect {hold_b} A u_sequencer.owner_pilots
connect {hold_b} B u_sequencer.owner_length[3]
connect {hold_a} A {length0_inverter_out}
connect {hold_a} B {hold_b_out}
connect {adder_bit7} {adder_bit7_length0_pin} {adder_bit7_carry_in_net}
connect {adder_bit7} CIN {hold_a_out}
cell revc_hold_c sky130_fd_sc_hd__nand2_1
near revc_hold_c {hold_c_load}
net revc_hold_c_n
connect revc_hold_c A {hold_c_enable}
connect revc_hold_c B {hold_c_data}
connect revc_hold_c Y revc_hold_c_n
connect {hold_c_load} B1 revc_hold_c_n
connect {hold_c} A u_sequencer.owner_pilots
connect {hold_c} B u_sequencer.owner_length[3]
connect {length0_inverter} A u_sequencer.owner_length[0]
cell u_sequencer.revc_span_low sky130_fd_sc_hd__xor2_1
near u_sequencer.revc_span_low {adder_bit6}
net u_sequencer.revc_span_low
connect u_sequencer.revc_span_low A {length0_inverter_in}
connect u_sequencer.revc_span_low B {hold_c_out}
connect u_sequencer.revc_span_low X u_sequencer.revc_span_low
connect {adder_bit6} {adder_bit6_pin} u_sequencer.revc_span_low

# AHB-Lite slave: ID (address 0x000) reads bit 0 set. In revision B the D
# input of hrdata[0] is {hrdata0_gate} = o21ai(stage1, select, rest),
# where select, {status_select_out} = nand(group, haddr[2]) from
# {status_select}, picks address 0x004, whose bit 0 is ~stage1 (the
# tracker reset synchronizer's second stage), and rest,
# {hrdata0_rest}, holds the other terms, low when one of them is set.
# Bit 0 becomes
#   ~rest | (group & ~(haddr[2] & stage1)),
# that is nand(rest, nand(group, nand(haddr[2], stage1))): the select's
# NAND takes stage1 in place of group, one spare NAND joins group, and
# both OR inputs of {hrdata0_gate} take that NAND. No other gate reads
# the select. One spare.
connect {status_select} {status_select_group_pin} {stage1}
cell u_host.revc_id_bit sky130_fd_sc_hd__nand2_1
near u_host.revc_id_bit {hrdata0_gate}
net u_host.revc_id_bit
connect u_host.revc_id_bit A {group}
connect u_host.revc_id_bit B {status_select_out}
connect u_host.revc_id_bit Y u_host.revc_id_bit
connect {hrdata0_gate} A1 u_host.revc_id_bit
connect {hrdata0_gate} A2 u_host.revc_id_bit
