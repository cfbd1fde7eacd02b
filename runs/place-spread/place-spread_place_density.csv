ix,iy,x_um,y_um,free_um2,cell_share,signal_pins
0,0,2.160,2.160,0.00,0.0000,0
0,1,2.160,12.960,0.00,0.0000,0
0,2,2.160,23.760,0.00,0.0000,0
0,3,2.160,34.560,12.96,0.0000,0
0,4,2.160,45.360,116.64,0.0000,0
0,5,2.160,56.160,23.33,0.0000,0
0,6,2.160,66.960,0.00,0.0000,0
0,7,2.160,77.760,0.00,0.0000,0
0,8,2.160,88.560,0.00,0.0000,0
0,9,2.160,99.360,106.27,0.2848,725
0,10,2.160,110.160,46.66,0.0000,0
0,11,2.160,120.960,0.00,0.0000,0
0,12,2.160,131.760,0.00,0.0000,0
0,13,2.160,142.560,0.00,0.0000,0
0,14,2.160,153.360,82.94,0.0343,28
0,15,2.160,164.160,82.94,0.0026,0
0,16,2.160,174.960,0.00,0.0000,0
0,17,2.160,185.760,0.00,0.0000,0
0,18,2.160,196.560,0.00,0.0000,0
0,19,2.160,207.360,46.66,0.0000,0
1,0,12.960,2.160,52.70,0.0000,0
1,1,12.960,12.960,52.70,0.0000,0
1,2,12.960,23.760,52.70,0.0000,0
1,3,12.960,34.560,59.81,0.0000,0
1,4,12.960,45.360,116.64,0.3956,969
1,5,12.960,56.160,65.49,0.3110,437
1,6,12.960,66.960,52.70,0.3168,368
1,7,12.960,77.760,52.70,0.3096,358
1,8,12.960,88.560,52.70,0.3394,375
1,9,12.960,99.360,110.96,0.3937,953
1,10,12.960,110.160,78.28,0.2440,389
1,11,12.960,120.960,52.70,0.0824,90
1,12,12.960,131.760,52.70,0.2896,347
1,13,12.960,142.560,52.70,0.2866,459
1,14,12.960,153.360,98.17,0.3913,848
1,15,12.960,164.160,98.17,0.2997,684
1,16,12.960,174.960,52.70,0.2310,324
1,17,12.960,185.760,52.70,0.0000,0
1,18,12.960,196.560,52.70,0.0000,0
1,19,12.960,207.360,78.28,0.0000,0
2,0,23.760,2.160,116.64,0.0000,0
2,1,23.760,12.960,116.64,0.0006,2
2,2,23.760,23.760,116.64,0.2525,739
2,3,23.760,34.560,116.64,0.3860,1009
2,4,23.760,45.360,116.64,0.4220,1105
2,5,23.760,56.160,116.64,0.4338,1178
2,6,23.760,66.960,116.64,0.4270,1167
2,7,23.760,77.760,116.64,0.4351,1168
2,8,23.760,88.560,116.64,0.4545,1154
2,9,23.760,99.360,116.64,0.4604,1128
2,10,23.760,110.160,116.64,0.4223,1050
2,11,23.760,120.960,116.64,0.4505,1145
2,12,23.760,131.760,116.64,0.4456,1155
2,13,23.760,142.560,116.64,0.4401,1218
2,14,23.760,153.360,116.64,0.4308,1271
2,15,23.760,164.160,116.64,0.4371,1183
2,16,23.760,174.960,116.64,0.3476,953
2,17,23.760,185.760,116.64,0.0000,0
2,18,23.760,196.560,116.64,0.0000,0
2,19,23.760,207.360,116.64,0.0000,0
3,0,34.560,2.160,116.64,0.0000,0
3,1,34.560,12.960,116.64,0.0246,48
3,2,34.560,23.760,116.64,0.4047,1056
3,3,34.560,34.560,116.64,0.4447,1137
3,4,34.560,45.360,116.64,0.4266,1305
3,5,34.560,56.160,116.64,0.4261,1306
3,6,34.560,66.960,116.64,0.4375,1223
3,7,34.560,77.760,116.64,0.4344,1166
3,8,34.560,88.560,116.64,0.4266,1254
3,9,34.560,99.360,116.64,0.4314,1162
3,10,34.560,110.160,116.64,0.4477,1242
3,11,34.560,120.960,116.64,0.4305,1291
3,12,34.560,131.760,116.64,0.4225,1305
3,13,34.560,142.560,116.64,0.4517,1219
3,14,34.560,153.360,116.64,0.4392,1199
3,15,34.560,164.160,116.64,0.4249,1254
3,16,34.560,174.960,116.64,0.4006,1133
3,17,34.560,185.760,116.64,0.2507,727
3,18,34.560,196.560,116.64,0.2389,651
3,19,34.560,207.360,116.64,0.0901,240
4,0,45.360,2.160,116.64,0.0000,0
4,1,45.360,12.960,116.64,0.1108,308
4,2,45.360,23.760,116.64,0.4325,1294
4,3,45.360,34.560,116.64,0.4404,1213
4,4,45.360,45.360,116.64,0.4465,1137
4,5,45.360,56.160,116.64,0.4171,1234
4,6,45.360,66.960,116.64,0.4336,1243
4,7,45.360,77.760,116.64,0.4306,1214
4,8,45.360,88.560,116.64,0.4118,1298
4,9,45.360,99.360,116.64,0.4143,1294
4,10,45.360,110.160,116.64,0.4366,1296
4,11,45.360,120.960,116.64,0.4323,1292
4,12,45.360,131.760,116.64,0.4011,1268
4,13,45.360,142.560,116.64,0.4306,1202
4,14,45.360,153.360,116.64,0.4178,1333
4,15,45.360,164.160,116.64,0.3957,1398
4,16,45.360,174.960,116.64,0.4376,1195
4,17,45.360,185.760,116.64,0.4330,1145
4,18,45.360,196.560,116.64,0.4481,1106
4,19,45.360,207.360,116.64,0.2655,789
5,0,56.160,2.160,12.83,0.0000,0
5,1,56.160,12.960,12.83,0.0000,0
5,2,56.160,23.760,12.83,0.0000,0
5,3,56.160,34.560,24.36,0.0000,0
5,4,56.160,45.360,116.64,0.4101,1113
5,5,56.160,56.160,33.59,0.1089,84
5,6,56.160,66.960,12.83,0.0000,0
5,7,56.160,77.760,12.83,0.0000,0
5,8,56.160,88.560,12.83,0.0000,0
5,9,56.160,99.360,107.41,0.3385,1225
5,10,56.160,110.160,54.35,0.2535,450
5,11,56.160,120.960,12.83,0.0000,0
5,12,56.160,131.760,12.83,0.0000,0
5,13,56.160,142.560,12.83,0.0000,0
5,14,56.160,153.360,86.65,0.3172,819
5,15,56.160,164.160,86.65,0.3449,804
5,16,56.160,174.960,12.83,0.0000,0
5,17,56.160,185.760,12.83,0.0000,0
5,18,56.160,196.560,12.83,0.0000,0
5,19,56.160,207.360,54.35,0.0000,0
6,0,66.960,2.160,39.87,0.2260,227
6,1,66.960,12.960,39.87,0.2724,275
6,2,66.960,23.760,39.87,0.2589,206
6,3,66.960,34.560,48.40,0.2247,259
6,4,66.960,45.360,116.64,0.4392,1163
6,5,66.960,56.160,55.23,0.2954,373
6,6,66.960,66.960,39.87,0.2889,254
6,7,66.960,77.760,39.87,0.2742,235
6,8,66.960,88.560,39.87,0.2969,291
6,9,66.960,99.360,109.82,0.3493,1188
6,10,66.960,110.160,70.58,0.2811,606
6,11,66.960,120.960,39.87,0.2911,253
6,12,66.960,131.760,39.87,0.2636,272
6,13,66.960,142.560,39.87,0.2523,243
6,14,66.960,153.360,94.46,0.3582,888
6,15,66.960,164.160,94.46,0.3490,915
6,16,66.960,174.960,39.87,0.2684,236
6,17,66.960,185.760,39.87,0.2475,246
6,18,66.960,196.560,39.87,0.2728,235
6,19,66.960,207.360,70.58,0.0977,170
7,0,77.760,2.160,116.64,0.4254,1176
7,1,77.760,12.960,116.64,0.4104,1106
7,2,77.760,23.760,116.64,0.4510,1048
7,3,77.760,34.560,116.64,0.4495,1212
7,4,77.760,45.360,116.64,0.4510,1184
7,5,77.760,56.160,116.64,0.4565,1189
7,6,77.760,66.960,116.64,0.4532,1203
7,7,77.760,77.760,116.64,0.4506,1181
7,8,77.760,88.560,116.64,0.4285,1343
7,9,77.760,99.360,116.64,0.3589,1854
7,10,77.760,110.160,116.64,0.3926,1655
7,11,77.760,120.960,116.64,0.4626,1237
7,12,77.760,131.760,116.64,0.4769,1383
7,13,77.760,142.560,116.64,0.4471,1184
7,14,77.760,153.360,116.64,0.4184,1485
7,15,77.760,164.160,116.64,0.4305,1227
7,16,77.760,174.960,116.64,0.4125,1350
7,17,77.760,185.760,116.64,0.4081,1413
7,18,77.760,196.560,116.64,0.4370,1193
7,19,77.760,207.360,116.64,0.2436,704
8,0,88.560,2.160,116.64,0.3551,918
8,1,88.560,12.960,116.64,0.3078,738
8,2,88.560,23.760,116.64,0.4400,1144
8,3,88.560,34.560,116.64,0.4554,1177
8,4,88.560,45.360,116.64,0.4353,1220
8,5,88.560,56.160,116.64,0.4295,1197
8,6,88.560,66.960,116.64,0.4491,1185
8,7,88.560,77.760,116.64,0.4572,1204
8,8,88.560,88.560,116.64,0.4273,1272
8,9,88.560,99.360,116.64,0.3630,1716
8,10,88.560,110.160,116.64,0.3787,1567
8,11,88.560,120.960,116.64,0.4404,1242
8,12,88.560,131.760,116.64,0.4420,1247
8,13,88.560,142.560,116.64,0.4348,1367
8,14,88.560,153.360,116.64,0.4078,1564
8,15,88.560,164.160,116.64,0.4380,1311
8,16,88.560,174.960,116.64,0.4052,1357
8,17,88.560,185.760,116.64,0.4291,1341
8,18,88.560,196.560,116.64,0.4335,1220
8,19,88.560,207.360,116.64,0.2580,754
9,0,99.360,2.160,116.64,0.0274,40
9,1,99.360,12.960,116.64,0.1649,370
9,2,99.360,23.760,116.64,0.4532,1156
9,3,99.360,34.560,116.64,0.4229,1520
9,4,99.360,45.360,116.64,0.4085,1279
9,5,99.360,56.160,116.64,0.4360,1270
9,6,99.360,66.960,116.64,0.4093,1223
9,7,99.360,77.760,116.64,0.4144,1159
9,8,99.360,88.560,116.64,0.4469,1177
9,9,99.360,99.360,116.64,0.4171,1226
9,10,99.360,110.160,116.64,0.3976,1239
9,11,99.360,120.960,116.64,0.4141,1333
9,12,99.360,131.760,116.64,0.4163,1299
9,13,99.360,142.560,116.64,0.4129,1274
9,14,99.360,153.360,116.64,0.4073,1205
9,15,99.360,164.160,116.64,0.4188,1296
9,16,99.360,174.960,116.64,0.4141,1369
9,17,99.360,185.760,116.64,0.4124,1387
9,18,99.360,196.560,116.64,0.4193,1215
9,19,99.360,207.360,116.64,0.2526,730
10,0,110.160,2.160,116.64,0.0000,0
10,1,110.160,12.960,116.64,0.3014,758
10,2,110.160,23.760,116.64,0.4530,1168
10,3,110.160,34.560,116.64,0.4389,1144
10,4,110.160,45.360,116.64,0.4000,1454
10,5,110.160,56.160,116.64,0.4139,1406
10,6,110.160,66.960,116.64,0.4032,1456
10,7,110.160,77.760,116.64,0.4079,1539
10,8,110.160,88.560,116.64,0.4261,1277
10,9,110.160,99.360,116.64,0.4594,1197
10,10,110.160,110.160,116.64,0.4335,1202
10,11,110.160,120.960,116.64,0.4078,1379
10,12,110.160,131.760,116.64,0.4235,1376
10,13,110.160,142.560,116.64,0.4054,1352
10,14,110.160,153.360,116.64,0.4236,1431
10,15,110.160,164.160,116.64,0.4149,1373
10,16,110.160,174.960,116.64,0.4065,1355
10,17,110.160,185.760,116.64,0.4060,1288
10,18,110.160,196.560,116.64,0.4121,1379
10,19,110.160,207.360,116.64,0.2606,756
11,0,120.960,2.160,116.64,0.0000,0
11,1,120.960,12.960,116.64,0.1815,471
11,2,120.960,23.760,116.64,0.4421,1132
11,3,120.960,34.560,116.64,0.4424,1159
11,4,120.960,45.360,116.64,0.4085,1345
11,5,120.960,56.160,116.64,0.4146,1303
11,6,120.960,66.960,116.64,0.4259,1251
11,7,120.960,77.760,116.64,0.4253,1353
11,8,120.960,88.560,116.64,0.4415,1194
11,9,120.960,99.360,116.64,0.4522,1162
11,10,120.960,110.160,116.64,0.4313,1199
11,11,120.960,120.960,116.64,0.4155,1451
11,12,120.960,131.760,116.64,0.4001,1331
11,13,120.960,142.560,116.64,0.4191,1382
11,14,120.960,153.360,116.64,0.4185,1311
11,15,120.960,164.160,116.64,0.4006,1357
11,16,120.960,174.960,116.64,0.4233,1359
11,17,120.960,185.760,116.64,0.4159,1417
11,18,120.960,196.560,116.64,0.4123,1305
11,19,120.960,207.360,116.64,0.2607,667
12,0,131.760,2.160,82.23,0.0018,4
12,1,131.760,12.960,82.23,0.0027,6
12,2,131.760,23.760,82.23,0.2273,404
12,3,131.760,34.560,86.05,0.3616,717
12,4,131.760,45.360,116.64,0.4509,1156
12,5,131.760,56.160,89.11,0.3752,752
12,6,131.760,66.960,82.23,0.3777,706
12,7,131.760,77.760,82.23,0.3652,666
12,8,131.760,88.560,82.23,0.3787,695
12,9,131.760,99.360,113.58,0.4241,1096
12,10,131.760,110.160,95.99,0.3733,821
12,11,131.760,120.960,82.23,0.3470,822
12,12,131.760,131.760,82.23,0.3408,784
12,13,131.760,142.560,82.23,0.3415,795
12,14,131.760,153.360,106.70,0.3771,1119
12,15,131.760,164.160,106.70,0.3756,1104
12,16,131.760,174.960,82.23,0.3544,803
12,17,131.760,185.760,82.23,0.3355,738
12,18,131.760,196.560,82.23,0.3495,767
12,19,131.760,207.360,95.99,0.1892,424
13,0,142.560,2.160,0.00,0.0000,0
13,1,142.560,12.960,0.00,0.0000,0
13,2,142.560,23.760,0.00,0.0000,0
13,3,142.560,34.560,12.96,0.0000,0
13,4,142.560,45.360,116.64,0.4537,1159
13,5,142.560,56.160,23.33,0.2119,112
13,6,142.560,66.960,0.00,0.0000,0
13,7,142.560,77.760,0.00,0.0000,0
13,8,142.560,88.560,0.00,0.0000,0
13,9,142.560,99.360,106.27,0.3961,920
13,10,142.560,110.160,46.66,0.3137,296
13,11,142.560,120.960,0.00,0.0000,0
13,12,142.560,131.760,0.00,0.0000,0
13,13,142.560,142.560,0.00,0.0000,0
13,14,142.560,153.360,82.94,0.3248,779
13,15,142.560,164.160,82.94,0.3567,825
13,16,142.560,174.960,0.00,0.0000,0
13,17,142.560,185.760,0.00,0.0000,0
13,18,142.560,196.560,0.00,0.0000,0
13,19,142.560,207.360,46.66,0.0000,0
14,0,153.360,2.160,87.11,0.0000,0
14,1,153.360,12.960,87.11,0.0008,2
14,2,153.360,23.760,87.11,0.0549,146
14,3,153.360,34.560,90.39,0.3447,745
14,4,153.360,45.360,116.64,0.4472,1221
14,5,153.360,56.160,93.02,0.3773,794
14,6,153.360,66.960,87.11,0.3615,746
14,7,153.360,77.760,87.11,0.3510,783
14,8,153.360,88.560,87.11,0.3470,832
14,9,153.360,99.360,114.02,0.4146,1177
14,10,153.360,110.160,98.92,0.3820,952
14,11,153.360,120.960,87.11,0.3533,805
14,12,153.360,131.760,87.11,0.3696,709
14,13,153.360,142.560,87.11,0.3511,783
14,14,153.360,153.360,108.11,0.3867,1208
14,15,153.360,164.160,108.11,0.3841,1183
14,16,153.360,174.960,87.11,0.3619,807
14,17,153.360,185.760,87.11,0.3443,799
14,18,153.360,196.560,87.11,0.3480,789
14,19,153.360,207.360,98.92,0.1931,491
15,0,164.160,2.160,116.64,0.0000,0
15,1,164.160,12.960,116.64,0.0000,0
15,2,164.160,23.760,116.64,0.0084,34
15,3,164.160,34.560,116.64,0.4507,1156
15,4,164.160,45.360,116.64,0.4424,1214
15,5,164.160,56.160,116.64,0.4344,1234
15,6,164.160,66.960,116.64,0.4432,1266
15,7,164.160,77.760,116.64,0.4405,1211
15,8,164.160,88.560,116.64,0.4111,1326
15,9,164.160,99.360,116.64,0.4201,1336
15,10,164.160,110.160,116.64,0.4375,1270
15,11,164.160,120.960,116.64,0.4254,1258
15,12,164.160,131.760,116.64,0.4525,1236
15,13,164.160,142.560,116.64,0.4475,1243
15,14,164.160,153.360,116.64,0.4085,1293
15,15,164.160,164.160,116.64,0.4066,1281
15,16,164.160,174.960,116.64,0.4184,1345
15,17,164.160,185.760,116.64,0.3907,1406
15,18,164.160,196.560,116.64,0.4036,1293
15,19,164.160,207.360,116.64,0.2592,654
16,0,174.960,2.160,116.64,0.0000,0
16,1,174.960,12.960,116.64,0.0000,0
16,2,174.960,23.760,116.64,0.0050,24
16,3,174.960,34.560,116.64,0.3665,891
16,4,174.960,45.360,116.64,0.4310,1184
16,5,174.960,56.160,116.64,0.4245,1272
16,6,174.960,66.960,116.64,0.4290,1135
16,7,174.960,77.760,116.64,0.4410,1215
16,8,174.960,88.560,116.64,0.4454,1206
16,9,174.960,99.360,116.64,0.4369,1169
16,10,174.960,110.160,116.64,0.4405,1185
16,11,174.960,120.960,116.64,0.4310,1155
16,12,174.960,131.760,116.64,0.4233,1109
16,13,174.960,142.560,116.64,0.4129,1155
16,14,174.960,153.360,116.64,0.3971,1050
16,15,174.960,164.160,116.64,0.3678,1095
16,16,174.960,174.960,116.64,0.4258,1226
16,17,174.960,185.760,116.64,0.4193,1326
16,18,174.960,196.560,116.64,0.3847,1156
16,19,174.960,207.360,116.64,0.1589,421
17,0,185.760,2.160,94.69,0.0000,0
17,1,185.760,12.960,94.69,0.0000,0
17,2,185.760,23.760,94.69,0.0114,44
17,3,185.760,34.560,97.13,0.2694,709
17,4,185.760,45.360,116.64,0.4316,1160
17,5,185.760,56.160,99.08,0.3476,839
17,6,185.760,66.960,94.69,0.3586,886
17,7,185.760,77.760,94.69,0.3594,880
17,8,185.760,88.560,94.69,0.3725,804
17,9,185.760,99.360,114.69,0.4232,1115
17,10,185.760,110.160,103.47,0.3838,962
17,11,185.760,120.960,94.69,0.3178,766
17,12,185.760,131.760,94.69,0.3163,714
17,13,185.760,142.560,94.69,0.3395,831
17,14,185.760,153.360,110.30,0.1599,488
17,15,185.760,164.160,110.30,0.0099,34
17,16,185.760,174.960,94.69,0.1743,394
17,17,185.760,185.760,94.69,0.1972,443
17,18,185.760,196.560,94.69,0.0871,200
17,19,185.760,207.360,103.47,0.0004,2
18,0,196.560,2.160,0.00,0.0000,0
18,1,196.560,12.960,0.00,0.0000,0
18,2,196.560,23.760,0.00,0.0000,0
18,3,196.560,34.560,12.96,0.0000,0
18,4,196.560,45.360,116.64,0.0659,189
18,5,196.560,56.160,23.33,0.0013,0
18,6,196.560,66.960,0.00,0.0000,0
18,7,196.560,77.760,0.00,0.0000,0
18,8,196.560,88.560,0.00,0.0000,0
18,9,196.560,99.360,106.27,0.1819,405
18,10,196.560,110.160,46.66,0.1309,124
18,11,196.560,120.960,0.00,0.0000,0
18,12,196.560,131.760,0.00,0.0000,0
18,13,196.560,142.560,0.00,0.0000,0
18,14,196.560,153.360,82.94,0.0000,0
18,15,196.560,164.160,82.94,0.0000,0
18,16,196.560,174.960,0.00,0.0000,0
18,17,196.560,185.760,0.00,0.0000,0
18,18,196.560,196.560,0.00,0.0000,0
18,19,196.560,207.360,46.66,0.0000,0
19,0,207.360,2.160,74.65,0.0000,0
19,1,207.360,12.960,74.65,0.0000,0
19,2,207.360,23.760,74.65,0.0000,0
19,3,207.360,34.560,79.32,0.0000,0
19,4,207.360,45.360,116.64,0.0000,0
19,5,207.360,56.160,83.05,0.0000,0
19,6,207.360,66.960,74.65,0.0000,0
19,7,207.360,77.760,74.65,0.0000,0
19,8,207.360,88.560,74.65,0.0000,0
19,9,207.360,99.360,112.91,0.0000,0
19,10,207.360,110.160,91.45,0.0000,0
19,11,207.360,120.960,74.65,0.0000,0
19,12,207.360,131.760,74.65,0.0000,0
19,13,207.360,142.560,74.65,0.0000,0
19,14,207.360,153.360,104.51,0.0000,0
19,15,207.360,164.160,104.51,0.0000,0
19,16,207.360,174.960,74.65,0.0000,0
19,17,207.360,185.760,74.65,0.0000,0
19,18,207.360,196.560,74.65,0.0000,0
19,19,207.360,207.360,91.45,0.0000,0
