# The truncated flag and REVISION in spare cells. Nets are the spare-cell design's, whose final DEF make checks by
# its hash, so their names are fixed:
#   _028987_  decoder control's commit state, in which pass_decisions is loaded with !decisions_held
#   _011658_  decisions_held inverted
#   _033530_  decoder control's cut codeword, the event that TRUNCATED counts
#   _036986_  the reassembler's end of the CRC check, inverted: low when frm_tuser is loaded
#   _037429_  frm_tuser[12]'s old next state, its hold term
#   net14584  the core register read's address 0 decode, after its repeater rebuffer14584
#   _033410_  CONFIG's read bit 4 before its repeater load_slew5426
# Repair folded the commit itself, the commit state with decisions_held low, into the gate ahead of pass_decisions,
# so a spare NAND forms it again, inverted. The commit state comes from an a21oi_1 with four loads, and a spare
# multiplexer's select on a 70 um branch took its slew to 0.52 ns at the slow corner, so the NAND, whose inputs load
# it less, is taken nearest to the net's wiring. The decode itself (_010375_) comes from a nor2b_1, which gave 0.54 ns
# of slew at the slow corner on the way to the multiplexer, so the multiplexer takes it from the repeater.
set commit_state [find_net _028987_]
set not_held [find_net _011658_]
set truncate [find_net _033530_]
set check_end_n [find_net _036986_]
set tuser_hold [find_net _037429_]
set address_zero [find_net net14584]
set read_bit [find_net _033410_]
set tuser [find_inst {u_frame_reassembler.frm_tuser[12]$_DFFE_PP0P_}]
set repeater [find_inst load_slew5426]

# Flag register beside decoder control: flag = commit ? truncate : flag, with the commit inverted from the spare
# NAND, so a spare buffer beside it drives the way to the flag's multiplexer. Another drives the flag and the next
# register of the chain, whose scan data it also delays for hold, and a third halfway along the way east.
set middle [list [expr {([lindex [centre [driver $commit_state]] 0] + [lindex [centre [driver $truncate]] 0]) / 2}] \
    [expr {([lindex [centre [driver $commit_state]] 1] + [lindex [centre [driver $truncate]] 1]) / 2}]]
set flag [take_spare_flop $middle {u_decoder.u_ctrl.pass_decisions$_DFFE_PP0P_}]
set flag_q [$flag getName]_q
connect $flag Q $flag_q
set flag_buffer [take_spare sg13g2_buf_4 [centre $flag]]
connect $flag_buffer A $flag_q
connect $flag_buffer X eco3_flag
hook_flop $flag {u_decoder.u_ctrl.pass_decisions$_DFFE_PP0P_} eco3_flag
set commit_gate [take_spare_beside sg13g2_nand2_1 $commit_state]
connect $commit_gate A _028987_
connect $commit_gate B _011658_
connect $commit_gate Y eco3_commit_n_near
set commit_buffer [take_spare sg13g2_buf_4 [centre $commit_gate]]
connect $commit_buffer A eco3_commit_n_near
connect $commit_buffer X eco3_commit_n
set flag_select [take_spare sg13g2_mux2_1 [centre $flag]]
connect $flag_select S eco3_commit_n
connect $flag_select A0 _033530_
connect $flag_select A1 $flag_q
connect $flag_select X eco3_flag_next
connect $flag D eco3_flag_next

# Bit 12 set at the end of the check: a multiplexer beside the reassembler's control, two spare buffers along the
# 1.2 mm to frm_tuser[12], and there a multiplexer that loads 1 or the old next state. The netlist has the check's
# end only inverted, so the set signal nand(check_end, flag) is taken as flag ? check_end_n : 1.
set set_gate [take_spare sg13g2_mux2_1 [centre [driver $check_end_n]]]
set flag_repeater [take_spare sg13g2_buf_4 [list [expr {([lindex [centre $flag_buffer] 0] + [lindex [centre $set_gate] 0]) / 2}] \
    [expr {([lindex [centre $flag_buffer] 1] + [lindex [centre $set_gate] 1]) / 2}]]]
connect $flag_repeater A eco3_flag
connect $flag_repeater X eco3_flag_far
connect $set_gate S eco3_flag_far
connect $set_gate A0 [own_tie $set_gate high]
connect $set_gate A1 _036986_
connect $set_gate X eco3_tuser_set_n
set set_buffer [take_spare sg13g2_buf_4 [centre $set_gate]]
connect $set_buffer A eco3_tuser_set_n
connect $set_buffer X eco3_tuser_set_n_near
set tuser_select [take_spare sg13g2_mux2_1 [centre $tuser]]
set halfway [list [expr {([lindex [centre $set_buffer] 0] + [lindex [centre $tuser_select] 0]) / 2}] \
    [expr {([lindex [centre $set_buffer] 1] + [lindex [centre $tuser_select] 1]) / 2}]]
set repeater_buffer [take_spare sg13g2_buf_4 $halfway]
connect $repeater_buffer A eco3_tuser_set_n_near
connect $repeater_buffer X eco3_tuser_set_n_far
connect $tuser_select S eco3_tuser_set_n_far
connect $tuser_select A0 [own_tie $tuser_select high]
connect $tuser_select A1 _037429_
connect $tuser_select X eco3_tuser_next
connect $tuser D eco3_tuser_next

# CONFIG bit 4, REVISION 1: the read bit forced to 1 at address 0. The repeater feeds reg_rd_data[4]'s load enable,
# so the multiplexer stays in front of it and the register still loads only while the core runs. The read bit
# comes from a nand4_1 and the nearest usable multiplexer stands some 180 um away, so a spare buffer beside the
# read bit's wiring drives the way there and the multiplexer's own cluster's buffer drives the way back.
set read_tap [take_spare_beside sg13g2_buf_4 $read_bit]
connect $read_tap A _033410_
connect $read_tap X eco3_read_bit
set revision_select [take_spare_beside sg13g2_mux2_1 $read_bit]
connect $revision_select S net14584
connect $revision_select A0 eco3_read_bit
connect $revision_select A1 [own_tie $revision_select high]
connect $revision_select X eco3_config_bit4_near
set revision_buffer [take_spare sg13g2_buf_4 [centre $revision_select]]
connect $revision_buffer A eco3_config_bit4_near
connect $revision_buffer X eco3_config_bit4
connect $repeater A eco3_config_bit4
