# Written by scripts/abstract_shapes.py --write from release 2.0's abstract LEF (commit 6e2432f).
class BLOCK
origin 0.000 0.000
size 1709.760 1220.940
pin VDD INOUT POWER
rect VDD 1 TopMetal1 17.530 0.000 21.530 1.640
rect VDD 1 TopMetal1 17.530 0.000 21.530 1220.940
rect VDD 1 TopMetal1 17.530 1219.300 21.530 1220.940
rect VDD 1 TopMetal1 28.080 0.000 32.080 1.640
rect VDD 1 TopMetal1 28.080 0.000 32.080 1220.940
rect VDD 1 TopMetal1 28.080 1219.300 32.080 1220.940
rect VDD 1 TopMetal1 65.880 0.000 69.880 1.640
rect VDD 1 TopMetal1 65.880 0.000 69.880 1220.940
rect VDD 1 TopMetal1 65.880 1219.300 69.880 1220.940
rect VDD 1 TopMetal1 103.680 0.000 107.680 1.640
rect VDD 1 TopMetal1 103.680 0.000 107.680 1220.940
rect VDD 1 TopMetal1 103.680 1219.300 107.680 1220.940
rect VDD 1 TopMetal1 141.480 0.000 145.480 1.640
rect VDD 1 TopMetal1 141.480 0.000 145.480 1220.940
rect VDD 1 TopMetal1 141.480 1219.300 145.480 1220.940
rect VDD 1 TopMetal1 179.280 0.000 183.280 1.640
rect VDD 1 TopMetal1 179.280 0.000 183.280 1220.940
rect VDD 1 TopMetal1 179.280 1219.300 183.280 1220.940
rect VDD 1 TopMetal1 217.080 0.000 221.080 1.640
rect VDD 1 TopMetal1 217.080 0.000 221.080 1220.940
rect VDD 1 TopMetal1 217.080 1219.300 221.080 1220.940
rect VDD 1 TopMetal1 254.880 0.000 258.880 1.640
rect VDD 1 TopMetal1 254.880 0.000 258.880 1220.940
rect VDD 1 TopMetal1 254.880 1219.300 258.880 1220.940
rect VDD 1 TopMetal1 292.680 0.000 296.680 1.640
rect VDD 1 TopMetal1 292.680 0.000 296.680 1220.940
rect VDD 1 TopMetal1 292.680 1219.300 296.680 1220.940
rect VDD 1 TopMetal1 330.480 0.000 334.480 1.640
rect VDD 1 TopMetal1 330.480 0.000 334.480 1220.940
rect VDD 1 TopMetal1 330.480 1219.300 334.480 1220.940
rect VDD 1 TopMetal1 368.280 0.000 372.280 1.640
rect VDD 1 TopMetal1 368.280 0.000 372.280 1220.940
rect VDD 1 TopMetal1 368.280 1219.300 372.280 1220.940
rect VDD 1 TopMetal1 406.080 0.000 410.080 1.640
rect VDD 1 TopMetal1 406.080 0.000 410.080 1220.940
rect VDD 1 TopMetal1 406.080 1219.300 410.080 1220.940
rect VDD 1 TopMetal1 443.880 0.000 447.880 1.640
rect VDD 1 TopMetal1 443.880 0.000 447.880 1220.940
rect VDD 1 TopMetal1 443.880 1219.300 447.880 1220.940
rect VDD 1 TopMetal1 481.680 0.000 485.680 1.640
rect VDD 1 TopMetal1 481.680 0.000 485.680 1220.940
rect VDD 1 TopMetal1 481.680 1219.300 485.680 1220.940
rect VDD 1 TopMetal1 519.480 0.000 523.480 1.640
rect VDD 1 TopMetal1 519.480 0.000 523.480 1220.940
rect VDD 1 TopMetal1 519.480 1219.300 523.480 1220.940
rect VDD 1 TopMetal1 557.280 0.000 561.280 1.640
rect VDD 1 TopMetal1 557.280 0.000 561.280 1220.940
rect VDD 1 TopMetal1 557.280 1219.300 561.280 1220.940
rect VDD 1 TopMetal1 595.080 0.000 599.080 1.640
rect VDD 1 TopMetal1 595.080 0.000 599.080 1220.940
rect VDD 1 TopMetal1 595.080 1219.300 599.080 1220.940
rect VDD 1 TopMetal1 632.880 0.000 636.880 1.640
rect VDD 1 TopMetal1 632.880 0.000 636.880 1220.940
rect VDD 1 TopMetal1 632.880 1219.300 636.880 1220.940
rect VDD 1 TopMetal1 670.680 0.000 674.680 1.640
rect VDD 1 TopMetal1 670.680 0.000 674.680 1220.940
rect VDD 1 TopMetal1 670.680 1219.300 674.680 1220.940
rect VDD 1 TopMetal1 708.480 0.000 712.480 1.640
rect VDD 1 TopMetal1 708.480 0.000 712.480 1220.940
rect VDD 1 TopMetal1 708.480 1219.300 712.480 1220.940
rect VDD 1 TopMetal1 746.280 0.000 750.280 1.640
rect VDD 1 TopMetal1 746.280 0.000 750.280 1220.940
rect VDD 1 TopMetal1 746.280 1219.300 750.280 1220.940
rect VDD 1 TopMetal1 784.080 0.000 788.080 1.640
rect VDD 1 TopMetal1 784.080 0.000 788.080 1220.940
rect VDD 1 TopMetal1 784.080 1219.300 788.080 1220.940
rect VDD 1 TopMetal1 821.880 0.000 825.880 1.640
rect VDD 1 TopMetal1 821.880 0.000 825.880 1220.940
rect VDD 1 TopMetal1 821.880 1219.300 825.880 1220.940
rect VDD 1 TopMetal1 859.680 0.000 863.680 1.640
rect VDD 1 TopMetal1 859.680 0.000 863.680 1220.940
rect VDD 1 TopMetal1 859.680 1219.300 863.680 1220.940
rect VDD 1 TopMetal1 897.480 0.000 901.480 1.640
rect VDD 1 TopMetal1 897.480 0.000 901.480 1220.940
rect VDD 1 TopMetal1 897.480 1219.300 901.480 1220.940
rect VDD 1 TopMetal1 935.280 0.000 939.280 1.640
rect VDD 1 TopMetal1 935.280 0.000 939.280 1220.940
rect VDD 1 TopMetal1 935.280 1219.300 939.280 1220.940
rect VDD 1 TopMetal1 973.080 0.000 977.080 1.640
rect VDD 1 TopMetal1 973.080 0.000 977.080 1220.940
rect VDD 1 TopMetal1 973.080 1219.300 977.080 1220.940
rect VDD 1 TopMetal1 1010.880 0.000 1014.880 1.640
rect VDD 1 TopMetal1 1010.880 0.000 1014.880 1220.940
rect VDD 1 TopMetal1 1010.880 1219.300 1014.880 1220.940
rect VDD 1 TopMetal1 1048.680 0.000 1052.680 1.640
rect VDD 1 TopMetal1 1048.680 0.000 1052.680 1220.940
rect VDD 1 TopMetal1 1048.680 1219.300 1052.680 1220.940
rect VDD 1 TopMetal1 1086.480 0.000 1090.480 1.640
rect VDD 1 TopMetal1 1086.480 0.000 1090.480 1220.940
rect VDD 1 TopMetal1 1086.480 1219.300 1090.480 1220.940
rect VDD 1 TopMetal1 1124.280 0.000 1128.280 1.640
rect VDD 1 TopMetal1 1124.280 0.000 1128.280 1220.940
rect VDD 1 TopMetal1 1124.280 1219.300 1128.280 1220.940
rect VDD 1 TopMetal1 1162.080 0.000 1166.080 1.640
rect VDD 1 TopMetal1 1162.080 0.000 1166.080 1220.940
rect VDD 1 TopMetal1 1162.080 1219.300 1166.080 1220.940
rect VDD 1 TopMetal1 1199.880 0.000 1203.880 1.640
rect VDD 1 TopMetal1 1199.880 0.000 1203.880 1220.940
rect VDD 1 TopMetal1 1199.880 1219.300 1203.880 1220.940
rect VDD 1 TopMetal1 1237.680 0.000 1241.680 1.640
rect VDD 1 TopMetal1 1237.680 0.000 1241.680 1220.940
rect VDD 1 TopMetal1 1237.680 1219.300 1241.680 1220.940
rect VDD 1 TopMetal1 1275.480 0.000 1279.480 1.640
rect VDD 1 TopMetal1 1275.480 0.000 1279.480 1220.940
rect VDD 1 TopMetal1 1275.480 1219.300 1279.480 1220.940
rect VDD 1 TopMetal1 1313.280 0.000 1317.280 1.640
rect VDD 1 TopMetal1 1313.280 0.000 1317.280 1220.940
rect VDD 1 TopMetal1 1313.280 1219.300 1317.280 1220.940
rect VDD 1 TopMetal1 1351.080 0.000 1355.080 1.640
rect VDD 1 TopMetal1 1351.080 0.000 1355.080 1220.940
rect VDD 1 TopMetal1 1351.080 1219.300 1355.080 1220.940
rect VDD 1 TopMetal1 1388.880 0.000 1392.880 1.640
rect VDD 1 TopMetal1 1388.880 0.000 1392.880 1220.940
rect VDD 1 TopMetal1 1388.880 1219.300 1392.880 1220.940
rect VDD 1 TopMetal1 1426.680 0.000 1430.680 1.640
rect VDD 1 TopMetal1 1426.680 0.000 1430.680 1220.940
rect VDD 1 TopMetal1 1426.680 1219.300 1430.680 1220.940
rect VDD 1 TopMetal1 1464.480 0.000 1468.480 1.640
rect VDD 1 TopMetal1 1464.480 0.000 1468.480 1220.940
rect VDD 1 TopMetal1 1464.480 1219.300 1468.480 1220.940
rect VDD 1 TopMetal1 1502.280 0.000 1506.280 1.640
rect VDD 1 TopMetal1 1502.280 0.000 1506.280 1220.940
rect VDD 1 TopMetal1 1502.280 1219.300 1506.280 1220.940
rect VDD 1 TopMetal1 1540.080 0.000 1544.080 1.640
rect VDD 1 TopMetal1 1540.080 0.000 1544.080 1220.940
rect VDD 1 TopMetal1 1540.080 1219.300 1544.080 1220.940
rect VDD 1 TopMetal1 1577.880 0.000 1581.880 1.640
rect VDD 1 TopMetal1 1577.880 0.000 1581.880 1220.940
rect VDD 1 TopMetal1 1577.880 1219.300 1581.880 1220.940
rect VDD 1 TopMetal1 1615.680 0.000 1619.680 1.640
rect VDD 1 TopMetal1 1615.680 0.000 1619.680 1220.940
rect VDD 1 TopMetal1 1615.680 1219.300 1619.680 1220.940
rect VDD 1 TopMetal1 1653.480 0.000 1657.480 1.640
rect VDD 1 TopMetal1 1653.480 0.000 1657.480 1220.940
rect VDD 1 TopMetal1 1653.480 1219.300 1657.480 1220.940
rect VDD 1 TopMetal1 1691.280 0.000 1695.280 1.640
rect VDD 1 TopMetal1 1691.280 0.000 1695.280 1220.940
rect VDD 1 TopMetal1 1691.280 1219.300 1695.280 1220.940
pin VSS INOUT GROUND
rect VSS 1 TopMetal1 36.080 0.000 40.080 1.640
rect VSS 1 TopMetal1 36.080 0.000 40.080 1220.940
rect VSS 1 TopMetal1 36.080 1219.300 40.080 1220.940
rect VSS 1 TopMetal1 73.880 0.000 77.880 1.640
rect VSS 1 TopMetal1 73.880 0.000 77.880 1220.940
rect VSS 1 TopMetal1 73.880 1219.300 77.880 1220.940
rect VSS 1 TopMetal1 111.680 0.000 115.680 1.640
rect VSS 1 TopMetal1 111.680 0.000 115.680 1220.940
rect VSS 1 TopMetal1 111.680 1219.300 115.680 1220.940
rect VSS 1 TopMetal1 149.480 0.000 153.480 1.640
rect VSS 1 TopMetal1 149.480 0.000 153.480 1220.940
rect VSS 1 TopMetal1 149.480 1219.300 153.480 1220.940
rect VSS 1 TopMetal1 187.280 0.000 191.280 1.640
rect VSS 1 TopMetal1 187.280 0.000 191.280 1220.940
rect VSS 1 TopMetal1 187.280 1219.300 191.280 1220.940
rect VSS 1 TopMetal1 225.080 0.000 229.080 1.640
rect VSS 1 TopMetal1 225.080 0.000 229.080 1220.940
rect VSS 1 TopMetal1 225.080 1219.300 229.080 1220.940
rect VSS 1 TopMetal1 262.880 0.000 266.880 1.640
rect VSS 1 TopMetal1 262.880 0.000 266.880 1220.940
rect VSS 1 TopMetal1 262.880 1219.300 266.880 1220.940
rect VSS 1 TopMetal1 300.680 0.000 304.680 1.640
rect VSS 1 TopMetal1 300.680 0.000 304.680 1220.940
rect VSS 1 TopMetal1 300.680 1219.300 304.680 1220.940
rect VSS 1 TopMetal1 338.480 0.000 342.480 1.640
rect VSS 1 TopMetal1 338.480 0.000 342.480 1220.940
rect VSS 1 TopMetal1 338.480 1219.300 342.480 1220.940
rect VSS 1 TopMetal1 376.280 0.000 380.280 1.640
rect VSS 1 TopMetal1 376.280 0.000 380.280 1220.940
rect VSS 1 TopMetal1 376.280 1219.300 380.280 1220.940
rect VSS 1 TopMetal1 414.080 0.000 418.080 1.640
rect VSS 1 TopMetal1 414.080 0.000 418.080 1220.940
rect VSS 1 TopMetal1 414.080 1219.300 418.080 1220.940
rect VSS 1 TopMetal1 451.880 0.000 455.880 1.640
rect VSS 1 TopMetal1 451.880 0.000 455.880 1220.940
rect VSS 1 TopMetal1 451.880 1219.300 455.880 1220.940
rect VSS 1 TopMetal1 489.680 0.000 493.680 1.640
rect VSS 1 TopMetal1 489.680 0.000 493.680 1220.940
rect VSS 1 TopMetal1 489.680 1219.300 493.680 1220.940
rect VSS 1 TopMetal1 527.480 0.000 531.480 1.640
rect VSS 1 TopMetal1 527.480 0.000 531.480 1220.940
rect VSS 1 TopMetal1 527.480 1219.300 531.480 1220.940
rect VSS 1 TopMetal1 565.280 0.000 569.280 1.640
rect VSS 1 TopMetal1 565.280 0.000 569.280 1220.940
rect VSS 1 TopMetal1 565.280 1219.300 569.280 1220.940
rect VSS 1 TopMetal1 603.080 0.000 607.080 1.640
rect VSS 1 TopMetal1 603.080 0.000 607.080 1220.940
rect VSS 1 TopMetal1 603.080 1219.300 607.080 1220.940
rect VSS 1 TopMetal1 640.880 0.000 644.880 1.640
rect VSS 1 TopMetal1 640.880 0.000 644.880 1220.940
rect VSS 1 TopMetal1 640.880 1219.300 644.880 1220.940
rect VSS 1 TopMetal1 678.680 0.000 682.680 1.640
rect VSS 1 TopMetal1 678.680 0.000 682.680 1220.940
rect VSS 1 TopMetal1 678.680 1219.300 682.680 1220.940
rect VSS 1 TopMetal1 716.480 0.000 720.480 1.640
rect VSS 1 TopMetal1 716.480 0.000 720.480 1220.940
rect VSS 1 TopMetal1 716.480 1219.300 720.480 1220.940
rect VSS 1 TopMetal1 754.280 0.000 758.280 1.640
rect VSS 1 TopMetal1 754.280 0.000 758.280 1220.940
rect VSS 1 TopMetal1 754.280 1219.300 758.280 1220.940
rect VSS 1 TopMetal1 792.080 0.000 796.080 1.640
rect VSS 1 TopMetal1 792.080 0.000 796.080 1220.940
rect VSS 1 TopMetal1 792.080 1219.300 796.080 1220.940
rect VSS 1 TopMetal1 829.880 0.000 833.880 1.640
rect VSS 1 TopMetal1 829.880 0.000 833.880 1220.940
rect VSS 1 TopMetal1 829.880 1219.300 833.880 1220.940
rect VSS 1 TopMetal1 867.680 0.000 871.680 1.640
rect VSS 1 TopMetal1 867.680 0.000 871.680 1220.940
rect VSS 1 TopMetal1 867.680 1219.300 871.680 1220.940
rect VSS 1 TopMetal1 905.480 0.000 909.480 1.640
rect VSS 1 TopMetal1 905.480 0.000 909.480 1220.940
rect VSS 1 TopMetal1 905.480 1219.300 909.480 1220.940
rect VSS 1 TopMetal1 943.280 0.000 947.280 1.640
rect VSS 1 TopMetal1 943.280 0.000 947.280 1220.940
rect VSS 1 TopMetal1 943.280 1219.300 947.280 1220.940
rect VSS 1 TopMetal1 981.080 0.000 985.080 1.640
rect VSS 1 TopMetal1 981.080 0.000 985.080 1220.940
rect VSS 1 TopMetal1 981.080 1219.300 985.080 1220.940
rect VSS 1 TopMetal1 1018.880 0.000 1022.880 1.640
rect VSS 1 TopMetal1 1018.880 0.000 1022.880 1220.940
rect VSS 1 TopMetal1 1018.880 1219.300 1022.880 1220.940
rect VSS 1 TopMetal1 1056.680 0.000 1060.680 1.640
rect VSS 1 TopMetal1 1056.680 0.000 1060.680 1220.940
rect VSS 1 TopMetal1 1056.680 1219.300 1060.680 1220.940
rect VSS 1 TopMetal1 1094.480 0.000 1098.480 1.640
rect VSS 1 TopMetal1 1094.480 0.000 1098.480 1220.940
rect VSS 1 TopMetal1 1094.480 1219.300 1098.480 1220.940
rect VSS 1 TopMetal1 1132.280 0.000 1136.280 1.640
rect VSS 1 TopMetal1 1132.280 0.000 1136.280 1220.940
rect VSS 1 TopMetal1 1132.280 1219.300 1136.280 1220.940
rect VSS 1 TopMetal1 1170.080 0.000 1174.080 1.640
rect VSS 1 TopMetal1 1170.080 0.000 1174.080 1220.940
rect VSS 1 TopMetal1 1170.080 1219.300 1174.080 1220.940
rect VSS 1 TopMetal1 1207.880 0.000 1211.880 1.640
rect VSS 1 TopMetal1 1207.880 0.000 1211.880 1220.940
rect VSS 1 TopMetal1 1207.880 1219.300 1211.880 1220.940
rect VSS 1 TopMetal1 1245.680 0.000 1249.680 1.640
rect VSS 1 TopMetal1 1245.680 0.000 1249.680 1220.940
rect VSS 1 TopMetal1 1245.680 1219.300 1249.680 1220.940
rect VSS 1 TopMetal1 1283.480 0.000 1287.480 1.640
rect VSS 1 TopMetal1 1283.480 0.000 1287.480 1220.940
rect VSS 1 TopMetal1 1283.480 1219.300 1287.480 1220.940
rect VSS 1 TopMetal1 1321.280 0.000 1325.280 1.640
rect VSS 1 TopMetal1 1321.280 0.000 1325.280 1220.940
rect VSS 1 TopMetal1 1321.280 1219.300 1325.280 1220.940
rect VSS 1 TopMetal1 1359.080 0.000 1363.080 1.640
rect VSS 1 TopMetal1 1359.080 0.000 1363.080 1220.940
rect VSS 1 TopMetal1 1359.080 1219.300 1363.080 1220.940
rect VSS 1 TopMetal1 1396.880 0.000 1400.880 1.640
rect VSS 1 TopMetal1 1396.880 0.000 1400.880 1220.940
rect VSS 1 TopMetal1 1396.880 1219.300 1400.880 1220.940
rect VSS 1 TopMetal1 1434.680 0.000 1438.680 1.640
rect VSS 1 TopMetal1 1434.680 0.000 1438.680 1220.940
rect VSS 1 TopMetal1 1434.680 1219.300 1438.680 1220.940
rect VSS 1 TopMetal1 1472.480 0.000 1476.480 1.640
rect VSS 1 TopMetal1 1472.480 0.000 1476.480 1220.940
rect VSS 1 TopMetal1 1472.480 1219.300 1476.480 1220.940
rect VSS 1 TopMetal1 1510.280 0.000 1514.280 1.640
rect VSS 1 TopMetal1 1510.280 0.000 1514.280 1220.940
rect VSS 1 TopMetal1 1510.280 1219.300 1514.280 1220.940
rect VSS 1 TopMetal1 1548.080 0.000 1552.080 1.640
rect VSS 1 TopMetal1 1548.080 0.000 1552.080 1220.940
rect VSS 1 TopMetal1 1548.080 1219.300 1552.080 1220.940
rect VSS 1 TopMetal1 1585.880 0.000 1589.880 1.640
rect VSS 1 TopMetal1 1585.880 0.000 1589.880 1220.940
rect VSS 1 TopMetal1 1585.880 1219.300 1589.880 1220.940
rect VSS 1 TopMetal1 1623.680 0.000 1627.680 1.640
rect VSS 1 TopMetal1 1623.680 0.000 1627.680 1220.940
rect VSS 1 TopMetal1 1623.680 1219.300 1627.680 1220.940
rect VSS 1 TopMetal1 1661.480 0.000 1665.480 1.640
rect VSS 1 TopMetal1 1661.480 0.000 1665.480 1220.940
rect VSS 1 TopMetal1 1661.480 1219.300 1665.480 1220.940
pin axi_clk_en INPUT SIGNAL
rect axi_clk_en 1 Metal4 880.700 0.000 880.900 0.720
pin bs_data[0] OUTPUT SIGNAL
rect bs_data[0] 1 Metal3 1709.040 895.760 1709.760 895.960
pin bs_data[1] OUTPUT SIGNAL
rect bs_data[1] 1 Metal3 1709.040 905.000 1709.760 905.200
pin bs_data[2] OUTPUT SIGNAL
rect bs_data[2] 1 Metal3 1709.040 914.240 1709.760 914.440
pin bs_data[3] OUTPUT SIGNAL
rect bs_data[3] 1 Metal3 1709.040 920.120 1709.760 920.320
pin bs_data[4] OUTPUT SIGNAL
rect bs_data[4] 1 Metal3 1709.040 920.960 1709.760 921.160
pin bs_data[5] OUTPUT SIGNAL
rect bs_data[5] 1 Metal3 1709.040 921.800 1709.760 922.000
pin bs_data[6] OUTPUT SIGNAL
rect bs_data[6] 1 Metal3 1709.040 922.640 1709.760 922.840
pin bs_data[7] OUTPUT SIGNAL
rect bs_data[7] 1 Metal3 1709.040 923.480 1709.760 923.680
pin bs_data[8] OUTPUT SIGNAL
rect bs_data[8] 1 Metal3 1709.040 924.320 1709.760 924.520
pin bs_data[9] OUTPUT SIGNAL
rect bs_data[9] 1 Metal3 1709.040 925.160 1709.760 925.360
pin bs_data[10] OUTPUT SIGNAL
rect bs_data[10] 1 Metal3 1709.040 896.600 1709.760 896.800
pin bs_data[11] OUTPUT SIGNAL
rect bs_data[11] 1 Metal3 1709.040 897.440 1709.760 897.640
pin bs_data[12] OUTPUT SIGNAL
rect bs_data[12] 1 Metal3 1709.040 898.280 1709.760 898.480
pin bs_data[13] OUTPUT SIGNAL
rect bs_data[13] 1 Metal3 1709.040 899.120 1709.760 899.320
pin bs_data[14] OUTPUT SIGNAL
rect bs_data[14] 1 Metal3 1709.040 899.960 1709.760 900.160
pin bs_data[15] OUTPUT SIGNAL
rect bs_data[15] 1 Metal3 1709.040 900.800 1709.760 901.000
pin bs_data[16] OUTPUT SIGNAL
rect bs_data[16] 1 Metal3 1709.040 901.640 1709.760 901.840
pin bs_data[17] OUTPUT SIGNAL
rect bs_data[17] 1 Metal3 1709.040 902.480 1709.760 902.680
pin bs_data[18] OUTPUT SIGNAL
rect bs_data[18] 1 Metal3 1709.040 903.320 1709.760 903.520
pin bs_data[19] OUTPUT SIGNAL
rect bs_data[19] 1 Metal3 1709.040 904.160 1709.760 904.360
pin bs_data[20] OUTPUT SIGNAL
rect bs_data[20] 1 Metal3 1709.040 905.840 1709.760 906.040
pin bs_data[21] OUTPUT SIGNAL
rect bs_data[21] 1 Metal3 1709.040 906.680 1709.760 906.880
pin bs_data[22] OUTPUT SIGNAL
rect bs_data[22] 1 Metal3 1709.040 907.520 1709.760 907.720
pin bs_data[23] OUTPUT SIGNAL
rect bs_data[23] 1 Metal3 1709.040 908.360 1709.760 908.560
pin bs_data[24] OUTPUT SIGNAL
rect bs_data[24] 1 Metal3 1709.040 909.200 1709.760 909.400
pin bs_data[25] OUTPUT SIGNAL
rect bs_data[25] 1 Metal3 1709.040 910.040 1709.760 910.240
pin bs_data[26] OUTPUT SIGNAL
rect bs_data[26] 1 Metal3 1709.040 910.880 1709.760 911.080
pin bs_data[27] OUTPUT SIGNAL
rect bs_data[27] 1 Metal3 1709.040 911.720 1709.760 911.920
pin bs_data[28] OUTPUT SIGNAL
rect bs_data[28] 1 Metal3 1709.040 912.560 1709.760 912.760
pin bs_data[29] OUTPUT SIGNAL
rect bs_data[29] 1 Metal3 1709.040 913.400 1709.760 913.600
pin bs_data[30] OUTPUT SIGNAL
rect bs_data[30] 1 Metal3 1709.040 915.080 1709.760 915.280
pin bs_data[31] OUTPUT SIGNAL
rect bs_data[31] 1 Metal3 1709.040 915.920 1709.760 916.120
pin bs_data[32] OUTPUT SIGNAL
rect bs_data[32] 1 Metal3 1709.040 916.760 1709.760 916.960
pin bs_data[33] OUTPUT SIGNAL
rect bs_data[33] 1 Metal3 1709.040 917.600 1709.760 917.800
pin bs_data[34] OUTPUT SIGNAL
rect bs_data[34] 1 Metal3 1709.040 918.440 1709.760 918.640
pin bs_data[35] OUTPUT SIGNAL
rect bs_data[35] 1 Metal3 1709.040 919.280 1709.760 919.480
pin bs_data[36] OUTPUT SIGNAL
rect bs_data[36] 1 Metal3 1709.040 107.840 1709.760 108.040
pin bs_data[37] OUTPUT SIGNAL
rect bs_data[37] 1 Metal3 1709.040 107.000 1709.760 107.200
pin bs_data[38] OUTPUT SIGNAL
rect bs_data[38] 1 Metal3 1709.040 106.160 1709.760 106.360
pin bs_data[39] OUTPUT SIGNAL
rect bs_data[39] 1 Metal3 1709.040 105.320 1709.760 105.520
pin bs_data[40] OUTPUT SIGNAL
rect bs_data[40] 1 Metal3 1709.040 104.480 1709.760 104.680
pin bs_data[41] OUTPUT SIGNAL
rect bs_data[41] 1 Metal3 1709.040 103.640 1709.760 103.840
pin bs_data[42] OUTPUT SIGNAL
rect bs_data[42] 1 Metal3 1709.040 102.800 1709.760 103.000
pin bs_data[43] OUTPUT SIGNAL
rect bs_data[43] 1 Metal3 1709.040 101.960 1709.760 102.160
pin bs_data[44] OUTPUT SIGNAL
rect bs_data[44] 1 Metal3 1709.040 101.120 1709.760 101.320
pin bs_data[45] OUTPUT SIGNAL
rect bs_data[45] 1 Metal3 1709.040 100.280 1709.760 100.480
pin bs_data[46] OUTPUT SIGNAL
rect bs_data[46] 1 Metal3 1709.040 99.440 1709.760 99.640
pin bs_data[47] OUTPUT SIGNAL
rect bs_data[47] 1 Metal3 1709.040 98.600 1709.760 98.800
pin bs_data[48] OUTPUT SIGNAL
rect bs_data[48] 1 Metal3 1709.040 97.760 1709.760 97.960
pin bs_data[49] OUTPUT SIGNAL
rect bs_data[49] 1 Metal3 1709.040 96.920 1709.760 97.120
pin bs_data[50] OUTPUT SIGNAL
rect bs_data[50] 1 Metal3 1709.040 96.080 1709.760 96.280
pin bs_data[51] OUTPUT SIGNAL
rect bs_data[51] 1 Metal3 1709.040 95.240 1709.760 95.440
pin bs_data[52] OUTPUT SIGNAL
rect bs_data[52] 1 Metal3 1709.040 94.400 1709.760 94.600
pin bs_data[53] OUTPUT SIGNAL
rect bs_data[53] 1 Metal3 1709.040 93.560 1709.760 93.760
pin bs_data[54] OUTPUT SIGNAL
rect bs_data[54] 1 Metal3 1709.040 92.720 1709.760 92.920
pin bs_data[55] OUTPUT SIGNAL
rect bs_data[55] 1 Metal3 1709.040 91.880 1709.760 92.080
pin bs_data[56] OUTPUT SIGNAL
rect bs_data[56] 1 Metal3 1709.040 91.040 1709.760 91.240
pin bs_data[57] OUTPUT SIGNAL
rect bs_data[57] 1 Metal3 1709.040 90.200 1709.760 90.400
pin bs_data[58] OUTPUT SIGNAL
rect bs_data[58] 1 Metal3 1709.040 89.360 1709.760 89.560
pin bs_data[59] OUTPUT SIGNAL
rect bs_data[59] 1 Metal3 1709.040 88.520 1709.760 88.720
pin bs_data[60] OUTPUT SIGNAL
rect bs_data[60] 1 Metal3 1709.040 87.680 1709.760 87.880
pin bs_data[61] OUTPUT SIGNAL
rect bs_data[61] 1 Metal3 1709.040 86.840 1709.760 87.040
pin bs_data[62] OUTPUT SIGNAL
rect bs_data[62] 1 Metal3 1709.040 86.000 1709.760 86.200
pin bs_data[63] OUTPUT SIGNAL
rect bs_data[63] 1 Metal3 1709.040 85.160 1709.760 85.360
pin bs_index[0] OUTPUT SIGNAL
rect bs_index[0] 1 Metal3 1709.040 84.320 1709.760 84.520
pin bs_index[1] OUTPUT SIGNAL
rect bs_index[1] 1 Metal3 1709.040 83.480 1709.760 83.680
pin bs_index[2] OUTPUT SIGNAL
rect bs_index[2] 1 Metal3 1709.040 82.640 1709.760 82.840
pin bs_index[3] OUTPUT SIGNAL
rect bs_index[3] 1 Metal3 1709.040 81.800 1709.760 82.000
pin bs_index[4] OUTPUT SIGNAL
rect bs_index[4] 1 Metal3 1709.040 80.960 1709.760 81.160
pin bs_index[5] OUTPUT SIGNAL
rect bs_index[5] 1 Metal3 1709.040 80.120 1709.760 80.320
pin bs_last OUTPUT SIGNAL
rect bs_last 1 Metal3 1709.040 79.280 1709.760 79.480
pin bs_ready INPUT SIGNAL
rect bs_ready 1 Metal3 1709.040 78.440 1709.760 78.640
pin bs_valid OUTPUT SIGNAL
rect bs_valid 1 Metal3 1709.040 77.600 1709.760 77.800
pin clk INPUT SIGNAL
rect clk 1 Metal3 0.000 74.240 0.720 74.440
pin dm_channel[0] INPUT SIGNAL
rect dm_channel[0] 1 Metal3 0.000 107.840 0.720 108.040
pin dm_channel[1] INPUT SIGNAL
rect dm_channel[1] 1 Metal3 0.000 107.000 0.720 107.200
pin dm_channel[2] INPUT SIGNAL
rect dm_channel[2] 1 Metal3 0.000 106.160 0.720 106.360
pin dm_fwd_i[0] INPUT SIGNAL
rect dm_fwd_i[0] 1 Metal3 0.000 104.480 0.720 104.680
pin dm_fwd_i[1] INPUT SIGNAL
rect dm_fwd_i[1] 1 Metal3 0.000 88.520 0.720 88.720
pin dm_fwd_i[2] INPUT SIGNAL
rect dm_fwd_i[2] 1 Metal3 0.000 98.600 0.720 98.800
pin dm_fwd_i[3] INPUT SIGNAL
rect dm_fwd_i[3] 1 Metal3 0.000 96.920 0.720 97.120
pin dm_fwd_i[4] INPUT SIGNAL
rect dm_fwd_i[4] 1 Metal3 0.000 102.800 0.720 103.000
pin dm_fwd_i[5] INPUT SIGNAL
rect dm_fwd_i[5] 1 Metal3 0.000 87.680 0.720 87.880
pin dm_fwd_i[6] INPUT SIGNAL
rect dm_fwd_i[6] 1 Metal3 0.000 101.960 0.720 102.160
pin dm_fwd_i[7] INPUT SIGNAL
rect dm_fwd_i[7] 1 Metal3 0.000 94.400 0.720 94.600
pin dm_fwd_i[8] INPUT SIGNAL
rect dm_fwd_i[8] 1 Metal3 0.000 96.080 0.720 96.280
pin dm_fwd_i[9] INPUT SIGNAL
rect dm_fwd_i[9] 1 Metal3 0.000 86.840 0.720 87.040
pin dm_fwd_i[10] INPUT SIGNAL
rect dm_fwd_i[10] 1 Metal3 0.000 105.320 0.720 105.520
pin dm_fwd_i[11] INPUT SIGNAL
rect dm_fwd_i[11] 1 Metal3 0.000 103.640 0.720 103.840
pin dm_fwd_q[0] INPUT SIGNAL
rect dm_fwd_q[0] 1 Metal3 0.000 95.240 0.720 95.440
pin dm_fwd_q[1] INPUT SIGNAL
rect dm_fwd_q[1] 1 Metal3 0.000 86.000 0.720 86.200
pin dm_fwd_q[2] INPUT SIGNAL
rect dm_fwd_q[2] 1 Metal3 0.000 100.280 0.720 100.480
pin dm_fwd_q[3] INPUT SIGNAL
rect dm_fwd_q[3] 1 Metal3 0.000 85.160 0.720 85.360
pin dm_fwd_q[4] INPUT SIGNAL
rect dm_fwd_q[4] 1 Metal3 0.000 99.440 0.720 99.640
pin dm_fwd_q[5] INPUT SIGNAL
rect dm_fwd_q[5] 1 Metal3 0.000 84.320 0.720 84.520
pin dm_fwd_q[6] INPUT SIGNAL
rect dm_fwd_q[6] 1 Metal3 0.000 97.760 0.720 97.960
pin dm_fwd_q[7] INPUT SIGNAL
rect dm_fwd_q[7] 1 Metal3 0.000 90.200 0.720 90.400
pin dm_fwd_q[8] INPUT SIGNAL
rect dm_fwd_q[8] 1 Metal3 0.000 92.720 0.720 92.920
pin dm_fwd_q[9] INPUT SIGNAL
rect dm_fwd_q[9] 1 Metal3 0.000 89.360 0.720 89.560
pin dm_fwd_q[10] INPUT SIGNAL
rect dm_fwd_q[10] 1 Metal3 0.000 93.560 0.720 93.760
pin dm_fwd_q[11] INPUT SIGNAL
rect dm_fwd_q[11] 1 Metal3 0.000 101.120 0.720 101.320
pin dm_last INPUT SIGNAL
rect dm_last 1 Metal3 0.000 91.880 0.720 92.080
pin dm_rfl_i[0] INPUT SIGNAL
rect dm_rfl_i[0] 1 Metal3 0.000 895.760 0.720 895.960
pin dm_rfl_i[1] INPUT SIGNAL
rect dm_rfl_i[1] 1 Metal3 0.000 898.280 0.720 898.480
pin dm_rfl_i[2] INPUT SIGNAL
rect dm_rfl_i[2] 1 Metal3 0.000 899.120 0.720 899.320
pin dm_rfl_i[3] INPUT SIGNAL
rect dm_rfl_i[3] 1 Metal3 0.000 899.960 0.720 900.160
pin dm_rfl_i[4] INPUT SIGNAL
rect dm_rfl_i[4] 1 Metal3 0.000 900.800 0.720 901.000
pin dm_rfl_i[5] INPUT SIGNAL
rect dm_rfl_i[5] 1 Metal3 0.000 901.640 0.720 901.840
pin dm_rfl_i[6] INPUT SIGNAL
rect dm_rfl_i[6] 1 Metal3 0.000 902.480 0.720 902.680
pin dm_rfl_i[7] INPUT SIGNAL
rect dm_rfl_i[7] 1 Metal3 0.000 903.320 0.720 903.520
pin dm_rfl_i[8] INPUT SIGNAL
rect dm_rfl_i[8] 1 Metal3 0.000 904.160 0.720 904.360
pin dm_rfl_i[9] INPUT SIGNAL
rect dm_rfl_i[9] 1 Metal3 0.000 905.000 0.720 905.200
pin dm_rfl_i[10] INPUT SIGNAL
rect dm_rfl_i[10] 1 Metal3 0.000 896.600 0.720 896.800
pin dm_rfl_i[11] INPUT SIGNAL
rect dm_rfl_i[11] 1 Metal3 0.000 897.440 0.720 897.640
pin dm_rfl_q[0] INPUT SIGNAL
rect dm_rfl_q[0] 1 Metal3 0.000 905.840 0.720 906.040
pin dm_rfl_q[1] INPUT SIGNAL
rect dm_rfl_q[1] 1 Metal3 0.000 908.360 0.720 908.560
pin dm_rfl_q[2] INPUT SIGNAL
rect dm_rfl_q[2] 1 Metal3 0.000 909.200 0.720 909.400
pin dm_rfl_q[3] INPUT SIGNAL
rect dm_rfl_q[3] 1 Metal3 0.000 910.040 0.720 910.240
pin dm_rfl_q[4] INPUT SIGNAL
rect dm_rfl_q[4] 1 Metal3 0.000 910.880 0.720 911.080
pin dm_rfl_q[5] INPUT SIGNAL
rect dm_rfl_q[5] 1 Metal3 0.000 911.720 0.720 911.920
pin dm_rfl_q[6] INPUT SIGNAL
rect dm_rfl_q[6] 1 Metal3 0.000 912.560 0.720 912.760
pin dm_rfl_q[7] INPUT SIGNAL
rect dm_rfl_q[7] 1 Metal3 0.000 913.400 0.720 913.600
pin dm_rfl_q[8] INPUT SIGNAL
rect dm_rfl_q[8] 1 Metal3 0.000 914.240 0.720 914.440
pin dm_rfl_q[9] INPUT SIGNAL
rect dm_rfl_q[9] 1 Metal3 0.000 915.080 0.720 915.280
pin dm_rfl_q[10] INPUT SIGNAL
rect dm_rfl_q[10] 1 Metal3 0.000 906.680 0.720 906.880
pin dm_rfl_q[11] INPUT SIGNAL
rect dm_rfl_q[11] 1 Metal3 0.000 907.520 0.720 907.720
pin dm_valid INPUT SIGNAL
rect dm_valid 1 Metal3 0.000 91.040 0.720 91.240
pin rst_n INPUT SIGNAL
rect rst_n 1 Metal4 896.060 0.000 896.260 0.720
pin s_axi_araddr[0] INPUT SIGNAL
rect s_axi_araddr[0] 1 Metal2 800.060 0.000 800.260 0.720
pin s_axi_araddr[1] INPUT SIGNAL
rect s_axi_araddr[1] 1 Metal4 800.060 0.000 800.260 0.720
pin s_axi_araddr[2] INPUT SIGNAL
rect s_axi_araddr[2] 1 Metal4 906.620 0.000 906.820 0.720
pin s_axi_araddr[3] INPUT SIGNAL
rect s_axi_araddr[3] 1 Metal2 906.620 0.000 906.820 0.720
pin s_axi_araddr[4] INPUT SIGNAL
rect s_axi_araddr[4] 1 Metal4 905.660 0.000 905.860 0.720
pin s_axi_araddr[5] INPUT SIGNAL
rect s_axi_araddr[5] 1 Metal2 905.660 0.000 905.860 0.720
pin s_axi_araddr[6] INPUT SIGNAL
rect s_axi_araddr[6] 1 Metal4 904.700 0.000 904.900 0.720
pin s_axi_araddr[7] INPUT SIGNAL
rect s_axi_araddr[7] 1 Metal2 904.700 0.000 904.900 0.720
pin s_axi_araddr[8] INPUT SIGNAL
rect s_axi_araddr[8] 1 Metal4 903.740 0.000 903.940 0.720
pin s_axi_araddr[9] INPUT SIGNAL
rect s_axi_araddr[9] 1 Metal2 903.740 0.000 903.940 0.720
pin s_axi_araddr[10] INPUT SIGNAL
rect s_axi_araddr[10] 1 Metal4 909.500 0.000 909.700 0.720
pin s_axi_araddr[11] INPUT SIGNAL
rect s_axi_araddr[11] 1 Metal2 909.500 0.000 909.700 0.720
pin s_axi_araddr[12] INPUT SIGNAL
rect s_axi_araddr[12] 1 Metal4 908.540 0.000 908.740 0.720
pin s_axi_araddr[13] INPUT SIGNAL
rect s_axi_araddr[13] 1 Metal2 908.540 0.000 908.740 0.720
pin s_axi_araddr[14] INPUT SIGNAL
rect s_axi_araddr[14] 1 Metal4 907.580 0.000 907.780 0.720
pin s_axi_araddr[15] INPUT SIGNAL
rect s_axi_araddr[15] 1 Metal2 907.580 0.000 907.780 0.720
pin s_axi_aresetn INPUT SIGNAL
rect s_axi_aresetn 1 Metal4 873.020 0.000 873.220 0.720
pin s_axi_arready OUTPUT SIGNAL
rect s_axi_arready 1 Metal4 902.780 0.000 902.980 0.720
pin s_axi_arvalid INPUT SIGNAL
rect s_axi_arvalid 1 Metal2 902.780 0.000 902.980 0.720
pin s_axi_awaddr[0] INPUT SIGNAL
rect s_axi_awaddr[0] 1 Metal2 801.020 0.000 801.220 0.720
pin s_axi_awaddr[1] INPUT SIGNAL
rect s_axi_awaddr[1] 1 Metal4 801.020 0.000 801.220 0.720
pin s_axi_awaddr[2] INPUT SIGNAL
rect s_axi_awaddr[2] 1 Metal4 898.940 0.000 899.140 0.720
pin s_axi_awaddr[3] INPUT SIGNAL
rect s_axi_awaddr[3] 1 Metal2 898.940 0.000 899.140 0.720
pin s_axi_awaddr[4] INPUT SIGNAL
rect s_axi_awaddr[4] 1 Metal4 897.980 0.000 898.180 0.720
pin s_axi_awaddr[5] INPUT SIGNAL
rect s_axi_awaddr[5] 1 Metal2 897.980 0.000 898.180 0.720
pin s_axi_awaddr[6] INPUT SIGNAL
rect s_axi_awaddr[6] 1 Metal4 897.020 0.000 897.220 0.720
pin s_axi_awaddr[7] INPUT SIGNAL
rect s_axi_awaddr[7] 1 Metal2 897.020 0.000 897.220 0.720
pin s_axi_awaddr[8] INPUT SIGNAL
rect s_axi_awaddr[8] 1 Metal2 896.060 0.000 896.260 0.720
pin s_axi_awaddr[9] INPUT SIGNAL
rect s_axi_awaddr[9] 1 Metal4 895.100 0.000 895.300 0.720
pin s_axi_awaddr[10] INPUT SIGNAL
rect s_axi_awaddr[10] 1 Metal4 901.820 0.000 902.020 0.720
pin s_axi_awaddr[11] INPUT SIGNAL
rect s_axi_awaddr[11] 1 Metal2 901.820 0.000 902.020 0.720
pin s_axi_awaddr[12] INPUT SIGNAL
rect s_axi_awaddr[12] 1 Metal4 900.860 0.000 901.060 0.720
pin s_axi_awaddr[13] INPUT SIGNAL
rect s_axi_awaddr[13] 1 Metal2 900.860 0.000 901.060 0.720
pin s_axi_awaddr[14] INPUT SIGNAL
rect s_axi_awaddr[14] 1 Metal4 899.900 0.000 900.100 0.720
pin s_axi_awaddr[15] INPUT SIGNAL
rect s_axi_awaddr[15] 1 Metal2 899.900 0.000 900.100 0.720
pin s_axi_awready OUTPUT SIGNAL
rect s_axi_awready 1 Metal2 895.100 0.000 895.300 0.720
pin s_axi_awvalid INPUT SIGNAL
rect s_axi_awvalid 1 Metal4 894.140 0.000 894.340 0.720
pin s_axi_bready INPUT SIGNAL
rect s_axi_bready 1 Metal2 894.140 0.000 894.340 0.720
pin s_axi_bresp[0] OUTPUT SIGNAL
rect s_axi_bresp[0] 1 Metal4 847.100 0.000 847.300 0.720
pin s_axi_bresp[1] OUTPUT SIGNAL
rect s_axi_bresp[1] 1 Metal4 893.180 0.000 893.380 0.720
pin s_axi_bvalid OUTPUT SIGNAL
rect s_axi_bvalid 1 Metal2 893.180 0.000 893.380 0.720
pin s_axi_rdata[0] OUTPUT SIGNAL
rect s_axi_rdata[0] 1 Metal4 892.220 0.000 892.420 0.720
pin s_axi_rdata[1] OUTPUT SIGNAL
rect s_axi_rdata[1] 1 Metal2 887.420 0.000 887.620 0.720
pin s_axi_rdata[2] OUTPUT SIGNAL
rect s_axi_rdata[2] 1 Metal4 883.580 0.000 883.780 0.720
pin s_axi_rdata[3] OUTPUT SIGNAL
rect s_axi_rdata[3] 1 Metal2 882.620 0.000 882.820 0.720
pin s_axi_rdata[4] OUTPUT SIGNAL
rect s_axi_rdata[4] 1 Metal4 881.660 0.000 881.860 0.720
pin s_axi_rdata[5] OUTPUT SIGNAL
rect s_axi_rdata[5] 1 Metal2 881.660 0.000 881.860 0.720
pin s_axi_rdata[6] OUTPUT SIGNAL
rect s_axi_rdata[6] 1 Metal2 880.700 0.000 880.900 0.720
pin s_axi_rdata[7] OUTPUT SIGNAL
rect s_axi_rdata[7] 1 Metal4 879.740 0.000 879.940 0.720
pin s_axi_rdata[8] OUTPUT SIGNAL
rect s_axi_rdata[8] 1 Metal2 879.740 0.000 879.940 0.720
pin s_axi_rdata[9] OUTPUT SIGNAL
rect s_axi_rdata[9] 1 Metal4 878.780 0.000 878.980 0.720
pin s_axi_rdata[10] OUTPUT SIGNAL
rect s_axi_rdata[10] 1 Metal2 892.220 0.000 892.420 0.720
pin s_axi_rdata[11] OUTPUT SIGNAL
rect s_axi_rdata[11] 1 Metal4 891.260 0.000 891.460 0.720
pin s_axi_rdata[12] OUTPUT SIGNAL
rect s_axi_rdata[12] 1 Metal2 891.260 0.000 891.460 0.720
pin s_axi_rdata[13] OUTPUT SIGNAL
rect s_axi_rdata[13] 1 Metal4 890.300 0.000 890.500 0.720
pin s_axi_rdata[14] OUTPUT SIGNAL
rect s_axi_rdata[14] 1 Metal2 890.300 0.000 890.500 0.720
pin s_axi_rdata[15] OUTPUT SIGNAL
rect s_axi_rdata[15] 1 Metal4 889.340 0.000 889.540 0.720
pin s_axi_rdata[16] OUTPUT SIGNAL
rect s_axi_rdata[16] 1 Metal2 889.340 0.000 889.540 0.720
pin s_axi_rdata[17] OUTPUT SIGNAL
rect s_axi_rdata[17] 1 Metal4 888.380 0.000 888.580 0.720
pin s_axi_rdata[18] OUTPUT SIGNAL
rect s_axi_rdata[18] 1 Metal2 888.380 0.000 888.580 0.720
pin s_axi_rdata[19] OUTPUT SIGNAL
rect s_axi_rdata[19] 1 Metal4 887.420 0.000 887.620 0.720
pin s_axi_rdata[20] OUTPUT SIGNAL
rect s_axi_rdata[20] 1 Metal4 886.460 0.000 886.660 0.720
pin s_axi_rdata[21] OUTPUT SIGNAL
rect s_axi_rdata[21] 1 Metal2 886.460 0.000 886.660 0.720
pin s_axi_rdata[22] OUTPUT SIGNAL
rect s_axi_rdata[22] 1 Metal4 885.500 0.000 885.700 0.720
pin s_axi_rdata[23] OUTPUT SIGNAL
rect s_axi_rdata[23] 1 Metal2 885.500 0.000 885.700 0.720
pin s_axi_rdata[24] OUTPUT SIGNAL
rect s_axi_rdata[24] 1 Metal4 884.540 0.000 884.740 0.720
pin s_axi_rdata[25] OUTPUT SIGNAL
rect s_axi_rdata[25] 1 Metal4 875.900 0.000 876.100 0.720
pin s_axi_rdata[26] OUTPUT SIGNAL
rect s_axi_rdata[26] 1 Metal4 873.980 0.000 874.180 0.720
pin s_axi_rdata[27] OUTPUT SIGNAL
rect s_axi_rdata[27] 1 Metal4 876.860 0.000 877.060 0.720
pin s_axi_rdata[28] OUTPUT SIGNAL
rect s_axi_rdata[28] 1 Metal2 884.540 0.000 884.740 0.720
pin s_axi_rdata[29] OUTPUT SIGNAL
rect s_axi_rdata[29] 1 Metal2 873.980 0.000 874.180 0.720
pin s_axi_rdata[30] OUTPUT SIGNAL
rect s_axi_rdata[30] 1 Metal2 883.580 0.000 883.780 0.720
pin s_axi_rdata[31] OUTPUT SIGNAL
rect s_axi_rdata[31] 1 Metal4 882.620 0.000 882.820 0.720
pin s_axi_rready INPUT SIGNAL
rect s_axi_rready 1 Metal2 878.780 0.000 878.980 0.720
pin s_axi_rresp[0] OUTPUT SIGNAL
rect s_axi_rresp[0] 1 Metal4 865.340 0.000 865.540 0.720
pin s_axi_rresp[1] OUTPUT SIGNAL
rect s_axi_rresp[1] 1 Metal4 877.820 0.000 878.020 0.720
pin s_axi_rvalid OUTPUT SIGNAL
rect s_axi_rvalid 1 Metal2 877.820 0.000 878.020 0.720
pin s_axi_wdata[0] INPUT SIGNAL
rect s_axi_wdata[0] 1 Metal2 876.860 0.000 877.060 0.720
pin s_axi_wdata[1] INPUT SIGNAL
rect s_axi_wdata[1] 1 Metal4 869.180 0.000 869.380 0.720
pin s_axi_wdata[2] INPUT SIGNAL
rect s_axi_wdata[2] 1 Metal4 863.420 0.000 863.620 0.720
pin s_axi_wdata[3] INPUT SIGNAL
rect s_axi_wdata[3] 1 Metal2 862.460 0.000 862.660 0.720
pin s_axi_wdata[4] INPUT SIGNAL
rect s_axi_wdata[4] 1 Metal4 861.500 0.000 861.700 0.720
pin s_axi_wdata[5] INPUT SIGNAL
rect s_axi_wdata[5] 1 Metal2 861.500 0.000 861.700 0.720
pin s_axi_wdata[6] INPUT SIGNAL
rect s_axi_wdata[6] 1 Metal4 860.540 0.000 860.740 0.720
pin s_axi_wdata[7] INPUT SIGNAL
rect s_axi_wdata[7] 1 Metal2 860.540 0.000 860.740 0.720
pin s_axi_wdata[8] INPUT SIGNAL
rect s_axi_wdata[8] 1 Metal4 859.580 0.000 859.780 0.720
pin s_axi_wdata[9] INPUT SIGNAL
rect s_axi_wdata[9] 1 Metal2 859.580 0.000 859.780 0.720
pin s_axi_wdata[10] INPUT SIGNAL
rect s_axi_wdata[10] 1 Metal2 875.900 0.000 876.100 0.720
pin s_axi_wdata[11] INPUT SIGNAL
rect s_axi_wdata[11] 1 Metal4 874.940 0.000 875.140 0.720
pin s_axi_wdata[12] INPUT SIGNAL
rect s_axi_wdata[12] 1 Metal2 874.940 0.000 875.140 0.720
pin s_axi_wdata[13] INPUT SIGNAL
rect s_axi_wdata[13] 1 Metal2 873.020 0.000 873.220 0.720
pin s_axi_wdata[14] INPUT SIGNAL
rect s_axi_wdata[14] 1 Metal4 872.060 0.000 872.260 0.720
pin s_axi_wdata[15] INPUT SIGNAL
rect s_axi_wdata[15] 1 Metal2 872.060 0.000 872.260 0.720
pin s_axi_wdata[16] INPUT SIGNAL
rect s_axi_wdata[16] 1 Metal4 871.100 0.000 871.300 0.720
pin s_axi_wdata[17] INPUT SIGNAL
rect s_axi_wdata[17] 1 Metal2 871.100 0.000 871.300 0.720
pin s_axi_wdata[18] INPUT SIGNAL
rect s_axi_wdata[18] 1 Metal4 870.140 0.000 870.340 0.720
pin s_axi_wdata[19] INPUT SIGNAL
rect s_axi_wdata[19] 1 Metal2 870.140 0.000 870.340 0.720
pin s_axi_wdata[20] INPUT SIGNAL
rect s_axi_wdata[20] 1 Metal2 869.180 0.000 869.380 0.720
pin s_axi_wdata[21] INPUT SIGNAL
rect s_axi_wdata[21] 1 Metal4 868.220 0.000 868.420 0.720
pin s_axi_wdata[22] INPUT SIGNAL
rect s_axi_wdata[22] 1 Metal2 868.220 0.000 868.420 0.720
pin s_axi_wdata[23] INPUT SIGNAL
rect s_axi_wdata[23] 1 Metal4 867.260 0.000 867.460 0.720
pin s_axi_wdata[24] INPUT SIGNAL
rect s_axi_wdata[24] 1 Metal2 867.260 0.000 867.460 0.720
pin s_axi_wdata[25] INPUT SIGNAL
rect s_axi_wdata[25] 1 Metal4 866.300 0.000 866.500 0.720
pin s_axi_wdata[26] INPUT SIGNAL
rect s_axi_wdata[26] 1 Metal2 866.300 0.000 866.500 0.720
pin s_axi_wdata[27] INPUT SIGNAL
rect s_axi_wdata[27] 1 Metal2 865.340 0.000 865.540 0.720
pin s_axi_wdata[28] INPUT SIGNAL
rect s_axi_wdata[28] 1 Metal4 864.380 0.000 864.580 0.720
pin s_axi_wdata[29] INPUT SIGNAL
rect s_axi_wdata[29] 1 Metal2 864.380 0.000 864.580 0.720
pin s_axi_wdata[30] INPUT SIGNAL
rect s_axi_wdata[30] 1 Metal2 863.420 0.000 863.620 0.720
pin s_axi_wdata[31] INPUT SIGNAL
rect s_axi_wdata[31] 1 Metal4 862.460 0.000 862.660 0.720
pin s_axi_wready OUTPUT SIGNAL
rect s_axi_wready 1 Metal4 858.620 0.000 858.820 0.720
pin s_axi_wstrb[0] INPUT SIGNAL
rect s_axi_wstrb[0] 1 Metal2 858.620 0.000 858.820 0.720
pin s_axi_wstrb[1] INPUT SIGNAL
rect s_axi_wstrb[1] 1 Metal4 857.660 0.000 857.860 0.720
pin s_axi_wstrb[2] INPUT SIGNAL
rect s_axi_wstrb[2] 1 Metal2 857.660 0.000 857.860 0.720
pin s_axi_wstrb[3] INPUT SIGNAL
rect s_axi_wstrb[3] 1 Metal4 856.700 0.000 856.900 0.720
pin s_axi_wvalid INPUT SIGNAL
rect s_axi_wvalid 1 Metal2 856.700 0.000 856.900 0.720
pin scan_en INPUT SIGNAL
rect scan_en 1 Metal2 838.460 0.000 838.660 0.720
pin scan_in[0] INPUT SIGNAL
rect scan_in[0] 1 Metal2 801.980 0.000 802.180 0.720
pin scan_in[1] INPUT SIGNAL
rect scan_in[1] 1 Metal4 801.980 0.000 802.180 0.720
pin scan_in[2] INPUT SIGNAL
rect scan_in[2] 1 Metal2 802.940 0.000 803.140 0.720
pin scan_in[3] INPUT SIGNAL
rect scan_in[3] 1 Metal4 802.940 0.000 803.140 0.720
pin scan_in[4] INPUT SIGNAL
rect scan_in[4] 1 Metal2 803.900 0.000 804.100 0.720
pin scan_in[5] INPUT SIGNAL
rect scan_in[5] 1 Metal4 803.900 0.000 804.100 0.720
pin scan_in[6] INPUT SIGNAL
rect scan_in[6] 1 Metal2 804.860 0.000 805.060 0.720
pin scan_in[7] INPUT SIGNAL
rect scan_in[7] 1 Metal4 804.860 0.000 805.060 0.720
pin scan_out[0] OUTPUT SIGNAL
rect scan_out[0] 1 Metal2 850.940 0.000 851.140 0.720
pin scan_out[1] OUTPUT SIGNAL
rect scan_out[1] 1 Metal4 839.420 0.000 839.620 0.720
pin scan_out[2] OUTPUT SIGNAL
rect scan_out[2] 1 Metal4 855.740 0.000 855.940 0.720
pin scan_out[3] OUTPUT SIGNAL
rect scan_out[3] 1 Metal2 852.860 0.000 853.060 0.720
pin scan_out[4] OUTPUT SIGNAL
rect scan_out[4] 1 Metal2 855.740 0.000 855.940 0.720
pin scan_out[5] OUTPUT SIGNAL
rect scan_out[5] 1 Metal4 838.460 0.000 838.660 0.720
pin scan_out[6] OUTPUT SIGNAL
rect scan_out[6] 1 Metal4 854.780 0.000 854.980 0.720
pin scan_out[7] OUTPUT SIGNAL
rect scan_out[7] 1 Metal4 842.300 0.000 842.500 0.720
pin test_mode INPUT SIGNAL
rect test_mode 1 Metal2 854.780 0.000 854.980 0.720
pin trip OUTPUT SIGNAL
rect trip 1 Metal3 1709.040 928.520 1709.760 928.720
obs Metal1 0.000 0.000 1709.760 1220.940
obs Metal2 0.000 0.000 1709.760 1220.940
obs Metal3 0.000 0.000 1709.760 1220.940
obs Metal4 0.000 0.000 1709.760 1220.940
obs Metal5 0.000 0.000 1709.760 1220.940
obs TopMetal1 0.000 0.000 17.530 1220.940
obs TopMetal1 21.530 0.000 28.080 1220.940
obs TopMetal1 32.080 0.000 36.080 1220.940
obs TopMetal1 40.080 0.000 65.880 1220.940
obs TopMetal1 69.880 0.000 73.880 1220.940
obs TopMetal1 77.880 0.000 103.680 1220.940
obs TopMetal1 107.680 0.000 111.680 1220.940
obs TopMetal1 115.680 0.000 141.480 1220.940
obs TopMetal1 145.480 0.000 149.480 1220.940
obs TopMetal1 153.480 0.000 179.280 1220.940
obs TopMetal1 183.280 0.000 187.280 1220.940
obs TopMetal1 191.280 0.000 217.080 1220.940
obs TopMetal1 221.080 0.000 225.080 1220.940
obs TopMetal1 229.080 0.000 254.880 1220.940
obs TopMetal1 258.880 0.000 262.880 1220.940
obs TopMetal1 266.880 0.000 292.680 1220.940
obs TopMetal1 296.680 0.000 300.680 1220.940
obs TopMetal1 304.680 0.000 330.480 1220.940
obs TopMetal1 334.480 0.000 338.480 1220.940
obs TopMetal1 342.480 0.000 368.280 1220.940
obs TopMetal1 372.280 0.000 376.280 1220.940
obs TopMetal1 380.280 0.000 406.080 1220.940
obs TopMetal1 410.080 0.000 414.080 1220.940
obs TopMetal1 418.080 0.000 443.880 1220.940
obs TopMetal1 447.880 0.000 451.880 1220.940
obs TopMetal1 455.880 0.000 481.680 1220.940
obs TopMetal1 485.680 0.000 489.680 1220.940
obs TopMetal1 493.680 0.000 519.480 1220.940
obs TopMetal1 523.480 0.000 527.480 1220.940
obs TopMetal1 531.480 0.000 557.280 1220.940
obs TopMetal1 561.280 0.000 565.280 1220.940
obs TopMetal1 569.280 0.000 595.080 1220.940
obs TopMetal1 599.080 0.000 603.080 1220.940
obs TopMetal1 607.080 0.000 632.880 1220.940
obs TopMetal1 636.880 0.000 640.880 1220.940
obs TopMetal1 644.880 0.000 670.680 1220.940
obs TopMetal1 674.680 0.000 678.680 1220.940
obs TopMetal1 682.680 0.000 708.480 1220.940
obs TopMetal1 712.480 0.000 716.480 1220.940
obs TopMetal1 720.480 0.000 746.280 1220.940
obs TopMetal1 750.280 0.000 754.280 1220.940
obs TopMetal1 758.280 0.000 784.080 1220.940
obs TopMetal1 788.080 0.000 792.080 1220.940
obs TopMetal1 796.080 0.000 821.880 1220.940
obs TopMetal1 825.880 0.000 829.880 1220.940
obs TopMetal1 833.880 0.000 859.680 1220.940
obs TopMetal1 863.680 0.000 867.680 1220.940
obs TopMetal1 871.680 0.000 897.480 1220.940
obs TopMetal1 901.480 0.000 905.480 1220.940
obs TopMetal1 909.480 0.000 935.280 1220.940
obs TopMetal1 939.280 0.000 943.280 1220.940
obs TopMetal1 947.280 0.000 973.080 1220.940
obs TopMetal1 977.080 0.000 981.080 1220.940
obs TopMetal1 985.080 0.000 1010.880 1220.940
obs TopMetal1 1014.880 0.000 1018.880 1220.940
obs TopMetal1 1022.880 0.000 1048.680 1220.940
obs TopMetal1 1052.680 0.000 1056.680 1220.940
obs TopMetal1 1060.680 0.000 1086.480 1220.940
obs TopMetal1 1090.480 0.000 1094.480 1220.940
obs TopMetal1 1098.480 0.000 1124.280 1220.940
obs TopMetal1 1128.280 0.000 1132.280 1220.940
obs TopMetal1 1136.280 0.000 1162.080 1220.940
obs TopMetal1 1166.080 0.000 1170.080 1220.940
obs TopMetal1 1174.080 0.000 1199.880 1220.940
obs TopMetal1 1203.880 0.000 1207.880 1220.940
obs TopMetal1 1211.880 0.000 1237.680 1220.940
obs TopMetal1 1241.680 0.000 1245.680 1220.940
obs TopMetal1 1249.680 0.000 1275.480 1220.940
obs TopMetal1 1279.480 0.000 1283.480 1220.940
obs TopMetal1 1287.480 0.000 1313.280 1220.940
obs TopMetal1 1317.280 0.000 1321.280 1220.940
obs TopMetal1 1325.280 0.000 1351.080 1220.940
obs TopMetal1 1355.080 0.000 1359.080 1220.940
obs TopMetal1 1363.080 0.000 1388.880 1220.940
obs TopMetal1 1392.880 0.000 1396.880 1220.940
obs TopMetal1 1400.880 0.000 1426.680 1220.940
obs TopMetal1 1430.680 0.000 1434.680 1220.940
obs TopMetal1 1438.680 0.000 1464.480 1220.940
obs TopMetal1 1468.480 0.000 1472.480 1220.940
obs TopMetal1 1476.480 0.000 1502.280 1220.940
obs TopMetal1 1506.280 0.000 1510.280 1220.940
obs TopMetal1 1514.280 0.000 1540.080 1220.940
obs TopMetal1 1544.080 0.000 1548.080 1220.940
obs TopMetal1 1552.080 0.000 1577.880 1220.940
obs TopMetal1 1581.880 0.000 1585.880 1220.940
obs TopMetal1 1589.880 0.000 1615.680 1220.940
obs TopMetal1 1619.680 0.000 1623.680 1220.940
obs TopMetal1 1627.680 0.000 1653.480 1220.940
obs TopMetal1 1657.480 0.000 1661.480 1220.940
obs TopMetal1 1665.480 0.000 1691.280 1220.940
obs TopMetal1 1695.280 0.000 1709.760 1220.940
