# Version 3 as spare gates: what each gate reads and drives
# PHASE_LOST is set by phase_move & phase_valid and cleared by a write of 1 to STATUS bit 4, a
# set winning. Its next state is ~(~set & ~(flag & ~clear)), with clear the AND of the
# register write, the STATUS address and write data bit 4. Read data bit 8 takes id_hit into
# the OR that feeds the read-data register's a22o. Bit 4 takes answer & status_hit & flag
# after its a22o, because the a22o's input comes from a nand4_1, too weak for the wire to a
# cluster (0.92 ns of slew at ss in a first routing).

# Start nets that the fix reads: a register pin, or release 2.1's net by name where no
# register drives it. The comment gives each net's function.
set fix_taps {
  clock        pin {u_regs.trunc_seen$_DFFE_PP0P_} CLK
  reset        pin {u_regs.trunc_seen$_DFFE_PP0P_} RESET_B
  phase_valid  net net16755 {}
  phase_move   net net141 {}
  local_write  net _01524_ {}
  wdata4       net net12709 {}
  status_miss  net net6365 {}
  status_hit   net _02753_ {}
  id_hit       net _01725_ {}
  answer_n     net net5391 {}
  rdata4_next  pin {u_ahb_core.rdata[4]$_DFFE_PP_} D
  rdata8_terms net net7942 {}
}
# phase_valid  phase_valid through a buf_2 (load_slew16762), which passes the set cluster
# phase_move   bcr_acting & ~(phase_valid & ~beat), driven by an inv_8 beside the bunch counter
# local_write  acc_valid & acc_write
# wdata4       acc_wdata[4], as buffered to the range registers beside the register block
# status_miss  ~status_hit, the address decode that TRUNC_SEEN's clear also reads
# status_hit   acc_addr[15:2] == 2
# id_hit       acc_addr[15:2] == 0
# answer_n     ~answer, the hold select of the read-data registers' a22o
# rdata4_next  version 2's next state of rdata[4], answer ? acc_rdata[4] : rdata[4]
# rdata8_terms the OR of version 2's terms of acc_rdata[8], through a buf_2 into a22o A1 of
#              rdata[8]

# Gates by group. Each group takes one spare cluster, picked by its distance to the wiring of
# the nets named as the group's anchors. The flop goes to the cluster nearest the clock leaf's
# wiring, because every um of its clock branch loads the leaf's buffer, whose pins had 108 ps
# of slew at tt against the limit of 150 ps. Its next-state logic stays beside the nets it
# reads, and a buf_2 and a buf_4 drive the two long wires between them.
set fix_anchors {
  set  {phase_move phase_valid}
  flop {clock}
  flag {local_write wdata4 status_miss}
  read {status_hit answer_n rdata4_next id_hit rdata8_terms}
}
set fix_groups {
  set {
    set_n      nand2 {A phase_move B phase_valid Y eco2_phase_set_n}
  }
  flop {
    phase_lost flop  {CLK clock RESET_B reset D eco2_phase_lost_d Q eco2_phase_lost}
    flag_out   buf4  {A eco2_phase_lost X eco2_phase_lost_read}
  }
  flag {
    clear_n    nand2 {A local_write B wdata4 Y eco2_clear_n}
    keep_n     oai21 {A1 eco2_clear_n A2 status_miss B1 eco2_phase_lost_read Y eco2_keep_n}
    next       aoi21 {A1 eco2_phase_set_n A2 eco2_keep_n Y eco2_phase_lost_next}
    next_out   buf2  {A eco2_phase_lost_next X eco2_phase_lost_d}
  }
  read {
    read4_n    nand2 {A status_hit B eco2_phase_lost_read Y eco2_read4_n}
    hold4_n    inv2  {A rdata4_next Y eco2_rdata4_v2_n}
    next4      oai21 {A1 eco2_read4_n A2 answer_n B1 eco2_rdata4_v2_n Y eco2_rdata4_next}
    drive4     buf4  {A eco2_rdata4_next X eco2_rdata4_d}
    read8_n    nor2  {A rdata8_terms B id_hit Y eco2_rdata8_n}
    read8      inv4  {A eco2_rdata8_n Y eco2_rdata8}
  }
}

# Start pins that a new net drives: D of rdata[4], and A1 of the a22o ahead of rdata[8]
set fix_sinks {
  {u_ahb_core.rdata[4]$_DFFE_PP_} D eco2_rdata4_d
  _18899_ A1 eco2_rdata8
}
