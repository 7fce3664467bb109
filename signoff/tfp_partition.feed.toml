# Written by flow/feed_points.tcl from build/tfp_top/patch.odb, instance u_partition_3. Do not edit.
[power]
sources.VDD = [
  ["TopMetal1", 32.800, 36.260],
  ["TopMetal1", 32.800, 86.660],
  ["TopMetal1", 32.800, 137.060],
  ["TopMetal1", 32.800, 187.460],
  ["TopMetal1", 32.800, 237.860],
  ["TopMetal1", 32.800, 288.260],
  ["TopMetal1", 32.800, 338.660],
  ["TopMetal1", 32.800, 389.060],
  ["TopMetal1", 32.800, 439.460],
  ["TopMetal1", 32.800, 489.860],
  ["TopMetal1", 32.800, 540.260],
  ["TopMetal1", 32.800, 590.660],
  ["TopMetal1", 32.800, 641.060],
  ["TopMetal1", 32.800, 691.460],
  ["TopMetal1", 32.800, 741.860],
  ["TopMetal1", 32.800, 792.260],
  ["TopMetal1", 32.800, 842.660],
  ["TopMetal1", 32.800, 893.060],
  ["TopMetal1", 32.800, 943.460],
  ["TopMetal1", 32.800, 993.860],
  ["TopMetal1", 32.800, 1044.260],
  ["TopMetal1", 83.200, 36.260],
  ["TopMetal1", 83.200, 86.660],
  ["TopMetal1", 83.200, 137.060],
  ["TopMetal1", 83.200, 187.460],
  ["TopMetal1", 83.200, 237.860],
  ["TopMetal1", 83.200, 288.260],
  ["TopMetal1", 83.200, 338.660],
  ["TopMetal1", 83.200, 389.060],
  ["TopMetal1", 83.200, 439.460],
  ["TopMetal1", 83.200, 489.860],
  ["TopMetal1", 83.200, 540.260],
  ["TopMetal1", 83.200, 590.660],
  ["TopMetal1", 83.200, 641.060],
  ["TopMetal1", 83.200, 691.460],
  ["TopMetal1", 83.200, 741.860],
  ["TopMetal1", 83.200, 792.260],
  ["TopMetal1", 83.200, 842.660],
  ["TopMetal1", 83.200, 893.060],
  ["TopMetal1", 83.200, 943.460],
  ["TopMetal1", 83.200, 993.860],
  ["TopMetal1", 83.200, 1044.260],
  ["TopMetal1", 133.600, 36.260],
  ["TopMetal1", 133.600, 86.660],
  ["TopMetal1", 133.600, 137.060],
  ["TopMetal1", 133.600, 187.460],
  ["TopMetal1", 133.600, 237.860],
  ["TopMetal1", 133.600, 288.260],
  ["TopMetal1", 133.600, 338.660],
  ["TopMetal1", 133.600, 389.060],
  ["TopMetal1", 133.600, 439.460],
  ["TopMetal1", 133.600, 489.860],
  ["TopMetal1", 133.600, 540.260],
  ["TopMetal1", 133.600, 590.660],
  ["TopMetal1", 133.600, 641.060],
  ["TopMetal1", 133.600, 691.460],
  ["TopMetal1", 133.600, 741.860],
  ["TopMetal1", 133.600, 792.260],
  ["TopMetal1", 133.600, 842.660],
  ["TopMetal1", 133.600, 893.060],
  ["TopMetal1", 133.600, 943.460],
  ["TopMetal1", 133.600, 993.860],
  ["TopMetal1", 133.600, 1044.260],
  ["TopMetal1", 184.000, 36.260],
  ["TopMetal1", 184.000, 86.660],
  ["TopMetal1", 184.000, 137.060],
  ["TopMetal1", 184.000, 187.460],
  ["TopMetal1", 184.000, 237.860],
  ["TopMetal1", 184.000, 288.260],
  ["TopMetal1", 184.000, 338.660],
  ["TopMetal1", 184.000, 389.060],
  ["TopMetal1", 184.000, 439.460],
  ["TopMetal1", 184.000, 489.860],
  ["TopMetal1", 184.000, 540.260],
  ["TopMetal1", 184.000, 590.660],
  ["TopMetal1", 184.000, 641.060],
  ["TopMetal1", 184.000, 691.460],
  ["TopMetal1", 184.000, 741.860],
  ["TopMetal1", 184.000, 792.260],
  ["TopMetal1", 184.000, 842.660],
  ["TopMetal1", 184.000, 893.060],
  ["TopMetal1", 184.000, 943.460],
  ["TopMetal1", 184.000, 993.860],
  ["TopMetal1", 184.000, 1044.260],
  ["TopMetal1", 234.400, 36.260],
  ["TopMetal1", 234.400, 86.660],
  ["TopMetal1", 234.400, 137.060],
  ["TopMetal1", 234.400, 187.460],
  ["TopMetal1", 234.400, 237.860],
  ["TopMetal1", 234.400, 288.260],
  ["TopMetal1", 234.400, 338.660],
  ["TopMetal1", 234.400, 389.060],
  ["TopMetal1", 234.400, 439.460],
  ["TopMetal1", 234.400, 489.860],
  ["TopMetal1", 234.400, 540.260],
  ["TopMetal1", 234.400, 590.660],
  ["TopMetal1", 234.400, 641.060],
  ["TopMetal1", 234.400, 691.460],
  ["TopMetal1", 234.400, 741.860],
  ["TopMetal1", 234.400, 792.260],
  ["TopMetal1", 234.400, 842.660],
  ["TopMetal1", 234.400, 893.060],
  ["TopMetal1", 234.400, 943.460],
  ["TopMetal1", 234.400, 993.860],
  ["TopMetal1", 234.400, 1044.260],
  ["TopMetal1", 284.800, 36.260],
  ["TopMetal1", 284.800, 86.660],
  ["TopMetal1", 284.800, 137.060],
  ["TopMetal1", 284.800, 187.460],
  ["TopMetal1", 284.800, 237.860],
  ["TopMetal1", 284.800, 288.260],
  ["TopMetal1", 284.800, 338.660],
  ["TopMetal1", 284.800, 389.060],
  ["TopMetal1", 284.800, 439.460],
  ["TopMetal1", 284.800, 489.860],
  ["TopMetal1", 284.800, 540.260],
  ["TopMetal1", 284.800, 590.660],
  ["TopMetal1", 284.800, 641.060],
  ["TopMetal1", 284.800, 691.460],
  ["TopMetal1", 284.800, 741.860],
  ["TopMetal1", 284.800, 792.260],
  ["TopMetal1", 284.800, 842.660],
  ["TopMetal1", 284.800, 893.060],
  ["TopMetal1", 284.800, 943.460],
  ["TopMetal1", 284.800, 993.860],
  ["TopMetal1", 284.800, 1044.260],
  ["TopMetal1", 335.200, 36.260],
  ["TopMetal1", 335.200, 86.660],
  ["TopMetal1", 335.200, 137.060],
  ["TopMetal1", 335.200, 187.460],
  ["TopMetal1", 335.200, 237.860],
  ["TopMetal1", 335.200, 288.260],
  ["TopMetal1", 335.200, 338.660],
  ["TopMetal1", 335.200, 389.060],
  ["TopMetal1", 335.200, 439.460],
  ["TopMetal1", 335.200, 489.860],
  ["TopMetal1", 335.200, 540.260],
  ["TopMetal1", 335.200, 590.660],
  ["TopMetal1", 335.200, 641.060],
  ["TopMetal1", 335.200, 691.460],
  ["TopMetal1", 335.200, 741.860],
  ["TopMetal1", 335.200, 792.260],
  ["TopMetal1", 335.200, 842.660],
  ["TopMetal1", 335.200, 893.060],
  ["TopMetal1", 335.200, 943.460],
  ["TopMetal1", 335.200, 993.860],
  ["TopMetal1", 335.200, 1044.260],
  ["TopMetal1", 385.600, 36.260],
  ["TopMetal1", 385.600, 86.660],
  ["TopMetal1", 385.600, 137.060],
  ["TopMetal1", 385.600, 187.460],
  ["TopMetal1", 385.600, 237.860],
  ["TopMetal1", 385.600, 288.260],
  ["TopMetal1", 385.600, 338.660],
  ["TopMetal1", 385.600, 389.060],
  ["TopMetal1", 385.600, 439.460],
  ["TopMetal1", 385.600, 489.860],
  ["TopMetal1", 385.600, 540.260],
  ["TopMetal1", 385.600, 590.660],
  ["TopMetal1", 385.600, 641.060],
  ["TopMetal1", 385.600, 691.460],
  ["TopMetal1", 385.600, 741.860],
  ["TopMetal1", 385.600, 792.260],
  ["TopMetal1", 385.600, 842.660],
  ["TopMetal1", 385.600, 893.060],
  ["TopMetal1", 385.600, 943.460],
  ["TopMetal1", 385.600, 993.860],
  ["TopMetal1", 385.600, 1044.260],
  ["TopMetal1", 436.000, 36.260],
  ["TopMetal1", 436.000, 86.660],
  ["TopMetal1", 436.000, 137.060],
  ["TopMetal1", 436.000, 187.460],
  ["TopMetal1", 436.000, 237.860],
  ["TopMetal1", 436.000, 288.260],
  ["TopMetal1", 436.000, 338.660],
  ["TopMetal1", 436.000, 389.060],
  ["TopMetal1", 436.000, 439.460],
  ["TopMetal1", 436.000, 489.860],
  ["TopMetal1", 436.000, 540.260],
  ["TopMetal1", 436.000, 590.660],
  ["TopMetal1", 436.000, 641.060],
  ["TopMetal1", 436.000, 691.460],
  ["TopMetal1", 436.000, 741.860],
  ["TopMetal1", 436.000, 792.260],
  ["TopMetal1", 436.000, 842.660],
  ["TopMetal1", 436.000, 893.060],
  ["TopMetal1", 436.000, 943.460],
  ["TopMetal1", 436.000, 993.860],
  ["TopMetal1", 436.000, 1044.260],
  ["TopMetal1", 486.400, 36.260],
  ["TopMetal1", 486.400, 86.660],
  ["TopMetal1", 486.400, 137.060],
  ["TopMetal1", 486.400, 187.460],
  ["TopMetal1", 486.400, 237.860],
  ["TopMetal1", 486.400, 288.260],
  ["TopMetal1", 486.400, 338.660],
  ["TopMetal1", 486.400, 389.060],
  ["TopMetal1", 486.400, 439.460],
  ["TopMetal1", 486.400, 489.860],
  ["TopMetal1", 486.400, 540.260],
  ["TopMetal1", 486.400, 590.660],
  ["TopMetal1", 486.400, 641.060],
  ["TopMetal1", 486.400, 691.460],
  ["TopMetal1", 486.400, 741.860],
  ["TopMetal1", 486.400, 792.260],
  ["TopMetal1", 486.400, 842.660],
  ["TopMetal1", 486.400, 893.060],
  ["TopMetal1", 486.400, 943.460],
  ["TopMetal1", 486.400, 993.860],
  ["TopMetal1", 486.400, 1044.260],
  ["TopMetal1", 536.800, 36.260],
  ["TopMetal1", 536.800, 86.660],
  ["TopMetal1", 536.800, 137.060],
  ["TopMetal1", 536.800, 187.460],
  ["TopMetal1", 536.800, 237.860],
  ["TopMetal1", 536.800, 288.260],
  ["TopMetal1", 536.800, 338.660],
  ["TopMetal1", 536.800, 389.060],
  ["TopMetal1", 536.800, 439.460],
  ["TopMetal1", 536.800, 489.860],
  ["TopMetal1", 536.800, 540.260],
  ["TopMetal1", 536.800, 590.660],
  ["TopMetal1", 536.800, 641.060],
  ["TopMetal1", 536.800, 691.460],
  ["TopMetal1", 536.800, 741.860],
  ["TopMetal1", 536.800, 792.260],
  ["TopMetal1", 536.800, 842.660],
  ["TopMetal1", 536.800, 893.060],
  ["TopMetal1", 536.800, 943.460],
  ["TopMetal1", 536.800, 993.860],
  ["TopMetal1", 536.800, 1044.260],
  ["TopMetal1", 587.200, 36.260],
  ["TopMetal1", 587.200, 86.660],
  ["TopMetal1", 587.200, 137.060],
  ["TopMetal1", 587.200, 187.460],
  ["TopMetal1", 587.200, 237.860],
  ["TopMetal1", 587.200, 288.260],
  ["TopMetal1", 587.200, 338.660],
  ["TopMetal1", 587.200, 389.060],
  ["TopMetal1", 587.200, 439.460],
  ["TopMetal1", 587.200, 489.860],
  ["TopMetal1", 587.200, 540.260],
  ["TopMetal1", 587.200, 590.660],
  ["TopMetal1", 587.200, 641.060],
  ["TopMetal1", 587.200, 691.460],
  ["TopMetal1", 587.200, 741.860],
  ["TopMetal1", 587.200, 792.260],
  ["TopMetal1", 587.200, 842.660],
  ["TopMetal1", 587.200, 893.060],
  ["TopMetal1", 587.200, 943.460],
  ["TopMetal1", 587.200, 993.860],
  ["TopMetal1", 587.200, 1044.260],
  ["TopMetal1", 637.600, 36.260],
  ["TopMetal1", 637.600, 86.660],
  ["TopMetal1", 637.600, 137.060],
  ["TopMetal1", 637.600, 187.460],
  ["TopMetal1", 637.600, 237.860],
  ["TopMetal1", 637.600, 288.260],
  ["TopMetal1", 637.600, 338.660],
  ["TopMetal1", 637.600, 389.060],
  ["TopMetal1", 637.600, 439.460],
  ["TopMetal1", 637.600, 489.860],
  ["TopMetal1", 637.600, 540.260],
  ["TopMetal1", 637.600, 590.660],
  ["TopMetal1", 637.600, 641.060],
  ["TopMetal1", 637.600, 691.460],
  ["TopMetal1", 637.600, 741.860],
  ["TopMetal1", 637.600, 792.260],
  ["TopMetal1", 637.600, 842.660],
  ["TopMetal1", 637.600, 893.060],
  ["TopMetal1", 637.600, 943.460],
  ["TopMetal1", 637.600, 993.860],
  ["TopMetal1", 637.600, 1044.260],
  ["TopMetal1", 688.000, 36.260],
  ["TopMetal1", 688.000, 86.660],
  ["TopMetal1", 688.000, 137.060],
  ["TopMetal1", 688.000, 187.460],
  ["TopMetal1", 688.000, 237.860],
  ["TopMetal1", 688.000, 288.260],
  ["TopMetal1", 688.000, 338.660],
  ["TopMetal1", 688.000, 389.060],
  ["TopMetal1", 688.000, 439.460],
  ["TopMetal1", 688.000, 489.860],
  ["TopMetal1", 688.000, 540.260],
  ["TopMetal1", 688.000, 590.660],
  ["TopMetal1", 688.000, 641.060],
  ["TopMetal1", 688.000, 691.460],
  ["TopMetal1", 688.000, 741.860],
  ["TopMetal1", 688.000, 792.260],
  ["TopMetal1", 688.000, 842.660],
  ["TopMetal1", 688.000, 893.060],
  ["TopMetal1", 688.000, 943.460],
  ["TopMetal1", 688.000, 993.860],
  ["TopMetal1", 688.000, 1044.260],
  ["TopMetal1", 738.400, 36.260],
  ["TopMetal1", 738.400, 86.660],
  ["TopMetal1", 738.400, 137.060],
  ["TopMetal1", 738.400, 187.460],
  ["TopMetal1", 738.400, 237.860],
  ["TopMetal1", 738.400, 288.260],
  ["TopMetal1", 738.400, 338.660],
  ["TopMetal1", 738.400, 389.060],
  ["TopMetal1", 738.400, 439.460],
  ["TopMetal1", 738.400, 489.860],
  ["TopMetal1", 738.400, 540.260],
  ["TopMetal1", 738.400, 590.660],
  ["TopMetal1", 738.400, 641.060],
  ["TopMetal1", 738.400, 691.460],
  ["TopMetal1", 738.400, 741.860],
  ["TopMetal1", 738.400, 792.260],
  ["TopMetal1", 738.400, 842.660],
  ["TopMetal1", 738.400, 893.060],
  ["TopMetal1", 738.400, 943.460],
  ["TopMetal1", 738.400, 993.860],
  ["TopMetal1", 738.400, 1044.260],
  ["TopMetal1", 788.800, 36.260],
  ["TopMetal1", 788.800, 86.660],
  ["TopMetal1", 788.800, 137.060],
  ["TopMetal1", 788.800, 187.460],
  ["TopMetal1", 788.800, 237.860],
  ["TopMetal1", 788.800, 288.260],
  ["TopMetal1", 788.800, 338.660],
  ["TopMetal1", 788.800, 389.060],
  ["TopMetal1", 788.800, 439.460],
  ["TopMetal1", 788.800, 489.860],
  ["TopMetal1", 788.800, 540.260],
  ["TopMetal1", 788.800, 590.660],
  ["TopMetal1", 788.800, 641.060],
  ["TopMetal1", 788.800, 691.460],
  ["TopMetal1", 788.800, 741.860],
  ["TopMetal1", 788.800, 792.260],
  ["TopMetal1", 788.800, 842.660],
  ["TopMetal1", 788.800, 893.060],
  ["TopMetal1", 788.800, 943.460],
  ["TopMetal1", 788.800, 993.860],
  ["TopMetal1", 788.800, 1044.260],
  ["TopMetal1", 839.200, 36.260],
  ["TopMetal1", 839.200, 86.660],
  ["TopMetal1", 839.200, 137.060],
  ["TopMetal1", 839.200, 187.460],
  ["TopMetal1", 839.200, 237.860],
  ["TopMetal1", 839.200, 288.260],
  ["TopMetal1", 839.200, 338.660],
  ["TopMetal1", 839.200, 389.060],
  ["TopMetal1", 839.200, 439.460],
  ["TopMetal1", 839.200, 489.860],
  ["TopMetal1", 839.200, 540.260],
  ["TopMetal1", 839.200, 590.660],
  ["TopMetal1", 839.200, 641.060],
  ["TopMetal1", 839.200, 691.460],
  ["TopMetal1", 839.200, 741.860],
  ["TopMetal1", 839.200, 792.260],
  ["TopMetal1", 839.200, 842.660],
  ["TopMetal1", 839.200, 893.060],
  ["TopMetal1", 839.200, 943.460],
  ["TopMetal1", 839.200, 993.860],
  ["TopMetal1", 839.200, 1044.260],
  ["TopMetal1", 889.600, 36.260],
  ["TopMetal1", 889.600, 86.660],
  ["TopMetal1", 889.600, 137.060],
  ["TopMetal1", 889.600, 187.460],
  ["TopMetal1", 889.600, 237.860],
  ["TopMetal1", 889.600, 288.260],
  ["TopMetal1", 889.600, 338.660],
  ["TopMetal1", 889.600, 389.060],
  ["TopMetal1", 889.600, 439.460],
  ["TopMetal1", 889.600, 489.860],
  ["TopMetal1", 889.600, 540.260],
  ["TopMetal1", 889.600, 590.660],
  ["TopMetal1", 889.600, 641.060],
  ["TopMetal1", 889.600, 691.460],
  ["TopMetal1", 889.600, 741.860],
  ["TopMetal1", 889.600, 792.260],
  ["TopMetal1", 889.600, 842.660],
  ["TopMetal1", 889.600, 893.060],
  ["TopMetal1", 889.600, 943.460],
  ["TopMetal1", 889.600, 993.860],
  ["TopMetal1", 889.600, 1044.260],
  ["TopMetal1", 940.000, 36.260],
  ["TopMetal1", 940.000, 86.660],
  ["TopMetal1", 940.000, 137.060],
  ["TopMetal1", 940.000, 187.460],
  ["TopMetal1", 940.000, 237.860],
  ["TopMetal1", 940.000, 288.260],
  ["TopMetal1", 940.000, 338.660],
  ["TopMetal1", 940.000, 389.060],
  ["TopMetal1", 940.000, 439.460],
  ["TopMetal1", 940.000, 489.860],
  ["TopMetal1", 940.000, 540.260],
  ["TopMetal1", 940.000, 590.660],
  ["TopMetal1", 940.000, 641.060],
  ["TopMetal1", 940.000, 691.460],
  ["TopMetal1", 940.000, 741.860],
  ["TopMetal1", 940.000, 792.260],
  ["TopMetal1", 940.000, 842.660],
  ["TopMetal1", 940.000, 893.060],
  ["TopMetal1", 940.000, 943.460],
  ["TopMetal1", 940.000, 993.860],
  ["TopMetal1", 940.000, 1044.260],
  ["TopMetal1", 990.400, 36.260],
  ["TopMetal1", 990.400, 86.660],
  ["TopMetal1", 990.400, 137.060],
  ["TopMetal1", 990.400, 187.460],
  ["TopMetal1", 990.400, 237.860],
  ["TopMetal1", 990.400, 288.260],
  ["TopMetal1", 990.400, 338.660],
  ["TopMetal1", 990.400, 389.060],
  ["TopMetal1", 990.400, 439.460],
  ["TopMetal1", 990.400, 489.860],
  ["TopMetal1", 990.400, 540.260],
  ["TopMetal1", 990.400, 590.660],
  ["TopMetal1", 990.400, 641.060],
  ["TopMetal1", 990.400, 691.460],
  ["TopMetal1", 990.400, 741.860],
  ["TopMetal1", 990.400, 792.260],
  ["TopMetal1", 990.400, 842.660],
  ["TopMetal1", 990.400, 893.060],
  ["TopMetal1", 990.400, 943.460],
  ["TopMetal1", 990.400, 993.860],
  ["TopMetal1", 990.400, 1044.260],
  ["TopMetal1", 1040.800, 36.260],
  ["TopMetal1", 1040.800, 86.660],
  ["TopMetal1", 1040.800, 137.060],
  ["TopMetal1", 1040.800, 187.460],
  ["TopMetal1", 1040.800, 237.860],
  ["TopMetal1", 1040.800, 288.260],
  ["TopMetal1", 1040.800, 338.660],
  ["TopMetal1", 1040.800, 389.060],
  ["TopMetal1", 1040.800, 439.460],
  ["TopMetal1", 1040.800, 489.860],
  ["TopMetal1", 1040.800, 540.260],
  ["TopMetal1", 1040.800, 590.660],
  ["TopMetal1", 1040.800, 641.060],
  ["TopMetal1", 1040.800, 691.460],
  ["TopMetal1", 1040.800, 741.860],
  ["TopMetal1", 1040.800, 792.260],
  ["TopMetal1", 1040.800, 842.660],
  ["TopMetal1", 1040.800, 893.060],
  ["TopMetal1", 1040.800, 943.460],
  ["TopMetal1", 1040.800, 993.860],
  ["TopMetal1", 1040.800, 1044.260],
  ["TopMetal1", 1091.200, 36.260],
  ["TopMetal1", 1091.200, 86.660],
  ["TopMetal1", 1091.200, 137.060],
  ["TopMetal1", 1091.200, 187.460],
  ["TopMetal1", 1091.200, 237.860],
  ["TopMetal1", 1091.200, 288.260],
  ["TopMetal1", 1091.200, 338.660],
  ["TopMetal1", 1091.200, 389.060],
  ["TopMetal1", 1091.200, 439.460],
  ["TopMetal1", 1091.200, 489.860],
  ["TopMetal1", 1091.200, 540.260],
  ["TopMetal1", 1091.200, 590.660],
  ["TopMetal1", 1091.200, 641.060],
  ["TopMetal1", 1091.200, 691.460],
  ["TopMetal1", 1091.200, 741.860],
  ["TopMetal1", 1091.200, 792.260],
  ["TopMetal1", 1091.200, 842.660],
  ["TopMetal1", 1091.200, 893.060],
  ["TopMetal1", 1091.200, 943.460],
  ["TopMetal1", 1091.200, 993.860],
  ["TopMetal1", 1091.200, 1044.260],
  ["TopMetal1", 1141.600, 36.260],
  ["TopMetal1", 1141.600, 86.660],
  ["TopMetal1", 1141.600, 137.060],
  ["TopMetal1", 1141.600, 187.460],
  ["TopMetal1", 1141.600, 237.860],
  ["TopMetal1", 1141.600, 288.260],
  ["TopMetal1", 1141.600, 338.660],
  ["TopMetal1", 1141.600, 389.060],
  ["TopMetal1", 1141.600, 439.460],
  ["TopMetal1", 1141.600, 489.860],
  ["TopMetal1", 1141.600, 540.260],
  ["TopMetal1", 1141.600, 590.660],
  ["TopMetal1", 1141.600, 641.060],
  ["TopMetal1", 1141.600, 691.460],
  ["TopMetal1", 1141.600, 741.860],
  ["TopMetal1", 1141.600, 792.260],
  ["TopMetal1", 1141.600, 842.660],
  ["TopMetal1", 1141.600, 893.060],
  ["TopMetal1", 1141.600, 943.460],
  ["TopMetal1", 1141.600, 993.860],
  ["TopMetal1", 1141.600, 1044.260],
  ["TopMetal1", 1192.000, 36.260],
  ["TopMetal1", 1192.000, 86.660],
  ["TopMetal1", 1192.000, 137.060],
  ["TopMetal1", 1192.000, 187.460],
  ["TopMetal1", 1192.000, 237.860],
  ["TopMetal1", 1192.000, 288.260],
  ["TopMetal1", 1192.000, 338.660],
  ["TopMetal1", 1192.000, 389.060],
  ["TopMetal1", 1192.000, 439.460],
  ["TopMetal1", 1192.000, 489.860],
  ["TopMetal1", 1192.000, 540.260],
  ["TopMetal1", 1192.000, 590.660],
  ["TopMetal1", 1192.000, 641.060],
  ["TopMetal1", 1192.000, 691.460],
  ["TopMetal1", 1192.000, 741.860],
  ["TopMetal1", 1192.000, 792.260],
  ["TopMetal1", 1192.000, 842.660],
  ["TopMetal1", 1192.000, 893.060],
  ["TopMetal1", 1192.000, 943.460],
  ["TopMetal1", 1192.000, 993.860],
  ["TopMetal1", 1192.000, 1044.260],
  ["TopMetal1", 1242.400, 36.260],
  ["TopMetal1", 1242.400, 86.660],
  ["TopMetal1", 1242.400, 137.060],
  ["TopMetal1", 1242.400, 187.460],
  ["TopMetal1", 1242.400, 237.860],
  ["TopMetal1", 1242.400, 288.260],
  ["TopMetal1", 1242.400, 338.660],
  ["TopMetal1", 1242.400, 389.060],
  ["TopMetal1", 1242.400, 439.460],
  ["TopMetal1", 1242.400, 489.860],
  ["TopMetal1", 1242.400, 540.260],
  ["TopMetal1", 1242.400, 590.660],
  ["TopMetal1", 1242.400, 641.060],
  ["TopMetal1", 1242.400, 691.460],
  ["TopMetal1", 1242.400, 741.860],
  ["TopMetal1", 1242.400, 792.260],
  ["TopMetal1", 1242.400, 842.660],
  ["TopMetal1", 1242.400, 893.060],
  ["TopMetal1", 1242.400, 943.460],
  ["TopMetal1", 1242.400, 993.860],
  ["TopMetal1", 1242.400, 1044.260],
]
sources.VSS = [
  ["TopMetal1", 16.800, 0.820],
  ["TopMetal1", 16.800, 1.930],
  ["TopMetal1", 16.800, 52.260],
  ["TopMetal1", 16.800, 102.660],
  ["TopMetal1", 16.800, 153.060],
  ["TopMetal1", 16.800, 203.460],
  ["TopMetal1", 16.800, 253.860],
  ["TopMetal1", 16.800, 304.260],
  ["TopMetal1", 16.800, 354.660],
  ["TopMetal1", 16.800, 405.060],
  ["TopMetal1", 16.800, 455.460],
  ["TopMetal1", 16.800, 505.860],
  ["TopMetal1", 16.800, 556.260],
  ["TopMetal1", 16.800, 606.660],
  ["TopMetal1", 16.800, 657.060],
  ["TopMetal1", 16.800, 707.460],
  ["TopMetal1", 16.800, 757.860],
  ["TopMetal1", 16.800, 808.260],
  ["TopMetal1", 16.800, 858.660],
  ["TopMetal1", 16.800, 909.060],
  ["TopMetal1", 16.800, 959.460],
  ["TopMetal1", 16.800, 1009.860],
  ["TopMetal1", 16.800, 1060.260],
  ["TopMetal1", 67.200, 0.820],
  ["TopMetal1", 67.200, 1.930],
  ["TopMetal1", 67.200, 52.260],
  ["TopMetal1", 67.200, 102.660],
  ["TopMetal1", 67.200, 153.060],
  ["TopMetal1", 67.200, 203.460],
  ["TopMetal1", 67.200, 253.860],
  ["TopMetal1", 67.200, 304.260],
  ["TopMetal1", 67.200, 354.660],
  ["TopMetal1", 67.200, 405.060],
  ["TopMetal1", 67.200, 455.460],
  ["TopMetal1", 67.200, 505.860],
  ["TopMetal1", 67.200, 556.260],
  ["TopMetal1", 67.200, 606.660],
  ["TopMetal1", 67.200, 657.060],
  ["TopMetal1", 67.200, 707.460],
  ["TopMetal1", 67.200, 757.860],
  ["TopMetal1", 67.200, 808.260],
  ["TopMetal1", 67.200, 858.660],
  ["TopMetal1", 67.200, 909.060],
  ["TopMetal1", 67.200, 959.460],
  ["TopMetal1", 67.200, 1009.860],
  ["TopMetal1", 67.200, 1060.260],
  ["TopMetal1", 117.600, 0.820],
  ["TopMetal1", 117.600, 1.930],
  ["TopMetal1", 117.600, 52.260],
  ["TopMetal1", 117.600, 102.660],
  ["TopMetal1", 117.600, 153.060],
  ["TopMetal1", 117.600, 203.460],
  ["TopMetal1", 117.600, 253.860],
  ["TopMetal1", 117.600, 304.260],
  ["TopMetal1", 117.600, 354.660],
  ["TopMetal1", 117.600, 405.060],
  ["TopMetal1", 117.600, 455.460],
  ["TopMetal1", 117.600, 505.860],
  ["TopMetal1", 117.600, 556.260],
  ["TopMetal1", 117.600, 606.660],
  ["TopMetal1", 117.600, 657.060],
  ["TopMetal1", 117.600, 707.460],
  ["TopMetal1", 117.600, 757.860],
  ["TopMetal1", 117.600, 808.260],
  ["TopMetal1", 117.600, 858.660],
  ["TopMetal1", 117.600, 909.060],
  ["TopMetal1", 117.600, 959.460],
  ["TopMetal1", 117.600, 1009.860],
  ["TopMetal1", 117.600, 1060.260],
  ["TopMetal1", 168.000, 0.820],
  ["TopMetal1", 168.000, 1.930],
  ["TopMetal1", 168.000, 52.260],
  ["TopMetal1", 168.000, 102.660],
  ["TopMetal1", 168.000, 153.060],
  ["TopMetal1", 168.000, 203.460],
  ["TopMetal1", 168.000, 253.860],
  ["TopMetal1", 168.000, 304.260],
  ["TopMetal1", 168.000, 354.660],
  ["TopMetal1", 168.000, 405.060],
  ["TopMetal1", 168.000, 455.460],
  ["TopMetal1", 168.000, 505.860],
  ["TopMetal1", 168.000, 556.260],
  ["TopMetal1", 168.000, 606.660],
  ["TopMetal1", 168.000, 657.060],
  ["TopMetal1", 168.000, 707.460],
  ["TopMetal1", 168.000, 757.860],
  ["TopMetal1", 168.000, 808.260],
  ["TopMetal1", 168.000, 858.660],
  ["TopMetal1", 168.000, 909.060],
  ["TopMetal1", 168.000, 959.460],
  ["TopMetal1", 168.000, 1009.860],
  ["TopMetal1", 168.000, 1060.260],
  ["TopMetal1", 218.400, 0.820],
  ["TopMetal1", 218.400, 1.930],
  ["TopMetal1", 218.400, 52.260],
  ["TopMetal1", 218.400, 102.660],
  ["TopMetal1", 218.400, 153.060],
  ["TopMetal1", 218.400, 203.460],
  ["TopMetal1", 218.400, 253.860],
  ["TopMetal1", 218.400, 304.260],
  ["TopMetal1", 218.400, 354.660],
  ["TopMetal1", 218.400, 405.060],
  ["TopMetal1", 218.400, 455.460],
  ["TopMetal1", 218.400, 505.860],
  ["TopMetal1", 218.400, 556.260],
  ["TopMetal1", 218.400, 606.660],
  ["TopMetal1", 218.400, 657.060],
  ["TopMetal1", 218.400, 707.460],
  ["TopMetal1", 218.400, 757.860],
  ["TopMetal1", 218.400, 808.260],
  ["TopMetal1", 218.400, 858.660],
  ["TopMetal1", 218.400, 909.060],
  ["TopMetal1", 218.400, 959.460],
  ["TopMetal1", 218.400, 1009.860],
  ["TopMetal1", 218.400, 1060.260],
  ["TopMetal1", 268.800, 0.820],
  ["TopMetal1", 268.800, 1.930],
  ["TopMetal1", 268.800, 52.260],
  ["TopMetal1", 268.800, 102.660],
  ["TopMetal1", 268.800, 153.060],
  ["TopMetal1", 268.800, 203.460],
  ["TopMetal1", 268.800, 253.860],
  ["TopMetal1", 268.800, 304.260],
  ["TopMetal1", 268.800, 354.660],
  ["TopMetal1", 268.800, 405.060],
  ["TopMetal1", 268.800, 455.460],
  ["TopMetal1", 268.800, 505.860],
  ["TopMetal1", 268.800, 556.260],
  ["TopMetal1", 268.800, 606.660],
  ["TopMetal1", 268.800, 657.060],
  ["TopMetal1", 268.800, 707.460],
  ["TopMetal1", 268.800, 757.860],
  ["TopMetal1", 268.800, 808.260],
  ["TopMetal1", 268.800, 858.660],
  ["TopMetal1", 268.800, 909.060],
  ["TopMetal1", 268.800, 959.460],
  ["TopMetal1", 268.800, 1009.860],
  ["TopMetal1", 268.800, 1060.260],
  ["TopMetal1", 319.200, 0.820],
  ["TopMetal1", 319.200, 1.930],
  ["TopMetal1", 319.200, 52.260],
  ["TopMetal1", 319.200, 102.660],
  ["TopMetal1", 319.200, 153.060],
  ["TopMetal1", 319.200, 203.460],
  ["TopMetal1", 319.200, 253.860],
  ["TopMetal1", 319.200, 304.260],
  ["TopMetal1", 319.200, 354.660],
  ["TopMetal1", 319.200, 405.060],
  ["TopMetal1", 319.200, 455.460],
  ["TopMetal1", 319.200, 505.860],
  ["TopMetal1", 319.200, 556.260],
  ["TopMetal1", 319.200, 606.660],
  ["TopMetal1", 319.200, 657.060],
  ["TopMetal1", 319.200, 707.460],
  ["TopMetal1", 319.200, 757.860],
  ["TopMetal1", 319.200, 808.260],
  ["TopMetal1", 319.200, 858.660],
  ["TopMetal1", 319.200, 909.060],
  ["TopMetal1", 319.200, 959.460],
  ["TopMetal1", 319.200, 1009.860],
  ["TopMetal1", 319.200, 1060.260],
  ["TopMetal1", 369.600, 0.820],
  ["TopMetal1", 369.600, 1.930],
  ["TopMetal1", 369.600, 52.260],
  ["TopMetal1", 369.600, 102.660],
  ["TopMetal1", 369.600, 153.060],
  ["TopMetal1", 369.600, 203.460],
  ["TopMetal1", 369.600, 253.860],
  ["TopMetal1", 369.600, 304.260],
  ["TopMetal1", 369.600, 354.660],
  ["TopMetal1", 369.600, 405.060],
  ["TopMetal1", 369.600, 455.460],
  ["TopMetal1", 369.600, 505.860],
  ["TopMetal1", 369.600, 556.260],
  ["TopMetal1", 369.600, 606.660],
  ["TopMetal1", 369.600, 657.060],
  ["TopMetal1", 369.600, 707.460],
  ["TopMetal1", 369.600, 757.860],
  ["TopMetal1", 369.600, 808.260],
  ["TopMetal1", 369.600, 858.660],
  ["TopMetal1", 369.600, 909.060],
  ["TopMetal1", 369.600, 959.460],
  ["TopMetal1", 369.600, 1009.860],
  ["TopMetal1", 369.600, 1060.260],
  ["TopMetal1", 420.000, 0.820],
  ["TopMetal1", 420.000, 1.930],
  ["TopMetal1", 420.000, 52.260],
  ["TopMetal1", 420.000, 102.660],
  ["TopMetal1", 420.000, 153.060],
  ["TopMetal1", 420.000, 203.460],
  ["TopMetal1", 420.000, 253.860],
  ["TopMetal1", 420.000, 304.260],
  ["TopMetal1", 420.000, 354.660],
  ["TopMetal1", 420.000, 405.060],
  ["TopMetal1", 420.000, 455.460],
  ["TopMetal1", 420.000, 505.860],
  ["TopMetal1", 420.000, 556.260],
  ["TopMetal1", 420.000, 606.660],
  ["TopMetal1", 420.000, 657.060],
  ["TopMetal1", 420.000, 707.460],
  ["TopMetal1", 420.000, 757.860],
  ["TopMetal1", 420.000, 808.260],
  ["TopMetal1", 420.000, 858.660],
  ["TopMetal1", 420.000, 909.060],
  ["TopMetal1", 420.000, 959.460],
  ["TopMetal1", 420.000, 1009.860],
  ["TopMetal1", 420.000, 1060.260],
  ["TopMetal1", 470.400, 0.820],
  ["TopMetal1", 470.400, 1.930],
  ["TopMetal1", 470.400, 52.260],
  ["TopMetal1", 470.400, 102.660],
  ["TopMetal1", 470.400, 153.060],
  ["TopMetal1", 470.400, 203.460],
  ["TopMetal1", 470.400, 253.860],
  ["TopMetal1", 470.400, 304.260],
  ["TopMetal1", 470.400, 354.660],
  ["TopMetal1", 470.400, 405.060],
  ["TopMetal1", 470.400, 455.460],
  ["TopMetal1", 470.400, 505.860],
  ["TopMetal1", 470.400, 556.260],
  ["TopMetal1", 470.400, 606.660],
  ["TopMetal1", 470.400, 657.060],
  ["TopMetal1", 470.400, 707.460],
  ["TopMetal1", 470.400, 757.860],
  ["TopMetal1", 470.400, 808.260],
  ["TopMetal1", 470.400, 858.660],
  ["TopMetal1", 470.400, 909.060],
  ["TopMetal1", 470.400, 959.460],
  ["TopMetal1", 470.400, 1009.860],
  ["TopMetal1", 470.400, 1060.260],
  ["TopMetal1", 520.800, 0.820],
  ["TopMetal1", 520.800, 1.930],
  ["TopMetal1", 520.800, 52.260],
  ["TopMetal1", 520.800, 102.660],
  ["TopMetal1", 520.800, 153.060],
  ["TopMetal1", 520.800, 203.460],
  ["TopMetal1", 520.800, 253.860],
  ["TopMetal1", 520.800, 304.260],
  ["TopMetal1", 520.800, 354.660],
  ["TopMetal1", 520.800, 405.060],
  ["TopMetal1", 520.800, 455.460],
  ["TopMetal1", 520.800, 505.860],
  ["TopMetal1", 520.800, 556.260],
  ["TopMetal1", 520.800, 606.660],
  ["TopMetal1", 520.800, 657.060],
  ["TopMetal1", 520.800, 707.460],
  ["TopMetal1", 520.800, 757.860],
  ["TopMetal1", 520.800, 808.260],
  ["TopMetal1", 520.800, 858.660],
  ["TopMetal1", 520.800, 909.060],
  ["TopMetal1", 520.800, 959.460],
  ["TopMetal1", 520.800, 1009.860],
  ["TopMetal1", 520.800, 1060.260],
  ["TopMetal1", 571.200, 0.820],
  ["TopMetal1", 571.200, 1.930],
  ["TopMetal1", 571.200, 52.260],
  ["TopMetal1", 571.200, 102.660],
  ["TopMetal1", 571.200, 153.060],
  ["TopMetal1", 571.200, 203.460],
  ["TopMetal1", 571.200, 253.860],
  ["TopMetal1", 571.200, 304.260],
  ["TopMetal1", 571.200, 354.660],
  ["TopMetal1", 571.200, 405.060],
  ["TopMetal1", 571.200, 455.460],
  ["TopMetal1", 571.200, 505.860],
  ["TopMetal1", 571.200, 556.260],
  ["TopMetal1", 571.200, 606.660],
  ["TopMetal1", 571.200, 657.060],
  ["TopMetal1", 571.200, 707.460],
  ["TopMetal1", 571.200, 757.860],
  ["TopMetal1", 571.200, 808.260],
  ["TopMetal1", 571.200, 858.660],
  ["TopMetal1", 571.200, 909.060],
  ["TopMetal1", 571.200, 959.460],
  ["TopMetal1", 571.200, 1009.860],
  ["TopMetal1", 571.200, 1060.260],
  ["TopMetal1", 621.600, 0.820],
  ["TopMetal1", 621.600, 1.930],
  ["TopMetal1", 621.600, 52.260],
  ["TopMetal1", 621.600, 102.660],
  ["TopMetal1", 621.600, 153.060],
  ["TopMetal1", 621.600, 203.460],
  ["TopMetal1", 621.600, 253.860],
  ["TopMetal1", 621.600, 304.260],
  ["TopMetal1", 621.600, 354.660],
  ["TopMetal1", 621.600, 405.060],
  ["TopMetal1", 621.600, 455.460],
  ["TopMetal1", 621.600, 505.860],
  ["TopMetal1", 621.600, 556.260],
  ["TopMetal1", 621.600, 606.660],
  ["TopMetal1", 621.600, 657.060],
  ["TopMetal1", 621.600, 707.460],
  ["TopMetal1", 621.600, 757.860],
  ["TopMetal1", 621.600, 808.260],
  ["TopMetal1", 621.600, 858.660],
  ["TopMetal1", 621.600, 909.060],
  ["TopMetal1", 621.600, 959.460],
  ["TopMetal1", 621.600, 1009.860],
  ["TopMetal1", 621.600, 1060.260],
  ["TopMetal1", 672.000, 0.820],
  ["TopMetal1", 672.000, 1.930],
  ["TopMetal1", 672.000, 52.260],
  ["TopMetal1", 672.000, 102.660],
  ["TopMetal1", 672.000, 153.060],
  ["TopMetal1", 672.000, 203.460],
  ["TopMetal1", 672.000, 253.860],
  ["TopMetal1", 672.000, 304.260],
  ["TopMetal1", 672.000, 354.660],
  ["TopMetal1", 672.000, 405.060],
  ["TopMetal1", 672.000, 455.460],
  ["TopMetal1", 672.000, 505.860],
  ["TopMetal1", 672.000, 556.260],
  ["TopMetal1", 672.000, 606.660],
  ["TopMetal1", 672.000, 657.060],
  ["TopMetal1", 672.000, 707.460],
  ["TopMetal1", 672.000, 757.860],
  ["TopMetal1", 672.000, 808.260],
  ["TopMetal1", 672.000, 858.660],
  ["TopMetal1", 672.000, 909.060],
  ["TopMetal1", 672.000, 959.460],
  ["TopMetal1", 672.000, 1009.860],
  ["TopMetal1", 672.000, 1060.260],
  ["TopMetal1", 722.400, 0.820],
  ["TopMetal1", 722.400, 1.930],
  ["TopMetal1", 722.400, 52.260],
  ["TopMetal1", 722.400, 102.660],
  ["TopMetal1", 722.400, 153.060],
  ["TopMetal1", 722.400, 203.460],
  ["TopMetal1", 722.400, 253.860],
  ["TopMetal1", 722.400, 304.260],
  ["TopMetal1", 722.400, 354.660],
  ["TopMetal1", 722.400, 405.060],
  ["TopMetal1", 722.400, 455.460],
  ["TopMetal1", 722.400, 505.860],
  ["TopMetal1", 722.400, 556.260],
  ["TopMetal1", 722.400, 606.660],
  ["TopMetal1", 722.400, 657.060],
  ["TopMetal1", 722.400, 707.460],
  ["TopMetal1", 722.400, 757.860],
  ["TopMetal1", 722.400, 808.260],
  ["TopMetal1", 722.400, 858.660],
  ["TopMetal1", 722.400, 909.060],
  ["TopMetal1", 722.400, 959.460],
  ["TopMetal1", 722.400, 1009.860],
  ["TopMetal1", 722.400, 1060.260],
  ["TopMetal1", 772.800, 0.820],
  ["TopMetal1", 772.800, 1.930],
  ["TopMetal1", 772.800, 52.260],
  ["TopMetal1", 772.800, 102.660],
  ["TopMetal1", 772.800, 153.060],
  ["TopMetal1", 772.800, 203.460],
  ["TopMetal1", 772.800, 253.860],
  ["TopMetal1", 772.800, 304.260],
  ["TopMetal1", 772.800, 354.660],
  ["TopMetal1", 772.800, 405.060],
  ["TopMetal1", 772.800, 455.460],
  ["TopMetal1", 772.800, 505.860],
  ["TopMetal1", 772.800, 556.260],
  ["TopMetal1", 772.800, 606.660],
  ["TopMetal1", 772.800, 657.060],
  ["TopMetal1", 772.800, 707.460],
  ["TopMetal1", 772.800, 757.860],
  ["TopMetal1", 772.800, 808.260],
  ["TopMetal1", 772.800, 858.660],
  ["TopMetal1", 772.800, 909.060],
  ["TopMetal1", 772.800, 959.460],
  ["TopMetal1", 772.800, 1009.860],
  ["TopMetal1", 772.800, 1060.260],
  ["TopMetal1", 823.200, 0.820],
  ["TopMetal1", 823.200, 1.930],
  ["TopMetal1", 823.200, 52.260],
  ["TopMetal1", 823.200, 102.660],
  ["TopMetal1", 823.200, 153.060],
  ["TopMetal1", 823.200, 203.460],
  ["TopMetal1", 823.200, 253.860],
  ["TopMetal1", 823.200, 304.260],
  ["TopMetal1", 823.200, 354.660],
  ["TopMetal1", 823.200, 405.060],
  ["TopMetal1", 823.200, 455.460],
  ["TopMetal1", 823.200, 505.860],
  ["TopMetal1", 823.200, 556.260],
  ["TopMetal1", 823.200, 606.660],
  ["TopMetal1", 823.200, 657.060],
  ["TopMetal1", 823.200, 707.460],
  ["TopMetal1", 823.200, 757.860],
  ["TopMetal1", 823.200, 808.260],
  ["TopMetal1", 823.200, 858.660],
  ["TopMetal1", 823.200, 909.060],
  ["TopMetal1", 823.200, 959.460],
  ["TopMetal1", 823.200, 1009.860],
  ["TopMetal1", 823.200, 1060.260],
  ["TopMetal1", 873.600, 0.820],
  ["TopMetal1", 873.600, 1.930],
  ["TopMetal1", 873.600, 52.260],
  ["TopMetal1", 873.600, 102.660],
  ["TopMetal1", 873.600, 153.060],
  ["TopMetal1", 873.600, 203.460],
  ["TopMetal1", 873.600, 253.860],
  ["TopMetal1", 873.600, 304.260],
  ["TopMetal1", 873.600, 354.660],
  ["TopMetal1", 873.600, 405.060],
  ["TopMetal1", 873.600, 455.460],
  ["TopMetal1", 873.600, 505.860],
  ["TopMetal1", 873.600, 556.260],
  ["TopMetal1", 873.600, 606.660],
  ["TopMetal1", 873.600, 657.060],
  ["TopMetal1", 873.600, 707.460],
  ["TopMetal1", 873.600, 757.860],
  ["TopMetal1", 873.600, 808.260],
  ["TopMetal1", 873.600, 858.660],
  ["TopMetal1", 873.600, 909.060],
  ["TopMetal1", 873.600, 959.460],
  ["TopMetal1", 873.600, 1009.860],
  ["TopMetal1", 873.600, 1060.260],
  ["TopMetal1", 924.000, 0.820],
  ["TopMetal1", 924.000, 1.930],
  ["TopMetal1", 924.000, 52.260],
  ["TopMetal1", 924.000, 102.660],
  ["TopMetal1", 924.000, 153.060],
  ["TopMetal1", 924.000, 203.460],
  ["TopMetal1", 924.000, 253.860],
  ["TopMetal1", 924.000, 304.260],
  ["TopMetal1", 924.000, 354.660],
  ["TopMetal1", 924.000, 405.060],
  ["TopMetal1", 924.000, 455.460],
  ["TopMetal1", 924.000, 505.860],
  ["TopMetal1", 924.000, 556.260],
  ["TopMetal1", 924.000, 606.660],
  ["TopMetal1", 924.000, 657.060],
  ["TopMetal1", 924.000, 707.460],
  ["TopMetal1", 924.000, 757.860],
  ["TopMetal1", 924.000, 808.260],
  ["TopMetal1", 924.000, 858.660],
  ["TopMetal1", 924.000, 909.060],
  ["TopMetal1", 924.000, 959.460],
  ["TopMetal1", 924.000, 1009.860],
  ["TopMetal1", 924.000, 1060.260],
  ["TopMetal1", 974.400, 0.820],
  ["TopMetal1", 974.400, 1.930],
  ["TopMetal1", 974.400, 52.260],
  ["TopMetal1", 974.400, 102.660],
  ["TopMetal1", 974.400, 153.060],
  ["TopMetal1", 974.400, 203.460],
  ["TopMetal1", 974.400, 253.860],
  ["TopMetal1", 974.400, 304.260],
  ["TopMetal1", 974.400, 354.660],
  ["TopMetal1", 974.400, 405.060],
  ["TopMetal1", 974.400, 455.460],
  ["TopMetal1", 974.400, 505.860],
  ["TopMetal1", 974.400, 556.260],
  ["TopMetal1", 974.400, 606.660],
  ["TopMetal1", 974.400, 657.060],
  ["TopMetal1", 974.400, 707.460],
  ["TopMetal1", 974.400, 757.860],
  ["TopMetal1", 974.400, 808.260],
  ["TopMetal1", 974.400, 858.660],
  ["TopMetal1", 974.400, 909.060],
  ["TopMetal1", 974.400, 959.460],
  ["TopMetal1", 974.400, 1009.860],
  ["TopMetal1", 974.400, 1060.260],
  ["TopMetal1", 1024.800, 0.820],
  ["TopMetal1", 1024.800, 1.930],
  ["TopMetal1", 1024.800, 52.260],
  ["TopMetal1", 1024.800, 102.660],
  ["TopMetal1", 1024.800, 153.060],
  ["TopMetal1", 1024.800, 203.460],
  ["TopMetal1", 1024.800, 253.860],
  ["TopMetal1", 1024.800, 304.260],
  ["TopMetal1", 1024.800, 354.660],
  ["TopMetal1", 1024.800, 405.060],
  ["TopMetal1", 1024.800, 455.460],
  ["TopMetal1", 1024.800, 505.860],
  ["TopMetal1", 1024.800, 556.260],
  ["TopMetal1", 1024.800, 606.660],
  ["TopMetal1", 1024.800, 657.060],
  ["TopMetal1", 1024.800, 707.460],
  ["TopMetal1", 1024.800, 757.860],
  ["TopMetal1", 1024.800, 808.260],
  ["TopMetal1", 1024.800, 858.660],
  ["TopMetal1", 1024.800, 909.060],
  ["TopMetal1", 1024.800, 959.460],
  ["TopMetal1", 1024.800, 1009.860],
  ["TopMetal1", 1024.800, 1060.260],
  ["TopMetal1", 1075.200, 0.820],
  ["TopMetal1", 1075.200, 1.930],
  ["TopMetal1", 1075.200, 52.260],
  ["TopMetal1", 1075.200, 102.660],
  ["TopMetal1", 1075.200, 153.060],
  ["TopMetal1", 1075.200, 203.460],
  ["TopMetal1", 1075.200, 253.860],
  ["TopMetal1", 1075.200, 304.260],
  ["TopMetal1", 1075.200, 354.660],
  ["TopMetal1", 1075.200, 405.060],
  ["TopMetal1", 1075.200, 455.460],
  ["TopMetal1", 1075.200, 505.860],
  ["TopMetal1", 1075.200, 556.260],
  ["TopMetal1", 1075.200, 606.660],
  ["TopMetal1", 1075.200, 657.060],
  ["TopMetal1", 1075.200, 707.460],
  ["TopMetal1", 1075.200, 757.860],
  ["TopMetal1", 1075.200, 808.260],
  ["TopMetal1", 1075.200, 858.660],
  ["TopMetal1", 1075.200, 909.060],
  ["TopMetal1", 1075.200, 959.460],
  ["TopMetal1", 1075.200, 1009.860],
  ["TopMetal1", 1075.200, 1060.260],
  ["TopMetal1", 1125.600, 0.820],
  ["TopMetal1", 1125.600, 1.930],
  ["TopMetal1", 1125.600, 52.260],
  ["TopMetal1", 1125.600, 102.660],
  ["TopMetal1", 1125.600, 153.060],
  ["TopMetal1", 1125.600, 203.460],
  ["TopMetal1", 1125.600, 253.860],
  ["TopMetal1", 1125.600, 304.260],
  ["TopMetal1", 1125.600, 354.660],
  ["TopMetal1", 1125.600, 405.060],
  ["TopMetal1", 1125.600, 455.460],
  ["TopMetal1", 1125.600, 505.860],
  ["TopMetal1", 1125.600, 556.260],
  ["TopMetal1", 1125.600, 606.660],
  ["TopMetal1", 1125.600, 657.060],
  ["TopMetal1", 1125.600, 707.460],
  ["TopMetal1", 1125.600, 757.860],
  ["TopMetal1", 1125.600, 808.260],
  ["TopMetal1", 1125.600, 858.660],
  ["TopMetal1", 1125.600, 909.060],
  ["TopMetal1", 1125.600, 959.460],
  ["TopMetal1", 1125.600, 1009.860],
  ["TopMetal1", 1125.600, 1060.260],
  ["TopMetal1", 1176.000, 0.820],
  ["TopMetal1", 1176.000, 1.930],
  ["TopMetal1", 1176.000, 52.260],
  ["TopMetal1", 1176.000, 102.660],
  ["TopMetal1", 1176.000, 153.060],
  ["TopMetal1", 1176.000, 203.460],
  ["TopMetal1", 1176.000, 253.860],
  ["TopMetal1", 1176.000, 304.260],
  ["TopMetal1", 1176.000, 354.660],
  ["TopMetal1", 1176.000, 405.060],
  ["TopMetal1", 1176.000, 455.460],
  ["TopMetal1", 1176.000, 505.860],
  ["TopMetal1", 1176.000, 556.260],
  ["TopMetal1", 1176.000, 606.660],
  ["TopMetal1", 1176.000, 657.060],
  ["TopMetal1", 1176.000, 707.460],
  ["TopMetal1", 1176.000, 757.860],
  ["TopMetal1", 1176.000, 808.260],
  ["TopMetal1", 1176.000, 858.660],
  ["TopMetal1", 1176.000, 909.060],
  ["TopMetal1", 1176.000, 959.460],
  ["TopMetal1", 1176.000, 1009.860],
  ["TopMetal1", 1176.000, 1060.260],
  ["TopMetal1", 1226.400, 0.820],
  ["TopMetal1", 1226.400, 1.930],
  ["TopMetal1", 1226.400, 52.260],
  ["TopMetal1", 1226.400, 102.660],
  ["TopMetal1", 1226.400, 153.060],
  ["TopMetal1", 1226.400, 203.460],
  ["TopMetal1", 1226.400, 253.860],
  ["TopMetal1", 1226.400, 304.260],
  ["TopMetal1", 1226.400, 354.660],
  ["TopMetal1", 1226.400, 405.060],
  ["TopMetal1", 1226.400, 455.460],
  ["TopMetal1", 1226.400, 505.860],
  ["TopMetal1", 1226.400, 556.260],
  ["TopMetal1", 1226.400, 606.660],
  ["TopMetal1", 1226.400, 657.060],
  ["TopMetal1", 1226.400, 707.460],
  ["TopMetal1", 1226.400, 757.860],
  ["TopMetal1", 1226.400, 808.260],
  ["TopMetal1", 1226.400, 858.660],
  ["TopMetal1", 1226.400, 909.060],
  ["TopMetal1", 1226.400, 959.460],
  ["TopMetal1", 1226.400, 1009.860],
  ["TopMetal1", 1226.400, 1060.260],
]
