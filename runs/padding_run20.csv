# Written by scripts/padding_by_origin.tcl from build/gsu: table,kind or class,stage,cells
cells,buffer,2_1_floorplan,26
cells,buffer,3_4_place,7351
cells,buffer,3_5_stitch,24
cells,buffer,4_1_cts,744
cells,buffer,4_2_repair,45
cells,buffer,5_1_grt,77
cells,buffer,5_2_rebuffer,45
cells,filler,5_4_fill,382332
cells,inverter,2_1_floorplan,3397
cells,logic,2_1_floorplan,44778
cells,logic,3_4_place,2
cells,logic,4_1_cts,26
cells,macro,2_1_floorplan,14
cells,spare,3_2_spares,2808
cells,tap,2_2_macros,5296
cells,tie,2_1_floorplan,2
cells,tie,3_2_spares,324
cells,clock buffer,4_1_cts,424
cells,clock delay chain,4_1_cts,739
cells,flop or clock gate,2_1_floorplan,11361
cells,flop or clock gate,4_1_cts,646
cells,hold buffer,4_2_repair,1849
cells,hold buffer,4_3_shift,21
cells,hold buffer,5_1_grt,97
cells,hold buffer,5_2_rebuffer,6
hold,flop or logic to flop or logic,4_2_repair,206
hold,flop or logic to flop or logic,5_1_grt,54
hold,flop or logic to flop or logic,5_2_rebuffer,1
hold,from an input port,4_2_repair,885
hold,from an input port,4_3_shift,2
hold,from an input port,5_1_grt,1
hold,from an input port,5_2_rebuffer,1
hold,to a scan input,4_2_repair,754
hold,to a scan input,4_3_shift,19
hold,to a scan input,5_1_grt,39
hold,to a scan input,5_2_rebuffer,4
hold,to an SRAM input,4_2_repair,4
hold,to an SRAM input,5_1_grt,3
