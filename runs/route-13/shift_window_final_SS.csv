offset_ps,setup_ps,hold_ps
-5000,9612.5,-100.2
-4500,112.5,399.8
-4000,612.5,899.8
-3500,1112.5,1399.8
-3000,1612.5,1899.8
-2500,2112.5,2399.8
-2000,2612.5,2899.8
-1500,3112.5,3399.8
-1000,3612.5,3899.8
-500,4112.5,4399.8
0,4612.5,4899.8
500,4453.0,4757.2
1000,3953.0,4257.2
1500,3453.0,3757.2
2000,2953.0,3257.2
2500,2453.0,2757.2
3000,1953.0,2257.2
3500,1453.0,1757.2
4000,953.0,1257.2
4500,453.0,757.2
5000,9612.5,-100.2
