# Written by flow/feed_points.tcl from build/tfp_top/final.odb, instance u_partition_1. Do not edit.
[power]
sources.VDD = [
  ["TopMetal1", 32.800, 28.000],
  ["TopMetal1", 32.800, 78.400],
  ["TopMetal1", 32.800, 128.800],
  ["TopMetal1", 32.800, 179.200],
  ["TopMetal1", 32.800, 229.600],
  ["TopMetal1", 32.800, 280.000],
  ["TopMetal1", 32.800, 330.400],
  ["TopMetal1", 32.800, 380.800],
  ["TopMetal1", 32.800, 431.200],
  ["TopMetal1", 32.800, 481.600],
  ["TopMetal1", 32.800, 532.000],
  ["TopMetal1", 32.800, 582.400],
  ["TopMetal1", 32.800, 632.800],
  ["TopMetal1", 32.800, 683.200],
  ["TopMetal1", 32.800, 733.600],
  ["TopMetal1", 32.800, 784.000],
  ["TopMetal1", 32.800, 834.400],
  ["TopMetal1", 32.800, 884.800],
  ["TopMetal1", 32.800, 935.200],
  ["TopMetal1", 32.800, 985.600],
  ["TopMetal1", 32.800, 1036.000],
  ["TopMetal1", 83.200, 28.000],
  ["TopMetal1", 83.200, 78.400],
  ["TopMetal1", 83.200, 128.800],
  ["TopMetal1", 83.200, 179.200],
  ["TopMetal1", 83.200, 229.600],
  ["TopMetal1", 83.200, 280.000],
  ["TopMetal1", 83.200, 330.400],
  ["TopMetal1", 83.200, 380.800],
  ["TopMetal1", 83.200, 431.200],
  ["TopMetal1", 83.200, 481.600],
  ["TopMetal1", 83.200, 532.000],
  ["TopMetal1", 83.200, 582.400],
  ["TopMetal1", 83.200, 632.800],
  ["TopMetal1", 83.200, 683.200],
  ["TopMetal1", 83.200, 733.600],
  ["TopMetal1", 83.200, 784.000],
  ["TopMetal1", 83.200, 834.400],
  ["TopMetal1", 83.200, 884.800],
  ["TopMetal1", 83.200, 935.200],
  ["TopMetal1", 83.200, 985.600],
  ["TopMetal1", 83.200, 1036.000],
  ["TopMetal1", 133.600, 28.000],
  ["TopMetal1", 133.600, 78.400],
  ["TopMetal1", 133.600, 128.800],
  ["TopMetal1", 133.600, 179.200],
  ["TopMetal1", 133.600, 229.600],
  ["TopMetal1", 133.600, 280.000],
  ["TopMetal1", 133.600, 330.400],
  ["TopMetal1", 133.600, 380.800],
  ["TopMetal1", 133.600, 431.200],
  ["TopMetal1", 133.600, 481.600],
  ["TopMetal1", 133.600, 532.000],
  ["TopMetal1", 133.600, 582.400],
  ["TopMetal1", 133.600, 632.800],
  ["TopMetal1", 133.600, 683.200],
  ["TopMetal1", 133.600, 733.600],
  ["TopMetal1", 133.600, 784.000],
  ["TopMetal1", 133.600, 834.400],
  ["TopMetal1", 133.600, 884.800],
  ["TopMetal1", 133.600, 935.200],
  ["TopMetal1", 133.600, 985.600],
  ["TopMetal1", 133.600, 1036.000],
  ["TopMetal1", 184.000, 28.000],
  ["TopMetal1", 184.000, 78.400],
  ["TopMetal1", 184.000, 128.800],
  ["TopMetal1", 184.000, 179.200],
  ["TopMetal1", 184.000, 229.600],
  ["TopMetal1", 184.000, 280.000],
  ["TopMetal1", 184.000, 330.400],
  ["TopMetal1", 184.000, 380.800],
  ["TopMetal1", 184.000, 431.200],
  ["TopMetal1", 184.000, 481.600],
  ["TopMetal1", 184.000, 532.000],
  ["TopMetal1", 184.000, 582.400],
  ["TopMetal1", 184.000, 632.800],
  ["TopMetal1", 184.000, 683.200],
  ["TopMetal1", 184.000, 733.600],
  ["TopMetal1", 184.000, 784.000],
  ["TopMetal1", 184.000, 834.400],
  ["TopMetal1", 184.000, 884.800],
  ["TopMetal1", 184.000, 935.200],
  ["TopMetal1", 184.000, 985.600],
  ["TopMetal1", 184.000, 1036.000],
  ["TopMetal1", 234.400, 28.000],
  ["TopMetal1", 234.400, 78.400],
  ["TopMetal1", 234.400, 128.800],
  ["TopMetal1", 234.400, 179.200],
  ["TopMetal1", 234.400, 229.600],
  ["TopMetal1", 234.400, 280.000],
  ["TopMetal1", 234.400, 330.400],
  ["TopMetal1", 234.400, 380.800],
  ["TopMetal1", 234.400, 431.200],
  ["TopMetal1", 234.400, 481.600],
  ["TopMetal1", 234.400, 532.000],
  ["TopMetal1", 234.400, 582.400],
  ["TopMetal1", 234.400, 632.800],
  ["TopMetal1", 234.400, 683.200],
  ["TopMetal1", 234.400, 733.600],
  ["TopMetal1", 234.400, 784.000],
  ["TopMetal1", 234.400, 834.400],
  ["TopMetal1", 234.400, 884.800],
  ["TopMetal1", 234.400, 935.200],
  ["TopMetal1", 234.400, 985.600],
  ["TopMetal1", 234.400, 1036.000],
  ["TopMetal1", 284.800, 28.000],
  ["TopMetal1", 284.800, 78.400],
  ["TopMetal1", 284.800, 128.800],
  ["TopMetal1", 284.800, 179.200],
  ["TopMetal1", 284.800, 229.600],
  ["TopMetal1", 284.800, 280.000],
  ["TopMetal1", 284.800, 330.400],
  ["TopMetal1", 284.800, 380.800],
  ["TopMetal1", 284.800, 431.200],
  ["TopMetal1", 284.800, 481.600],
  ["TopMetal1", 284.800, 532.000],
  ["TopMetal1", 284.800, 582.400],
  ["TopMetal1", 284.800, 632.800],
  ["TopMetal1", 284.800, 683.200],
  ["TopMetal1", 284.800, 733.600],
  ["TopMetal1", 284.800, 784.000],
  ["TopMetal1", 284.800, 834.400],
  ["TopMetal1", 284.800, 884.800],
  ["TopMetal1", 284.800, 935.200],
  ["TopMetal1", 284.800, 985.600],
  ["TopMetal1", 284.800, 1036.000],
  ["TopMetal1", 335.200, 28.000],
  ["TopMetal1", 335.200, 78.400],
  ["TopMetal1", 335.200, 128.800],
  ["TopMetal1", 335.200, 179.200],
  ["TopMetal1", 335.200, 229.600],
  ["TopMetal1", 335.200, 280.000],
  ["TopMetal1", 335.200, 330.400],
  ["TopMetal1", 335.200, 380.800],
  ["TopMetal1", 335.200, 431.200],
  ["TopMetal1", 335.200, 481.600],
  ["TopMetal1", 335.200, 532.000],
  ["TopMetal1", 335.200, 582.400],
  ["TopMetal1", 335.200, 632.800],
  ["TopMetal1", 335.200, 683.200],
  ["TopMetal1", 335.200, 733.600],
  ["TopMetal1", 335.200, 784.000],
  ["TopMetal1", 335.200, 834.400],
  ["TopMetal1", 335.200, 884.800],
  ["TopMetal1", 335.200, 935.200],
  ["TopMetal1", 335.200, 985.600],
  ["TopMetal1", 335.200, 1036.000],
  ["TopMetal1", 385.600, 28.000],
  ["TopMetal1", 385.600, 78.400],
  ["TopMetal1", 385.600, 128.800],
  ["TopMetal1", 385.600, 179.200],
  ["TopMetal1", 385.600, 229.600],
  ["TopMetal1", 385.600, 280.000],
  ["TopMetal1", 385.600, 330.400],
  ["TopMetal1", 385.600, 380.800],
  ["TopMetal1", 385.600, 431.200],
  ["TopMetal1", 385.600, 481.600],
  ["TopMetal1", 385.600, 532.000],
  ["TopMetal1", 385.600, 582.400],
  ["TopMetal1", 385.600, 632.800],
  ["TopMetal1", 385.600, 683.200],
  ["TopMetal1", 385.600, 733.600],
  ["TopMetal1", 385.600, 784.000],
  ["TopMetal1", 385.600, 834.400],
  ["TopMetal1", 385.600, 884.800],
  ["TopMetal1", 385.600, 935.200],
  ["TopMetal1", 385.600, 985.600],
  ["TopMetal1", 385.600, 1036.000],
  ["TopMetal1", 436.000, 28.000],
  ["TopMetal1", 436.000, 78.400],
  ["TopMetal1", 436.000, 128.800],
  ["TopMetal1", 436.000, 179.200],
  ["TopMetal1", 436.000, 229.600],
  ["TopMetal1", 436.000, 280.000],
  ["TopMetal1", 436.000, 330.400],
  ["TopMetal1", 436.000, 380.800],
  ["TopMetal1", 436.000, 431.200],
  ["TopMetal1", 436.000, 481.600],
  ["TopMetal1", 436.000, 532.000],
  ["TopMetal1", 436.000, 582.400],
  ["TopMetal1", 436.000, 632.800],
  ["TopMetal1", 436.000, 683.200],
  ["TopMetal1", 436.000, 733.600],
  ["TopMetal1", 436.000, 784.000],
  ["TopMetal1", 436.000, 834.400],
  ["TopMetal1", 436.000, 884.800],
  ["TopMetal1", 436.000, 935.200],
  ["TopMetal1", 436.000, 985.600],
  ["TopMetal1", 436.000, 1036.000],
  ["TopMetal1", 486.400, 28.000],
  ["TopMetal1", 486.400, 78.400],
  ["TopMetal1", 486.400, 128.800],
  ["TopMetal1", 486.400, 179.200],
  ["TopMetal1", 486.400, 229.600],
  ["TopMetal1", 486.400, 280.000],
  ["TopMetal1", 486.400, 330.400],
  ["TopMetal1", 486.400, 380.800],
  ["TopMetal1", 486.400, 431.200],
  ["TopMetal1", 486.400, 481.600],
  ["TopMetal1", 486.400, 532.000],
  ["TopMetal1", 486.400, 582.400],
  ["TopMetal1", 486.400, 632.800],
  ["TopMetal1", 486.400, 683.200],
  ["TopMetal1", 486.400, 733.600],
  ["TopMetal1", 486.400, 784.000],
  ["TopMetal1", 486.400, 834.400],
  ["TopMetal1", 486.400, 884.800],
  ["TopMetal1", 486.400, 935.200],
  ["TopMetal1", 486.400, 985.600],
  ["TopMetal1", 486.400, 1036.000],
  ["TopMetal1", 536.800, 28.000],
  ["TopMetal1", 536.800, 78.400],
  ["TopMetal1", 536.800, 128.800],
  ["TopMetal1", 536.800, 179.200],
  ["TopMetal1", 536.800, 229.600],
  ["TopMetal1", 536.800, 280.000],
  ["TopMetal1", 536.800, 330.400],
  ["TopMetal1", 536.800, 380.800],
  ["TopMetal1", 536.800, 431.200],
  ["TopMetal1", 536.800, 481.600],
  ["TopMetal1", 536.800, 532.000],
  ["TopMetal1", 536.800, 582.400],
  ["TopMetal1", 536.800, 632.800],
  ["TopMetal1", 536.800, 683.200],
  ["TopMetal1", 536.800, 733.600],
  ["TopMetal1", 536.800, 784.000],
  ["TopMetal1", 536.800, 834.400],
  ["TopMetal1", 536.800, 884.800],
  ["TopMetal1", 536.800, 935.200],
  ["TopMetal1", 536.800, 985.600],
  ["TopMetal1", 536.800, 1036.000],
  ["TopMetal1", 587.200, 28.000],
  ["TopMetal1", 587.200, 78.400],
  ["TopMetal1", 587.200, 128.800],
  ["TopMetal1", 587.200, 179.200],
  ["TopMetal1", 587.200, 229.600],
  ["TopMetal1", 587.200, 280.000],
  ["TopMetal1", 587.200, 330.400],
  ["TopMetal1", 587.200, 380.800],
  ["TopMetal1", 587.200, 431.200],
  ["TopMetal1", 587.200, 481.600],
  ["TopMetal1", 587.200, 532.000],
  ["TopMetal1", 587.200, 582.400],
  ["TopMetal1", 587.200, 632.800],
  ["TopMetal1", 587.200, 683.200],
  ["TopMetal1", 587.200, 733.600],
  ["TopMetal1", 587.200, 784.000],
  ["TopMetal1", 587.200, 834.400],
  ["TopMetal1", 587.200, 884.800],
  ["TopMetal1", 587.200, 935.200],
  ["TopMetal1", 587.200, 985.600],
  ["TopMetal1", 587.200, 1036.000],
  ["TopMetal1", 637.600, 28.000],
  ["TopMetal1", 637.600, 78.400],
  ["TopMetal1", 637.600, 128.800],
  ["TopMetal1", 637.600, 179.200],
  ["TopMetal1", 637.600, 229.600],
  ["TopMetal1", 637.600, 280.000],
  ["TopMetal1", 637.600, 330.400],
  ["TopMetal1", 637.600, 380.800],
  ["TopMetal1", 637.600, 431.200],
  ["TopMetal1", 637.600, 481.600],
  ["TopMetal1", 637.600, 532.000],
  ["TopMetal1", 637.600, 582.400],
  ["TopMetal1", 637.600, 632.800],
  ["TopMetal1", 637.600, 683.200],
  ["TopMetal1", 637.600, 733.600],
  ["TopMetal1", 637.600, 784.000],
  ["TopMetal1", 637.600, 834.400],
  ["TopMetal1", 637.600, 884.800],
  ["TopMetal1", 637.600, 935.200],
  ["TopMetal1", 637.600, 985.600],
  ["TopMetal1", 637.600, 1036.000],
  ["TopMetal1", 688.000, 28.000],
  ["TopMetal1", 688.000, 78.400],
  ["TopMetal1", 688.000, 128.800],
  ["TopMetal1", 688.000, 179.200],
  ["TopMetal1", 688.000, 229.600],
  ["TopMetal1", 688.000, 280.000],
  ["TopMetal1", 688.000, 330.400],
  ["TopMetal1", 688.000, 380.800],
  ["TopMetal1", 688.000, 431.200],
  ["TopMetal1", 688.000, 481.600],
  ["TopMetal1", 688.000, 532.000],
  ["TopMetal1", 688.000, 582.400],
  ["TopMetal1", 688.000, 632.800],
  ["TopMetal1", 688.000, 683.200],
  ["TopMetal1", 688.000, 733.600],
  ["TopMetal1", 688.000, 784.000],
  ["TopMetal1", 688.000, 834.400],
  ["TopMetal1", 688.000, 884.800],
  ["TopMetal1", 688.000, 935.200],
  ["TopMetal1", 688.000, 985.600],
  ["TopMetal1", 688.000, 1036.000],
  ["TopMetal1", 738.400, 28.000],
  ["TopMetal1", 738.400, 78.400],
  ["TopMetal1", 738.400, 128.800],
  ["TopMetal1", 738.400, 179.200],
  ["TopMetal1", 738.400, 229.600],
  ["TopMetal1", 738.400, 280.000],
  ["TopMetal1", 738.400, 330.400],
  ["TopMetal1", 738.400, 380.800],
  ["TopMetal1", 738.400, 431.200],
  ["TopMetal1", 738.400, 481.600],
  ["TopMetal1", 738.400, 532.000],
  ["TopMetal1", 738.400, 582.400],
  ["TopMetal1", 738.400, 632.800],
  ["TopMetal1", 738.400, 683.200],
  ["TopMetal1", 738.400, 733.600],
  ["TopMetal1", 738.400, 784.000],
  ["TopMetal1", 738.400, 834.400],
  ["TopMetal1", 738.400, 884.800],
  ["TopMetal1", 738.400, 935.200],
  ["TopMetal1", 738.400, 985.600],
  ["TopMetal1", 738.400, 1036.000],
  ["TopMetal1", 788.800, 28.000],
  ["TopMetal1", 788.800, 78.400],
  ["TopMetal1", 788.800, 128.800],
  ["TopMetal1", 788.800, 179.200],
  ["TopMetal1", 788.800, 229.600],
  ["TopMetal1", 788.800, 280.000],
  ["TopMetal1", 788.800, 330.400],
  ["TopMetal1", 788.800, 380.800],
  ["TopMetal1", 788.800, 431.200],
  ["TopMetal1", 788.800, 481.600],
  ["TopMetal1", 788.800, 532.000],
  ["TopMetal1", 788.800, 582.400],
  ["TopMetal1", 788.800, 632.800],
  ["TopMetal1", 788.800, 683.200],
  ["TopMetal1", 788.800, 733.600],
  ["TopMetal1", 788.800, 784.000],
  ["TopMetal1", 788.800, 834.400],
  ["TopMetal1", 788.800, 884.800],
  ["TopMetal1", 788.800, 935.200],
  ["TopMetal1", 788.800, 985.600],
  ["TopMetal1", 788.800, 1036.000],
  ["TopMetal1", 839.200, 28.000],
  ["TopMetal1", 839.200, 78.400],
  ["TopMetal1", 839.200, 128.800],
  ["TopMetal1", 839.200, 179.200],
  ["TopMetal1", 839.200, 229.600],
  ["TopMetal1", 839.200, 280.000],
  ["TopMetal1", 839.200, 330.400],
  ["TopMetal1", 839.200, 380.800],
  ["TopMetal1", 839.200, 431.200],
  ["TopMetal1", 839.200, 481.600],
  ["TopMetal1", 839.200, 532.000],
  ["TopMetal1", 839.200, 582.400],
  ["TopMetal1", 839.200, 632.800],
  ["TopMetal1", 839.200, 683.200],
  ["TopMetal1", 839.200, 733.600],
  ["TopMetal1", 839.200, 784.000],
  ["TopMetal1", 839.200, 834.400],
  ["TopMetal1", 839.200, 884.800],
  ["TopMetal1", 839.200, 935.200],
  ["TopMetal1", 839.200, 985.600],
  ["TopMetal1", 839.200, 1036.000],
  ["TopMetal1", 889.600, 28.000],
  ["TopMetal1", 889.600, 78.400],
  ["TopMetal1", 889.600, 128.800],
  ["TopMetal1", 889.600, 179.200],
  ["TopMetal1", 889.600, 229.600],
  ["TopMetal1", 889.600, 280.000],
  ["TopMetal1", 889.600, 330.400],
  ["TopMetal1", 889.600, 380.800],
  ["TopMetal1", 889.600, 431.200],
  ["TopMetal1", 889.600, 481.600],
  ["TopMetal1", 889.600, 532.000],
  ["TopMetal1", 889.600, 582.400],
  ["TopMetal1", 889.600, 632.800],
  ["TopMetal1", 889.600, 683.200],
  ["TopMetal1", 889.600, 733.600],
  ["TopMetal1", 889.600, 784.000],
  ["TopMetal1", 889.600, 834.400],
  ["TopMetal1", 889.600, 884.800],
  ["TopMetal1", 889.600, 935.200],
  ["TopMetal1", 889.600, 985.600],
  ["TopMetal1", 889.600, 1036.000],
  ["TopMetal1", 940.000, 28.000],
  ["TopMetal1", 940.000, 78.400],
  ["TopMetal1", 940.000, 128.800],
  ["TopMetal1", 940.000, 179.200],
  ["TopMetal1", 940.000, 229.600],
  ["TopMetal1", 940.000, 280.000],
  ["TopMetal1", 940.000, 330.400],
  ["TopMetal1", 940.000, 380.800],
  ["TopMetal1", 940.000, 431.200],
  ["TopMetal1", 940.000, 481.600],
  ["TopMetal1", 940.000, 532.000],
  ["TopMetal1", 940.000, 582.400],
  ["TopMetal1", 940.000, 632.800],
  ["TopMetal1", 940.000, 683.200],
  ["TopMetal1", 940.000, 733.600],
  ["TopMetal1", 940.000, 784.000],
  ["TopMetal1", 940.000, 834.400],
  ["TopMetal1", 940.000, 884.800],
  ["TopMetal1", 940.000, 935.200],
  ["TopMetal1", 940.000, 985.600],
  ["TopMetal1", 940.000, 1036.000],
  ["TopMetal1", 990.400, 28.000],
  ["TopMetal1", 990.400, 78.400],
  ["TopMetal1", 990.400, 128.800],
  ["TopMetal1", 990.400, 179.200],
  ["TopMetal1", 990.400, 229.600],
  ["TopMetal1", 990.400, 280.000],
  ["TopMetal1", 990.400, 330.400],
  ["TopMetal1", 990.400, 380.800],
  ["TopMetal1", 990.400, 431.200],
  ["TopMetal1", 990.400, 481.600],
  ["TopMetal1", 990.400, 532.000],
  ["TopMetal1", 990.400, 582.400],
  ["TopMetal1", 990.400, 632.800],
  ["TopMetal1", 990.400, 683.200],
  ["TopMetal1", 990.400, 733.600],
  ["TopMetal1", 990.400, 784.000],
  ["TopMetal1", 990.400, 834.400],
  ["TopMetal1", 990.400, 884.800],
  ["TopMetal1", 990.400, 935.200],
  ["TopMetal1", 990.400, 985.600],
  ["TopMetal1", 990.400, 1036.000],
  ["TopMetal1", 1040.800, 28.000],
  ["TopMetal1", 1040.800, 78.400],
  ["TopMetal1", 1040.800, 128.800],
  ["TopMetal1", 1040.800, 179.200],
  ["TopMetal1", 1040.800, 229.600],
  ["TopMetal1", 1040.800, 280.000],
  ["TopMetal1", 1040.800, 330.400],
  ["TopMetal1", 1040.800, 380.800],
  ["TopMetal1", 1040.800, 431.200],
  ["TopMetal1", 1040.800, 481.600],
  ["TopMetal1", 1040.800, 532.000],
  ["TopMetal1", 1040.800, 582.400],
  ["TopMetal1", 1040.800, 632.800],
  ["TopMetal1", 1040.800, 683.200],
  ["TopMetal1", 1040.800, 733.600],
  ["TopMetal1", 1040.800, 784.000],
  ["TopMetal1", 1040.800, 834.400],
  ["TopMetal1", 1040.800, 884.800],
  ["TopMetal1", 1040.800, 935.200],
  ["TopMetal1", 1040.800, 985.600],
  ["TopMetal1", 1040.800, 1036.000],
  ["TopMetal1", 1091.200, 28.000],
  ["TopMetal1", 1091.200, 78.400],
  ["TopMetal1", 1091.200, 128.800],
  ["TopMetal1", 1091.200, 179.200],
  ["TopMetal1", 1091.200, 229.600],
  ["TopMetal1", 1091.200, 280.000],
  ["TopMetal1", 1091.200, 330.400],
  ["TopMetal1", 1091.200, 380.800],
  ["TopMetal1", 1091.200, 431.200],
  ["TopMetal1", 1091.200, 481.600],
  ["TopMetal1", 1091.200, 532.000],
  ["TopMetal1", 1091.200, 582.400],
  ["TopMetal1", 1091.200, 632.800],
  ["TopMetal1", 1091.200, 683.200],
  ["TopMetal1", 1091.200, 733.600],
  ["TopMetal1", 1091.200, 784.000],
  ["TopMetal1", 1091.200, 834.400],
  ["TopMetal1", 1091.200, 884.800],
  ["TopMetal1", 1091.200, 935.200],
  ["TopMetal1", 1091.200, 985.600],
  ["TopMetal1", 1091.200, 1036.000],
  ["TopMetal1", 1141.600, 28.000],
  ["TopMetal1", 1141.600, 78.400],
  ["TopMetal1", 1141.600, 128.800],
  ["TopMetal1", 1141.600, 179.200],
  ["TopMetal1", 1141.600, 229.600],
  ["TopMetal1", 1141.600, 280.000],
  ["TopMetal1", 1141.600, 330.400],
  ["TopMetal1", 1141.600, 380.800],
  ["TopMetal1", 1141.600, 431.200],
  ["TopMetal1", 1141.600, 481.600],
  ["TopMetal1", 1141.600, 532.000],
  ["TopMetal1", 1141.600, 582.400],
  ["TopMetal1", 1141.600, 632.800],
  ["TopMetal1", 1141.600, 683.200],
  ["TopMetal1", 1141.600, 733.600],
  ["TopMetal1", 1141.600, 784.000],
  ["TopMetal1", 1141.600, 834.400],
  ["TopMetal1", 1141.600, 884.800],
  ["TopMetal1", 1141.600, 935.200],
  ["TopMetal1", 1141.600, 985.600],
  ["TopMetal1", 1141.600, 1036.000],
  ["TopMetal1", 1192.000, 28.000],
  ["TopMetal1", 1192.000, 78.400],
  ["TopMetal1", 1192.000, 128.800],
  ["TopMetal1", 1192.000, 179.200],
  ["TopMetal1", 1192.000, 229.600],
  ["TopMetal1", 1192.000, 280.000],
  ["TopMetal1", 1192.000, 330.400],
  ["TopMetal1", 1192.000, 380.800],
  ["TopMetal1", 1192.000, 431.200],
  ["TopMetal1", 1192.000, 481.600],
  ["TopMetal1", 1192.000, 532.000],
  ["TopMetal1", 1192.000, 582.400],
  ["TopMetal1", 1192.000, 632.800],
  ["TopMetal1", 1192.000, 683.200],
  ["TopMetal1", 1192.000, 733.600],
  ["TopMetal1", 1192.000, 784.000],
  ["TopMetal1", 1192.000, 834.400],
  ["TopMetal1", 1192.000, 884.800],
  ["TopMetal1", 1192.000, 935.200],
  ["TopMetal1", 1192.000, 985.600],
  ["TopMetal1", 1192.000, 1036.000],
  ["TopMetal1", 1242.400, 28.000],
  ["TopMetal1", 1242.400, 78.400],
  ["TopMetal1", 1242.400, 128.800],
  ["TopMetal1", 1242.400, 179.200],
  ["TopMetal1", 1242.400, 229.600],
  ["TopMetal1", 1242.400, 280.000],
  ["TopMetal1", 1242.400, 330.400],
  ["TopMetal1", 1242.400, 380.800],
  ["TopMetal1", 1242.400, 431.200],
  ["TopMetal1", 1242.400, 481.600],
  ["TopMetal1", 1242.400, 532.000],
  ["TopMetal1", 1242.400, 582.400],
  ["TopMetal1", 1242.400, 632.800],
  ["TopMetal1", 1242.400, 683.200],
  ["TopMetal1", 1242.400, 733.600],
  ["TopMetal1", 1242.400, 784.000],
  ["TopMetal1", 1242.400, 834.400],
  ["TopMetal1", 1242.400, 884.800],
  ["TopMetal1", 1242.400, 935.200],
  ["TopMetal1", 1242.400, 985.600],
  ["TopMetal1", 1242.400, 1036.000],
]
sources.VSS = [
  ["TopMetal1", 16.800, 12.000],
  ["TopMetal1", 16.800, 62.400],
  ["TopMetal1", 16.800, 112.800],
  ["TopMetal1", 16.800, 163.200],
  ["TopMetal1", 16.800, 213.600],
  ["TopMetal1", 16.800, 264.000],
  ["TopMetal1", 16.800, 314.400],
  ["TopMetal1", 16.800, 364.800],
  ["TopMetal1", 16.800, 415.200],
  ["TopMetal1", 16.800, 465.600],
  ["TopMetal1", 16.800, 516.000],
  ["TopMetal1", 16.800, 566.400],
  ["TopMetal1", 16.800, 616.800],
  ["TopMetal1", 16.800, 667.200],
  ["TopMetal1", 16.800, 717.600],
  ["TopMetal1", 16.800, 768.000],
  ["TopMetal1", 16.800, 818.400],
  ["TopMetal1", 16.800, 868.800],
  ["TopMetal1", 16.800, 919.200],
  ["TopMetal1", 16.800, 969.600],
  ["TopMetal1", 16.800, 1020.000],
  ["TopMetal1", 16.800, 1070.400],
  ["TopMetal1", 67.200, 12.000],
  ["TopMetal1", 67.200, 62.400],
  ["TopMetal1", 67.200, 112.800],
  ["TopMetal1", 67.200, 163.200],
  ["TopMetal1", 67.200, 213.600],
  ["TopMetal1", 67.200, 264.000],
  ["TopMetal1", 67.200, 314.400],
  ["TopMetal1", 67.200, 364.800],
  ["TopMetal1", 67.200, 415.200],
  ["TopMetal1", 67.200, 465.600],
  ["TopMetal1", 67.200, 516.000],
  ["TopMetal1", 67.200, 566.400],
  ["TopMetal1", 67.200, 616.800],
  ["TopMetal1", 67.200, 667.200],
  ["TopMetal1", 67.200, 717.600],
  ["TopMetal1", 67.200, 768.000],
  ["TopMetal1", 67.200, 818.400],
  ["TopMetal1", 67.200, 868.800],
  ["TopMetal1", 67.200, 919.200],
  ["TopMetal1", 67.200, 969.600],
  ["TopMetal1", 67.200, 1020.000],
  ["TopMetal1", 67.200, 1070.400],
  ["TopMetal1", 117.600, 12.000],
  ["TopMetal1", 117.600, 62.400],
  ["TopMetal1", 117.600, 112.800],
  ["TopMetal1", 117.600, 163.200],
  ["TopMetal1", 117.600, 213.600],
  ["TopMetal1", 117.600, 264.000],
  ["TopMetal1", 117.600, 314.400],
  ["TopMetal1", 117.600, 364.800],
  ["TopMetal1", 117.600, 415.200],
  ["TopMetal1", 117.600, 465.600],
  ["TopMetal1", 117.600, 516.000],
  ["TopMetal1", 117.600, 566.400],
  ["TopMetal1", 117.600, 616.800],
  ["TopMetal1", 117.600, 667.200],
  ["TopMetal1", 117.600, 717.600],
  ["TopMetal1", 117.600, 768.000],
  ["TopMetal1", 117.600, 818.400],
  ["TopMetal1", 117.600, 868.800],
  ["TopMetal1", 117.600, 919.200],
  ["TopMetal1", 117.600, 969.600],
  ["TopMetal1", 117.600, 1020.000],
  ["TopMetal1", 117.600, 1070.400],
  ["TopMetal1", 168.000, 12.000],
  ["TopMetal1", 168.000, 62.400],
  ["TopMetal1", 168.000, 112.800],
  ["TopMetal1", 168.000, 163.200],
  ["TopMetal1", 168.000, 213.600],
  ["TopMetal1", 168.000, 264.000],
  ["TopMetal1", 168.000, 314.400],
  ["TopMetal1", 168.000, 364.800],
  ["TopMetal1", 168.000, 415.200],
  ["TopMetal1", 168.000, 465.600],
  ["TopMetal1", 168.000, 516.000],
  ["TopMetal1", 168.000, 566.400],
  ["TopMetal1", 168.000, 616.800],
  ["TopMetal1", 168.000, 667.200],
  ["TopMetal1", 168.000, 717.600],
  ["TopMetal1", 168.000, 768.000],
  ["TopMetal1", 168.000, 818.400],
  ["TopMetal1", 168.000, 868.800],
  ["TopMetal1", 168.000, 919.200],
  ["TopMetal1", 168.000, 969.600],
  ["TopMetal1", 168.000, 1020.000],
  ["TopMetal1", 168.000, 1070.400],
  ["TopMetal1", 218.400, 12.000],
  ["TopMetal1", 218.400, 62.400],
  ["TopMetal1", 218.400, 112.800],
  ["TopMetal1", 218.400, 163.200],
  ["TopMetal1", 218.400, 213.600],
  ["TopMetal1", 218.400, 264.000],
  ["TopMetal1", 218.400, 314.400],
  ["TopMetal1", 218.400, 364.800],
  ["TopMetal1", 218.400, 415.200],
  ["TopMetal1", 218.400, 465.600],
  ["TopMetal1", 218.400, 516.000],
  ["TopMetal1", 218.400, 566.400],
  ["TopMetal1", 218.400, 616.800],
  ["TopMetal1", 218.400, 667.200],
  ["TopMetal1", 218.400, 717.600],
  ["TopMetal1", 218.400, 768.000],
  ["TopMetal1", 218.400, 818.400],
  ["TopMetal1", 218.400, 868.800],
  ["TopMetal1", 218.400, 919.200],
  ["TopMetal1", 218.400, 969.600],
  ["TopMetal1", 218.400, 1020.000],
  ["TopMetal1", 218.400, 1070.400],
  ["TopMetal1", 268.800, 12.000],
  ["TopMetal1", 268.800, 62.400],
  ["TopMetal1", 268.800, 112.800],
  ["TopMetal1", 268.800, 163.200],
  ["TopMetal1", 268.800, 213.600],
  ["TopMetal1", 268.800, 264.000],
  ["TopMetal1", 268.800, 314.400],
  ["TopMetal1", 268.800, 364.800],
  ["TopMetal1", 268.800, 415.200],
  ["TopMetal1", 268.800, 465.600],
  ["TopMetal1", 268.800, 516.000],
  ["TopMetal1", 268.800, 566.400],
  ["TopMetal1", 268.800, 616.800],
  ["TopMetal1", 268.800, 667.200],
  ["TopMetal1", 268.800, 717.600],
  ["TopMetal1", 268.800, 768.000],
  ["TopMetal1", 268.800, 818.400],
  ["TopMetal1", 268.800, 868.800],
  ["TopMetal1", 268.800, 919.200],
  ["TopMetal1", 268.800, 969.600],
  ["TopMetal1", 268.800, 1020.000],
  ["TopMetal1", 268.800, 1070.400],
  ["TopMetal1", 319.200, 12.000],
  ["TopMetal1", 319.200, 62.400],
  ["TopMetal1", 319.200, 112.800],
  ["TopMetal1", 319.200, 163.200],
  ["TopMetal1", 319.200, 213.600],
  ["TopMetal1", 319.200, 264.000],
  ["TopMetal1", 319.200, 314.400],
  ["TopMetal1", 319.200, 364.800],
  ["TopMetal1", 319.200, 415.200],
  ["TopMetal1", 319.200, 465.600],
  ["TopMetal1", 319.200, 516.000],
  ["TopMetal1", 319.200, 566.400],
  ["TopMetal1", 319.200, 616.800],
  ["TopMetal1", 319.200, 667.200],
  ["TopMetal1", 319.200, 717.600],
  ["TopMetal1", 319.200, 768.000],
  ["TopMetal1", 319.200, 818.400],
  ["TopMetal1", 319.200, 868.800],
  ["TopMetal1", 319.200, 919.200],
  ["TopMetal1", 319.200, 969.600],
  ["TopMetal1", 319.200, 1020.000],
  ["TopMetal1", 319.200, 1070.400],
  ["TopMetal1", 369.600, 12.000],
  ["TopMetal1", 369.600, 62.400],
  ["TopMetal1", 369.600, 112.800],
  ["TopMetal1", 369.600, 163.200],
  ["TopMetal1", 369.600, 213.600],
  ["TopMetal1", 369.600, 264.000],
  ["TopMetal1", 369.600, 314.400],
  ["TopMetal1", 369.600, 364.800],
  ["TopMetal1", 369.600, 415.200],
  ["TopMetal1", 369.600, 465.600],
  ["TopMetal1", 369.600, 516.000],
  ["TopMetal1", 369.600, 566.400],
  ["TopMetal1", 369.600, 616.800],
  ["TopMetal1", 369.600, 667.200],
  ["TopMetal1", 369.600, 717.600],
  ["TopMetal1", 369.600, 768.000],
  ["TopMetal1", 369.600, 818.400],
  ["TopMetal1", 369.600, 868.800],
  ["TopMetal1", 369.600, 919.200],
  ["TopMetal1", 369.600, 969.600],
  ["TopMetal1", 369.600, 1020.000],
  ["TopMetal1", 369.600, 1070.400],
  ["TopMetal1", 420.000, 12.000],
  ["TopMetal1", 420.000, 62.400],
  ["TopMetal1", 420.000, 112.800],
  ["TopMetal1", 420.000, 163.200],
  ["TopMetal1", 420.000, 213.600],
  ["TopMetal1", 420.000, 264.000],
  ["TopMetal1", 420.000, 314.400],
  ["TopMetal1", 420.000, 364.800],
  ["TopMetal1", 420.000, 415.200],
  ["TopMetal1", 420.000, 465.600],
  ["TopMetal1", 420.000, 516.000],
  ["TopMetal1", 420.000, 566.400],
  ["TopMetal1", 420.000, 616.800],
  ["TopMetal1", 420.000, 667.200],
  ["TopMetal1", 420.000, 717.600],
  ["TopMetal1", 420.000, 768.000],
  ["TopMetal1", 420.000, 818.400],
  ["TopMetal1", 420.000, 868.800],
  ["TopMetal1", 420.000, 919.200],
  ["TopMetal1", 420.000, 969.600],
  ["TopMetal1", 420.000, 1020.000],
  ["TopMetal1", 420.000, 1070.400],
  ["TopMetal1", 470.400, 12.000],
  ["TopMetal1", 470.400, 62.400],
  ["TopMetal1", 470.400, 112.800],
  ["TopMetal1", 470.400, 163.200],
  ["TopMetal1", 470.400, 213.600],
  ["TopMetal1", 470.400, 264.000],
  ["TopMetal1", 470.400, 314.400],
  ["TopMetal1", 470.400, 364.800],
  ["TopMetal1", 470.400, 415.200],
  ["TopMetal1", 470.400, 465.600],
  ["TopMetal1", 470.400, 516.000],
  ["TopMetal1", 470.400, 566.400],
  ["TopMetal1", 470.400, 616.800],
  ["TopMetal1", 470.400, 667.200],
  ["TopMetal1", 470.400, 717.600],
  ["TopMetal1", 470.400, 768.000],
  ["TopMetal1", 470.400, 818.400],
  ["TopMetal1", 470.400, 868.800],
  ["TopMetal1", 470.400, 919.200],
  ["TopMetal1", 470.400, 969.600],
  ["TopMetal1", 470.400, 1020.000],
  ["TopMetal1", 470.400, 1070.400],
  ["TopMetal1", 520.800, 12.000],
  ["TopMetal1", 520.800, 62.400],
  ["TopMetal1", 520.800, 112.800],
  ["TopMetal1", 520.800, 163.200],
  ["TopMetal1", 520.800, 213.600],
  ["TopMetal1", 520.800, 264.000],
  ["TopMetal1", 520.800, 314.400],
  ["TopMetal1", 520.800, 364.800],
  ["TopMetal1", 520.800, 415.200],
  ["TopMetal1", 520.800, 465.600],
  ["TopMetal1", 520.800, 516.000],
  ["TopMetal1", 520.800, 566.400],
  ["TopMetal1", 520.800, 616.800],
  ["TopMetal1", 520.800, 667.200],
  ["TopMetal1", 520.800, 717.600],
  ["TopMetal1", 520.800, 768.000],
  ["TopMetal1", 520.800, 818.400],
  ["TopMetal1", 520.800, 868.800],
  ["TopMetal1", 520.800, 919.200],
  ["TopMetal1", 520.800, 969.600],
  ["TopMetal1", 520.800, 1020.000],
  ["TopMetal1", 520.800, 1070.400],
  ["TopMetal1", 571.200, 12.000],
  ["TopMetal1", 571.200, 62.400],
  ["TopMetal1", 571.200, 112.800],
  ["TopMetal1", 571.200, 163.200],
  ["TopMetal1", 571.200, 213.600],
  ["TopMetal1", 571.200, 264.000],
  ["TopMetal1", 571.200, 314.400],
  ["TopMetal1", 571.200, 364.800],
  ["TopMetal1", 571.200, 415.200],
  ["TopMetal1", 571.200, 465.600],
  ["TopMetal1", 571.200, 516.000],
  ["TopMetal1", 571.200, 566.400],
  ["TopMetal1", 571.200, 616.800],
  ["TopMetal1", 571.200, 667.200],
  ["TopMetal1", 571.200, 717.600],
  ["TopMetal1", 571.200, 768.000],
  ["TopMetal1", 571.200, 818.400],
  ["TopMetal1", 571.200, 868.800],
  ["TopMetal1", 571.200, 919.200],
  ["TopMetal1", 571.200, 969.600],
  ["TopMetal1", 571.200, 1020.000],
  ["TopMetal1", 571.200, 1070.400],
  ["TopMetal1", 621.600, 12.000],
  ["TopMetal1", 621.600, 62.400],
  ["TopMetal1", 621.600, 112.800],
  ["TopMetal1", 621.600, 163.200],
  ["TopMetal1", 621.600, 213.600],
  ["TopMetal1", 621.600, 264.000],
  ["TopMetal1", 621.600, 314.400],
  ["TopMetal1", 621.600, 364.800],
  ["TopMetal1", 621.600, 415.200],
  ["TopMetal1", 621.600, 465.600],
  ["TopMetal1", 621.600, 516.000],
  ["TopMetal1", 621.600, 566.400],
  ["TopMetal1", 621.600, 616.800],
  ["TopMetal1", 621.600, 667.200],
  ["TopMetal1", 621.600, 717.600],
  ["TopMetal1", 621.600, 768.000],
  ["TopMetal1", 621.600, 818.400],
  ["TopMetal1", 621.600, 868.800],
  ["TopMetal1", 621.600, 919.200],
  ["TopMetal1", 621.600, 969.600],
  ["TopMetal1", 621.600, 1020.000],
  ["TopMetal1", 621.600, 1070.400],
  ["TopMetal1", 672.000, 12.000],
  ["TopMetal1", 672.000, 62.400],
  ["TopMetal1", 672.000, 112.800],
  ["TopMetal1", 672.000, 163.200],
  ["TopMetal1", 672.000, 213.600],
  ["TopMetal1", 672.000, 264.000],
  ["TopMetal1", 672.000, 314.400],
  ["TopMetal1", 672.000, 364.800],
  ["TopMetal1", 672.000, 415.200],
  ["TopMetal1", 672.000, 465.600],
  ["TopMetal1", 672.000, 516.000],
  ["TopMetal1", 672.000, 566.400],
  ["TopMetal1", 672.000, 616.800],
  ["TopMetal1", 672.000, 667.200],
  ["TopMetal1", 672.000, 717.600],
  ["TopMetal1", 672.000, 768.000],
  ["TopMetal1", 672.000, 818.400],
  ["TopMetal1", 672.000, 868.800],
  ["TopMetal1", 672.000, 919.200],
  ["TopMetal1", 672.000, 969.600],
  ["TopMetal1", 672.000, 1020.000],
  ["TopMetal1", 672.000, 1070.400],
  ["TopMetal1", 722.400, 12.000],
  ["TopMetal1", 722.400, 62.400],
  ["TopMetal1", 722.400, 112.800],
  ["TopMetal1", 722.400, 163.200],
  ["TopMetal1", 722.400, 213.600],
  ["TopMetal1", 722.400, 264.000],
  ["TopMetal1", 722.400, 314.400],
  ["TopMetal1", 722.400, 364.800],
  ["TopMetal1", 722.400, 415.200],
  ["TopMetal1", 722.400, 465.600],
  ["TopMetal1", 722.400, 516.000],
  ["TopMetal1", 722.400, 566.400],
  ["TopMetal1", 722.400, 616.800],
  ["TopMetal1", 722.400, 667.200],
  ["TopMetal1", 722.400, 717.600],
  ["TopMetal1", 722.400, 768.000],
  ["TopMetal1", 722.400, 818.400],
  ["TopMetal1", 722.400, 868.800],
  ["TopMetal1", 722.400, 919.200],
  ["TopMetal1", 722.400, 969.600],
  ["TopMetal1", 722.400, 1020.000],
  ["TopMetal1", 722.400, 1070.400],
  ["TopMetal1", 772.800, 12.000],
  ["TopMetal1", 772.800, 62.400],
  ["TopMetal1", 772.800, 112.800],
  ["TopMetal1", 772.800, 163.200],
  ["TopMetal1", 772.800, 213.600],
  ["TopMetal1", 772.800, 264.000],
  ["TopMetal1", 772.800, 314.400],
  ["TopMetal1", 772.800, 364.800],
  ["TopMetal1", 772.800, 415.200],
  ["TopMetal1", 772.800, 465.600],
  ["TopMetal1", 772.800, 516.000],
  ["TopMetal1", 772.800, 566.400],
  ["TopMetal1", 772.800, 616.800],
  ["TopMetal1", 772.800, 667.200],
  ["TopMetal1", 772.800, 717.600],
  ["TopMetal1", 772.800, 768.000],
  ["TopMetal1", 772.800, 818.400],
  ["TopMetal1", 772.800, 868.800],
  ["TopMetal1", 772.800, 919.200],
  ["TopMetal1", 772.800, 969.600],
  ["TopMetal1", 772.800, 1020.000],
  ["TopMetal1", 772.800, 1070.400],
  ["TopMetal1", 823.200, 12.000],
  ["TopMetal1", 823.200, 62.400],
  ["TopMetal1", 823.200, 112.800],
  ["TopMetal1", 823.200, 163.200],
  ["TopMetal1", 823.200, 213.600],
  ["TopMetal1", 823.200, 264.000],
  ["TopMetal1", 823.200, 314.400],
  ["TopMetal1", 823.200, 364.800],
  ["TopMetal1", 823.200, 415.200],
  ["TopMetal1", 823.200, 465.600],
  ["TopMetal1", 823.200, 516.000],
  ["TopMetal1", 823.200, 566.400],
  ["TopMetal1", 823.200, 616.800],
  ["TopMetal1", 823.200, 667.200],
  ["TopMetal1", 823.200, 717.600],
  ["TopMetal1", 823.200, 768.000],
  ["TopMetal1", 823.200, 818.400],
  ["TopMetal1", 823.200, 868.800],
  ["TopMetal1", 823.200, 919.200],
  ["TopMetal1", 823.200, 969.600],
  ["TopMetal1", 823.200, 1020.000],
  ["TopMetal1", 823.200, 1070.400],
  ["TopMetal1", 873.600, 12.000],
  ["TopMetal1", 873.600, 62.400],
  ["TopMetal1", 873.600, 112.800],
  ["TopMetal1", 873.600, 163.200],
  ["TopMetal1", 873.600, 213.600],
  ["TopMetal1", 873.600, 264.000],
  ["TopMetal1", 873.600, 314.400],
  ["TopMetal1", 873.600, 364.800],
  ["TopMetal1", 873.600, 415.200],
  ["TopMetal1", 873.600, 465.600],
  ["TopMetal1", 873.600, 516.000],
  ["TopMetal1", 873.600, 566.400],
  ["TopMetal1", 873.600, 616.800],
  ["TopMetal1", 873.600, 667.200],
  ["TopMetal1", 873.600, 717.600],
  ["TopMetal1", 873.600, 768.000],
  ["TopMetal1", 873.600, 818.400],
  ["TopMetal1", 873.600, 868.800],
  ["TopMetal1", 873.600, 919.200],
  ["TopMetal1", 873.600, 969.600],
  ["TopMetal1", 873.600, 1020.000],
  ["TopMetal1", 873.600, 1070.400],
  ["TopMetal1", 924.000, 12.000],
  ["TopMetal1", 924.000, 62.400],
  ["TopMetal1", 924.000, 112.800],
  ["TopMetal1", 924.000, 163.200],
  ["TopMetal1", 924.000, 213.600],
  ["TopMetal1", 924.000, 264.000],
  ["TopMetal1", 924.000, 314.400],
  ["TopMetal1", 924.000, 364.800],
  ["TopMetal1", 924.000, 415.200],
  ["TopMetal1", 924.000, 465.600],
  ["TopMetal1", 924.000, 516.000],
  ["TopMetal1", 924.000, 566.400],
  ["TopMetal1", 924.000, 616.800],
  ["TopMetal1", 924.000, 667.200],
  ["TopMetal1", 924.000, 717.600],
  ["TopMetal1", 924.000, 768.000],
  ["TopMetal1", 924.000, 818.400],
  ["TopMetal1", 924.000, 868.800],
  ["TopMetal1", 924.000, 919.200],
  ["TopMetal1", 924.000, 969.600],
  ["TopMetal1", 924.000, 1020.000],
  ["TopMetal1", 924.000, 1070.400],
  ["TopMetal1", 974.400, 12.000],
  ["TopMetal1", 974.400, 62.400],
  ["TopMetal1", 974.400, 112.800],
  ["TopMetal1", 974.400, 163.200],
  ["TopMetal1", 974.400, 213.600],
  ["TopMetal1", 974.400, 264.000],
  ["TopMetal1", 974.400, 314.400],
  ["TopMetal1", 974.400, 364.800],
  ["TopMetal1", 974.400, 415.200],
  ["TopMetal1", 974.400, 465.600],
  ["TopMetal1", 974.400, 516.000],
  ["TopMetal1", 974.400, 566.400],
  ["TopMetal1", 974.400, 616.800],
  ["TopMetal1", 974.400, 667.200],
  ["TopMetal1", 974.400, 717.600],
  ["TopMetal1", 974.400, 768.000],
  ["TopMetal1", 974.400, 818.400],
  ["TopMetal1", 974.400, 868.800],
  ["TopMetal1", 974.400, 919.200],
  ["TopMetal1", 974.400, 969.600],
  ["TopMetal1", 974.400, 1020.000],
  ["TopMetal1", 974.400, 1070.400],
  ["TopMetal1", 1024.800, 12.000],
  ["TopMetal1", 1024.800, 62.400],
  ["TopMetal1", 1024.800, 112.800],
  ["TopMetal1", 1024.800, 163.200],
  ["TopMetal1", 1024.800, 213.600],
  ["TopMetal1", 1024.800, 264.000],
  ["TopMetal1", 1024.800, 314.400],
  ["TopMetal1", 1024.800, 364.800],
  ["TopMetal1", 1024.800, 415.200],
  ["TopMetal1", 1024.800, 465.600],
  ["TopMetal1", 1024.800, 516.000],
  ["TopMetal1", 1024.800, 566.400],
  ["TopMetal1", 1024.800, 616.800],
  ["TopMetal1", 1024.800, 667.200],
  ["TopMetal1", 1024.800, 717.600],
  ["TopMetal1", 1024.800, 768.000],
  ["TopMetal1", 1024.800, 818.400],
  ["TopMetal1", 1024.800, 868.800],
  ["TopMetal1", 1024.800, 919.200],
  ["TopMetal1", 1024.800, 969.600],
  ["TopMetal1", 1024.800, 1020.000],
  ["TopMetal1", 1024.800, 1070.400],
  ["TopMetal1", 1075.200, 12.000],
  ["TopMetal1", 1075.200, 62.400],
  ["TopMetal1", 1075.200, 112.800],
  ["TopMetal1", 1075.200, 163.200],
  ["TopMetal1", 1075.200, 213.600],
  ["TopMetal1", 1075.200, 264.000],
  ["TopMetal1", 1075.200, 314.400],
  ["TopMetal1", 1075.200, 364.800],
  ["TopMetal1", 1075.200, 415.200],
  ["TopMetal1", 1075.200, 465.600],
  ["TopMetal1", 1075.200, 516.000],
  ["TopMetal1", 1075.200, 566.400],
  ["TopMetal1", 1075.200, 616.800],
  ["TopMetal1", 1075.200, 667.200],
  ["TopMetal1", 1075.200, 717.600],
  ["TopMetal1", 1075.200, 768.000],
  ["TopMetal1", 1075.200, 818.400],
  ["TopMetal1", 1075.200, 868.800],
  ["TopMetal1", 1075.200, 919.200],
  ["TopMetal1", 1075.200, 969.600],
  ["TopMetal1", 1075.200, 1020.000],
  ["TopMetal1", 1075.200, 1070.400],
  ["TopMetal1", 1125.600, 12.000],
  ["TopMetal1", 1125.600, 62.400],
  ["TopMetal1", 1125.600, 112.800],
  ["TopMetal1", 1125.600, 163.200],
  ["TopMetal1", 1125.600, 213.600],
  ["TopMetal1", 1125.600, 264.000],
  ["TopMetal1", 1125.600, 314.400],
  ["TopMetal1", 1125.600, 364.800],
  ["TopMetal1", 1125.600, 415.200],
  ["TopMetal1", 1125.600, 465.600],
  ["TopMetal1", 1125.600, 516.000],
  ["TopMetal1", 1125.600, 566.400],
  ["TopMetal1", 1125.600, 616.800],
  ["TopMetal1", 1125.600, 667.200],
  ["TopMetal1", 1125.600, 717.600],
  ["TopMetal1", 1125.600, 768.000],
  ["TopMetal1", 1125.600, 818.400],
  ["TopMetal1", 1125.600, 868.800],
  ["TopMetal1", 1125.600, 919.200],
  ["TopMetal1", 1125.600, 969.600],
  ["TopMetal1", 1125.600, 1020.000],
  ["TopMetal1", 1125.600, 1070.400],
  ["TopMetal1", 1176.000, 12.000],
  ["TopMetal1", 1176.000, 62.400],
  ["TopMetal1", 1176.000, 112.800],
  ["TopMetal1", 1176.000, 163.200],
  ["TopMetal1", 1176.000, 213.600],
  ["TopMetal1", 1176.000, 264.000],
  ["TopMetal1", 1176.000, 314.400],
  ["TopMetal1", 1176.000, 364.800],
  ["TopMetal1", 1176.000, 415.200],
  ["TopMetal1", 1176.000, 465.600],
  ["TopMetal1", 1176.000, 516.000],
  ["TopMetal1", 1176.000, 566.400],
  ["TopMetal1", 1176.000, 616.800],
  ["TopMetal1", 1176.000, 667.200],
  ["TopMetal1", 1176.000, 717.600],
  ["TopMetal1", 1176.000, 768.000],
  ["TopMetal1", 1176.000, 818.400],
  ["TopMetal1", 1176.000, 868.800],
  ["TopMetal1", 1176.000, 919.200],
  ["TopMetal1", 1176.000, 969.600],
  ["TopMetal1", 1176.000, 1020.000],
  ["TopMetal1", 1176.000, 1070.400],
  ["TopMetal1", 1226.400, 12.000],
  ["TopMetal1", 1226.400, 62.400],
  ["TopMetal1", 1226.400, 112.800],
  ["TopMetal1", 1226.400, 163.200],
  ["TopMetal1", 1226.400, 213.600],
  ["TopMetal1", 1226.400, 264.000],
  ["TopMetal1", 1226.400, 314.400],
  ["TopMetal1", 1226.400, 364.800],
  ["TopMetal1", 1226.400, 415.200],
  ["TopMetal1", 1226.400, 465.600],
  ["TopMetal1", 1226.400, 516.000],
  ["TopMetal1", 1226.400, 566.400],
  ["TopMetal1", 1226.400, 616.800],
  ["TopMetal1", 1226.400, 667.200],
  ["TopMetal1", 1226.400, 717.600],
  ["TopMetal1", 1226.400, 768.000],
  ["TopMetal1", 1226.400, 818.400],
  ["TopMetal1", 1226.400, 868.800],
  ["TopMetal1", 1226.400, 919.200],
  ["TopMetal1", 1226.400, 969.600],
  ["TopMetal1", 1226.400, 1020.000],
  ["TopMetal1", 1226.400, 1070.400],
]
