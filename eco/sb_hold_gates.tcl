# SB_HOLD and BANK_HOLD classes as gates on a routed top
#
# The RTL change classes a cycle under SB_HOLD when D reads a uniform entry
# whose write is booked (d_b_uniform & ub_write_q & ub_row == d_b_index).
# With hit for that term, the event registers' data become
#   events[3] = old_sb | old_bank & hit
#   events[4] = old_bank & !hit
# where old_sb and old_bank are the nets now on their data pins, which carry
# the count enable and the reset already. Such a cycle is always held by rule
# 4 as well, so without the change it counted under BANK_HOLD, and the two
# terms above move it across. Issue is not touched.
#
# Every register's output is QN, so the comparison takes both sides inverted.
# The cells are those of the grade's spare clusters, so the same gates serve
# a metal-only change there and new cells in the base grade.

# Nets taken from the layout: a register pin's net
set eco_sources {
  row0   {u_issue.ub_row[0] QN}
  row1   {u_issue.ub_row[1] QN}
  row2   {u_issue.ub_row[2] QN}
  row3   {u_issue.ub_row[3] QN}
  row4   {u_issue.ub_row[4] QN}
  row5   {u_issue.ub_row[5] QN}
  row6   {u_issue.ub_row[6] QN}
  row7   {u_issue.ub_row[7] QN}
  index0 {u_issue.d_b_index[0] QN}
  index1 {u_issue.d_b_index[1] QN}
  index2 {u_issue.d_b_index[2] QN}
  index3 {u_issue.d_b_index[3] QN}
  index4 {u_issue.d_b_index[4] QN}
  index5 {u_issue.d_b_index[5] QN}
  index6 {u_issue.d_b_index[6] QN}
  index7 {u_issue.d_b_index[7] QN}
  uniform_n {u_issue.d_b_uniform QN}
  write_n   {u_issue.ub_write_q QN}
  old_sb    {u_counters.events[3] D}
  old_bank  {u_counters.events[4] D}
}

# Gates: name, cell, input pins and nets, output net
set eco_gates {
  {eq0_nor   NOR2x1  {A row0 B index0} nor0}
  {eq0       AO22x1  {A1 row0 A2 index0 B1 nor0 B2 nor0} eq0}
  {eq1_nand  NAND2x1 {A row1 B index1} nand1}
  {eq1       OAI22x1 {A1 row1 A2 index1 B1 nand1 B2 nand1} eq1}
  {eq2_nor   NOR2x1  {A row2 B index2} nor2}
  {eq2       AO22x1  {A1 row2 A2 index2 B1 nor2 B2 nor2} eq2}
  {eq3_nand  NAND2x1 {A row3 B index3} nand3}
  {eq3       OAI22x1 {A1 row3 A2 index3 B1 nand3 B2 nand3} eq3}
  {eq4_nor   NOR2x1  {A row4 B index4} nor4}
  {eq4       AO22x1  {A1 row4 A2 index4 B1 nor4 B2 nor4} eq4}
  {eq5_nand  NAND2x1 {A row5 B index5} nand5}
  {eq5       OAI22x1 {A1 row5 A2 index5 B1 nand5 B2 nand5} eq5}
  {eq6_nor   NOR2x1  {A row6 B index6} nor6}
  {eq6       AO22x1  {A1 row6 A2 index6 B1 nor6 B2 nor6} eq6}
  {eq7_nand  NAND2x1 {A row7 B index7} nand7}
  {eq7       OAI22x1 {A1 row7 A2 index7 B1 nand7 B2 nand7} eq7}
  {ne01      NAND2x1 {A eq0 B eq1} ne01}
  {ne23      NAND2x1 {A eq2 B eq3} ne23}
  {ne45      NAND2x1 {A eq4 B eq5} ne45}
  {ne67      NAND2x1 {A eq6 B eq7} ne67}
  {eq03      NOR2x1  {A ne01 B ne23} eq03}
  {eq47      NOR2x1  {A ne45 B ne67} eq47}
  {ne        NAND2x1 {A eq03 B eq47} ne}
  {booked    NOR2x1  {A uniform_n B write_n} booked}
  {booked_n  INVx2   {A booked} booked_n}
  {hit       NOR2x1  {A ne B booked_n} hit}
  {sb        AO22x1  {A1 old_sb A2 old_sb B1 old_bank B2 hit} sb_next}
  {bank_n    INVx2   {A old_bank} old_bank_n}
  {bank      NOR2x1  {A old_bank_n B hit} bank_next}
}

# Register data pins moved to the new nets
set eco_sinks {
  {u_counters.events[3] D sb_next}
  {u_counters.events[4] D bank_next}
}
