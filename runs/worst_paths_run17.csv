# Written by scripts/worst_paths.tcl from build/gsu/6_final.odb with build/gsu/6_final.spef
check,rank,slack_ps,start,end,start_unit,end_unit,data_ps,skew_ps,cells,slowest_cell,slowest_ps
max,1,12.6,u_expand.r1_row[108]$_DFFE_PP_/QN,u_reorder.g_slot[20].count[1]$_DFF_P_/D,u_expand,u_reorder,702.0,-38.4,13,XOR2x2_ASAP7_75t_R,66.7
max,2,12.7,u_match.press_set[0]$_DFF_P_/QN,u_match.g_entry[2].control[23]$_SDFFE_PP0P_/D,u_match,u_match,772.9,-27.4,18,OA211x2_ASAP7_75t_R,83.5
max,3,13.0,u_expand.r1_row[108]$_DFFE_PP_/QN,u_reorder.g_slot[34].count[1]$_DFF_P_/D,u_expand,u_reorder,702.0,-38.3,13,XOR2x2_ASAP7_75t_R,66.7
max,4,13.0,u_expand.r1_row[108]$_DFFE_PP_/QN,u_reorder.g_slot[2].count[1]$_DFF_P_/D,u_expand,u_reorder,707.0,-38.6,13,XOR2x2_ASAP7_75t_R,66.7
max,5,13.3,core_rsp_ready,u_reorder.core_rsp_data[92]$_DFFE_PP_/D,port,u_reorder,369.4,253.4,10,AO221x1_ASAP7_75t_SL,48.0
max,6,13.4,core_rsp_ready,u_reorder.next_data[46]$_DFF_P_/D,port,u_reorder,360.4,242.4,12,AO21x1_ASAP7_75t_R,37.1
max,7,13.7,core_rsp_ready,u_reorder.next_data[48]$_DFF_P_/D,port,u_reorder,360.4,242.3,12,AO21x1_ASAP7_75t_R,37.1
max,8,13.7,u_expand.r1_row[108]$_DFFE_PP_/QN,u_reorder.g_slot[36].count[1]$_DFF_P_/D,u_expand,u_reorder,703.0,-36.7,13,XOR2x2_ASAP7_75t_R,66.7
max,9,14.0,core_rsp_ready,u_reorder.next_data[61]$_DFF_P_/D,port,u_reorder,359.4,242.1,12,AO21x1_ASAP7_75t_R,37.1
max,10,14.1,u_match.press_set[0]$_DFF_P_/QN,u_match.g_entry[2].control[20]$_SDFFE_PP0P_/D,u_match,u_match,769.9,-27.7,19,OA211x2_ASAP7_75t_R,83.5
min,1,7.1,u_bank.g_touched[12].bits[14]$_DFF_P_/QN,u_bank.g_touched[15].bits[14]$_DFF_P_/SI,u_bank,u_bank,0.2,24.3,0,,0.0
min,2,7.2,u_bank.g_touched[3].bits[23]$_DFF_P_/QN,u_bank.g_touched[6].bits[62]$_DFF_P_/SI,u_bank,u_bank,0.7,23.6,0,,0.0
min,3,7.9,u_match.r4_data[63]$_DFF_P_/QN,u_match.r4_data[62]$_DFF_P_/SI,u_match,u_match,1.3,42.3,0,,0.0
min,4,7.9,u_match.g_entry[15].control[21]$_SDFFE_PP0P_/QN,u_match.g_entry[13].control[8]$_SDFFE_PP0P_/SI,u_match,u_match,0.9,25.0,0,,0.0
min,5,8.0,u_ingress.r0_data[13]$_DFFE_PP_/QN,u_ingress.r0_data[22]$_DFFE_PP_/SI,u_ingress,u_ingress,0.3,28.6,0,,0.0
min,6,8.1,u_drain.drn_rd_addr[58]$_DFFE_PP_/QN,u_bank.g_bank[7].u_sram.u_ram/addr_in[2],u_drain,u_bank,46.5,29.0,3,AO21x1_ASAP7_75t_R,14.6
min,7,8.1,u_bank.g_touched[3].bits[60]$_DFF_P_/QN,u_bank.g_touched[4].bits[62]$_DFF_P_/SI,u_bank,u_bank,0.5,26.6,0,,0.0
min,8,8.3,u_drain.drn_rd_addr[57]$_DFFE_PP_/QN,u_bank.g_bank[7].u_sram.u_ram/addr_in[1],u_drain,u_bank,46.3,27.8,3,AO21x1_ASAP7_75t_R,16.2
min,9,8.5,u_match.g_entry[1].row[16]$_DFFE_PP_/QN,u_match.hazard_pending[2]$_SDFF_PP0_/SI,u_match,u_match,1.4,22.3,0,,0.0
min,10,8.6,u_bank.g_touched[6].bits[31]$_DFF_P_/QN,u_bank.g_touched[5].bits[31]$_DFF_P_/SI,u_bank,u_bank,0.2,24.4,0,,0.0
