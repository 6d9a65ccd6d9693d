# The truncated flag and REVISION in spare cells. Nets are the spare-cell design's, whose final DEF make checks by
# its hash, so their names are fixed:
#   _028992_  decoder control's commit, the cycle in which pass_decisions is loaded with 1
#   _033530_  decoder control's cut codeword, the event that TRUNCATED counts
#   _036986_  the reassembler's end of the CRC check, inverted: low when frm_tuser is loaded
#   _037429_  frm_tuser[12]'s old next state, its hold term
#   net14865  the core register read's address 0 decode, after its repeater rebuffer14865
#   _033410_  CONFIG's read bit 4 before its repeater load_slew5301
# The decode itself (_010375_) comes from a nor2b_1, which gave 0.54 ns of slew at the slow corner on the way to
# the multiplexer, so the multiplexer takes it from the repeater.
set commit [find_net _028992_]
set truncate [find_net _033530_]
set check_end_n [find_net _036986_]
set tuser_hold [find_net _037429_]
set address_zero [find_net net14865]
set read_bit [find_net _033410_]
set tuser [find_inst {u_frame_reassembler.frm_tuser[12]$_DFFE_PP0P_}]
set repeater [find_inst load_slew5301]

# Flag register beside decoder control: flag = commit ? truncate : flag. Commit comes from a small gate, so a spare
# buffer beside it drives the way to the multiplexer. Another drives the flag east and the next register of the
# chain, whose scan data it also delays for hold.
set middle [list [expr {([lindex [centre [driver $commit]] 0] + [lindex [centre [driver $truncate]] 0]) / 2}] \
    [expr {([lindex [centre [driver $commit]] 1] + [lindex [centre [driver $truncate]] 1]) / 2}]]
set flag [take_spare_flop $middle {u_decoder.u_ctrl.pass_decisions$_DFFE_PP0P_}]
set flag_q [$flag getName]_q
connect $flag Q $flag_q
set flag_buffer [take_spare sg13g2_buf_4 [centre $flag]]
connect $flag_buffer A $flag_q
connect $flag_buffer X eco3_flag
hook_flop $flag {u_decoder.u_ctrl.pass_decisions$_DFFE_PP0P_} eco3_flag
set commit_buffer [take_spare sg13g2_buf_4 [centre [driver $commit]]]
connect $commit_buffer A _028992_
connect $commit_buffer X eco3_commit
set flag_select [take_spare sg13g2_mux2_1 [centre $flag]]
connect $flag_select S eco3_commit
connect $flag_select A0 $flag_q
connect $flag_select A1 _033530_
connect $flag_select X eco3_flag_next
connect $flag D eco3_flag_next

# Bit 12 set at the end of the check: a multiplexer beside the reassembler's control, two spare buffers along the
# 1.2 mm to frm_tuser[12], and there a multiplexer that loads 1 or the old next state. The netlist has the check's
# end only inverted, so the set signal nand(check_end, flag) is taken as flag ? check_end_n : 1.
set set_gate [take_spare sg13g2_mux2_1 [centre [driver $check_end_n]]]
connect $set_gate S eco3_flag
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
# so the multiplexer stays in front of it and the register still loads only while the core runs.
set revision_select [take_spare sg13g2_mux2_1 [centre $repeater]]
connect $revision_select S net14865
connect $revision_select A0 _033410_
connect $revision_select A1 [own_tie $revision_select high]
connect $revision_select X eco3_config_bit4
connect $repeater A eco3_config_bit4
