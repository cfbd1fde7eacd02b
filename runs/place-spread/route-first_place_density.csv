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
0,9,2.160,99.360,106.27,0.3112,772
0,10,2.160,110.160,46.66,0.0000,0
0,11,2.160,120.960,0.00,0.0000,0
0,12,2.160,131.760,0.00,0.0000,0
0,13,2.160,142.560,0.00,0.0000,0
0,14,2.160,153.360,82.94,0.0000,0
0,15,2.160,164.160,82.94,0.0000,0
0,16,2.160,174.960,0.00,0.0000,0
0,17,2.160,185.760,0.00,0.0000,0
0,18,2.160,196.560,0.00,0.0000,0
0,19,2.160,207.360,46.66,0.0000,0
1,0,12.960,2.160,52.70,0.0000,0
1,1,12.960,12.960,52.70,0.0000,0
1,2,12.960,23.760,52.70,0.0000,0
1,3,12.960,34.560,59.81,0.0032,6
1,4,12.960,45.360,116.64,0.0134,64
1,5,12.960,56.160,65.49,0.0114,20
1,6,12.960,66.960,52.70,0.2498,274
1,7,12.960,77.760,52.70,0.3524,394
1,8,12.960,88.560,52.70,0.3563,433
1,9,12.960,99.360,110.96,0.4075,999
1,10,12.960,110.160,78.28,0.3822,609
1,11,12.960,120.960,52.70,0.2659,310
1,12,12.960,131.760,52.70,0.2487,296
1,13,12.960,142.560,52.70,0.3043,360
1,14,12.960,153.360,98.17,0.1204,292
1,15,12.960,164.160,98.17,0.0328,104
1,16,12.960,174.960,52.70,0.0000,0
1,17,12.960,185.760,52.70,0.0000,0
1,18,12.960,196.560,52.70,0.0000,0
1,19,12.960,207.360,78.28,0.0000,0
2,0,23.760,2.160,116.64,0.0000,0
2,1,23.760,12.960,116.64,0.0000,0
2,2,23.760,23.760,116.64,0.0000,0
2,3,23.760,34.560,116.64,0.1537,477
2,4,23.760,45.360,116.64,0.3947,1004
2,5,23.760,56.160,116.64,0.4346,1229
2,6,23.760,66.960,116.64,0.5025,1374
2,7,23.760,77.760,116.64,0.5008,1278
2,8,23.760,88.560,116.64,0.5049,1255
2,9,23.760,99.360,116.64,0.5009,1238
2,10,23.760,110.160,116.64,0.5162,1267
2,11,23.760,120.960,116.64,0.4773,1273
2,12,23.760,131.760,116.64,0.5076,1367
2,13,23.760,142.560,116.64,0.5010,1342
2,14,23.760,153.360,116.64,0.4993,1320
2,15,23.760,164.160,116.64,0.4986,1307
2,16,23.760,174.960,116.64,0.0721,253
2,17,23.760,185.760,116.64,0.0004,2
2,18,23.760,196.560,116.64,0.0000,0
2,19,23.760,207.360,116.64,0.0000,0
3,0,34.560,2.160,116.64,0.0000,0
3,1,34.560,12.960,116.64,0.0000,0
3,2,34.560,23.760,116.64,0.1495,344
3,3,34.560,34.560,116.64,0.3871,987
3,4,34.560,45.360,116.64,0.4991,1299
3,5,34.560,56.160,116.64,0.4696,1477
3,6,34.560,66.960,116.64,0.4959,1330
3,7,34.560,77.760,116.64,0.4921,1329
3,8,34.560,88.560,116.64,0.4833,1356
3,9,34.560,99.360,116.64,0.4725,1266
3,10,34.560,110.160,116.64,0.4934,1313
3,11,34.560,120.960,116.64,0.4909,1386
3,12,34.560,131.760,116.64,0.4769,1435
3,13,34.560,142.560,116.64,0.4893,1356
3,14,34.560,153.360,116.64,0.4871,1357
3,15,34.560,164.160,116.64,0.4690,1351
3,16,34.560,174.960,116.64,0.2380,643
3,17,34.560,185.760,116.64,0.1021,277
3,18,34.560,196.560,116.64,0.1020,294
3,19,34.560,207.360,116.64,0.0070,18
4,0,45.360,2.160,116.64,0.0000,0
4,1,45.360,12.960,116.64,0.0000,0
4,2,45.360,23.760,116.64,0.3509,1049
4,3,45.360,34.560,116.64,0.4906,1388
4,4,45.360,45.360,116.64,0.5194,1316
4,5,45.360,56.160,116.64,0.3544,1124
4,6,45.360,66.960,116.64,0.4798,1427
4,7,45.360,77.760,116.64,0.4799,1366
4,8,45.360,88.560,116.64,0.4843,1409
4,9,45.360,99.360,116.64,0.4551,1496
4,10,45.360,110.160,116.64,0.4885,1430
4,11,45.360,120.960,116.64,0.4710,1421
4,12,45.360,131.760,116.64,0.4758,1478
4,13,45.360,142.560,116.64,0.4805,1365
4,14,45.360,153.360,116.64,0.4805,1484
4,15,45.360,164.160,116.64,0.4816,1596
4,16,45.360,174.960,116.64,0.4773,1279
4,17,45.360,185.760,116.64,0.4821,1341
4,18,45.360,196.560,116.64,0.4920,1218
4,19,45.360,207.360,116.64,0.2873,827
5,0,56.160,2.160,12.83,0.0000,0
5,1,56.160,12.960,12.83,0.0000,0
5,2,56.160,23.760,12.83,0.0000,0
5,3,56.160,34.560,24.36,0.0000,0
5,4,56.160,45.360,116.64,0.2082,589
5,5,56.160,56.160,33.59,0.1037,86
5,6,56.160,66.960,12.83,0.0000,0
5,7,56.160,77.760,12.83,0.0000,0
5,8,56.160,88.560,12.83,0.0000,0
5,9,56.160,99.360,107.41,0.4065,1157
5,10,56.160,110.160,54.35,0.3138,448
5,11,56.160,120.960,12.83,0.0000,0
5,12,56.160,131.760,12.83,0.0000,0
5,13,56.160,142.560,12.83,0.0000,0
5,14,56.160,153.360,86.65,0.4074,897
5,15,56.160,164.160,86.65,0.3663,909
5,16,56.160,174.960,12.83,0.0000,0
5,17,56.160,185.760,12.83,0.0000,0
5,18,56.160,196.560,12.83,0.0000,0
5,19,56.160,207.360,54.35,0.0000,0
6,0,66.960,2.160,39.87,0.1810,190
6,1,66.960,12.960,39.87,0.3013,295
6,2,66.960,23.760,39.87,0.2103,171
6,3,66.960,34.560,48.40,0.0250,24
6,4,66.960,45.360,116.64,0.4141,1354
6,5,66.960,56.160,55.23,0.3205,409
6,6,66.960,66.960,39.87,0.3316,315
6,7,66.960,77.760,39.87,0.3236,317
6,8,66.960,88.560,39.87,0.3371,295
6,9,66.960,99.360,109.82,0.4126,1457
6,10,66.960,110.160,70.58,0.3297,727
6,11,66.960,120.960,39.87,0.2446,287
6,12,66.960,131.760,39.87,0.3126,305
6,13,66.960,142.560,39.87,0.2856,281
6,14,66.960,153.360,94.46,0.4164,899
6,15,66.960,164.160,94.46,0.3741,1019
6,16,66.960,174.960,39.87,0.3101,275
6,17,66.960,185.760,39.87,0.2907,302
6,18,66.960,196.560,39.87,0.3232,308
6,19,66.960,207.360,70.58,0.1031,182
7,0,77.760,2.160,116.64,0.2476,739
7,1,77.760,12.960,116.64,0.3856,1013
7,2,77.760,23.760,116.64,0.2003,438
7,3,77.760,34.560,116.64,0.3509,862
7,4,77.760,45.360,116.64,0.4676,1536
7,5,77.760,56.160,116.64,0.5251,1353
7,6,77.760,66.960,116.64,0.5022,1312
7,7,77.760,77.760,116.64,0.5159,1322
7,8,77.760,88.560,116.64,0.5092,1345
7,9,77.760,99.360,116.64,0.4652,1527
7,10,77.760,110.160,116.64,0.4052,2080
7,11,77.760,120.960,116.64,0.4430,1756
7,12,77.760,131.760,116.64,0.5269,1449
7,13,77.760,142.560,116.64,0.5174,1533
7,14,77.760,153.360,116.64,0.4796,1517
7,15,77.760,164.160,116.64,0.4581,1588
7,16,77.760,174.960,116.64,0.4905,1420
7,17,77.760,185.760,116.64,0.4714,1522
7,18,77.760,196.560,116.64,0.4667,1275
7,19,77.760,207.360,116.64,0.2859,832
8,0,88.560,2.160,116.64,0.2839,722
8,1,88.560,12.960,116.64,0.4763,1218
8,2,88.560,23.760,116.64,0.2571,555
8,3,88.560,34.560,116.64,0.5052,1327
8,4,88.560,45.360,116.64,0.5139,1373
8,5,88.560,56.160,116.64,0.5090,1383
8,6,88.560,66.960,116.64,0.4894,1334
8,7,88.560,77.760,116.64,0.5099,1333
8,8,88.560,88.560,116.64,0.5101,1303
8,9,88.560,99.360,116.64,0.4656,1455
8,10,88.560,110.160,116.64,0.4064,1978
8,11,88.560,120.960,116.64,0.4256,1640
8,12,88.560,131.760,116.64,0.4949,1353
8,13,88.560,142.560,116.64,0.4991,1495
8,14,88.560,153.360,116.64,0.4820,1677
8,15,88.560,164.160,116.64,0.4759,1570
8,16,88.560,174.960,116.64,0.4800,1530
8,17,88.560,185.760,116.64,0.4695,1555
8,18,88.560,196.560,116.64,0.4395,1153
8,19,88.560,207.360,116.64,0.2455,722
9,0,99.360,2.160,116.64,0.0209,28
9,1,99.360,12.960,116.64,0.0214,32
9,2,99.360,23.760,116.64,0.2165,549
9,3,99.360,34.560,116.64,0.5066,1321
9,4,99.360,45.360,116.64,0.4940,1357
9,5,99.360,56.160,116.64,0.4848,1440
9,6,99.360,66.960,116.64,0.4639,1453
9,7,99.360,77.760,116.64,0.4808,1501
9,8,99.360,88.560,116.64,0.4711,1416
9,9,99.360,99.360,116.64,0.5121,1377
9,10,99.360,110.160,116.64,0.4497,1335
9,11,99.360,120.960,116.64,0.4813,1596
9,12,99.360,131.760,116.64,0.4616,1483
9,13,99.360,142.560,116.64,0.4675,1428
9,14,99.360,153.360,116.64,0.4557,1469
9,15,99.360,164.160,116.64,0.4764,1391
9,16,99.360,174.960,116.64,0.4338,1492
9,17,99.360,185.760,116.64,0.4569,1442
9,18,99.360,196.560,116.64,0.4681,1231
9,19,99.360,207.360,116.64,0.2586,738
10,0,110.160,2.160,116.64,0.0000,0
10,1,110.160,12.960,116.64,0.0000,0
10,2,110.160,23.760,116.64,0.2016,519
10,3,110.160,34.560,116.64,0.5130,1288
10,4,110.160,45.360,116.64,0.4943,1401
10,5,110.160,56.160,116.64,0.4537,1581
10,6,110.160,66.960,116.64,0.4794,1507
10,7,110.160,77.760,116.64,0.4585,1449
10,8,110.160,88.560,116.64,0.4629,1639
10,9,110.160,99.360,116.64,0.4949,1286
10,10,110.160,110.160,116.64,0.4799,1334
10,11,110.160,120.960,116.64,0.4735,1525
10,12,110.160,131.760,116.64,0.4594,1573
10,13,110.160,142.560,116.64,0.4790,1506
10,14,110.160,153.360,116.64,0.4929,1639
10,15,110.160,164.160,116.64,0.4677,1475
10,16,110.160,174.960,116.64,0.4858,1580
10,17,110.160,185.760,116.64,0.4425,1597
10,18,110.160,196.560,116.64,0.4711,1314
10,19,110.160,207.360,116.64,0.2948,841
11,0,120.960,2.160,116.64,0.0000,0
11,1,120.960,12.960,116.64,0.0000,0
11,2,120.960,23.760,116.64,0.1398,356
11,3,120.960,34.560,116.64,0.5109,1308
11,4,120.960,45.360,116.64,0.4986,1438
11,5,120.960,56.160,116.64,0.4691,1461
11,6,120.960,66.960,116.64,0.4805,1409
11,7,120.960,77.760,116.64,0.4739,1439
11,8,120.960,88.560,116.64,0.4768,1427
11,9,120.960,99.360,116.64,0.5079,1303
11,10,120.960,110.160,116.64,0.4825,1449
11,11,120.960,120.960,116.64,0.4530,1516
11,12,120.960,131.760,116.64,0.4610,1530
11,13,120.960,142.560,116.64,0.4624,1531
11,14,120.960,153.360,116.64,0.4534,1481
11,15,120.960,164.160,116.64,0.4532,1479
11,16,120.960,174.960,116.64,0.4600,1664
11,17,120.960,185.760,116.64,0.4515,1472
11,18,120.960,196.560,116.64,0.4422,1290
11,19,120.960,207.360,116.64,0.2529,745
12,0,131.760,2.160,82.23,0.0000,0
12,1,131.760,12.960,82.23,0.0000,0
12,2,131.760,23.760,82.23,0.0027,0
12,3,131.760,34.560,86.05,0.3085,606
12,4,131.760,45.360,116.64,0.4838,1268
12,5,131.760,56.160,89.11,0.4174,835
12,6,131.760,66.960,82.23,0.4254,794
12,7,131.760,77.760,82.23,0.4080,758
12,8,131.760,88.560,82.23,0.4309,783
12,9,131.760,99.360,113.58,0.4777,1244
12,10,131.760,110.160,95.99,0.4154,1013
12,11,131.760,120.960,82.23,0.3809,910
12,12,131.760,131.760,82.23,0.3527,829
12,13,131.760,142.560,82.23,0.3954,954
12,14,131.760,153.360,106.70,0.4237,1243
12,15,131.760,164.160,106.70,0.4341,1339
12,16,131.760,174.960,82.23,0.3807,792
12,17,131.760,185.760,82.23,0.3972,862
12,18,131.760,196.560,82.23,0.3926,841
12,19,131.760,207.360,95.99,0.1911,477
13,0,142.560,2.160,0.00,0.0000,0
13,1,142.560,12.960,0.00,0.0000,0
13,2,142.560,23.760,0.00,0.0000,0
13,3,142.560,34.560,12.96,0.0000,0
13,4,142.560,45.360,116.64,0.2795,701
13,5,142.560,56.160,23.33,0.1888,96
13,6,142.560,66.960,0.00,0.0000,0
13,7,142.560,77.760,0.00,0.0000,0
13,8,142.560,88.560,0.00,0.0000,0
13,9,142.560,99.360,106.27,0.4474,1068
13,10,142.560,110.160,46.66,0.3781,386
13,11,142.560,120.960,0.00,0.0000,0
13,12,142.560,131.760,0.00,0.0000,0
13,13,142.560,142.560,0.00,0.0000,0
13,14,142.560,153.360,82.94,0.3839,913
13,15,142.560,164.160,82.94,0.3763,862
13,16,142.560,174.960,0.00,0.0000,0
13,17,142.560,185.760,0.00,0.0000,0
13,18,142.560,196.560,0.00,0.0000,0
13,19,142.560,207.360,46.66,0.0000,0
14,0,153.360,2.160,87.11,0.0000,0
14,1,153.360,12.960,87.11,0.0000,0
14,2,153.360,23.760,87.11,0.0020,6
14,3,153.360,34.560,90.39,0.0245,82
14,4,153.360,45.360,116.64,0.4422,1310
14,5,153.360,56.160,93.02,0.4199,932
14,6,153.360,66.960,87.11,0.3913,890
14,7,153.360,77.760,87.11,0.4024,911
14,8,153.360,88.560,87.11,0.4214,926
14,9,153.360,99.360,114.02,0.4341,1346
14,10,153.360,110.160,98.92,0.4205,1041
14,11,153.360,120.960,87.11,0.3814,930
14,12,153.360,131.760,87.11,0.4184,844
14,13,153.360,142.560,87.11,0.4040,886
14,14,153.360,153.360,108.11,0.4166,1330
14,15,153.360,164.160,108.11,0.4289,1341
14,16,153.360,174.960,87.11,0.3366,1052
14,17,153.360,185.760,87.11,0.3734,999
14,18,153.360,196.560,87.11,0.3886,862
14,19,153.360,207.360,98.92,0.1741,358
15,0,164.160,2.160,116.64,0.0000,0
15,1,164.160,12.960,116.64,0.0000,0
15,2,164.160,23.760,116.64,0.0000,0
15,3,164.160,34.560,116.64,0.0009,4
15,4,164.160,45.360,116.64,0.4090,1063
15,5,164.160,56.160,116.64,0.5108,1276
15,6,164.160,66.960,116.64,0.4517,1377
15,7,164.160,77.760,116.64,0.5085,1404
15,8,164.160,88.560,116.64,0.5099,1322
15,9,164.160,99.360,116.64,0.4571,1450
15,10,164.160,110.160,116.64,0.4970,1431
15,11,164.160,120.960,116.64,0.4855,1430
15,12,164.160,131.760,116.64,0.4899,1386
15,13,164.160,142.560,116.64,0.4936,1390
15,14,164.160,153.360,116.64,0.4866,1454
15,15,164.160,164.160,116.64,0.3556,1051
15,16,164.160,174.960,116.64,0.4805,1428
15,17,164.160,185.760,116.64,0.4765,1407
15,18,164.160,196.560,116.64,0.4324,1300
15,19,164.160,207.360,116.64,0.1044,256
16,0,174.960,2.160,116.64,0.0000,0
16,1,174.960,12.960,116.64,0.0000,0
16,2,174.960,23.760,116.64,0.0000,0
16,3,174.960,34.560,116.64,0.0021,8
16,4,174.960,45.360,116.64,0.3410,875
16,5,174.960,56.160,116.64,0.4898,1256
16,6,174.960,66.960,116.64,0.4010,1165
16,7,174.960,77.760,116.64,0.4970,1375
16,8,174.960,88.560,116.64,0.4823,1287
16,9,174.960,99.360,116.64,0.5005,1286
16,10,174.960,110.160,116.64,0.4896,1324
16,11,174.960,120.960,116.64,0.4899,1374
16,12,174.960,131.760,116.64,0.4891,1281
16,13,174.960,142.560,116.64,0.4888,1309
16,14,174.960,153.360,116.64,0.4055,1068
16,15,174.960,164.160,116.64,0.0300,65
16,16,174.960,174.960,116.64,0.2376,707
16,17,174.960,185.760,116.64,0.2905,869
16,18,174.960,196.560,116.64,0.1983,570
16,19,174.960,207.360,116.64,0.0000,0
17,0,185.760,2.160,94.69,0.0000,0
17,1,185.760,12.960,94.69,0.0000,0
17,2,185.760,23.760,94.69,0.0000,0
17,3,185.760,34.560,97.13,0.0129,50
17,4,185.760,45.360,116.64,0.2218,721
17,5,185.760,56.160,99.08,0.3536,837
17,6,185.760,66.960,94.69,0.1938,434
17,7,185.760,77.760,94.69,0.3581,894
17,8,185.760,88.560,94.69,0.4123,987
17,9,185.760,99.360,114.69,0.3328,819
17,10,185.760,110.160,103.47,0.3824,984
17,11,185.760,120.960,94.69,0.4008,953
17,12,185.760,131.760,94.69,0.3307,721
17,13,185.760,142.560,94.69,0.3406,827
17,14,185.760,153.360,110.30,0.2184,655
17,15,185.760,164.160,110.30,0.0000,0
17,16,185.760,174.960,94.69,0.0000,0
17,17,185.760,185.760,94.69,0.0000,0
17,18,185.760,196.560,94.69,0.0000,0
17,19,185.760,207.360,103.47,0.0004,2
18,0,196.560,2.160,0.00,0.0000,0
18,1,196.560,12.960,0.00,0.0000,0
18,2,196.560,23.760,0.00,0.0000,0
18,3,196.560,34.560,12.96,0.0000,0
18,4,196.560,45.360,116.64,0.0000,0
18,5,196.560,56.160,23.33,0.0000,0
18,6,196.560,66.960,0.00,0.0000,0
18,7,196.560,77.760,0.00,0.0000,0
18,8,196.560,88.560,0.00,0.0000,0
18,9,196.560,99.360,106.27,0.0000,0
18,10,196.560,110.160,46.66,0.0000,0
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
