offset_ps,setup_ps,hold_ps
-5000,9672.9,-130.7
-4500,172.9,369.3
-4000,672.9,869.3
-3500,1172.9,1369.3
-3000,1672.9,1869.3
-2500,2172.9,2369.3
-2000,2672.9,2869.3
-1500,3172.9,3369.3
-1000,3672.9,3869.3
-500,4172.9,4369.3
0,4672.9,4869.3
500,4515.9,4719.4
1000,4015.9,4219.4
1500,3515.9,3719.4
2000,3015.9,3219.4
2500,2515.9,2719.4
3000,2015.9,2219.4
3500,1515.9,1719.4
4000,1015.9,1219.4
4500,515.9,719.4
5000,9672.9,-130.7
