offset_ps,setup_ps,hold_ps
-5000,9546.6,-141.7
-4500,46.6,358.3
-4000,546.6,858.3
-3500,1046.6,1358.3
-3000,1546.6,1858.3
-2500,2046.6,2358.3
-2000,2546.6,2858.3
-1500,3046.6,3358.3
-1000,3546.6,3858.3
-500,4046.6,4358.3
0,4546.6,4858.3
500,4485.5,4810.0
1000,3985.5,4310.0
1500,3485.5,3810.0
2000,2985.5,3310.0
2500,2485.5,2810.0
3000,1985.5,2310.0
3500,1485.5,1810.0
4000,985.5,1310.0
4500,485.5,810.0
5000,9546.6,-141.7
