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
# u_extend.eco_69 is the four-input NAND of the compare, with symbol[7] on
# its C input. That input takes symbol[6], which another input already has,
# so symbol[7] drops out. No spare.
connect u_extend.eco_69 C u_extend.symbol[6]

# Sequencer: owner_refined = peak_s0 + ((owner_length + 1) << 6)
#   + ((pilots & owner_length[3:1]) << 4).
# Revision B adds pilots & owner_length[2] at bit 4 (the NAND
# u_sequencer.eco_289 gives its complement), pilots & owner_length[3] at bit 5
# (the AND u_sequencer.eco_287), the increment's low bit, ~owner_length[0] from
# the inverter u_sequencer.eco_298, into the full adder u_sequencer.eco_300 at
# bit 6, and the increment's carry, owner_length[0], into the full adder
# u_sequencer.eco_279 at bit 7 beside owner_length[1] and peak_s0[7]. With
# b = pilots & owner_length[3], bits 10 to 6 of the added term are
# owner_length + 1 + b: its low bit is xnor(owner_length[0], b) and its
# carry into bit 7 is owner_length[0] | b. Bits 4 and 5 move down by one
# length bit.
#
# The carry starts the adder's longest path, so it is made by NANDs of
# revision B beside the adder rather than by spares some 50 um away:
# _105355_ gives ~b, and _105382_, 7 um from u_sequencer.eco_279,
# joins it with ~owner_length[0] from u_sequencer.eco_298 into the carry.
# The carry takes the fastest input of u_sequencer.eco_279, the carry input, and
# u_sequencer.peak_s0[7] moves from there to the input that
# owner_length[0] leaves; the three inputs are alike in function. A third
# NAND, _104904_, gives ~b again for a spare XOR of owner_length[0] and ~b,
# the low bit, which takes the adder input of u_sequencer.eco_298, so that
# the carry's nets carry no long branch. The XOR takes owner_length[0]
# from the net that u_sequencer.eco_298 had (u_sequencer.owner_length[0]),
# and u_sequencer.eco_298 takes it from the register itself where that
# differs. Each of the three NANDs held a register
# (nand(enable, register) into the register's o21ai), a path of ample
# slack, and that part moves to a spare NAND. A connection that revision B
# has already is left out of the written patch. Four spares.
connect u_sequencer.eco_289 B u_sequencer.owner_length[1]
connect u_sequencer.eco_287 B u_sequencer.owner_length[2]
cell revc_hold_a sky130_fd_sc_hd__nand2_1
near revc_hold_a _136502_
net revc_hold_a_n
connect revc_hold_a A _006579_
connect revc_hold_a B u_sequencer.owner_length[1]
connect revc_hold_a Y revc_hold_a_n
connect _136502_ B1 revc_hold_a_n
cell revc_hold_b sky130_fd_sc_hd__nand2_1
near revc_hold_b _145069_
net revc_hold_b_n
connect revc_hold_b A _006579_
connect revc_hold_b B u_sequencer.owner_end[6]
connect revc_hold_b Y revc_hold_b_n
connect _145069_ B1 revc_hold_b_n
connect _105355_ A u_sequencer.owner_pilots
connect _105355_ B u_sequencer.owner_length[3]
connect _105382_ A u_sequencer.eco_299_net
connect _105382_ B _032384_
connect u_sequencer.eco_279 A u_sequencer.peak_s0[7]
connect u_sequencer.eco_279 CIN _032411_
cell revc_hold_c sky130_fd_sc_hd__nand2_1
near revc_hold_c _120214_
net revc_hold_c_n
connect revc_hold_c A net9829
connect revc_hold_c B u_sequencer.record_index[1][2]
connect revc_hold_c Y revc_hold_c_n
connect _120214_ B1 revc_hold_c_n
connect _104904_ A u_sequencer.owner_pilots
connect _104904_ B u_sequencer.owner_length[3]
cell u_sequencer.revc_span_low sky130_fd_sc_hd__xor2_1
near u_sequencer.revc_span_low u_sequencer.eco_300
net u_sequencer.revc_span_low
connect u_sequencer.revc_span_low A u_sequencer.owner_length[0]
connect u_sequencer.revc_span_low B _031926_
connect u_sequencer.revc_span_low X u_sequencer.revc_span_low
connect u_sequencer.eco_300 B u_sequencer.revc_span_low

# AHB-Lite slave: ID (address 0x000) reads bit 0 set. In revision B the D
# input of hrdata[0] is u_host.eco_249 = o21ai(stage1, select, rest),
# where select, u_host.eco_248_net = nand(group, haddr[2]) from
# u_host.eco_247, picks address 0x004, whose bit 0 is ~stage1 (the
# tracker reset synchronizer's second stage), and rest,
# u_host.eco_240_net, holds the other terms, low when one of them is set.
# Bit 0 becomes
#   ~rest | (group & ~(haddr[2] & stage1)),
# that is nand(rest, nand(group, nand(haddr[2], stage1))): the select's
# NAND takes stage1 in place of group, one spare NAND joins group, and
# both OR inputs of u_host.eco_249 take that NAND. No other gate reads
# the select. One spare.
connect u_host.eco_247 B u_host.u_queue.u_tracker_reset_sync.stage[1]
cell u_host.revc_id_bit sky130_fd_sc_hd__nand2_1
near u_host.revc_id_bit u_host.eco_249
net u_host.revc_id_bit
connect u_host.revc_id_bit A u_host.eco_246_net
connect u_host.revc_id_bit B u_host.eco_248_net
connect u_host.revc_id_bit Y u_host.revc_id_bit
connect u_host.eco_249 A1 u_host.revc_id_bit
connect u_host.eco_249 A2 u_host.revc_id_bit
