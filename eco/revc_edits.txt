# Revision C's functional patch, written by hand as gates and connections on
# revision B's routed netlist (build/revb/6_final.v). scripts/eco_spares.py
# binds each new gate to the nearest free spare of its kind and writes the
# metal edits; the routed result is proved equivalent to revision C's RTL.
# Instance and net names are those of revision B's ECO on the release base;
# a name that is missing stops the stage.
#
# Lines: cell NAME MASTER, near NAME INST, net NAME, connect INST PIN NET,
# tie INST PIN low|high, remove INST (see scripts/eco_spares.py).

# Extension correlator: the pilot counter loads when symbol[6:0] is 0x7f.
# eco_61 is the four-input NAND of the compare, with symbol[7] on its C
# input; C takes symbol[6], which its B input already has, so symbol[7]
# drops out. No spare.
connect u_extend.eco_61 C u_extend.symbol[6]

# Sequencer: owner_refined = peak_s0 + ((owner_length + 1) << 6)
#   + ((pilots & owner_length[3:1]) << 4).
# Revision B adds pilots & owner_length[2] at bit 4 (the NAND eco_279 gives
# its complement), pilots & owner_length[3] at bit 5 (eco_285), the
# increment's low bit, ~owner_length[0] from the inverter eco_290, into the
# full adder eco_292 at bit 6, and the increment's carry, owner_length[0],
# into input A of the full adder eco_273 at bit 7, with owner_length[1] on
# its carry input. With b = pilots & owner_length[3], bits 10 to 6 of the
# added term are owner_length + 1 + b: its low bit is
# xnor(owner_length[0], b) and its carry into bit 7 is owner_length[0] | b.
# Bits 4 and 5 move down by one length bit (eco_279 and eco_285).
#
# The carry starts the adder's longest path (0.36 ns of slack through
# eco_273 in revision B), so it is made by cells beside the registers and
# the adder rather than by spares 50 um away: the NAND _100773_ gives ~b,
# the inverter eco_290 takes ~owner_length[0] from the register itself, and
# the NAND _100781_, 10 um from eco_273, joins them into the carry, which
# enters eco_273 on its carry input; A and the carry input are alike in
# function, so owner_length[1] moves to A. The NAND _101201_ gives a second
# ~b for the low bit's XOR, so that the carry's net carries no long branch.
# Those three NANDs held owner_length[0], [2] and [3] when no window opens
# (nand(~opening, owner_length[k]) into the register's input gate), paths
# with over 3 ns of slack, and that part moves to three spare NANDs. They
# take ~opening from a spare inverter on the register opening, a net of
# four pins, rather than from the 42-pin net _010850_ that gave it, so that
# net only loses pins. Five spares.
connect u_sequencer.eco_285 B u_sequencer.owner_length[2]
connect u_sequencer.eco_279 B u_sequencer.owner_length[1]
cell u_sequencer.revc_opening_n sky130_fd_sc_hd__inv_1
near u_sequencer.revc_opening_n _120115_
net u_sequencer.revc_opening_n
connect u_sequencer.revc_opening_n A u_sequencer.opening
connect u_sequencer.revc_opening_n Y u_sequencer.revc_opening_n
cell u_sequencer.revc_length2_hold sky130_fd_sc_hd__nand2_1
near u_sequencer.revc_length2_hold _120118_
net u_sequencer.revc_length2_hold_n
connect u_sequencer.revc_length2_hold A u_sequencer.revc_opening_n
connect u_sequencer.revc_length2_hold B u_sequencer.owner_length[2]
connect u_sequencer.revc_length2_hold Y u_sequencer.revc_length2_hold_n
connect _120118_ B1 u_sequencer.revc_length2_hold_n
connect _100773_ A u_sequencer.owner_pilots
connect _100773_ B u_sequencer.owner_length[3]
cell u_sequencer.revc_length3_hold sky130_fd_sc_hd__nand2_1
near u_sequencer.revc_length3_hold _120120_
net u_sequencer.revc_length3_hold_n
connect u_sequencer.revc_length3_hold A u_sequencer.revc_opening_n
connect u_sequencer.revc_length3_hold B u_sequencer.owner_length[3]
connect u_sequencer.revc_length3_hold Y u_sequencer.revc_length3_hold_n
connect _120120_ B1 u_sequencer.revc_length3_hold_n
connect _101201_ A u_sequencer.owner_pilots
cell u_sequencer.revc_length0_hold sky130_fd_sc_hd__nand2_1
near u_sequencer.revc_length0_hold _120115_
net u_sequencer.revc_length0_hold_n
connect u_sequencer.revc_length0_hold A u_sequencer.revc_opening_n
connect u_sequencer.revc_length0_hold B net16047
connect u_sequencer.revc_length0_hold Y u_sequencer.revc_length0_hold_n
connect _120115_ B1 u_sequencer.revc_length0_hold_n
connect u_sequencer.eco_290 A u_sequencer.owner_length[0]
connect _100781_ A u_sequencer.eco_291_net
connect _100781_ B _030437_
connect u_sequencer.eco_273 A u_sequencer.owner_length[1]
connect u_sequencer.eco_273 CIN _030445_
cell u_sequencer.revc_span_low sky130_fd_sc_hd__xor2_1
near u_sequencer.revc_span_low u_sequencer.eco_292
net u_sequencer.revc_span_low
connect u_sequencer.revc_span_low A net16047
connect u_sequencer.revc_span_low B _030866_
connect u_sequencer.revc_span_low X u_sequencer.revc_span_low
connect u_sequencer.eco_292 B u_sequencer.revc_span_low

# AHB-Lite slave: ID (address 0x000) reads bit 0 set. In revision B the D
# input of hrdata[0] is eco_249 = o21ai(stage1, eco_248, eco_240), where
# eco_248 = nand(haddr[2], group) selects address 0x004, whose bit 0 is
# ~stage1 (the tracker reset synchronizer's second stage), and eco_240 holds
# the other terms, low when one of them is set. Bit 0 becomes
#   ~eco_240 | (group & ~(haddr[2] & stage1)),
# that is nand(eco_240, nand(group, nand(haddr[2], stage1))): eco_247 takes
# stage1 in place of group, one spare NAND joins group, and both OR inputs
# of eco_249 take that NAND. One spare.
connect u_host.eco_247 B u_host.u_queue.u_tracker_reset_sync.stage[1]
cell u_host.revc_id_bit sky130_fd_sc_hd__nand2_1
near u_host.revc_id_bit u_host.eco_249
net u_host.revc_id_bit
connect u_host.revc_id_bit A u_host.eco_246_net
connect u_host.revc_id_bit B u_host.eco_248_net
connect u_host.revc_id_bit Y u_host.revc_id_bit
connect u_host.eco_249 A1 u_host.revc_id_bit
connect u_host.eco_249 A2 u_host.revc_id_bit
