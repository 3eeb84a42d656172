offset_ps,setup_ps,hold_ps
-5000,9742.6,-85.2
-4500,242.6,414.8
-4000,742.6,914.8
-3500,1242.6,1414.8
-3000,1742.6,1914.8
-2500,2242.6,2414.8
-2000,2742.6,2914.8
-1500,3242.6,3414.8
-1000,3742.6,3914.8
-500,4242.6,4414.8
0,4742.6,4914.8
500,4479.4,4661.9
1000,3979.4,4161.9
1500,3479.4,3661.9
2000,2979.4,3161.9
2500,2479.4,2661.9
3000,1979.4,2161.9
3500,1479.4,1661.9
4000,979.4,1161.9
4500,479.4,661.9
5000,9742.6,-85.2
