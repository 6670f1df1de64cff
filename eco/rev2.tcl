# Release 1.2, a change in metal alone on the release 1.1 layout:
# a CTRL write of RUN = 1 while stopped with any TRIP_CAUSE bit set is
# refused with SLVERR, and ID reads 0x5A4C0002. Every gate is a spare cell,
# the nearest free one of its kind. The gates that load the register file's
# decode and response nets are taken first, so that they get the nearest
# spares and those nets the shortest new wires. A 2:1 mux serves as an OR
# where its select is also its 1 input, and as an AND with an inverted input
# where its 1 input stays on the group's tie-low cell.

# RUN START
# _26448_ is release 1.1's run request (a RUN = 1 write while stopped and
# the clear done). It now passes only with no cause latched (A1 stays on the
# tie-low cell), and drives the start buffer of running and the three
# run_start copies again.
eco_spare mux near rebuffer8782 {
  A0 _26448_  S eco_rev2_cause_latched  X eco_rev2_run_request
}
eco_connect rebuffer8782 A eco_rev2_run_request

# START REFUSED
# A release 1.1 start that meets a latched cause.
eco_spare and near {u_regs.host_error$_DFFE_PP0P_} {
  A _26448_  B eco_rev2_cause_latched  X eco_rev2_start_refused
}
# The refusal is ORed into the next state of the response error register.
eco_spare or near {u_regs.host_error$_DFFE_PP0P_} {
  A _26619_  B eco_rev2_start_refused  X eco_rev2_host_error_next
}
eco_connect {u_regs.host_error$_DFFE_PP0P_} D eco_rev2_host_error_next

# ID READ
# An accepted read: net7017 is the inverted accept and net5813 the write flag.
eco_spare nor near {u_regs.host_rdata\[0\]$_DFFE_PP0P_} {
  A net7017  B net5813  Y eco_rev2_read_accept
}
# Register index 0: _02742_ and _02923_ are the ORs of index bits 1:0 and 3:2.
eco_spare nor near {u_regs.host_rdata\[0\]$_DFFE_PP0P_} {
  A _02742_  B _02923_  Y eco_rev2_index_zero
}
# Index 0 in the register window (_02887_), which is ID.
eco_spare and near {u_regs.host_rdata\[0\]$_DFFE_PP0P_} {
  A _02887_  B eco_rev2_index_zero  X eco_rev2_id_address
}
# An accepted read of ID.
eco_spare and near {u_regs.host_rdata\[1\]$_DFFE_PP0P_} {
  A eco_rev2_id_address  B eco_rev2_read_accept  X eco_rev2_id_read
}

# ID bit 0 falls to 0: an ID read loads 0 (A1 stays on the tie-low cell).
eco_spare mux near {u_regs.host_rdata\[0\]$_DFFE_PP0P_} {
  A0 _04265_  S eco_rev2_id_read  X eco_rev2_rdata0_next
}
eco_connect {u_regs.host_rdata\[0\]$_DFFE_PP0P_} D eco_rev2_rdata0_next

# ID bit 1 rises to 1: an ID read loads 1.
eco_spare or near {u_regs.host_rdata\[1\]$_DFFE_PP0P_} {
  A _04293_  B eco_rev2_id_read  X eco_rev2_rdata1_next
}
eco_connect {u_regs.host_rdata\[1\]$_DFFE_PP0P_} D eco_rev2_rdata1_next

# ANY CAUSE LATCHED
# NOR of causes 0 and 1.
eco_spare nor near {u_comparator.c_s2_cause\[0\]$_DFF_PP0_} {
  A {u_comparator.c_s2_cause\[0\]}  B {u_comparator.c_s2_cause\[1\]}  Y eco_rev2_no_cause_01
}
# NOR of causes 2 and 3.
eco_spare nor near {u_comparator.c_s2_cause\[2\]$_DFF_PP0_} {
  A {u_comparator.c_s2_cause\[2\]}  B {u_comparator.c_s2_cause\[3\]}  Y eco_rev2_no_cause_23
}
# Any of causes 0 to 3.
eco_spare nand near {u_comparator.c_s2_cause\[3\]$_DFF_PP0_} {
  A eco_rev2_no_cause_01  B eco_rev2_no_cause_23  Y eco_rev2_cause_0123
}
# OR of causes 4 and 5.
eco_spare or near {u_comparator.c_s2_cause\[4\]$_DFF_PP0_} {
  A {u_comparator.c_s2_cause\[4\]}  B {u_comparator.c_s2_cause\[5\]}  X eco_rev2_cause_45
}
# OR of causes 6 and 7: cause 6 selects itself, else cause 7 passes.
eco_spare mux near {u_comparator.c_s2_cause\[6\]$_DFF_PP0_} {
  S {u_comparator.c_s2_cause\[6\]}  A1 {u_comparator.c_s2_cause\[6\]}  A0 {u_comparator.c_s2_cause\[7\]}
  X eco_rev2_cause_67
}
# Any of causes 4 to 7, a mux used as an OR again.
eco_spare mux near {u_comparator.c_s2_cause\[5\]$_DFF_PP0_} {
  S eco_rev2_cause_45  A1 eco_rev2_cause_45  A0 eco_rev2_cause_67  X eco_rev2_cause_4567
}
# Any cause latched.
eco_spare or near {u_regs.running$_DFFE_PP0P_} {
  A eco_rev2_cause_0123  B eco_rev2_cause_4567  X eco_rev2_cause_latched
}
