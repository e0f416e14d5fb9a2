# Spares and ties that the ECOs of releases 1.4 and 1.5 connect, read by make check-spares on the
# top of release 1.5.
# One line per cell: its instance, then PIN=NET for each of its pins that an ECO connects, and
# CELL/PIN for a pin of another cell that an ECO puts on one of those nets. A group's tie must name
# every such pin outside its group.
# Text after '#' is a comment.

# accept's busy term (1.4), start_request and copy_start_seen (1.5) off the OR4, on the group's tie
spare_6_4_tie   L=spare_6_4_zero  _23639_/A _23639_/B _23639_/C

# pending start (1.5)
spare_6_4_OAI22x1_ASAP7_75t_L_0  A1=u_ctrl.u_status_cdc.start_pending_n B1=_10633_ Y=u_ctrl.u_status_cdc.start_take  _33029_/A1
spare_6_4_NAND2x1_ASAP7_75t_L_0  A=u_ctrl.u_status_cdc.start_take B=net6571 Y=u_ctrl.u_status_cdc.start_take_reset_n
spare_6_4_AOI21x1_ASAP7_75t_L_0  A1=_06490_ A2=_06596_ B=u_ctrl.u_status_cdc.start_take_reset_n Y=u_ctrl.u_status_cdc.start_pending_next
spare_6_4_SDFHx1_ASAP7_75t_L_0   D=u_ctrl.u_status_cdc.start_pending_next CLK=clknet_leaf_9_pclk SE=net4678 SI=_02003_ QN=u_ctrl.u_status_cdc.start_pending_n  u_ctrl.u_status_cdc.copy_done$_DFFE_PP_/SI
spare_6_4_INVx2_ASAP7_75t_L_0    A=u_ctrl.u_status_cdc.start_pending_n Y=u_ctrl.u_status_cdc.start_pending

# BUSY, DONE and FAIL with the pending start (1.5)
spare_6_4_NOR2x1_ASAP7_75t_L_0   A=_10299_ B=u_ctrl.u_status_cdc.start_pending Y=u_ctrl.u_status_cdc.start_idle  _23281_/A1
spare_6_4_AOI22x1_ASAP7_75t_L_0  A1=_06490_ A2=u_ctrl.u_status_cdc.start_pending_n Y=u_ctrl.u_status_cdc.start_masked  _23314_/B2 _23325_/A2

# revision 0x03: bit 1 stays on its alternate tie (1.4), bit 0 is back on its own tie
revision_alt_1  H=_10304_
