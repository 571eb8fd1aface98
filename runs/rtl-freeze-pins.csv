# pin order of txc.odb, written by scripts/pin_order.tcl
# die 0 0 226.314 102.870 um
edge,order,port,layer,x_um,y_um
west,0,c0_valid,M4,0.200,101.628
west,1,c0_blk0[0],M6,0.200,101.264
west,2,c0_blk0[1],M4,0.200,100.860
west,3,c0_blk0[2],M6,0.200,100.496
west,4,c0_blk0[3],M4,0.200,100.092
west,5,c0_blk0[4],M6,0.200,99.728
west,6,c0_blk0[5],M4,0.200,99.372
west,7,c0_blk0[6],M6,0.200,98.960
west,8,c0_blk0[7],M4,0.200,98.604
west,9,c0_blk0[8],M6,0.200,98.256
west,10,c0_blk0[9],M4,0.200,97.836
west,11,c0_blk0[10],M6,0.200,97.488
west,12,c0_blk0[11],M4,0.200,97.068
west,13,c0_blk0[12],M6,0.200,96.720
west,14,c0_blk0[13],M4,0.200,96.300
west,15,c0_blk0[14],M6,0.200,95.952
west,16,c0_blk0[15],M4,0.200,95.580
west,17,c0_blk0[16],M6,0.200,95.184
west,18,c0_blk0[17],M4,0.200,94.812
west,19,c0_blk0[18],M6,0.200,94.416
west,20,c0_blk0[19],M4,0.200,94.044
west,21,c0_blk0[20],M6,0.200,93.712
west,22,c0_blk0[21],M4,0.200,93.276
west,23,c0_blk0[22],M6,0.200,92.944
west,24,c0_blk0[23],M4,0.200,92.556
west,25,c0_blk0[24],M6,0.200,92.176
west,26,c0_blk0[25],M4,0.200,91.788
west,27,c0_blk0[26],M6,0.200,91.408
west,28,c0_blk0[27],M4,0.200,91.020
west,29,c0_blk0[28],M6,0.200,90.640
west,30,c0_blk0[29],M4,0.200,90.252
west,31,c0_blk0[30],M6,0.200,89.872
west,32,c0_blk0[31],M4,0.200,89.532
west,33,c0_blk0[32],M6,0.200,89.168
west,34,c0_blk0[33],M4,0.200,88.764
west,35,c0_blk0[34],M6,0.200,88.400
west,36,c0_blk0[35],M4,0.200,87.996
west,37,c0_blk0[36],M6,0.200,87.632
west,38,c0_blk0[37],M4,0.200,87.228
west,39,c0_blk0[38],M6,0.200,86.864
west,40,c0_blk0[39],M4,0.200,86.460
west,41,c0_blk0[40],M6,0.200,86.096
west,42,c0_blk0[41],M4,0.200,85.740
west,43,c0_blk0[42],M6,0.200,85.328
west,44,c0_blk0[43],M4,0.200,84.972
west,45,c0_blk0[44],M6,0.200,84.624
west,46,c0_blk0[45],M4,0.200,84.204
west,47,c0_blk0[46],M6,0.200,83.856
west,48,c0_blk0[47],M4,0.200,83.436
west,49,c0_blk0[48],M6,0.200,83.088
west,50,c0_blk0[49],M4,0.200,82.716
west,51,c0_blk0[50],M6,0.200,82.320
west,52,c0_blk0[51],M4,0.200,81.948
west,53,c0_blk0[52],M6,0.200,81.552
west,54,c0_blk0[53],M4,0.200,81.180
west,55,c0_blk0[54],M6,0.200,80.784
west,56,c0_blk0[55],M4,0.200,80.412
west,57,c0_blk0[56],M6,0.200,80.080
west,58,c0_blk0[57],M4,0.200,79.644
west,59,c0_blk0[58],M6,0.200,79.312
west,60,c0_blk0[59],M4,0.200,78.924
west,61,c0_blk0[60],M6,0.200,78.544
west,62,c0_blk0[61],M4,0.200,78.156
west,63,c0_blk0[62],M6,0.200,77.776
west,64,c0_blk0[63],M4,0.200,77.388
west,65,c0_blk0[64],M6,0.200,77.008
west,66,c0_blk0[65],M4,0.200,76.620
west,67,c0_blk1[0],M6,0.200,76.240
west,68,c0_blk1[1],M4,0.200,75.900
west,69,c0_blk1[2],M6,0.200,75.536
west,70,c0_blk1[3],M4,0.200,75.132
west,71,c0_blk1[4],M6,0.200,74.768
west,72,c0_blk1[5],M4,0.200,74.364
west,73,c0_blk1[6],M6,0.200,74.000
west,74,c0_blk1[7],M4,0.200,73.596
west,75,c0_blk1[8],M6,0.200,73.232
west,76,c0_blk1[9],M4,0.200,72.828
west,77,c0_blk1[10],M6,0.200,72.464
west,78,c0_blk1[11],M4,0.200,72.108
west,79,c0_blk1[12],M6,0.200,71.696
west,80,c0_blk1[13],M4,0.200,71.340
west,81,c0_blk1[14],M6,0.200,70.992
west,82,c0_blk1[15],M4,0.200,70.572
west,83,c0_blk1[16],M6,0.200,70.224
west,84,c0_blk1[17],M4,0.200,69.804
west,85,c0_blk1[18],M6,0.200,69.456
west,86,c0_blk1[19],M4,0.200,69.084
west,87,c0_blk1[20],M6,0.200,68.688
west,88,c0_blk1[21],M4,0.200,68.316
west,89,c0_blk1[22],M6,0.200,67.920
west,90,c0_blk1[23],M4,0.200,67.548
west,91,c0_blk1[24],M6,0.200,67.152
west,92,c0_blk1[25],M4,0.200,66.780
west,93,c0_blk1[26],M6,0.200,66.448
west,94,c0_blk1[27],M4,0.200,66.012
west,95,c0_blk1[28],M6,0.200,65.680
west,96,c0_blk1[29],M4,0.200,65.292
west,97,c0_blk1[30],M6,0.200,64.912
west,98,c0_blk1[31],M4,0.200,64.524
west,99,c0_blk1[32],M6,0.200,64.144
west,100,c0_blk1[33],M4,0.200,63.756
west,101,c0_blk1[34],M6,0.200,63.376
west,102,c0_blk1[35],M4,0.200,62.988
west,103,c0_blk1[36],M6,0.200,62.608
west,104,c0_blk1[37],M4,0.200,62.268
west,105,c0_blk1[38],M6,0.200,61.904
west,106,c0_blk1[39],M4,0.200,61.500
west,107,c0_blk1[40],M6,0.200,61.136
west,108,c0_blk1[41],M4,0.200,60.732
west,109,c0_blk1[42],M6,0.200,60.368
west,110,c0_blk1[43],M4,0.200,59.964
west,111,c0_blk1[44],M6,0.200,59.600
west,112,c0_blk1[45],M4,0.200,59.196
west,113,c0_blk1[46],M6,0.200,58.832
west,114,c0_blk1[47],M4,0.200,58.476
west,115,c0_blk1[48],M6,0.200,58.064
west,116,c0_blk1[49],M4,0.200,57.708
west,117,c0_blk1[50],M6,0.200,57.360
west,118,c0_blk1[51],M4,0.200,56.940
west,119,c0_blk1[52],M6,0.200,56.592
west,120,c0_blk1[53],M4,0.200,56.172
west,121,c0_blk1[54],M6,0.200,55.824
west,122,c0_blk1[55],M4,0.200,55.452
west,123,c0_blk1[56],M6,0.200,55.056
west,124,c0_blk1[57],M4,0.200,54.684
west,125,c0_blk1[58],M6,0.200,54.288
west,126,c0_blk1[59],M4,0.200,53.916
west,127,c0_blk1[60],M6,0.200,53.520
west,128,c0_blk1[61],M4,0.200,53.148
west,129,c0_blk1[62],M6,0.200,52.816
west,130,c0_blk1[63],M4,0.200,52.428
west,131,c0_blk1[64],M6,0.200,52.048
west,132,c0_blk1[65],M4,0.200,51.660
west,133,c1_valid,M4,0.200,51.276
west,134,c1_blk0[0],M6,0.200,50.896
west,135,c1_blk0[1],M4,0.200,50.508
west,136,c1_blk0[2],M6,0.200,50.128
west,137,c1_blk0[3],M4,0.200,49.740
west,138,c1_blk0[4],M6,0.200,49.360
west,139,c1_blk0[5],M4,0.200,49.020
west,140,c1_blk0[6],M6,0.200,48.656
west,141,c1_blk0[7],M4,0.200,48.252
west,142,c1_blk0[8],M6,0.200,47.888
west,143,c1_blk0[9],M4,0.200,47.484
west,144,c1_blk0[10],M6,0.200,47.120
west,145,c1_blk0[11],M4,0.200,46.716
west,146,c1_blk0[12],M6,0.200,46.352
west,147,c1_blk0[13],M4,0.200,45.948
west,148,c1_blk0[14],M6,0.200,45.584
west,149,c1_blk0[15],M4,0.200,45.228
west,150,c1_blk0[16],M6,0.200,44.816
west,151,c1_blk0[17],M4,0.200,44.460
west,152,c1_blk0[18],M6,0.200,44.112
west,153,c1_blk0[19],M4,0.200,43.692
west,154,c1_blk0[20],M6,0.200,43.344
west,155,c1_blk0[21],M4,0.200,42.924
west,156,c1_blk0[22],M6,0.200,42.576
west,157,c1_blk0[23],M4,0.200,42.204
west,158,c1_blk0[24],M6,0.200,41.808
west,159,c1_blk0[25],M4,0.200,41.436
west,160,c1_blk0[26],M6,0.200,41.040
west,161,c1_blk0[27],M4,0.200,40.668
west,162,c1_blk0[28],M6,0.200,40.272
west,163,c1_blk0[29],M4,0.200,39.900
west,164,c1_blk0[30],M6,0.200,39.568
west,165,c1_blk0[31],M4,0.200,39.132
west,166,c1_blk0[32],M6,0.200,38.800
west,167,c1_blk0[33],M4,0.200,38.412
west,168,c1_blk0[34],M6,0.200,38.032
west,169,c1_blk0[35],M4,0.200,37.644
west,170,c1_blk0[36],M6,0.200,37.264
west,171,c1_blk0[37],M4,0.200,36.876
west,172,c1_blk0[38],M6,0.200,36.496
west,173,c1_blk0[39],M4,0.200,36.108
west,174,c1_blk0[40],M6,0.200,35.728
west,175,c1_blk0[41],M4,0.200,35.388
west,176,c1_blk0[42],M6,0.200,35.024
west,177,c1_blk0[43],M4,0.200,34.620
west,178,c1_blk0[44],M6,0.200,34.256
west,179,c1_blk0[45],M4,0.200,33.852
west,180,c1_blk0[46],M6,0.200,33.488
west,181,c1_blk0[47],M4,0.200,33.084
west,182,c1_blk0[48],M6,0.200,32.720
west,183,c1_blk0[49],M4,0.200,32.316
west,184,c1_blk0[50],M6,0.200,31.952
west,185,c1_blk0[51],M4,0.200,31.596
west,186,c1_blk0[52],M6,0.200,31.184
west,187,c1_blk0[53],M4,0.200,30.828
west,188,c1_blk0[54],M6,0.200,30.480
west,189,c1_blk0[55],M4,0.200,30.060
west,190,c1_blk0[56],M6,0.200,29.712
west,191,c1_blk0[57],M4,0.200,29.292
west,192,c1_blk0[58],M6,0.200,28.944
west,193,c1_blk0[59],M4,0.200,28.572
west,194,c1_blk0[60],M6,0.200,28.176
west,195,c1_blk0[61],M4,0.200,27.804
west,196,c1_blk0[62],M6,0.200,27.408
west,197,c1_blk0[63],M4,0.200,27.036
west,198,c1_blk0[64],M6,0.200,26.640
west,199,c1_blk0[65],M4,0.200,26.268
west,200,c1_blk1[0],M6,0.200,25.936
west,201,c1_blk1[1],M4,0.200,25.500
west,202,c1_blk1[2],M6,0.200,25.168
west,203,c1_blk1[3],M4,0.200,24.780
west,204,c1_blk1[4],M6,0.200,24.400
west,205,c1_blk1[5],M4,0.200,24.012
west,206,c1_blk1[6],M6,0.200,23.632
west,207,c1_blk1[7],M4,0.200,23.244
west,208,c1_blk1[8],M6,0.200,22.864
west,209,c1_blk1[9],M4,0.200,22.476
west,210,c1_blk1[10],M6,0.200,22.096
west,211,c1_blk1[11],M4,0.200,21.756
west,212,c1_blk1[12],M6,0.200,21.392
west,213,c1_blk1[13],M4,0.200,20.988
west,214,c1_blk1[14],M6,0.200,20.624
west,215,c1_blk1[15],M4,0.200,20.220
west,216,c1_blk1[16],M6,0.200,19.856
west,217,c1_blk1[17],M4,0.200,19.452
west,218,c1_blk1[18],M6,0.200,19.088
west,219,c1_blk1[19],M4,0.200,18.732
west,220,c1_blk1[20],M6,0.200,18.320
west,221,c1_blk1[21],M4,0.200,17.964
west,222,c1_blk1[22],M6,0.200,17.552
west,223,c1_blk1[23],M4,0.200,17.196
west,224,c1_blk1[24],M6,0.200,16.848
west,225,c1_blk1[25],M4,0.200,16.428
west,226,c1_blk1[26],M6,0.200,16.080
west,227,c1_blk1[27],M4,0.200,15.660
west,228,c1_blk1[28],M6,0.200,15.312
west,229,c1_blk1[29],M4,0.200,14.940
west,230,c1_blk1[30],M6,0.200,14.544
west,231,c1_blk1[31],M4,0.200,14.172
west,232,c1_blk1[32],M6,0.200,13.776
west,233,c1_blk1[33],M4,0.200,13.404
west,234,c1_blk1[34],M6,0.200,13.008
west,235,c1_blk1[35],M4,0.200,12.636
west,236,c1_blk1[36],M6,0.200,12.304
west,237,c1_blk1[37],M4,0.200,11.916
west,238,c1_blk1[38],M6,0.200,11.536
west,239,c1_blk1[39],M4,0.200,11.148
west,240,c1_blk1[40],M6,0.200,10.768
west,241,c1_blk1[41],M4,0.200,10.380
west,242,c1_blk1[42],M6,0.200,10.000
west,243,c1_blk1[43],M4,0.200,9.612
west,244,c1_blk1[44],M6,0.200,9.232
west,245,c1_blk1[45],M4,0.200,8.844
west,246,c1_blk1[46],M6,0.200,8.464
west,247,c1_blk1[47],M4,0.200,8.124
west,248,c1_blk1[48],M6,0.200,7.760
west,249,c1_blk1[49],M4,0.200,7.356
west,250,c1_blk1[50],M6,0.200,6.992
west,251,c1_blk1[51],M4,0.200,6.588
west,252,c1_blk1[52],M6,0.200,6.224
west,253,c1_blk1[53],M4,0.200,5.820
west,254,c1_blk1[54],M6,0.200,5.456
west,255,c1_blk1[55],M4,0.200,5.100
west,256,c1_blk1[56],M6,0.200,4.688
west,257,c1_blk1[57],M4,0.200,4.332
west,258,c1_blk1[58],M6,0.200,3.920
west,259,c1_blk1[59],M4,0.200,3.564
west,260,c1_blk1[60],M6,0.200,3.216
west,261,c1_blk1[61],M4,0.200,2.796
west,262,c1_blk1[62],M6,0.200,2.448
west,263,c1_blk1[63],M4,0.200,2.028
west,264,c1_blk1[64],M6,0.200,1.680
west,265,c1_blk1[65],M4,0.200,1.308
north,0,s_axi_awvalid,M5,1.308,102.670
north,1,s_axi_awready,M5,1.788,102.670
north,2,s_axi_awaddr[0],M5,2.220,102.670
north,3,s_axi_awaddr[1],M5,2.652,102.670
north,4,s_axi_awaddr[2],M5,3.132,102.670
north,5,s_axi_awaddr[3],M5,3.564,102.670
north,6,s_axi_awaddr[4],M5,3.996,102.670
north,7,s_axi_awaddr[5],M5,4.476,102.670
north,8,s_axi_awaddr[6],M5,4.908,102.670
north,9,s_axi_awaddr[7],M5,5.340,102.670
north,10,s_axi_awaddr[8],M5,5.820,102.670
north,11,s_axi_awaddr[9],M5,6.252,102.670
north,12,s_axi_awaddr[10],M5,6.684,102.670
north,13,s_axi_awaddr[11],M5,7.164,102.670
north,14,s_axi_wvalid,M5,7.596,102.670
north,15,s_axi_wready,M5,8.076,102.670
north,16,s_axi_wdata[0],M5,8.508,102.670
north,17,s_axi_wdata[1],M5,8.940,102.670
north,18,s_axi_wdata[2],M5,9.420,102.670
north,19,s_axi_wdata[3],M5,9.852,102.670
north,20,s_axi_wdata[4],M5,10.284,102.670
north,21,s_axi_wdata[5],M5,10.764,102.670
north,22,s_axi_wdata[6],M5,11.196,102.670
north,23,s_axi_wdata[7],M5,11.628,102.670
north,24,s_axi_wdata[8],M5,12.108,102.670
north,25,s_axi_wdata[9],M5,12.540,102.670
north,26,s_axi_wdata[10],M5,12.972,102.670
north,27,s_axi_wdata[11],M5,13.452,102.670
north,28,s_axi_wdata[12],M5,13.884,102.670
north,29,s_axi_wdata[13],M5,14.316,102.670
north,30,s_axi_wdata[14],M5,14.796,102.670
north,31,s_axi_wdata[15],M5,15.228,102.670
north,32,s_axi_wdata[16],M5,15.660,102.670
north,33,s_axi_wdata[17],M5,16.140,102.670
north,34,s_axi_wdata[18],M5,16.572,102.670
north,35,s_axi_wdata[19],M5,17.004,102.670
north,36,s_axi_wdata[20],M5,17.484,102.670
north,37,s_axi_wdata[21],M5,17.916,102.670
north,38,s_axi_wdata[22],M5,18.348,102.670
north,39,s_axi_wdata[23],M5,18.828,102.670
north,40,s_axi_wdata[24],M5,19.260,102.670
north,41,s_axi_wdata[25],M5,19.692,102.670
north,42,s_axi_wdata[26],M5,20.172,102.670
north,43,s_axi_wdata[27],M5,20.604,102.670
north,44,s_axi_wdata[28],M5,21.036,102.670
north,45,s_axi_wdata[29],M5,21.516,102.670
north,46,s_axi_wdata[30],M5,21.948,102.670
north,47,s_axi_wdata[31],M5,22.380,102.670
north,48,s_axi_wstrb[0],M5,22.860,102.670
north,49,s_axi_wstrb[1],M5,23.292,102.670
north,50,s_axi_wstrb[2],M5,23.724,102.670
north,51,s_axi_wstrb[3],M5,24.204,102.670
north,52,s_axi_bvalid,M5,24.636,102.670
north,53,s_axi_bready,M5,25.068,102.670
north,54,s_axi_bresp[0],M5,25.548,102.670
north,55,s_axi_bresp[1],M5,25.980,102.670
north,56,s_axi_arvalid,M5,26.412,102.670
north,57,s_axi_arready,M5,26.892,102.670
north,58,s_axi_araddr[0],M5,27.324,102.670
north,59,s_axi_araddr[1],M5,27.756,102.670
north,60,s_axi_araddr[2],M5,28.236,102.670
north,61,s_axi_araddr[3],M5,28.668,102.670
north,62,s_axi_araddr[4],M5,29.100,102.670
north,63,s_axi_araddr[5],M5,29.580,102.670
north,64,s_axi_araddr[6],M5,30.012,102.670
north,65,s_axi_araddr[7],M5,30.444,102.670
north,66,s_axi_araddr[8],M5,30.924,102.670
north,67,s_axi_araddr[9],M5,31.356,102.670
north,68,s_axi_araddr[10],M5,31.836,102.670
north,69,s_axi_araddr[11],M5,32.268,102.670
north,70,s_axi_rvalid,M5,32.700,102.670
north,71,s_axi_rready,M5,33.180,102.670
north,72,s_axi_rdata[0],M5,33.612,102.670
north,73,s_axi_rdata[1],M5,34.044,102.670
north,74,s_axi_rdata[2],M5,34.524,102.670
north,75,s_axi_rdata[3],M5,34.956,102.670
north,76,s_axi_rdata[4],M5,35.388,102.670
north,77,s_axi_rdata[5],M5,35.868,102.670
north,78,s_axi_rdata[6],M5,36.300,102.670
north,79,s_axi_rdata[7],M5,36.732,102.670
north,80,s_axi_rdata[8],M5,37.212,102.670
north,81,s_axi_rdata[9],M5,37.644,102.670
north,82,s_axi_rdata[10],M5,38.076,102.670
north,83,s_axi_rdata[11],M5,38.556,102.670
north,84,s_axi_rdata[12],M5,38.988,102.670
north,85,s_axi_rdata[13],M5,39.420,102.670
north,86,s_axi_rdata[14],M5,39.900,102.670
north,87,s_axi_rdata[15],M5,40.332,102.670
north,88,s_axi_rdata[16],M5,40.764,102.670
north,89,s_axi_rdata[17],M5,41.244,102.670
north,90,s_axi_rdata[18],M5,41.676,102.670
north,91,s_axi_rdata[19],M5,42.108,102.670
north,92,s_axi_rdata[20],M5,42.588,102.670
north,93,s_axi_rdata[21],M5,43.020,102.670
north,94,s_axi_rdata[22],M5,43.452,102.670
north,95,s_axi_rdata[23],M5,43.932,102.670
north,96,s_axi_rdata[24],M5,44.364,102.670
north,97,s_axi_rdata[25],M5,44.796,102.670
north,98,s_axi_rdata[26],M5,45.276,102.670
north,99,s_axi_rdata[27],M5,45.708,102.670
north,100,s_axi_rdata[28],M5,46.140,102.670
north,101,s_axi_rdata[29],M5,46.620,102.670
north,102,s_axi_rdata[30],M5,47.052,102.670
north,103,s_axi_rdata[31],M5,47.484,102.670
north,104,s_axi_rresp[0],M5,47.964,102.670
north,105,s_axi_rresp[1],M5,48.396,102.670
north,106,scan_en,M5,48.828,102.670
north,107,scan_in[0],M5,49.308,102.670
north,108,scan_in[1],M5,49.740,102.670
north,109,scan_in[2],M5,50.172,102.670
north,110,scan_in[3],M5,50.652,102.670
north,111,scan_in[4],M5,51.084,102.670
north,112,scan_in[5],M5,51.516,102.670
north,113,scan_in[6],M5,51.996,102.670
north,114,scan_in[7],M5,52.428,102.670
north,115,scan_in[8],M5,52.860,102.670
north,116,scan_in[9],M5,53.340,102.670
north,117,scan_in[10],M5,53.772,102.670
north,118,scan_in[11],M5,54.204,102.670
north,119,scan_in[12],M5,54.684,102.670
north,120,scan_in[13],M5,55.116,102.670
north,121,scan_in[14],M5,55.596,102.670
north,122,scan_in[15],M5,56.028,102.670
north,123,scan_in[16],M5,56.460,102.670
north,124,scan_in[17],M5,56.940,102.670
north,125,scan_in[18],M5,57.372,102.670
north,126,scan_in[19],M5,57.804,102.670
north,127,scan_in[20],M5,58.284,102.670
north,128,scan_in[21],M5,58.716,102.670
north,129,scan_in[22],M5,59.148,102.670
north,130,scan_in[23],M5,59.628,102.670
north,131,scan_in[24],M5,60.060,102.670
north,132,scan_in[25],M5,60.492,102.670
north,133,scan_in[26],M5,60.972,102.670
north,134,scan_in[27],M5,61.404,102.670
north,135,scan_in[28],M5,61.836,102.670
north,136,scan_in[29],M5,62.316,102.670
north,137,scan_in[30],M5,62.748,102.670
north,138,scan_in[31],M5,63.180,102.670
north,139,scan_out[0],M5,63.660,102.670
north,140,scan_out[1],M5,64.092,102.670
north,141,scan_out[2],M5,64.524,102.670
north,142,scan_out[3],M5,65.004,102.670
north,143,scan_out[4],M5,65.436,102.670
north,144,scan_out[5],M5,65.868,102.670
north,145,scan_out[6],M5,66.348,102.670
north,146,scan_out[7],M5,66.780,102.670
north,147,scan_out[8],M5,67.212,102.670
north,148,scan_out[9],M5,67.692,102.670
north,149,scan_out[10],M5,68.124,102.670
north,150,scan_out[11],M5,68.556,102.670
north,151,scan_out[12],M5,69.036,102.670
north,152,scan_out[13],M5,69.468,102.670
north,153,scan_out[14],M5,69.900,102.670
north,154,scan_out[15],M5,70.380,102.670
north,155,scan_out[16],M5,70.812,102.670
north,156,scan_out[17],M5,71.244,102.670
north,157,scan_out[18],M5,71.724,102.670
north,158,scan_out[19],M5,72.156,102.670
north,159,scan_out[20],M5,72.588,102.670
north,160,scan_out[21],M5,73.068,102.670
north,161,scan_out[22],M5,73.500,102.670
north,162,scan_out[23],M5,73.932,102.670
north,163,scan_out[24],M5,74.412,102.670
north,164,scan_out[25],M5,74.844,102.670
north,165,scan_out[26],M5,75.276,102.670
north,166,scan_out[27],M5,75.756,102.670
north,167,scan_out[28],M5,76.188,102.670
north,168,scan_out[29],M5,76.620,102.670
north,169,scan_out[30],M5,77.100,102.670
north,170,scan_out[31],M5,77.532,102.670
north,171,clk,M5,78.012,102.670
north,172,axi_clk,M5,78.444,102.670
north,173,rst_n,M5,78.876,102.670
north,174,axi_rst_n,M5,79.356,102.670
east,0,m0_req,M4,226.114,101.724
east,1,m0_valid,M6,226.114,101.520
east,2,m0_blk[0],M4,226.114,101.340
east,3,m0_blk[1],M6,226.114,101.200
east,4,m0_blk[2],M4,226.114,101.004
east,5,m0_blk[3],M6,226.114,100.816
east,6,m0_blk[4],M4,226.114,100.620
east,7,m0_blk[5],M6,226.114,100.432
east,8,m0_blk[6],M4,226.114,100.236
east,9,m0_blk[7],M6,226.114,100.048
east,10,m0_blk[8],M4,226.114,99.900
east,11,m0_blk[9],M6,226.114,99.728
east,12,m0_blk[10],M4,226.114,99.516
east,13,m0_blk[11],M6,226.114,99.344
east,14,m0_blk[12],M4,226.114,99.132
east,15,m0_blk[13],M6,226.114,98.960
east,16,m0_blk[14],M4,226.114,98.796
east,17,m0_blk[15],M6,226.114,98.576
east,18,m0_blk[16],M4,226.114,98.412
east,19,m0_blk[17],M6,226.114,98.256
east,20,m0_blk[18],M4,226.114,98.028
east,21,m0_blk[19],M6,226.114,97.872
east,22,m0_blk[20],M4,226.114,97.692
east,23,m0_blk[21],M6,226.114,97.488
east,24,m0_blk[22],M4,226.114,97.308
east,25,m0_blk[23],M6,226.114,97.104
east,26,m0_blk[24],M4,226.114,96.924
east,27,m0_blk[25],M6,226.114,96.784
east,28,m0_blk[26],M4,226.114,96.588
east,29,m0_blk[27],M6,226.114,96.400
east,30,m0_blk[28],M4,226.114,96.204
east,31,m0_blk[29],M6,226.114,96.016
east,32,m0_blk[30],M4,226.114,95.820
east,33,m0_blk[31],M6,226.114,95.696
east,34,m0_blk[32],M4,226.114,95.484
east,35,m0_blk[33],M6,226.114,95.312
east,36,m0_blk[34],M4,226.114,95.100
east,37,m0_blk[35],M6,226.114,94.928
east,38,m0_blk[36],M4,226.114,94.716
east,39,m0_blk[37],M6,226.114,94.544
east,40,m0_blk[38],M4,226.114,94.380
east,41,m0_blk[39],M6,226.114,94.224
east,42,m0_blk[40],M4,226.114,93.996
east,43,m0_blk[41],M6,226.114,93.840
east,44,m0_blk[42],M4,226.114,93.612
east,45,m0_blk[43],M6,226.114,93.456
east,46,m0_blk[44],M4,226.114,93.276
east,47,m0_blk[45],M6,226.114,93.072
east,48,m0_blk[46],M4,226.114,92.892
east,49,m0_blk[47],M6,226.114,92.752
east,50,m0_blk[48],M4,226.114,92.556
east,51,m0_blk[49],M6,226.114,92.368
east,52,m0_blk[50],M4,226.114,92.172
east,53,m0_blk[51],M6,226.114,91.984
east,54,m0_blk[52],M4,226.114,91.788
east,55,m0_blk[53],M6,226.114,91.600
east,56,m0_blk[54],M4,226.114,91.452
east,57,m0_blk[55],M6,226.114,91.280
east,58,m0_blk[56],M4,226.114,91.068
east,59,m0_blk[57],M6,226.114,90.896
east,60,m0_blk[58],M4,226.114,90.684
east,61,m0_blk[59],M6,226.114,90.512
east,62,m0_blk[60],M4,226.114,90.348
east,63,m0_blk[61],M6,226.114,90.128
east,64,m0_blk[62],M4,226.114,89.964
east,65,m0_blk[63],M6,226.114,89.808
east,66,m0_blk[64],M4,226.114,89.580
east,67,m0_blk[65],M6,226.114,89.424
east,68,m0_blk[66],M4,226.114,89.244
east,69,m0_blk[67],M6,226.114,89.040
east,70,m0_blk[68],M4,226.114,88.860
east,71,m0_blk[69],M6,226.114,88.656
east,72,m0_blk[70],M4,226.114,88.476
east,73,m0_blk[71],M6,226.114,88.336
east,74,m0_blk[72],M4,226.114,88.140
east,75,m0_blk[73],M6,226.114,87.952
east,76,m0_blk[74],M4,226.114,87.756
east,77,m0_blk[75],M6,226.114,87.568
east,78,m0_blk[76],M4,226.114,87.372
east,79,m0_blk[77],M6,226.114,87.184
east,80,m0_blk[78],M4,226.114,87.036
east,81,m0_blk[79],M6,226.114,86.864
east,82,m0_blk[80],M4,226.114,86.652
east,83,m0_blk[81],M6,226.114,86.480
east,84,m0_blk[82],M4,226.114,86.268
east,85,m0_blk[83],M6,226.114,86.096
east,86,m0_blk[84],M4,226.114,85.932
east,87,m0_blk[85],M6,226.114,85.712
east,88,m0_blk[86],M4,226.114,85.548
east,89,m0_blk[87],M6,226.114,85.392
east,90,m0_blk[88],M4,226.114,85.164
east,91,m0_blk[89],M6,226.114,85.008
east,92,m0_blk[90],M4,226.114,84.828
east,93,m0_blk[91],M6,226.114,84.624
east,94,m0_blk[92],M4,226.114,84.444
east,95,m0_blk[93],M6,226.114,84.240
east,96,m0_blk[94],M4,226.114,84.060
east,97,m0_blk[95],M6,226.114,83.920
east,98,m0_blk[96],M4,226.114,83.724
east,99,m0_blk[97],M6,226.114,83.536
east,100,m0_blk[98],M4,226.114,83.340
east,101,m0_blk[99],M6,226.114,83.152
east,102,m0_blk[100],M4,226.114,82.956
east,103,m0_blk[101],M6,226.114,82.832
east,104,m0_blk[102],M4,226.114,82.620
east,105,m0_blk[103],M6,226.114,82.448
east,106,m0_blk[104],M4,226.114,82.236
east,107,m0_blk[105],M6,226.114,82.064
east,108,m0_blk[106],M4,226.114,81.852
east,109,m0_blk[107],M6,226.114,81.680
east,110,m0_blk[108],M4,226.114,81.516
east,111,m0_blk[109],M6,226.114,81.360
east,112,m0_blk[110],M4,226.114,81.132
east,113,m0_blk[111],M6,226.114,80.976
east,114,m0_blk[112],M4,226.114,80.748
east,115,m0_blk[113],M6,226.114,80.592
east,116,m0_blk[114],M4,226.114,80.412
east,117,m0_blk[115],M6,226.114,80.208
east,118,m0_blk[116],M4,226.114,80.028
east,119,m0_blk[117],M6,226.114,79.888
east,120,m0_blk[118],M4,226.114,79.692
east,121,m0_blk[119],M6,226.114,79.504
east,122,m0_blk[120],M4,226.114,79.308
east,123,m0_blk[121],M6,226.114,79.120
east,124,m0_blk[122],M4,226.114,78.924
east,125,m0_blk[123],M6,226.114,78.736
east,126,m0_blk[124],M4,226.114,78.588
east,127,m0_blk[125],M6,226.114,78.416
east,128,m0_blk[126],M4,226.114,78.204
east,129,m0_blk[127],M6,226.114,78.032
east,130,m0_blk[128],M4,226.114,77.820
east,131,m0_blk[129],M6,226.114,77.648
east,132,m0_blk[130],M4,226.114,77.484
east,133,m0_blk[131],M6,226.114,77.264
east,134,m0_blk[132],M4,226.114,77.100
east,135,m0_blk[133],M6,226.114,76.944
east,136,m0_blk[134],M4,226.114,76.716
east,137,m0_blk[135],M6,226.114,76.560
east,138,m0_blk[136],M4,226.114,76.380
east,139,m0_blk[137],M6,226.114,76.176
east,140,m0_blk[138],M4,226.114,75.996
east,141,m0_blk[139],M6,226.114,75.792
east,142,m0_blk[140],M4,226.114,75.612
east,143,m0_blk[141],M6,226.114,75.472
east,144,m0_blk[142],M4,226.114,75.276
east,145,m0_blk[143],M6,226.114,75.088
east,146,m0_blk[144],M4,226.114,74.892
east,147,m0_blk[145],M6,226.114,74.704
east,148,m0_blk[146],M4,226.114,74.508
east,149,m0_blk[147],M6,226.114,74.320
east,150,m0_blk[148],M4,226.114,74.172
east,151,m0_blk[149],M6,226.114,74.000
east,152,m0_blk[150],M4,226.114,73.788
east,153,m0_blk[151],M6,226.114,73.616
east,154,m0_blk[152],M4,226.114,73.404
east,155,m0_blk[153],M6,226.114,73.232
east,156,m0_blk[154],M4,226.114,73.068
east,157,m0_blk[155],M6,226.114,72.848
east,158,m0_blk[156],M4,226.114,72.684
east,159,m0_blk[157],M6,226.114,72.528
east,160,m0_blk[158],M4,226.114,72.300
east,161,m0_blk[159],M6,226.114,72.144
east,162,m0_blk[160],M4,226.114,71.964
east,163,m0_blk[161],M6,226.114,71.760
east,164,m0_blk[162],M4,226.114,71.580
east,165,m0_blk[163],M6,226.114,71.376
east,166,m0_blk[164],M4,226.114,71.196
east,167,m0_blk[165],M6,226.114,71.056
east,168,m0_blk[166],M4,226.114,70.860
east,169,m0_blk[167],M6,226.114,70.672
east,170,m0_blk[168],M4,226.114,70.476
east,171,m0_blk[169],M6,226.114,70.288
east,172,m0_blk[170],M4,226.114,70.092
east,173,m0_blk[171],M6,226.114,69.968
east,174,m0_blk[172],M4,226.114,69.756
east,175,m0_blk[173],M6,226.114,69.584
east,176,m0_blk[174],M4,226.114,69.372
east,177,m0_blk[175],M6,226.114,69.200
east,178,m0_blk[176],M4,226.114,68.988
east,179,m0_blk[177],M6,226.114,68.816
east,180,m0_blk[178],M4,226.114,68.652
east,181,m0_blk[179],M6,226.114,68.496
east,182,m0_blk[180],M4,226.114,68.268
east,183,m0_blk[181],M6,226.114,68.112
east,184,m0_blk[182],M4,226.114,67.884
east,185,m0_blk[183],M6,226.114,67.728
east,186,m0_blk[184],M4,226.114,67.548
east,187,m0_blk[185],M6,226.114,67.344
east,188,m0_blk[186],M4,226.114,67.164
east,189,m0_blk[187],M6,226.114,67.024
east,190,m0_blk[188],M4,226.114,66.780
east,191,m0_blk[189],M6,226.114,66.640
east,192,m0_blk[190],M4,226.114,66.444
east,193,m0_blk[191],M6,226.114,66.256
east,194,m0_blk[192],M4,226.114,66.060
east,195,m0_blk[193],M6,226.114,65.872
east,196,m0_blk[194],M4,226.114,65.724
east,197,m0_blk[195],M6,226.114,65.552
east,198,m0_blk[196],M4,226.114,65.340
east,199,m0_blk[197],M6,226.114,65.168
east,200,m0_blk[198],M4,226.114,64.956
east,201,m0_blk[199],M6,226.114,64.784
east,202,m0_blk[200],M4,226.114,64.620
east,203,m0_blk[201],M6,226.114,64.400
east,204,m0_blk[202],M4,226.114,64.236
east,205,m0_blk[203],M6,226.114,64.080
east,206,m0_blk[204],M4,226.114,63.852
east,207,m0_blk[205],M6,226.114,63.696
east,208,m0_blk[206],M4,226.114,63.516
east,209,m0_blk[207],M6,226.114,63.312
east,210,m0_blk[208],M4,226.114,63.132
east,211,m0_blk[209],M6,226.114,62.928
east,212,m0_blk[210],M4,226.114,62.748
east,213,m0_blk[211],M6,226.114,62.608
east,214,m0_blk[212],M4,226.114,62.412
east,215,m0_blk[213],M6,226.114,62.224
east,216,m0_blk[214],M4,226.114,62.028
east,217,m0_blk[215],M6,226.114,61.840
east,218,m0_blk[216],M4,226.114,61.644
east,219,m0_blk[217],M6,226.114,61.456
east,220,m0_blk[218],M4,226.114,61.308
east,221,m0_blk[219],M6,226.114,61.136
east,222,m0_blk[220],M4,226.114,60.924
east,223,m0_blk[221],M6,226.114,60.752
east,224,m0_blk[222],M4,226.114,60.540
east,225,m0_blk[223],M6,226.114,60.368
east,226,m0_blk[224],M4,226.114,60.204
east,227,m0_blk[225],M6,226.114,59.984
east,228,m0_blk[226],M4,226.114,59.820
east,229,m0_blk[227],M6,226.114,59.664
east,230,m0_blk[228],M4,226.114,59.436
east,231,m0_blk[229],M6,226.114,59.280
east,232,m0_blk[230],M4,226.114,59.100
east,233,m0_blk[231],M6,226.114,58.896
east,234,m0_blk[232],M4,226.114,58.716
east,235,m0_blk[233],M6,226.114,58.512
east,236,m0_blk[234],M4,226.114,58.332
east,237,m0_blk[235],M6,226.114,58.192
east,238,m0_blk[236],M4,226.114,57.996
east,239,m0_blk[237],M6,226.114,57.808
east,240,m0_blk[238],M4,226.114,57.612
east,241,m0_blk[239],M6,226.114,57.424
east,242,m0_blk[240],M4,226.114,57.228
east,243,m0_blk[241],M6,226.114,57.040
east,244,m0_blk[242],M4,226.114,56.892
east,245,m0_blk[243],M6,226.114,56.720
east,246,m0_blk[244],M4,226.114,56.508
east,247,m0_blk[245],M6,226.114,56.336
east,248,m0_blk[246],M4,226.114,56.124
east,249,m0_blk[247],M6,226.114,55.952
east,250,m0_blk[248],M4,226.114,55.788
east,251,m0_blk[249],M6,226.114,55.632
east,252,m0_blk[250],M4,226.114,55.404
east,253,m0_blk[251],M6,226.114,55.248
east,254,m0_blk[252],M4,226.114,55.020
east,255,m0_blk[253],M6,226.114,54.864
east,256,m0_blk[254],M4,226.114,54.684
east,257,m0_blk[255],M6,226.114,54.480
east,258,m0_blk[256],M4,226.114,54.300
east,259,m0_mark[0],M6,226.114,54.160
east,260,m0_mark[1],M4,226.114,53.916
east,261,m0_mark[2],M6,226.114,53.776
east,262,m0_mark[3],M4,226.114,53.580
east,263,m0_mark[4],M6,226.114,53.392
east,264,m0_mark[5],M4,226.114,53.196
east,265,m0_mark[6],M6,226.114,53.008
east,266,m0_par[0],M4,226.114,52.860
east,267,m0_par[1],M6,226.114,52.688
east,268,m0_par[2],M4,226.114,52.476
east,269,m0_par[3],M6,226.114,52.304
east,270,m0_par[4],M4,226.114,52.092
east,271,m0_par[5],M6,226.114,51.920
east,272,m0_par[6],M4,226.114,51.756
east,273,m0_par[7],M6,226.114,51.536
east,274,m1_req,M4,226.114,51.372
east,275,m1_valid,M6,226.114,51.216
east,276,m1_blk[0],M4,226.114,50.988
east,277,m1_blk[1],M6,226.114,50.832
east,278,m1_blk[2],M4,226.114,50.652
east,279,m1_blk[3],M6,226.114,50.448
east,280,m1_blk[4],M4,226.114,50.268
east,281,m1_blk[5],M6,226.114,50.064
east,282,m1_blk[6],M4,226.114,49.884
east,283,m1_blk[7],M6,226.114,49.744
east,284,m1_blk[8],M4,226.114,49.548
east,285,m1_blk[9],M6,226.114,49.360
east,286,m1_blk[10],M4,226.114,49.164
east,287,m1_blk[11],M6,226.114,48.976
east,288,m1_blk[12],M4,226.114,48.780
east,289,m1_blk[13],M6,226.114,48.592
east,290,m1_blk[14],M4,226.114,48.444
east,291,m1_blk[15],M6,226.114,48.272
east,292,m1_blk[16],M4,226.114,48.060
east,293,m1_blk[17],M6,226.114,47.888
east,294,m1_blk[18],M4,226.114,47.676
east,295,m1_blk[19],M6,226.114,47.504
east,296,m1_blk[20],M4,226.114,47.340
east,297,m1_blk[21],M6,226.114,47.120
east,298,m1_blk[22],M4,226.114,46.956
east,299,m1_blk[23],M6,226.114,46.800
east,300,m1_blk[24],M4,226.114,46.572
east,301,m1_blk[25],M6,226.114,46.416
east,302,m1_blk[26],M4,226.114,46.236
east,303,m1_blk[27],M6,226.114,46.032
east,304,m1_blk[28],M4,226.114,45.852
east,305,m1_blk[29],M6,226.114,45.648
east,306,m1_blk[30],M4,226.114,45.468
east,307,m1_blk[31],M6,226.114,45.328
east,308,m1_blk[32],M4,226.114,45.132
east,309,m1_blk[33],M6,226.114,44.944
east,310,m1_blk[34],M4,226.114,44.748
east,311,m1_blk[35],M6,226.114,44.560
east,312,m1_blk[36],M4,226.114,44.364
east,313,m1_blk[37],M6,226.114,44.176
east,314,m1_blk[38],M4,226.114,44.028
east,315,m1_blk[39],M6,226.114,43.856
east,316,m1_blk[40],M4,226.114,43.644
east,317,m1_blk[41],M6,226.114,43.472
east,318,m1_blk[42],M4,226.114,43.260
east,319,m1_blk[43],M6,226.114,43.088
east,320,m1_blk[44],M4,226.114,42.924
east,321,m1_blk[45],M6,226.114,42.768
east,322,m1_blk[46],M4,226.114,42.540
east,323,m1_blk[47],M6,226.114,42.384
east,324,m1_blk[48],M4,226.114,42.156
east,325,m1_blk[49],M6,226.114,42.000
east,326,m1_blk[50],M4,226.114,41.820
east,327,m1_blk[51],M6,226.114,41.616
east,328,m1_blk[52],M4,226.114,41.436
east,329,m1_blk[53],M6,226.114,41.296
east,330,m1_blk[54],M4,226.114,41.052
east,331,m1_blk[55],M6,226.114,40.912
east,332,m1_blk[56],M4,226.114,40.716
east,333,m1_blk[57],M6,226.114,40.528
east,334,m1_blk[58],M4,226.114,40.332
east,335,m1_blk[59],M6,226.114,40.144
east,336,m1_blk[60],M4,226.114,39.996
east,337,m1_blk[61],M6,226.114,39.824
east,338,m1_blk[62],M4,226.114,39.612
east,339,m1_blk[63],M6,226.114,39.440
east,340,m1_blk[64],M4,226.114,39.228
east,341,m1_blk[65],M6,226.114,39.056
east,342,m1_blk[66],M4,226.114,38.892
east,343,m1_blk[67],M6,226.114,38.672
east,344,m1_blk[68],M4,226.114,38.508
east,345,m1_blk[69],M6,226.114,38.352
east,346,m1_blk[70],M4,226.114,38.124
east,347,m1_blk[71],M6,226.114,37.968
east,348,m1_blk[72],M4,226.114,37.788
east,349,m1_blk[73],M6,226.114,37.584
east,350,m1_blk[74],M4,226.114,37.404
east,351,m1_blk[75],M6,226.114,37.200
east,352,m1_blk[76],M4,226.114,37.020
east,353,m1_blk[77],M6,226.114,36.880
east,354,m1_blk[78],M4,226.114,36.684
east,355,m1_blk[79],M6,226.114,36.496
east,356,m1_blk[80],M4,226.114,36.300
east,357,m1_blk[81],M6,226.114,36.112
east,358,m1_blk[82],M4,226.114,35.916
east,359,m1_blk[83],M6,226.114,35.728
east,360,m1_blk[84],M4,226.114,35.580
east,361,m1_blk[85],M6,226.114,35.408
east,362,m1_blk[86],M4,226.114,35.196
east,363,m1_blk[87],M6,226.114,35.024
east,364,m1_blk[88],M4,226.114,34.812
east,365,m1_blk[89],M6,226.114,34.640
east,366,m1_blk[90],M4,226.114,34.476
east,367,m1_blk[91],M6,226.114,34.256
east,368,m1_blk[92],M4,226.114,34.092
east,369,m1_blk[93],M6,226.114,33.936
east,370,m1_blk[94],M4,226.114,33.708
east,371,m1_blk[95],M6,226.114,33.552
east,372,m1_blk[96],M4,226.114,33.372
east,373,m1_blk[97],M6,226.114,33.168
east,374,m1_blk[98],M4,226.114,32.988
east,375,m1_blk[99],M6,226.114,32.784
east,376,m1_blk[100],M4,226.114,32.604
east,377,m1_blk[101],M6,226.114,32.464
east,378,m1_blk[102],M4,226.114,32.268
east,379,m1_blk[103],M6,226.114,32.080
east,380,m1_blk[104],M4,226.114,31.884
east,381,m1_blk[105],M6,226.114,31.696
east,382,m1_blk[106],M4,226.114,31.500
east,383,m1_blk[107],M6,226.114,31.312
east,384,m1_blk[108],M4,226.114,31.164
east,385,m1_blk[109],M6,226.114,30.992
east,386,m1_blk[110],M4,226.114,30.780
east,387,m1_blk[111],M6,226.114,30.608
east,388,m1_blk[112],M4,226.114,30.396
east,389,m1_blk[113],M6,226.114,30.224
east,390,m1_blk[114],M4,226.114,30.060
east,391,m1_blk[115],M6,226.114,29.904
east,392,m1_blk[116],M4,226.114,29.676
east,393,m1_blk[117],M6,226.114,29.520
east,394,m1_blk[118],M4,226.114,29.292
east,395,m1_blk[119],M6,226.114,29.136
east,396,m1_blk[120],M4,226.114,28.956
east,397,m1_blk[121],M6,226.114,28.752
east,398,m1_blk[122],M4,226.114,28.572
east,399,m1_blk[123],M6,226.114,28.432
east,400,m1_blk[124],M4,226.114,28.188
east,401,m1_blk[125],M6,226.114,28.048
east,402,m1_blk[126],M4,226.114,27.852
east,403,m1_blk[127],M6,226.114,27.664
east,404,m1_blk[128],M4,226.114,27.468
east,405,m1_blk[129],M6,226.114,27.280
east,406,m1_blk[130],M4,226.114,27.084
east,407,m1_blk[131],M6,226.114,26.960
east,408,m1_blk[132],M4,226.114,26.748
east,409,m1_blk[133],M6,226.114,26.576
east,410,m1_blk[134],M4,226.114,26.364
east,411,m1_blk[135],M6,226.114,26.192
east,412,m1_blk[136],M4,226.114,26.028
east,413,m1_blk[137],M6,226.114,25.808
east,414,m1_blk[138],M4,226.114,25.644
east,415,m1_blk[139],M6,226.114,25.488
east,416,m1_blk[140],M4,226.114,25.260
east,417,m1_blk[141],M6,226.114,25.104
east,418,m1_blk[142],M4,226.114,24.924
east,419,m1_blk[143],M6,226.114,24.720
east,420,m1_blk[144],M4,226.114,24.540
east,421,m1_blk[145],M6,226.114,24.336
east,422,m1_blk[146],M4,226.114,24.156
east,423,m1_blk[147],M6,226.114,24.016
east,424,m1_blk[148],M4,226.114,23.820
east,425,m1_blk[149],M6,226.114,23.632
east,426,m1_blk[150],M4,226.114,23.436
east,427,m1_blk[151],M6,226.114,23.248
east,428,m1_blk[152],M4,226.114,23.052
east,429,m1_blk[153],M6,226.114,22.864
east,430,m1_blk[154],M4,226.114,22.716
east,431,m1_blk[155],M6,226.114,22.544
east,432,m1_blk[156],M4,226.114,22.332
east,433,m1_blk[157],M6,226.114,22.160
east,434,m1_blk[158],M4,226.114,21.948
east,435,m1_blk[159],M6,226.114,21.776
east,436,m1_blk[160],M4,226.114,21.612
east,437,m1_blk[161],M6,226.114,21.392
east,438,m1_blk[162],M4,226.114,21.228
east,439,m1_blk[163],M6,226.114,21.072
east,440,m1_blk[164],M4,226.114,20.844
east,441,m1_blk[165],M6,226.114,20.688
east,442,m1_blk[166],M4,226.114,20.508
east,443,m1_blk[167],M6,226.114,20.304
east,444,m1_blk[168],M4,226.114,20.124
east,445,m1_blk[169],M6,226.114,19.920
east,446,m1_blk[170],M4,226.114,19.740
east,447,m1_blk[171],M6,226.114,19.600
east,448,m1_blk[172],M4,226.114,19.404
east,449,m1_blk[173],M6,226.114,19.216
east,450,m1_blk[174],M4,226.114,19.020
east,451,m1_blk[175],M6,226.114,18.832
east,452,m1_blk[176],M4,226.114,18.636
east,453,m1_blk[177],M6,226.114,18.448
east,454,m1_blk[178],M4,226.114,18.300
east,455,m1_blk[179],M6,226.114,18.128
east,456,m1_blk[180],M4,226.114,17.916
east,457,m1_blk[181],M6,226.114,17.744
east,458,m1_blk[182],M4,226.114,17.532
east,459,m1_blk[183],M6,226.114,17.360
east,460,m1_blk[184],M4,226.114,17.196
east,461,m1_blk[185],M6,226.114,17.040
east,462,m1_blk[186],M4,226.114,16.812
east,463,m1_blk[187],M6,226.114,16.656
east,464,m1_blk[188],M4,226.114,16.428
east,465,m1_blk[189],M6,226.114,16.272
east,466,m1_blk[190],M4,226.114,16.092
east,467,m1_blk[191],M6,226.114,15.888
east,468,m1_blk[192],M4,226.114,15.708
east,469,m1_blk[193],M6,226.114,15.568
east,470,m1_blk[194],M4,226.114,15.324
east,471,m1_blk[195],M6,226.114,15.184
east,472,m1_blk[196],M4,226.114,14.988
east,473,m1_blk[197],M6,226.114,14.800
east,474,m1_blk[198],M4,226.114,14.604
east,475,m1_blk[199],M6,226.114,14.416
east,476,m1_blk[200],M4,226.114,14.220
east,477,m1_blk[201],M6,226.114,14.096
east,478,m1_blk[202],M4,226.114,13.884
east,479,m1_blk[203],M6,226.114,13.712
east,480,m1_blk[204],M4,226.114,13.500
east,481,m1_blk[205],M6,226.114,13.328
east,482,m1_blk[206],M4,226.114,13.164
east,483,m1_blk[207],M6,226.114,12.944
east,484,m1_blk[208],M4,226.114,12.780
east,485,m1_blk[209],M6,226.114,12.624
east,486,m1_blk[210],M4,226.114,12.396
east,487,m1_blk[211],M6,226.114,12.240
east,488,m1_blk[212],M4,226.114,12.060
east,489,m1_blk[213],M6,226.114,11.856
east,490,m1_blk[214],M4,226.114,11.676
east,491,m1_blk[215],M6,226.114,11.472
east,492,m1_blk[216],M4,226.114,11.292
east,493,m1_blk[217],M6,226.114,11.152
east,494,m1_blk[218],M4,226.114,10.956
east,495,m1_blk[219],M6,226.114,10.768
east,496,m1_blk[220],M4,226.114,10.572
east,497,m1_blk[221],M6,226.114,10.384
east,498,m1_blk[222],M4,226.114,10.188
east,499,m1_blk[223],M6,226.114,10.000
east,500,m1_blk[224],M4,226.114,9.852
east,501,m1_blk[225],M6,226.114,9.680
east,502,m1_blk[226],M4,226.114,9.468
east,503,m1_blk[227],M6,226.114,9.296
east,504,m1_blk[228],M4,226.114,9.084
east,505,m1_blk[229],M6,226.114,8.912
east,506,m1_blk[230],M4,226.114,8.748
east,507,m1_blk[231],M6,226.114,8.528
east,508,m1_blk[232],M4,226.114,8.364
east,509,m1_blk[233],M6,226.114,8.208
east,510,m1_blk[234],M4,226.114,7.980
east,511,m1_blk[235],M6,226.114,7.824
east,512,m1_blk[236],M4,226.114,7.644
east,513,m1_blk[237],M6,226.114,7.440
east,514,m1_blk[238],M4,226.114,7.260
east,515,m1_blk[239],M6,226.114,7.056
east,516,m1_blk[240],M4,226.114,6.876
east,517,m1_blk[241],M6,226.114,6.736
east,518,m1_blk[242],M4,226.114,6.540
east,519,m1_blk[243],M6,226.114,6.352
east,520,m1_blk[244],M4,226.114,6.156
east,521,m1_blk[245],M6,226.114,5.968
east,522,m1_blk[246],M4,226.114,5.772
east,523,m1_blk[247],M6,226.114,5.584
east,524,m1_blk[248],M4,226.114,5.436
east,525,m1_blk[249],M6,226.114,5.264
east,526,m1_blk[250],M4,226.114,5.052
east,527,m1_blk[251],M6,226.114,4.880
east,528,m1_blk[252],M4,226.114,4.668
east,529,m1_blk[253],M6,226.114,4.496
east,530,m1_blk[254],M4,226.114,4.332
east,531,m1_blk[255],M6,226.114,4.112
east,532,m1_blk[256],M4,226.114,3.948
east,533,m1_mark[0],M6,226.114,3.792
east,534,m1_mark[1],M4,226.114,3.564
east,535,m1_mark[2],M6,226.114,3.408
east,536,m1_mark[3],M4,226.114,3.228
east,537,m1_mark[4],M6,226.114,3.024
east,538,m1_mark[5],M4,226.114,2.844
east,539,m1_mark[6],M6,226.114,2.704
east,540,m1_par[0],M4,226.114,2.460
east,541,m1_par[1],M6,226.114,2.320
east,542,m1_par[2],M4,226.114,2.124
east,543,m1_par[3],M6,226.114,1.936
east,544,m1_par[4],M4,226.114,1.740
east,545,m1_par[5],M6,226.114,1.552
east,546,m1_par[6],M4,226.114,1.356
east,547,m1_par[7],M6,226.114,1.232
