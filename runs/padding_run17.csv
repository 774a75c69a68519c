# Written by scripts/padding_by_origin.tcl from /var/cache/gsu-clean16/gsu: table,kind or class,stage,cells
cells,buffer,2_1_floorplan,26
cells,buffer,3_4_place,7351
cells,buffer,3_5_stitch,24
cells,buffer,4_1_cts,744
cells,buffer,4_2_repair,46
cells,buffer,5_1_grt,64
cells,buffer,5_2_rebuffer,56
cells,filler,5_4_fill,378457
cells,inverter,2_1_floorplan,3397
cells,logic,2_1_floorplan,44778
cells,logic,3_4_place,2
cells,logic,4_1_cts,42
cells,macro,2_1_floorplan,14
cells,spare,3_2_spares,2808
cells,tap,2_2_macros,5296
cells,tie,2_1_floorplan,2
cells,tie,3_2_spares,324
cells,clock buffer,4_1_cts,425
cells,clock delay chain,4_1_cts,1271
cells,flop or clock gate,2_1_floorplan,11361
cells,flop or clock gate,4_1_cts,646
cells,hold buffer,4_2_repair,2150
cells,hold buffer,4_3_shift,65
cells,hold buffer,5_1_grt,175
cells,hold buffer,5_2_rebuffer,7
hold,flop or logic to flop or logic,4_2_repair,304
hold,flop or logic to flop or logic,4_3_shift,13
hold,flop or logic to flop or logic,5_1_grt,33
hold,flop or logic to flop or logic,5_2_rebuffer,2
hold,from an input port,4_2_repair,996
hold,from an input port,4_3_shift,16
hold,from an input port,5_1_grt,89
hold,to a scan input,4_2_repair,849
hold,to a scan input,4_3_shift,36
hold,to a scan input,5_1_grt,52
hold,to a scan input,5_2_rebuffer,5
hold,to an SRAM input,4_2_repair,1
hold,to an SRAM input,5_1_grt,1
