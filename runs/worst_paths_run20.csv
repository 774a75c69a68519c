# Written by scripts/worst_paths.tcl from build/gsu/6_final.odb with build/gsu/6_final.spef
check,rank,slack_ps,start,end,start_unit,end_unit,data_ps,skew_ps,cells,slowest_cell,slowest_ps
max,1,12.0,core_rsp_ready,u_reorder.core_rsp_data[2]$_DFFE_PP_/D,port,u_reorder,364.9,215.1,10,OA21x2_ASAP7_75t_R,44.4
max,2,12.4,u_drain.prefetch_at[1]$_SDFFE_PP0P_/QN,u_drain.prefetch_at[4]$_SDFFE_PP0P_/D,u_drain,u_drain,780.2,-44.5,23,OR3x1_ASAP7_75t_R,59.8
max,3,12.4,u_match.walk_entry[2]$_SDFFE_PP0P_/QN,u_match.ackdec_slot[1]$_DFF_P_/D,u_match,u_match,734.7,-36.2,19,BUFx2_ASAP7_75t_L,67.8
max,4,12.6,core_rsp_ready,u_reorder.core_rsp_data[13]$_DFFE_PP_/D,port,u_reorder,364.9,215.7,10,OA21x2_ASAP7_75t_R,44.4
max,5,12.8,core_rsp_ready,u_reorder.next_data[202]$_DFF_P_/D,port,u_reorder,366.9,215.8,12,OR3x1_ASAP7_75t_SL,38.8
max,6,13.1,core_rsp_ready,u_reorder.core_rsp_data[51]$_DFFE_PP_/D,port,u_reorder,362.9,214.7,9,BUFx2_ASAP7_75t_L,56.8
max,7,13.3,core_rsp_ready,u_reorder.next_data[109]$_DFF_P_/D,port,u_reorder,363.9,214.5,10,BUFx2_ASAP7_75t_L,52.1
max,8,13.3,core_rsp_ready,u_reorder.next_data[108]$_DFF_P_/D,port,u_reorder,363.9,214.8,10,BUFx2_ASAP7_75t_L,52.1
max,9,13.4,core_rsp_ready,u_reorder.core_rsp_data[18]$_DFFE_PP_/D,port,u_reorder,363.9,215.2,10,OA21x2_ASAP7_75t_R,44.4
max,10,13.4,core_rsp_ready,u_reorder.core_rsp_data[3]$_DFFE_PP_/D,port,u_reorder,362.9,214.8,10,OA21x2_ASAP7_75t_R,44.4
min,1,7.2,u_channel.rdreg_data[236]$_DFF_P_/QN,u_bank.g_bank[7].u_sram.u_ram/wd_in[12],u_channel,u_bank,39.8,26.1,2,BUFx6f_ASAP7_75t_L,11.8
min,2,7.2,u_group.grp_data[127]$_DFFE_PP_/QN,u_group.grp_data[183]$_DFFE_PP_/SI,u_group,u_group,0.3,21.8,0,,0.0
min,3,7.2,u_reorder.next_data[69]$_DFF_P_/QN,u_reorder.core_rsp_data[65]$_DFFE_PP_/SI,u_reorder,u_reorder,0.2,25.8,0,,0.0
min,4,7.3,u_group.grp_cols[6]$_DFFE_PP_/QN,u_match.r4_cols[6]$_DFF_P_/D,u_group,u_match,9.1,22.2,1,INVx1_ASAP7_75t_R,8.9
min,5,7.3,u_match.u_iqueue.g_macro[1].picked_second[3]$_DFFE_PP_/QN,u_match.u_iqueue.g_macro[1].picked_first[3]$_DFFE_PP_/SI,u_match,u_match,0.2,22.9,0,,0.0
min,6,7.3,u_bank.g_touched[3].bits[23]$_DFF_P_/QN,u_bank.g_touched[6].bits[62]$_DFF_P_/SI,u_bank,u_bank,0.7,27.4,0,,0.0
min,7,7.5,u_match.g_entry[2].control[3]$_SDFFE_PP0P_/QN,u_match.g_entry[2].control[4]$_SDFFE_PP0P_/SI,u_match,u_match,0.2,20.3,0,,0.0
min,8,7.5,u_reorder.core_rsp_data[157]$_DFFE_PP_/QN,u_reorder.next_data[162]$_DFF_P_/SI,u_reorder,u_reorder,0.2,25.0,0,,0.0
min,9,7.5,u_match.g_entry[15].control[21]$_SDFFE_PP0P_/QN,u_match.g_entry[13].control[8]$_SDFFE_PP0P_/SI,u_match,u_match,0.6,28.3,0,,0.0
min,10,7.7,u_reorder.next_data[98]$_DFF_P_/QN,u_reorder.next_data[106]$_DFF_P_/SI,u_reorder,u_reorder,0.2,25.3,0,,0.0
