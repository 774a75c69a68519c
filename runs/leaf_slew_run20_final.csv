# Written by scripts/clock_leaf_slew.tcl from build/gsu/6_final.odb, SPEF build/gsu/6_final.spef; worst slew at the loads, ps
buffer,master,loads,slew_ps
clkbuf_leaf_76_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.1
clkbuf_branch_11,BUFx12f_ASAP7_75t_SL,6,23.1
clkbuf_branch_12,BUFx12f_ASAP7_75t_SL,8,20.5
clkbuf_branch_13,BUFx12f_ASAP7_75t_SL,7,33.5
clkbuf_branch_17,BUFx12f_ASAP7_75t_SL,7,65.2
clkbuf_macro_0,BUFx6f_ASAP7_75t_SL,1,38.3
clkbuf_macro_1,BUFx6f_ASAP7_75t_SL,1,38.3
clkbuf_macro_2,BUFx6f_ASAP7_75t_SL,1,39.0
clkbuf_macro_3,BUFx6f_ASAP7_75t_SL,1,38.5
clkbuf_macro_4,BUFx6f_ASAP7_75t_SL,1,37.7
clkbuf_macro_5,BUFx6f_ASAP7_75t_SL,1,38.1
clkbuf_macro_6,BUFx6f_ASAP7_75t_SL,1,38.1
clkbuf_macro_7,BUFx6f_ASAP7_75t_SL,1,38.2
clkbuf_macro_8,BUFx6f_ASAP7_75t_SL,1,37.7
clkbuf_macro_9,BUFx6f_ASAP7_75t_SL,1,37.7
clkbuf_macro_10,BUFx12f_ASAP7_75t_SL,2,43.2
clkbuf_macro_11,BUFx12f_ASAP7_75t_SL,2,42.7
clkbuf_macro_12,BUFx12f_ASAP7_75t_SL,2,42.5
clkbuf_macro_13,BUFx12f_ASAP7_75t_SL,2,42.5
clkbuf_branch_10,BUFx12f_ASAP7_75t_SL,8,18.8
clkbuf_3_2__f_reg_clk,BUFx12f_ASAP7_75t_SL,9,15.2
clkbuf_branch_16,BUFx12f_ASAP7_75t_SL,10,54.7
clkbuf_leaf_10_clk,BUFx6f_ASAP7_75t_SL,4,10.3
clkbuf_leaf_61_clk,BUFx6f_ASAP7_75t_SL,4,21.1
clkbuf_leaf_76_clk,BUFx6f_ASAP7_75t_SL,4,12.3
clkbuf_leaf_81_clk,BUFx6f_ASAP7_75t_SL,4,13.9
clkbuf_leaf_55_clk,BUFx6f_ASAP7_75t_SL,4,12.5
clkbuf_leaf_54_clk,BUFx6f_ASAP7_75t_SL,4,12.2
clkbuf_leaf_20_clk,BUFx6f_ASAP7_75t_SL,4,12.4
clkbuf_leaf_53_clk,BUFx6f_ASAP7_75t_SL,4,29.0
clkbuf_leaf_30_clk,BUFx6f_ASAP7_75t_SL,4,22.8
clkbuf_leaf_29_clk,BUFx6f_ASAP7_75t_SL,4,15.3
clkbuf_leaf_28_clk,BUFx6f_ASAP7_75t_SL,4,12.6
clkbuf_leaf_19_clk,BUFx6f_ASAP7_75t_SL,4,10.0
clkbuf_leaf_52_clk,BUFx6f_ASAP7_75t_SL,4,29.3
clkbuf_leaf_40_clk,BUFx6f_ASAP7_75t_SL,4,10.7
clkbuf_leaf_39_clk,BUFx6f_ASAP7_75t_SL,4,15.8
clkbuf_leaf_38_clk,BUFx6f_ASAP7_75t_SL,4,16.4
clkbuf_leaf_37_clk,BUFx6f_ASAP7_75t_SL,4,10.6
clkbuf_leaf_36_clk,BUFx6f_ASAP7_75t_SL,4,11.1
clkbuf_leaf_35_clk,BUFx6f_ASAP7_75t_SL,4,10.6
clkbuf_leaf_34_clk,BUFx6f_ASAP7_75t_SL,4,16.5
clkbuf_leaf_33_clk,BUFx6f_ASAP7_75t_SL,4,10.6
clkbuf_leaf_32_clk,BUFx6f_ASAP7_75t_SL,4,11.0
clkbuf_leaf_31_clk,BUFx6f_ASAP7_75t_SL,4,21.8
clkbuf_leaf_18_clk,BUFx6f_ASAP7_75t_SL,4,18.7
clkbuf_leaf_51_clk,BUFx6f_ASAP7_75t_SL,4,15.1
clkbuf_leaf_50_clk,BUFx6f_ASAP7_75t_SL,4,21.4
clkbuf_leaf_49_clk,BUFx6f_ASAP7_75t_SL,4,13.0
clkbuf_leaf_48_clk,BUFx6f_ASAP7_75t_SL,4,32.0
clkbuf_leaf_47_clk,BUFx6f_ASAP7_75t_SL,4,14.0
clkbuf_leaf_46_clk,BUFx6f_ASAP7_75t_SL,4,15.4
clkbuf_leaf_45_clk,BUFx6f_ASAP7_75t_SL,4,14.1
clkbuf_leaf_44_clk,BUFx6f_ASAP7_75t_SL,4,14.8
clkbuf_leaf_43_clk,BUFx6f_ASAP7_75t_SL,4,14.7
clkbuf_leaf_42_clk,BUFx6f_ASAP7_75t_SL,4,15.1
clkbuf_leaf_41_clk,BUFx6f_ASAP7_75t_SL,4,13.6
clkbuf_leaf_27_clk,BUFx6f_ASAP7_75t_SL,4,11.9
clkbuf_leaf_17_clk,BUFx6f_ASAP7_75t_SL,4,14.9
clkbuf_leaf_26_clk,BUFx6f_ASAP7_75t_SL,4,12.5
clkbuf_leaf_16_clk,BUFx6f_ASAP7_75t_SL,4,10.6
clkbuf_leaf_25_clk,BUFx6f_ASAP7_75t_SL,4,21.6
clkbuf_leaf_15_clk,BUFx6f_ASAP7_75t_SL,4,23.2
clkbuf_leaf_24_clk,BUFx6f_ASAP7_75t_SL,4,21.8
clkbuf_leaf_14_clk,BUFx6f_ASAP7_75t_SL,4,20.5
clkbuf_leaf_23_clk,BUFx6f_ASAP7_75t_SL,4,12.9
clkbuf_leaf_13_clk,BUFx6f_ASAP7_75t_SL,4,12.3
clkbuf_leaf_22_clk,BUFx6f_ASAP7_75t_SL,4,15.8
clkbuf_leaf_12_clk,BUFx6f_ASAP7_75t_SL,4,11.1
clkbuf_leaf_21_clk,BUFx6f_ASAP7_75t_SL,4,11.9
clkbuf_leaf_11_clk,BUFx6f_ASAP7_75t_SL,4,22.4
clkbuf_leaf_86_clk,BUFx6f_ASAP7_75t_SL,4,15.4
clkbuf_leaf_88_clk,BUFx6f_ASAP7_75t_SL,4,11.7
clkbuf_leaf_87_clk,BUFx6f_ASAP7_75t_SL,4,13.9
clkbuf_leaf_89_clk,BUFx6f_ASAP7_75t_SL,4,12.6
clkbuf_leaf_78_clk_regs,BUFx6f_ASAP7_75t_SL,30,37.9
clkbuf_leaf_79_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.7
clkbuf_leaf_80_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.2
clkbuf_leaf_81_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.7
clkbuf_leaf_90_clk,BUFx6f_ASAP7_75t_SL,4,12.0
clkbuf_leaf_91_clk,BUFx6f_ASAP7_75t_SL,4,13.5
clkbuf_leaf_92_clk,BUFx6f_ASAP7_75t_SL,4,12.5
clkbuf_leaf_93_clk,BUFx6f_ASAP7_75t_SL,4,12.5
clkbuf_leaf_82_clk_regs,BUFx6f_ASAP7_75t_SL,3,26.0
clkbuf_leaf_83_clk_regs,BUFx12f_ASAP7_75t_SL,30,41.2
clkbuf_leaf_94_clk,BUFx6f_ASAP7_75t_SL,4,12.2
clkbuf_leaf_95_clk,BUFx6f_ASAP7_75t_SL,4,12.8
clkbuf_leaf_84_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.6
clkbuf_leaf_85_clk_regs,BUFx6f_ASAP7_75t_SL,30,55.7
clkbuf_leaf_96_clk,BUFx6f_ASAP7_75t_SL,4,11.8
clkbuf_leaf_97_clk,BUFx6f_ASAP7_75t_SL,4,13.1
clkbuf_leaf_98_clk,BUFx6f_ASAP7_75t_SL,4,12.7
clkbuf_leaf_99_clk,BUFx6f_ASAP7_75t_SL,4,13.0
clkbuf_leaf_100_clk,BUFx6f_ASAP7_75t_SL,4,12.2
clkbuf_leaf_103_clk,BUFx6f_ASAP7_75t_SL,4,13.2
clkbuf_leaf_101_clk,BUFx6f_ASAP7_75t_SL,4,13.3
clkbuf_leaf_102_clk,BUFx6f_ASAP7_75t_SL,4,13.6
clkbuf_leaf_86_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.8
clkbuf_leaf_87_clk_regs,BUFx6f_ASAP7_75t_SL,30,46.5
clkbuf_leaf_88_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.5
clkbuf_leaf_89_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.5
clkbuf_leaf_90_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.4
clkbuf_leaf_91_clk_regs,BUFx12f_ASAP7_75t_SL,30,65.1
clkbuf_leaf_92_clk_regs,BUFx6f_ASAP7_75t_SL,30,46.3
clkbuf_leaf_93_clk_regs,BUFx6f_ASAP7_75t_SL,21,52.2
clkbuf_leaf_104_clk,BUFx6f_ASAP7_75t_SL,4,13.4
clkbuf_leaf_107_clk,BUFx6f_ASAP7_75t_SL,4,14.0
clkbuf_leaf_106_clk,BUFx6f_ASAP7_75t_SL,4,12.0
clkbuf_leaf_95_clk_regs,BUFx12f_ASAP7_75t_SL,22,35.6
clkbuf_leaf_105_clk,BUFx6f_ASAP7_75t_SL,4,14.1
clkbuf_leaf_79_clk,BUFx6f_ASAP7_75t_SL,4,11.5
clkbuf_leaf_78_clk,BUFx6f_ASAP7_75t_SL,4,13.3
clkbuf_leaf_77_clk,BUFx6f_ASAP7_75t_SL,4,12.1
clkbuf_leaf_108_clk,BUFx6f_ASAP7_75t_SL,4,16.4
clkbuf_leaf_99_clk_regs,BUFx6f_ASAP7_75t_SL,23,55.4
clkbuf_leaf_96_clk_regs,BUFx6f_ASAP7_75t_SL,30,37.9
clkbuf_leaf_98_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.3
clkbuf_leaf_70_clk,BUFx6f_ASAP7_75t_SL,4,12.0
clkbuf_leaf_69_clk,BUFx6f_ASAP7_75t_SL,4,12.1
clkbuf_leaf_68_clk,BUFx6f_ASAP7_75t_SL,4,13.1
clkbuf_leaf_104_clk_regs,BUFx12f_ASAP7_75t_SL,30,39.4
clkbuf_leaf_100_clk_regs,BUFx6f_ASAP7_75t_SL,30,46.5
clkbuf_leaf_85_clk,BUFx6f_ASAP7_75t_SL,4,12.9
clkbuf_leaf_84_clk,BUFx6f_ASAP7_75t_SL,4,13.2
clkbuf_leaf_83_clk,BUFx6f_ASAP7_75t_SL,4,11.2
clkbuf_leaf_108_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.9
clkbuf_leaf_105_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.4
clkbuf_leaf_111_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.8
clkbuf_leaf_60_clk,BUFx6f_ASAP7_75t_SL,4,12.3
clkbuf_leaf_59_clk,BUFx6f_ASAP7_75t_SL,4,11.3
clkbuf_leaf_58_clk,BUFx6f_ASAP7_75t_SL,4,25.9
clkbuf_leaf_115_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.1
clkbuf_leaf_112_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.5
clkbuf_leaf_113_clk,BUFx6f_ASAP7_75t_SL,4,14.8
clkbuf_leaf_112_clk,BUFx6f_ASAP7_75t_SL,4,21.4
clkbuf_leaf_72_clk,BUFx6f_ASAP7_75t_SL,4,11.9
clkbuf_leaf_71_clk,BUFx6f_ASAP7_75t_SL,4,17.8
clkbuf_leaf_119_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.7
clkbuf_leaf_116_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.0
clkbuf_leaf_121_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.1
clkbuf_leaf_120_clk_regs,BUFx6f_ASAP7_75t_SL,30,45.2
clkbuf_leaf_82_clk,BUFx6f_ASAP7_75t_SL,4,15.2
clkbuf_leaf_118_clk,BUFx6f_ASAP7_75t_SL,4,12.6
clkbuf_leaf_117_clk,BUFx6f_ASAP7_75t_SL,4,12.8
clkbuf_leaf_123_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.6
clkbuf_leaf_57_clk,BUFx6f_ASAP7_75t_SL,4,21.0
clkbuf_leaf_56_clk,BUFx6f_ASAP7_75t_SL,4,12.8
clkbuf_leaf_126_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.4
clkbuf_leaf_124_clk,BUFx6f_ASAP7_75t_SL,4,19.8
clkbuf_leaf_123_clk,BUFx6f_ASAP7_75t_SL,4,12.5
clkbuf_leaf_75_clk,BUFx6f_ASAP7_75t_SL,4,11.8
clkbuf_leaf_74_clk,BUFx6f_ASAP7_75t_SL,4,11.8
clkbuf_leaf_73_clk,BUFx6f_ASAP7_75t_SL,4,11.8
clkbuf_leaf_128_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.8
clkbuf_leaf_80_clk,BUFx6f_ASAP7_75t_SL,4,11.9
clkbuf_leaf_131_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.9
clkbuf_leaf_137_clk_regs,BUFx6f_ASAP7_75t_SL,3,26.8
clkbuf_leaf_136_clk_regs,BUFx12f_ASAP7_75t_SL,9,33.0
clkbuf_leaf_64_clk,BUFx6f_ASAP7_75t_SL,4,11.8
clkbuf_leaf_63_clk,BUFx6f_ASAP7_75t_SL,4,11.5
clkbuf_leaf_62_clk,BUFx6f_ASAP7_75t_SL,4,12.2
clkbuf_leaf_127_clk,BUFx6f_ASAP7_75t_SL,4,18.9
clkbuf_leaf_126_clk,BUFx6f_ASAP7_75t_SL,4,19.3
clkbuf_leaf_67_clk,BUFx6f_ASAP7_75t_SL,4,14.4
clkbuf_leaf_66_clk,BUFx6f_ASAP7_75t_SL,4,12.4
clkbuf_leaf_65_clk,BUFx6f_ASAP7_75t_SL,4,15.1
clkbuf_leaf_42_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.4
clkbuf_leaf_20_clk_regs,BUFx6f_ASAP7_75t_SL,30,48.9
clkbuf_4_12__f_clk,BUFx12f_ASAP7_75t_SL,8,40.6
clkbuf_4_11__f_clk,BUFx12f_ASAP7_75t_SL,10,56.0
clkbuf_branch_9,BUFx12f_ASAP7_75t_SL,6,13.1
clkbuf_branch_7,BUFx12f_ASAP7_75t_SL,7,13.8
clkbuf_4_10__f_clk,BUFx12f_ASAP7_75t_SL,8,27.0
clkbuf_branch_6,BUFx12f_ASAP7_75t_SL,6,40.7
clkbuf_branch_5,BUFx12f_ASAP7_75t_SL,9,13.6
clkbuf_3_1__f_reg_clk,BUFx12f_ASAP7_75t_SL,7,14.6
clkbuf_leaf_19_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.7
clkbuf_leaf_18_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.5
clkbuf_leaf_9_clk_regs,BUFx6f_ASAP7_75t_SL,30,49.0
clkbuf_branch_4,BUFx12f_ASAP7_75t_SL,6,14.0
clkbuf_leaf_8_clk_regs,BUFx6f_ASAP7_75t_SL,30,50.7
clkbuf_branch_3,BUFx12f_ASAP7_75t_SL,6,24.8
clkbuf_leaf_7_clk_regs,BUFx6f_ASAP7_75t_SL,30,47.6
clkbuf_branch_2,BUFx12f_ASAP7_75t_SL,8,46.9
clkbuf_4_9__f_clk,BUFx12f_ASAP7_75t_SL,7,30.4
clkbuf_4_8__f_clk,BUFx12f_ASAP7_75t_SL,5,34.8
clkbuf_branch_1,BUFx12f_ASAP7_75t_SL,9,39.0
clkbuf_branch_8,BUFx12f_ASAP7_75t_SL,6,37.2
clkbuf_leaf_41_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.2
clkbuf_leaf_23_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.8
clkbuf_leaf_128_clk,BUFx6f_ASAP7_75t_SL,4,21.7
clkbuf_leaf_130_clk,BUFx6f_ASAP7_75t_SL,4,20.3
clkbuf_3_7__f_reg_clk,BUFx12f_ASAP7_75t_SL,5,12.0
clkbuf_leaf_132_clk,BUFx6f_ASAP7_75t_SL,4,21.4
clkbuf_leaf_134_clk,BUFx6f_ASAP7_75t_SL,4,22.0
clkbuf_leaf_136_clk,BUFx6f_ASAP7_75t_SL,4,14.8
clkbuf_leaf_138_clk,BUFx6f_ASAP7_75t_SL,4,21.3
clkbuf_leaf_6_clk_regs,BUFx6f_ASAP7_75t_SL,30,49.7
clkbuf_leaf_75_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.8
clkbuf_leaf_52_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.1
clkbuf_leaf_22_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.0
clkbuf_leaf_40_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.1
clkbuf_leaf_33_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.6
clkbuf_leaf_5_clk_regs,BUFx6f_ASAP7_75t_SL,30,53.2
clkbuf_leaf_32_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.2
clkbuf_branch_0,BUFx12f_ASAP7_75t_SL,10,46.7
clkbuf_leaf_74_clk_regs,BUFx6f_ASAP7_75t_SL,30,54.7
clkbuf_leaf_62_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.2
clkbuf_leaf_21_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.9
clkbuf_leaf_61_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.3
clkbuf_leaf_4_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.6
clkbuf_leaf_31_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.2
clkbuf_leaf_60_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.2
clkbuf_leaf_3_clk_regs,BUFx6f_ASAP7_75t_SL,30,45.4
clkbuf_leaf_30_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.0
clkbuf_leaf_73_clk_regs,BUFx6f_ASAP7_75t_SL,30,59.5
clkbuf_leaf_72_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.7
clkbuf_leaf_2_clk_regs,BUFx6f_ASAP7_75t_SL,30,47.2
clkbuf_leaf_29_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.7
clkbuf_leaf_59_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.6
clkbuf_leaf_28_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.3
clkbuf_leaf_71_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.8
clkbuf_leaf_17_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.6
clkbuf_leaf_16_clk_regs,BUFx12f_ASAP7_75t_SL,30,44.0
clkbuf_leaf_58_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.4
clkbuf_leaf_51_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.4
clkbuf_leaf_15_clk_regs,BUFx12f_ASAP7_75t_SL,30,37.5
clkbuf_leaf_70_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.5
clkbuf_leaf_50_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.3
clkbuf_leaf_14_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.0
clkbuf_leaf_57_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.8
clkbuf_3_6__f_reg_clk,BUFx12f_ASAP7_75t_SL,9,15.7
clkbuf_leaf_69_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.5
clkbuf_leaf_39_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.3
clkbuf_leaf_13_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.5
clkbuf_leaf_68_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.8
clkbuf_leaf_49_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.1
clkbuf_leaf_67_clk_regs,BUFx6f_ASAP7_75t_SL,30,36.9
clkbuf_leaf_38_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.6
clkbuf_leaf_12_clk_regs,BUFx6f_ASAP7_75t_SL,30,45.4
clkbuf_leaf_66_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.8
clkbuf_leaf_37_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.0
clkbuf_3_5__f_reg_clk,BUFx12f_ASAP7_75t_SL,8,12.8
clkbuf_leaf_48_clk_regs,BUFx6f_ASAP7_75t_SL,30,37.9
clkbuf_leaf_36_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.8
clkbuf_leaf_27_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.7
clkbuf_leaf_56_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.1
clkbuf_leaf_65_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.1
clkbuf_leaf_47_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.3
clkbuf_4_15__f_clk,BUFx12f_ASAP7_75t_SL,6,32.3
clkbuf_leaf_1_clk_regs,BUFx6f_ASAP7_75t_SL,30,47.5
clkbuf_leaf_11_clk_regs,BUFx6f_ASAP7_75t_SL,30,47.1
clkbuf_leaf_35_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.7
clkbuf_leaf_55_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.7
clkbuf_leaf_26_clk_regs,BUFx6f_ASAP7_75t_SL,30,45.2
clkbuf_leaf_54_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.1
clkbuf_leaf_46_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.4
clkbuf_leaf_64_clk_regs,BUFx6f_ASAP7_75t_SL,30,37.9
clkbuf_3_4__f_reg_clk,BUFx12f_ASAP7_75t_SL,6,12.0
clkbuf_4_14__f_clk,BUFx12f_ASAP7_75t_SL,6,36.3
clkbuf_leaf_45_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.2
clkbuf_4_13__f_clk,BUFx12f_ASAP7_75t_SL,10,50.3
clkbuf_leaf_25_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.9
clkbuf_leaf_53_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.6
clkbuf_leaf_63_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.6
clkbuf_leaf_24_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.8
clkbuf_3_3__f_reg_clk,BUFx12f_ASAP7_75t_SL,5,11.1
clkbuf_leaf_44_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.4
clkbuf_leaf_0_clk_regs,BUFx12f_ASAP7_75t_SL,30,45.1
clkbuf_leaf_43_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.1
clkbuf_leaf_10_clk_regs,BUFx12f_ASAP7_75t_SL,30,43.0
clkbuf_leaf_34_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.3
clkbuf_leaf_141_clk,BUFx6f_ASAP7_75t_SL,4,14.0
clkbuf_leaf_143_clk,BUFx6f_ASAP7_75t_SL,4,11.6
clkbuf_leaf_145_clk,BUFx6f_ASAP7_75t_SL,4,15.5
clkbuf_leaf_147_clk,BUFx6f_ASAP7_75t_SL,4,29.1
clkbuf_leaf_149_clk,BUFx6f_ASAP7_75t_SL,4,11.3
clkbuf_leaf_151_clk,BUFx6f_ASAP7_75t_SL,4,18.6
clkbuf_leaf_153_clk,BUFx6f_ASAP7_75t_SL,4,16.6
clkbuf_leaf_155_clk,BUFx6f_ASAP7_75t_SL,4,27.0
clkbuf_leaf_154_clk,BUFx6f_ASAP7_75t_SL,4,15.9
clkbuf_leaf_142_clk,BUFx6f_ASAP7_75t_SL,4,17.1
clkbuf_leaf_144_clk,BUFx6f_ASAP7_75t_SL,4,11.0
clkbuf_leaf_146_clk,BUFx6f_ASAP7_75t_SL,4,15.5
clkbuf_leaf_148_clk,BUFx6f_ASAP7_75t_SL,4,11.9
clkbuf_leaf_150_clk,BUFx6f_ASAP7_75t_SL,4,25.1
clkbuf_leaf_152_clk,BUFx6f_ASAP7_75t_SL,4,14.7
clkbuf_2_2_0_clk_regs,BUFx12f_ASAP7_75t_SL,5,44.7
clkbuf_4_0__f_clk_regs,BUFx12f_ASAP7_75t_SL,10,34.3
clkbuf_4_5__f_clk_regs,BUFx12f_ASAP7_75t_SL,9,33.7
clkbuf_4_1__f_clk_regs,BUFx12f_ASAP7_75t_SL,10,36.3
clkbuf_leaf_159_clk,BUFx6f_ASAP7_75t_SL,4,23.1
clkbuf_2_1_0_clk_regs,BUFx12f_ASAP7_75t_SL,4,52.5
clkbuf_2_3_0_clk_regs,BUFx12f_ASAP7_75t_SL,7,49.8
clkbuf_4_4__f_clk_regs,BUFx12f_ASAP7_75t_SL,7,23.0
clkbuf_leaf_111_clk,BUFx6f_ASAP7_75t_SL,4,13.2
clkbuf_leaf_158_clk,BUFx6f_ASAP7_75t_SL,4,17.2
clkbuf_leaf_116_clk,BUFx6f_ASAP7_75t_SL,4,11.2
clkbuf_leaf_125_clk,BUFx6f_ASAP7_75t_SL,4,37.3
clkbuf_leaf_122_clk,BUFx6f_ASAP7_75t_SL,4,13.2
clkbuf_leaf_135_clk_regs,BUFx6f_ASAP7_75t_SL,13,41.4
clkbuf_2_0_0_clk_regs,BUFx12f_ASAP7_75t_SL,4,34.2
clkbuf_4_3__f_clk_regs,BUFx12f_ASAP7_75t_SL,7,29.5
clkbuf_leaf_110_clk,BUFx6f_ASAP7_75t_SL,4,11.4
clkbuf_leaf_157_clk,BUFx6f_ASAP7_75t_SL,4,13.0
clkbuf_leaf_134_clk_regs,BUFx12f_ASAP7_75t_SL,30,43.5
clkbuf_leaf_133_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.5
clkbuf_0_clk_regs,BUFx12f_ASAP7_75t_SL,4,73.6
clkbuf_4_2__f_clk_regs,BUFx12f_ASAP7_75t_SL,11,50.7
clkbuf_leaf_109_clk,BUFx6f_ASAP7_75t_SL,4,24.9
clkbuf_leaf_156_clk,BUFx6f_ASAP7_75t_SL,4,22.5
clkbuf_leaf_115_clk,BUFx6f_ASAP7_75t_SL,4,13.5
clkbuf_leaf_132_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.1
clkbuf_leaf_121_clk,BUFx6f_ASAP7_75t_SL,4,16.1
clkbuf_leaf_114_clk,BUFx6f_ASAP7_75t_SL,4,11.5
clkbuf_leaf_120_clk,BUFx6f_ASAP7_75t_SL,4,13.2
clkbuf_leaf_119_clk,BUFx6f_ASAP7_75t_SL,4,15.7
clkbuf_leaf_172_clk,BUFx6f_ASAP7_75t_SL,4,22.5
clkbuf_leaf_163_clk,BUFx6f_ASAP7_75t_SL,4,21.5
clkbuf_leaf_162_clk,BUFx6f_ASAP7_75t_SL,4,12.4
clkbuf_leaf_160_clk,BUFx6f_ASAP7_75t_SL,4,23.8
clkbuf_leaf_171_clk,BUFx6f_ASAP7_75t_SL,4,12.2
clkbuf_leaf_170_clk,BUFx6f_ASAP7_75t_SL,4,11.3
clkbuf_leaf_161_clk,BUFx12f_ASAP7_75t_SL,4,28.9
clkbuf_leaf_169_clk,BUFx6f_ASAP7_75t_SL,4,24.4
clkbuf_leaf_168_clk,BUFx6f_ASAP7_75t_SL,4,24.8
clkbuf_leaf_167_clk,BUFx6f_ASAP7_75t_SL,4,22.9
clkbuf_leaf_166_clk,BUFx6f_ASAP7_75t_SL,4,22.3
clkbuf_leaf_165_clk,BUFx6f_ASAP7_75t_SL,4,22.5
clkbuf_leaf_164_clk,BUFx12f_ASAP7_75t_SL,4,21.0
clkbuf_leaf_173_clk,BUFx6f_ASAP7_75t_SL,4,19.2
clkbuf_leaf_174_clk,BUFx6f_ASAP7_75t_SL,4,19.5
clkbuf_4_6__f_clk_regs,BUFx12f_ASAP7_75t_SL,9,41.1
clkbuf_4_7__f_clk_regs,BUFx12f_ASAP7_75t_SL,9,36.2
clkbuf_leaf_176_clk,BUFx6f_ASAP7_75t_SL,4,11.5
clkbuf_leaf_175_clk,BUFx6f_ASAP7_75t_SL,4,19.2
clkbuf_leaf_137_clk,BUFx6f_ASAP7_75t_SL,4,11.3
clkbuf_leaf_135_clk,BUFx6f_ASAP7_75t_SL,4,13.8
clkbuf_leaf_133_clk,BUFx6f_ASAP7_75t_SL,4,10.3
clkbuf_leaf_182_clk,BUFx6f_ASAP7_75t_SL,4,10.7
clkbuf_leaf_181_clk,BUFx6f_ASAP7_75t_SL,4,13.3
clkbuf_leaf_180_clk,BUFx6f_ASAP7_75t_SL,4,11.2
clkbuf_leaf_179_clk,BUFx6f_ASAP7_75t_SL,4,12.4
clkbuf_leaf_178_clk,BUFx6f_ASAP7_75t_SL,4,11.0
clkbuf_leaf_131_clk,BUFx6f_ASAP7_75t_SL,4,11.5
clkbuf_leaf_177_clk,BUFx6f_ASAP7_75t_SL,4,22.2
clkbuf_0_clk,BUFx12f_ASAP7_75t_SL,4,56.3
clkbuf_leaf_187_clk,BUFx6f_ASAP7_75t_SL,3,23.0
clkbuf_leaf_186_clk,BUFx6f_ASAP7_75t_SL,4,26.4
clkbuf_leaf_185_clk,BUFx6f_ASAP7_75t_SL,4,13.7
clkbuf_leaf_184_clk,BUFx6f_ASAP7_75t_SL,4,11.2
clkbuf_leaf_129_clk,BUFx6f_ASAP7_75t_SL,4,13.4
clkbuf_leaf_183_clk,BUFx6f_ASAP7_75t_SL,4,11.6
clkbuf_2_1_0_clk,BUFx12f_ASAP7_75t_SL,7,64.8
clkbuf_2_0_0_clk,BUFx12f_ASAP7_75t_SL,5,55.1
clkbuf_4_9__f_clk_regs,BUFx12f_ASAP7_75t_SL,8,48.9
clkbuf_2_2_0_clk,BUFx12f_ASAP7_75t_SL,8,106.4
clkbuf_4_0__f_clk,BUFx12f_ASAP7_75t_SL,9,34.5
clkbuf_2_3_0_clk,BUFx12f_ASAP7_75t_SL,6,77.0
clkbuf_leaf_94_clk_regs,BUFx6f_ASAP7_75t_SL,30,51.8
clkbuf_leaf_97_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.2
clkbuf_leaf_103_clk_regs,BUFx6f_ASAP7_75t_SL,30,48.0
clkbuf_leaf_107_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.9
clkbuf_leaf_110_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.2
clkbuf_leaf_114_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.2
clkbuf_leaf_118_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.1
clkbuf_leaf_122_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.4
clkbuf_leaf_125_clk_regs,BUFx6f_ASAP7_75t_SL,30,40.4
clkbuf_leaf_130_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.3
clkbuf_4_14__f_clk_regs,BUFx12f_ASAP7_75t_SL,7,28.0
clkbuf_leaf_127_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.2
clkbuf_leaf_102_clk_regs,BUFx6f_ASAP7_75t_SL,30,42.7
clkbuf_leaf_101_clk_regs,BUFx6f_ASAP7_75t_SL,30,47.7
clkbuf_4_13__f_clk_regs,BUFx12f_ASAP7_75t_SL,9,32.0
clkbuf_4_11__f_clk_regs,BUFx12f_ASAP7_75t_SL,5,17.3
clkbuf_4_15__f_clk_regs,BUFx12f_ASAP7_75t_SL,7,26.0
clkbuf_4_12__f_clk_regs,BUFx12f_ASAP7_75t_SL,6,51.6
clkbuf_leaf_109_clk_regs,BUFx6f_ASAP7_75t_SL,30,43.6
clkbuf_leaf_117_clk_regs,BUFx6f_ASAP7_75t_SL,30,38.5
clkbuf_leaf_106_clk_regs,BUFx6f_ASAP7_75t_SL,30,44.5
clkbuf_leaf_113_clk_regs,BUFx6f_ASAP7_75t_SL,30,39.7
clkbuf_leaf_124_clk_regs,BUFx6f_ASAP7_75t_SL,30,41.5
clkbuf_leaf_129_clk_regs,BUFx6f_ASAP7_75t_SL,31,42.9
clkbuf_4_10__f_clk_regs,BUFx12f_ASAP7_75t_SL,9,27.1
clkbuf_4_8__f_clk_regs,BUFx12f_ASAP7_75t_SL,12,76.0
clkbuf_0_reg_clk,BUFx12f_ASAP7_75t_SL,12,48.5
clkbuf_3_0__f_reg_clk,BUFx12f_ASAP7_75t_SL,9,18.0
clkbuf_4_1__f_clk,BUFx12f_ASAP7_75t_SL,10,36.4
clkbuf_4_2__f_clk,BUFx12f_ASAP7_75t_SL,5,16.9
clkbuf_leaf_9_clk,BUFx6f_ASAP7_75t_SL,4,12.0
clkbuf_leaf_8_clk,BUFx6f_ASAP7_75t_SL,4,21.9
clkbuf_leaf_7_clk,BUFx6f_ASAP7_75t_SL,4,22.0
clkbuf_leaf_6_clk,BUFx6f_ASAP7_75t_SL,4,21.2
clkbuf_leaf_5_clk,BUFx6f_ASAP7_75t_SL,4,30.7
clkbuf_leaf_4_clk,BUFx6f_ASAP7_75t_SL,4,21.5
clkbuf_leaf_3_clk,BUFx6f_ASAP7_75t_SL,4,24.1
clkbuf_leaf_2_clk,BUFx6f_ASAP7_75t_SL,4,26.8
clkbuf_leaf_1_clk,BUFx6f_ASAP7_75t_SL,4,24.0
clkbuf_leaf_0_clk,BUFx6f_ASAP7_75t_SL,4,23.9
clkbuf_regs_0_,BUFx12f_ASAP7_75t_SL,1,14.8
clkbuf_branch_14,BUFx12f_ASAP7_75t_SL,6,19.7
clkbuf_branch_15,BUFx12f_ASAP7_75t_SL,7,33.0
clkbuf_leaf_77_clk_regs,BUFx6f_ASAP7_75t_SL,30,37.8
clkbuf_4_3__f_clk,BUFx12f_ASAP7_75t_SL,9,35.2
clkbuf_4_4__f_clk,BUFx12f_ASAP7_75t_SL,7,27.7
clkbuf_4_5__f_clk,BUFx12f_ASAP7_75t_SL,9,34.2
clkbuf_4_6__f_clk,BUFx12f_ASAP7_75t_SL,7,44.7
clkbuf_4_7__f_clk,BUFx12f_ASAP7_75t_SL,9,45.5
clkbuf_leaf_139_clk,BUFx6f_ASAP7_75t_SL,4,11.4
clkbuf_leaf_140_clk,BUFx6f_ASAP7_75t_SL,4,10.4
