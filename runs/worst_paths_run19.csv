# Written by scripts/worst_paths.tcl from build/gsu/6_final.odb with build/gsu/6_final.spef
check,rank,slack_ps,start,end,start_unit,end_unit,data_ps,skew_ps,cells,slowest_cell,slowest_ps
max,1,12.2,core_rsp_ready,u_reorder.next_data[203]$_DFF_P_/D,port,u_reorder,367.3,213.5,11,OR2x2_ASAP7_75t_L,42.0
max,2,13.5,core_rsp_ready,u_reorder.next_data[17]$_DFF_P_/D,port,u_reorder,355.3,204.9,12,OR3x1_ASAP7_75t_SL,37.0
max,3,14.1,u_channel.rdata_expected$_SDFF_PP0_/QN,u_reorder.core_rsp_valid$_SDFF_PP0_/D,u_channel,u_reorder,800.1,-43.6,21,OR4x2_ASAP7_75t_SL,67.3
max,4,14.1,u_match.r4_cols[30]$_DFF_P_/QN,u_match.g_entry[14].control[22]$_SDFFE_PP0P_/D,u_match,u_match,708.4,-60.4,18,XNOR2x2_ASAP7_75t_R,64.3
max,5,14.3,chn_cmd_ready,u_channel.cmd_queue[2][26]$_DFFE_PP_/D,port,u_channel,494.3,208.0,9,OR3x1_ASAP7_75t_R,96.1
max,6,14.5,chn_cmd_ready,u_channel.cmd_queue[2][28]$_DFFE_PP_/D,port,u_channel,496.3,209.7,10,OR3x1_ASAP7_75t_R,82.8
max,7,14.7,core_rsp_ready,u_reorder.next_data[16]$_DFF_P_/D,port,u_reorder,357.3,207.7,12,OR3x1_ASAP7_75t_SL,37.0
max,8,14.8,chn_cmd_ready,u_channel.cmd_queue[2][22]$_DFFE_PP_/D,port,u_channel,495.3,209.2,9,OR3x1_ASAP7_75t_R,96.1
max,9,14.9,core_rsp_ready,u_reorder.next_data[211]$_DFF_P_/D,port,u_reorder,357.3,208.3,11,OR2x2_ASAP7_75t_R,38.0
max,10,15.0,core_rsp_ready,u_reorder.next_data[14]$_DFF_P_/D,port,u_reorder,357.3,207.3,12,OR3x1_ASAP7_75t_SL,37.0
min,1,7.0,u_group.grp_cols[8]$_DFFE_PP_/QN,u_match.r4_cols[8]$_DFF_P_/D,u_group,u_match,20.5,36.4,1,INVx1_ASAP7_75t_R,18.3
min,2,7.0,u_group.grp_data[82]$_DFFE_PP_/QN,u_group.grp_data[76]$_DFFE_PP_/SI,u_group,u_group,0.1,22.2,0,,0.0
min,3,7.1,u_group.grp_cols[12]$_DFFE_PP_/QN,u_match.r4_cols[12]$_DFF_P_/D,u_group,u_match,10.5,24.0,1,INVx1_ASAP7_75t_R,10.2
min,4,7.2,u_match.g_entry[2].control[25]$_SDFFE_PP0P_/QN,u_match.g_entry[14].op$_DFFE_PP_/SI,u_match,u_match,1.4,22.5,0,,0.0
min,5,7.2,u_reorder.next_data[23]$_DFF_P_/QN,u_reorder.next_data[55]$_DFF_P_/SI,u_reorder,u_reorder,0.8,33.1,0,,0.0
min,6,7.3,u_channel.rdreg_data[248]$_DFF_P_/QN,u_bank.g_bank[7].u_sram.u_ram/wd_in[24],u_channel,u_bank,35.4,25.9,2,BUFx6f_ASAP7_75t_SL,10.5
min,7,7.3,u_group.grp_data[31]$_DFFE_PP_/QN,u_match.r4_data[31]$_DFF_P_/D,u_group,u_match,13.6,30.9,1,INVx1_ASAP7_75t_R,12.6
min,8,7.3,u_group.ev_bad_desc$_SDFF_PP0_/QN,u_group.grp_cols[39]$_DFFE_PP_/SI,u_group,u_group,0.7,30.8,0,,0.0
min,9,7.4,u_group.beat_slot[1]$_DFFE_PP_/QN,u_match.r4_lanes[3]$_DFF_P_/SI,u_group,u_match,0.7,21.9,0,,0.0
min,10,7.5,u_match.g_entry[3].items[39]$_DFFE_PP_/QN,u_match.g_entry[2].items[39]$_DFFE_PP_/SI,u_match,u_match,0.3,18.7,0,,0.0
