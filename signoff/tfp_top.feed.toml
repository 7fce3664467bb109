# Written by flow/feed_points.tcl from build/tfp_top/patch.odb. Do not edit.
[power]
sources.VDD = [
  ["TopMetal1", 1645.600, 2186.620],
  ["TopMetal1", 1696.000, 2186.620],
  ["TopMetal1", 1746.400, 2186.620],
  ["TopMetal1", 1796.800, 2186.620],
  ["TopMetal1", 1847.200, 2186.620],
  ["TopMetal1", 1897.600, 2186.620],
  ["TopMetal1", 1948.000, 2186.620],
  ["TopMetal1", 1998.400, 2186.620],
  ["TopMetal1", 2048.800, 2186.620],
  ["TopMetal1", 2099.200, 2186.620],
  ["TopMetal1", 2149.600, 2186.620],
  ["TopMetal1", 2200.000, 2186.620],
  ["TopMetal1", 2250.400, 2186.620],
  ["TopMetal1", 2300.800, 2186.620],
  ["TopMetal1", 2351.200, 2186.620],
  ["TopMetal1", 2401.600, 2186.620],
  ["TopMetal1", 2452.000, 2186.620],
  ["TopMetal1", 2502.400, 2186.620],
  ["TopMetal1", 2552.800, 2186.620],
  ["TopMetal1", 2603.200, 2.000],
  ["TopMetal1", 2603.200, 2186.620],
  ["TopMetal1", 2653.600, 2.000],
  ["TopMetal1", 2653.600, 2186.620],
  ["TopMetal1", 2704.000, 2.000],
  ["TopMetal1", 2704.000, 2186.620],
  ["TopMetal2", 2.000, 31.780],
  ["TopMetal2", 2.000, 82.180],
  ["TopMetal2", 2.000, 132.580],
  ["TopMetal2", 2.000, 182.980],
  ["TopMetal2", 2.000, 233.380],
  ["TopMetal2", 2.000, 283.780],
  ["TopMetal2", 2.000, 334.180],
  ["TopMetal2", 2.000, 384.580],
  ["TopMetal2", 2.000, 434.980],
  ["TopMetal2", 2.000, 485.380],
  ["TopMetal2", 2.000, 535.780],
  ["TopMetal2", 2.000, 586.180],
  ["TopMetal2", 2.000, 636.580],
  ["TopMetal2", 2.000, 686.980],
  ["TopMetal2", 2.000, 737.380],
  ["TopMetal2", 2.000, 787.780],
  ["TopMetal2", 2.000, 838.180],
  ["TopMetal2", 2.000, 888.580],
  ["TopMetal2", 2.000, 938.980],
  ["TopMetal2", 2.000, 989.380],
  ["TopMetal2", 2.000, 1039.780],
  ["TopMetal2", 2.000, 1090.180],
  ["TopMetal2", 4002.160, 31.780],
  ["TopMetal2", 4002.160, 82.180],
  ["TopMetal2", 4002.160, 132.580],
  ["TopMetal2", 4002.160, 182.980],
  ["TopMetal2", 4002.160, 233.380],
  ["TopMetal2", 4002.160, 283.780],
  ["TopMetal2", 4002.160, 334.180],
  ["TopMetal2", 4002.160, 384.580],
  ["TopMetal2", 4002.160, 434.980],
  ["TopMetal2", 4002.160, 485.380],
  ["TopMetal2", 4002.160, 535.780],
  ["TopMetal2", 4002.160, 586.180],
  ["TopMetal2", 4002.160, 636.580],
  ["TopMetal2", 4002.160, 686.980],
  ["TopMetal2", 4002.160, 737.380],
  ["TopMetal2", 4002.160, 787.780],
  ["TopMetal2", 4002.160, 838.180],
  ["TopMetal2", 4002.160, 888.580],
  ["TopMetal2", 4002.160, 938.980],
  ["TopMetal2", 4002.160, 989.380],
  ["TopMetal2", 4002.160, 1039.780],
  ["TopMetal2", 4002.160, 1090.180],
  ["TopMetal2", 4002.160, 1140.580],
  ["TopMetal2", 4002.160, 1190.980],
  ["TopMetal2", 4002.160, 1241.380],
  ["TopMetal2", 4002.160, 1291.780],
  ["TopMetal2", 4002.160, 1342.180],
  ["TopMetal2", 4002.160, 1392.580],
  ["TopMetal2", 4002.160, 1442.980],
  ["TopMetal2", 4002.160, 1493.380],
  ["TopMetal2", 4002.160, 1543.780],
  ["TopMetal2", 4002.160, 1594.180],
  ["TopMetal2", 4002.160, 1644.580],
  ["TopMetal2", 4002.160, 1694.980],
  ["TopMetal2", 4002.160, 1745.380],
  ["TopMetal2", 4002.160, 1795.780],
  ["TopMetal2", 4002.160, 1846.180],
  ["TopMetal2", 4002.160, 1896.580],
  ["TopMetal2", 4002.160, 1946.980],
  ["TopMetal2", 4002.160, 1997.380],
  ["TopMetal2", 4002.160, 2047.780],
  ["TopMetal2", 4002.160, 2098.180],
  ["TopMetal2", 4002.160, 2148.580],
]
sources.VSS = [
  ["TopMetal1", 1276.800, 2.000],
  ["TopMetal1", 1629.600, 2186.620],
  ["TopMetal1", 1680.000, 2186.620],
  ["TopMetal1", 1730.400, 2186.620],
  ["TopMetal1", 1780.800, 2186.620],
  ["TopMetal1", 1831.200, 2186.620],
  ["TopMetal1", 1881.600, 2186.620],
  ["TopMetal1", 1932.000, 2186.620],
  ["TopMetal1", 1982.400, 2186.620],
  ["TopMetal1", 2032.800, 2186.620],
  ["TopMetal1", 2083.200, 2186.620],
  ["TopMetal1", 2133.600, 2186.620],
  ["TopMetal1", 2184.000, 2186.620],
  ["TopMetal1", 2234.400, 2186.620],
  ["TopMetal1", 2284.800, 2186.620],
  ["TopMetal1", 2335.200, 2186.620],
  ["TopMetal1", 2385.600, 2186.620],
  ["TopMetal1", 2436.000, 2186.620],
  ["TopMetal1", 2486.400, 2186.620],
  ["TopMetal1", 2536.800, 2186.620],
  ["TopMetal1", 2587.200, 2.000],
  ["TopMetal1", 2587.200, 2186.620],
  ["TopMetal1", 2637.600, 2.000],
  ["TopMetal1", 2637.600, 2186.620],
  ["TopMetal1", 2688.000, 2.000],
  ["TopMetal1", 2688.000, 2186.620],
  ["TopMetal2", 2.000, 15.780],
  ["TopMetal2", 2.000, 66.180],
  ["TopMetal2", 2.000, 116.580],
  ["TopMetal2", 2.000, 166.980],
  ["TopMetal2", 2.000, 217.380],
  ["TopMetal2", 2.000, 267.780],
  ["TopMetal2", 2.000, 318.180],
  ["TopMetal2", 2.000, 368.580],
  ["TopMetal2", 2.000, 418.980],
  ["TopMetal2", 2.000, 469.380],
  ["TopMetal2", 2.000, 519.780],
  ["TopMetal2", 2.000, 570.180],
  ["TopMetal2", 2.000, 620.580],
  ["TopMetal2", 2.000, 670.980],
  ["TopMetal2", 2.000, 721.380],
  ["TopMetal2", 2.000, 771.780],
  ["TopMetal2", 2.000, 822.180],
  ["TopMetal2", 2.000, 872.580],
  ["TopMetal2", 2.000, 922.980],
  ["TopMetal2", 2.000, 973.380],
  ["TopMetal2", 2.000, 1023.780],
  ["TopMetal2", 2.000, 1074.180],
  ["TopMetal2", 4002.160, 15.780],
  ["TopMetal2", 4002.160, 66.180],
  ["TopMetal2", 4002.160, 116.580],
  ["TopMetal2", 4002.160, 166.980],
  ["TopMetal2", 4002.160, 217.380],
  ["TopMetal2", 4002.160, 267.780],
  ["TopMetal2", 4002.160, 318.180],
  ["TopMetal2", 4002.160, 368.580],
  ["TopMetal2", 4002.160, 418.980],
  ["TopMetal2", 4002.160, 469.380],
  ["TopMetal2", 4002.160, 519.780],
  ["TopMetal2", 4002.160, 570.180],
  ["TopMetal2", 4002.160, 620.580],
  ["TopMetal2", 4002.160, 670.980],
  ["TopMetal2", 4002.160, 721.380],
  ["TopMetal2", 4002.160, 771.780],
  ["TopMetal2", 4002.160, 822.180],
  ["TopMetal2", 4002.160, 872.580],
  ["TopMetal2", 4002.160, 922.980],
  ["TopMetal2", 4002.160, 973.380],
  ["TopMetal2", 4002.160, 1023.780],
  ["TopMetal2", 4002.160, 1074.180],
  ["TopMetal2", 4002.160, 1124.580],
  ["TopMetal2", 4002.160, 1174.980],
  ["TopMetal2", 4002.160, 1225.380],
  ["TopMetal2", 4002.160, 1275.780],
  ["TopMetal2", 4002.160, 1326.180],
  ["TopMetal2", 4002.160, 1376.580],
  ["TopMetal2", 4002.160, 1426.980],
  ["TopMetal2", 4002.160, 1477.380],
  ["TopMetal2", 4002.160, 1527.780],
  ["TopMetal2", 4002.160, 1578.180],
  ["TopMetal2", 4002.160, 1628.580],
  ["TopMetal2", 4002.160, 1678.980],
  ["TopMetal2", 4002.160, 1729.380],
  ["TopMetal2", 4002.160, 1779.780],
  ["TopMetal2", 4002.160, 1830.180],
  ["TopMetal2", 4002.160, 1880.580],
  ["TopMetal2", 4002.160, 1930.980],
  ["TopMetal2", 4002.160, 1981.380],
  ["TopMetal2", 4002.160, 2031.780],
  ["TopMetal2", 4002.160, 2082.180],
  ["TopMetal2", 4002.160, 2132.580],
  ["TopMetal2", 4002.160, 2182.980],
]
