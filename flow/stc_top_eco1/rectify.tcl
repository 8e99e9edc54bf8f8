# Read data and error of the new register at the registers that load them
# rdata loads acc_rdata when the access is answered and acc_error loads refused with
# acc_valid. Each keeps its old next-state net, and a gate ahead of its D pin adds what
# TRUNC_COUNT and the new ID change. Every term is exact from any state: with count_hit or
# id_hit only the table's answer can also drive acc_rdata, and 0x0014 is no table address.

# Registers read by the patch
foreach bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  eco_source eco1_addr$bit pin [format {u_ahb_core.acc_addr[%d]$_DFFE_PP_} $bit] Q
}
eco_source eco1_valid pin {u_ahb_core.acc_valid$_DFF_PP0_} Q
eco_source eco1_state0 pin {u_ahb_core.state[0]$_DFFE_PP0P_} Q
eco_source eco1_state1 pin {u_ahb_core.state[1]$_DFFE_PP0P_} Q
eco_source eco1_local_answer pin {u_regs.answer$_DFF_PP0_} Q
eco_source eco1_table_ack pin {u_update.tbl_ack$_DFF_PP0_} Q
eco_source eco1_sum_ack pin {u_sums.tbl_ack$_DFF_PP0_} Q
eco_source eco1_table_bit8 pin {u_update.tbl_rdata[8]$_DFFE_PP_} Q
eco_source eco1_sum_bit8 pin {u_sums.tbl_rdata[8]$_DFFE_PP_} Q
for {set bit 0} {$bit < 16} {incr bit} {
  eco_source eco1_count$bit pin [format {u_regs.trunc_count[%d]$_DFFE_PP0P_} $bit] Q
}

# Address decoders: acc_addr[15:5] zero, then 0x0000 and 0x0014
eco_cell sky130_fd_sc_hd__nor4_1 eco1_r0 {A eco1_addr15 B eco1_addr14 C eco1_addr13 D eco1_addr12 Y eco1_high0}
eco_cell sky130_fd_sc_hd__nor4_1 eco1_r1 {A eco1_addr11 B eco1_addr10 C eco1_addr9 D eco1_addr8 Y eco1_high1}
eco_cell sky130_fd_sc_hd__nor3_1 eco1_r2 {A eco1_addr7 B eco1_addr6 C eco1_addr5 Y eco1_high2}
eco_cell sky130_fd_sc_hd__and3_1 eco1_r3 {A eco1_high0 B eco1_high1 C eco1_high2 X eco1_upper_zero}
eco_cell sky130_fd_sc_hd__nor3_1 eco1_r4 {A eco1_addr4 B eco1_addr3 C eco1_addr2 Y eco1_lower_zero}
eco_cell sky130_fd_sc_hd__and2_1 eco1_r5 {A eco1_upper_zero B eco1_lower_zero X eco1_id_hit}
eco_cell sky130_fd_sc_hd__and4b_1 eco1_r6 {A_N eco1_addr3 B eco1_addr4 C eco1_addr2 D eco1_upper_zero X eco1_count_hit}

# answer = (state == ACCESS) & (u_regs.answer | tbl_ack), ACCESS being state 1
eco_cell sky130_fd_sc_hd__or3_1 eco1_r7 {A eco1_local_answer B eco1_table_ack C eco1_sum_ack X eco1_done}
eco_cell sky130_fd_sc_hd__and3b_1 eco1_r8 {A_N eco1_state1 B eco1_state0 C eco1_done X eco1_answer}
eco_cell sky130_fd_sc_hd__and2_1 eco1_r9 {A eco1_answer B eco1_count_hit X eco1_answer_count}
eco_cell sky130_fd_sc_hd__and2_1 eco1_r10 {A eco1_answer B eco1_id_hit X eco1_answer_id}

# rdata[15:0]: or in the count
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [format {u_ahb_core.rdata[%d]$_DFFE_PP_} $bit]
  eco_source eco1_rdata_old$bit data $flop
  if {$bit == 9} {
    # bit 9 of the version is new
    eco_cell sky130_fd_sc_hd__a211o_1 eco1_d$bit \
      [list A1 eco1_answer_count A2 eco1_count$bit B1 eco1_rdata_old$bit C1 eco1_answer_id X eco1_rdata_new$bit]
  } else {
    eco_cell sky130_fd_sc_hd__a21o_1 eco1_d$bit \
      [list A1 eco1_answer_count A2 eco1_count$bit B1 eco1_rdata_old$bit X eco1_rdata_or$bit]
  }
}
for {set bit 0} {$bit < 16} {incr bit} {
  if {$bit == 8 || $bit == 9} continue
  eco_sink [format {u_ahb_core.rdata[%d]$_DFFE_PP_} $bit] D eco1_rdata_or$bit
}
eco_sink {u_ahb_core.rdata[9]$_DFFE_PP_} D eco1_rdata_new9

# rdata[8]: the version's 1 leaves, so an ID read takes only the table's bit
eco_cell sky130_fd_sc_hd__or2_1 eco1_r11 {A eco1_table_ack B eco1_sum_ack X eco1_table_answer}
eco_cell sky130_fd_sc_hd__mux2_1 eco1_r12 {A0 eco1_table_bit8 A1 eco1_sum_bit8 S eco1_sum_ack X eco1_table_word8}
eco_cell sky130_fd_sc_hd__and2_1 eco1_r13 {A eco1_table_answer B eco1_table_word8 X eco1_table_bit8_read}
eco_cell sky130_fd_sc_hd__mux2_1 eco1_r14 {A0 eco1_rdata_or8 A1 eco1_table_bit8_read S eco1_answer_id X eco1_rdata_new8}
eco_sink {u_ahb_core.rdata[8]$_DFFE_PP_} D eco1_rdata_new8

# acc_error: 0x0014 is mapped now
eco_source eco1_error_old data {u_regs.acc_error$_DFFE_PP0P_}
eco_cell sky130_fd_sc_hd__nand2_1 eco1_r15 {A eco1_valid B eco1_count_hit Y eco1_not_count_access}
eco_cell sky130_fd_sc_hd__and2_1 eco1_r16 {A eco1_error_old B eco1_not_count_access X eco1_error_new}
eco_sink {u_regs.acc_error$_DFFE_PP0P_} D eco1_error_new
