# Written by flow/noc_row/pdn.tcl: M9 feed points under the power bumps of noc_row
[power]
sources.VDD = [
  ["M9", 7.800, 35.285],
  ["M9", 7.800, 39.285],
  ["M9", 7.800, 43.285],
  ["M9", 7.800, 47.285],
  ["M9", 7.800, 85.285],
  ["M9", 7.800, 89.285],
  ["M9", 7.800, 93.285],
  ["M9", 7.800, 97.285],
  ["M9", 61.800, 35.285],
  ["M9", 61.800, 39.285],
  ["M9", 61.800, 43.285],
  ["M9", 61.800, 47.285],
  ["M9", 51.000, 35.285],
  ["M9", 51.000, 39.285],
  ["M9", 51.000, 43.285],
  ["M9", 51.000, 47.285],
  ["M9", 61.800, 85.285],
  ["M9", 61.800, 89.285],
  ["M9", 61.800, 93.285],
  ["M9", 61.800, 97.285],
  ["M9", 51.000, 85.285],
  ["M9", 51.000, 89.285],
  ["M9", 51.000, 93.285],
  ["M9", 51.000, 97.285],
  ["M9", 115.800, 35.285],
  ["M9", 115.800, 39.285],
  ["M9", 115.800, 43.285],
  ["M9", 115.800, 47.285],
  ["M9", 105.000, 35.285],
  ["M9", 105.000, 39.285],
  ["M9", 105.000, 43.285],
  ["M9", 105.000, 47.285],
  ["M9", 115.800, 85.285],
  ["M9", 115.800, 89.285],
  ["M9", 115.800, 93.285],
  ["M9", 115.800, 97.285],
  ["M9", 105.000, 85.285],
  ["M9", 105.000, 89.285],
  ["M9", 105.000, 93.285],
  ["M9", 105.000, 97.285],
  ["M9", 159.000, 35.285],
  ["M9", 159.000, 39.285],
  ["M9", 159.000, 43.285],
  ["M9", 159.000, 47.285],
  ["M9", 159.000, 85.285],
  ["M9", 159.000, 89.285],
  ["M9", 159.000, 93.285],
  ["M9", 159.000, 97.285],
  ["M9", 213.000, 35.285],
  ["M9", 213.000, 39.285],
  ["M9", 213.000, 43.285],
  ["M9", 213.000, 47.285],
  ["M9", 202.200, 35.285],
  ["M9", 202.200, 39.285],
  ["M9", 202.200, 43.285],
  ["M9", 202.200, 47.285],
  ["M9", 213.000, 85.285],
  ["M9", 213.000, 89.285],
  ["M9", 213.000, 93.285],
  ["M9", 213.000, 97.285],
  ["M9", 202.200, 85.285],
  ["M9", 202.200, 89.285],
  ["M9", 202.200, 93.285],
  ["M9", 202.200, 97.285],
  ["M9", 256.200, 35.285],
  ["M9", 256.200, 39.285],
  ["M9", 256.200, 43.285],
  ["M9", 256.200, 47.285],
  ["M9", 256.200, 85.285],
  ["M9", 256.200, 89.285],
  ["M9", 256.200, 93.285],
  ["M9", 256.200, 97.285],
  ["M9", 310.200, 35.285],
  ["M9", 310.200, 39.285],
  ["M9", 310.200, 43.285],
  ["M9", 310.200, 47.285],
  ["M9", 310.200, 85.285],
  ["M9", 310.200, 89.285],
  ["M9", 310.200, 93.285],
  ["M9", 310.200, 97.285],
  ["M9", 364.200, 35.285],
  ["M9", 364.200, 39.285],
  ["M9", 364.200, 43.285],
  ["M9", 364.200, 47.285],
  ["M9", 353.400, 35.285],
  ["M9", 353.400, 39.285],
  ["M9", 353.400, 43.285],
  ["M9", 353.400, 47.285],
  ["M9", 364.200, 85.285],
  ["M9", 364.200, 89.285],
  ["M9", 364.200, 93.285],
  ["M9", 364.200, 97.285],
  ["M9", 353.400, 85.285],
  ["M9", 353.400, 89.285],
  ["M9", 353.400, 93.285],
  ["M9", 353.400, 97.285],
  ["M9", 407.400, 35.285],
  ["M9", 407.400, 39.285],
  ["M9", 407.400, 43.285],
  ["M9", 407.400, 47.285],
  ["M9", 407.400, 85.285],
  ["M9", 407.400, 89.285],
  ["M9", 407.400, 93.285],
  ["M9", 407.400, 97.285],
  ["M9", 461.400, 35.285],
  ["M9", 461.400, 39.285],
  ["M9", 461.400, 43.285],
  ["M9", 461.400, 47.285],
  ["M9", 450.600, 35.285],
  ["M9", 450.600, 39.285],
  ["M9", 450.600, 43.285],
  ["M9", 450.600, 47.285],
  ["M9", 461.400, 85.285],
  ["M9", 461.400, 89.285],
  ["M9", 461.400, 93.285],
  ["M9", 461.400, 97.285],
  ["M9", 450.600, 85.285],
  ["M9", 450.600, 89.285],
  ["M9", 450.600, 93.285],
  ["M9", 450.600, 97.285],
  ["M9", 515.400, 35.285],
  ["M9", 515.400, 39.285],
  ["M9", 515.400, 43.285],
  ["M9", 515.400, 47.285],
  ["M9", 504.600, 35.285],
  ["M9", 504.600, 39.285],
  ["M9", 504.600, 43.285],
  ["M9", 504.600, 47.285],
  ["M9", 515.400, 85.285],
  ["M9", 515.400, 89.285],
  ["M9", 515.400, 93.285],
  ["M9", 515.400, 97.285],
  ["M9", 504.600, 85.285],
  ["M9", 504.600, 89.285],
  ["M9", 504.600, 93.285],
  ["M9", 504.600, 97.285],
  ["M9", 558.600, 35.285],
  ["M9", 558.600, 39.285],
  ["M9", 558.600, 43.285],
  ["M9", 558.600, 47.285],
  ["M9", 558.600, 85.285],
  ["M9", 558.600, 89.285],
  ["M9", 558.600, 93.285],
  ["M9", 558.600, 97.285],
  ["M9", 612.600, 35.285],
  ["M9", 612.600, 39.285],
  ["M9", 612.600, 43.285],
  ["M9", 612.600, 47.285],
  ["M9", 601.800, 35.285],
  ["M9", 601.800, 39.285],
  ["M9", 601.800, 43.285],
  ["M9", 601.800, 47.285],
  ["M9", 612.600, 85.285],
  ["M9", 612.600, 89.285],
  ["M9", 612.600, 93.285],
  ["M9", 612.600, 97.285],
  ["M9", 601.800, 85.285],
  ["M9", 601.800, 89.285],
  ["M9", 601.800, 93.285],
  ["M9", 601.800, 97.285],
  ["M9", 655.800, 35.285],
  ["M9", 655.800, 39.285],
  ["M9", 655.800, 43.285],
  ["M9", 655.800, 47.285],
  ["M9", 655.800, 85.285],
  ["M9", 655.800, 89.285],
  ["M9", 655.800, 93.285],
  ["M9", 655.800, 97.285],
  ["M9", 709.800, 35.285],
  ["M9", 709.800, 39.285],
  ["M9", 709.800, 43.285],
  ["M9", 709.800, 47.285],
  ["M9", 709.800, 85.285],
  ["M9", 709.800, 89.285],
  ["M9", 709.800, 93.285],
  ["M9", 709.800, 97.285],
  ["M9", 763.800, 35.285],
  ["M9", 763.800, 39.285],
  ["M9", 763.800, 43.285],
  ["M9", 763.800, 47.285],
  ["M9", 753.000, 35.285],
  ["M9", 753.000, 39.285],
  ["M9", 753.000, 43.285],
  ["M9", 753.000, 47.285],
  ["M9", 763.800, 85.285],
  ["M9", 763.800, 89.285],
  ["M9", 763.800, 93.285],
  ["M9", 763.800, 97.285],
  ["M9", 753.000, 85.285],
  ["M9", 753.000, 89.285],
  ["M9", 753.000, 93.285],
  ["M9", 753.000, 97.285],
  ["M9", 807.000, 35.285],
  ["M9", 807.000, 39.285],
  ["M9", 807.000, 43.285],
  ["M9", 807.000, 47.285],
  ["M9", 807.000, 85.285],
  ["M9", 807.000, 89.285],
  ["M9", 807.000, 93.285],
  ["M9", 807.000, 97.285],
  ["M9", 861.000, 35.285],
  ["M9", 861.000, 39.285],
  ["M9", 861.000, 43.285],
  ["M9", 861.000, 47.285],
  ["M9", 861.000, 85.285],
  ["M9", 861.000, 89.285],
  ["M9", 861.000, 93.285],
  ["M9", 861.000, 97.285],
  ["M9", 915.000, 35.285],
  ["M9", 915.000, 39.285],
  ["M9", 915.000, 43.285],
  ["M9", 915.000, 47.285],
  ["M9", 904.200, 35.285],
  ["M9", 904.200, 39.285],
  ["M9", 904.200, 43.285],
  ["M9", 904.200, 47.285],
  ["M9", 915.000, 85.285],
  ["M9", 915.000, 89.285],
  ["M9", 915.000, 93.285],
  ["M9", 915.000, 97.285],
  ["M9", 904.200, 85.285],
  ["M9", 904.200, 89.285],
  ["M9", 904.200, 93.285],
  ["M9", 904.200, 97.285],
  ["M9", 958.200, 35.285],
  ["M9", 958.200, 39.285],
  ["M9", 958.200, 43.285],
  ["M9", 958.200, 47.285],
  ["M9", 958.200, 85.285],
  ["M9", 958.200, 89.285],
  ["M9", 958.200, 93.285],
  ["M9", 958.200, 97.285],
  ["M9", 1012.200, 35.285],
  ["M9", 1012.200, 39.285],
  ["M9", 1012.200, 43.285],
  ["M9", 1012.200, 47.285],
  ["M9", 1001.400, 35.285],
  ["M9", 1001.400, 39.285],
  ["M9", 1001.400, 43.285],
  ["M9", 1001.400, 47.285],
  ["M9", 1012.200, 85.285],
  ["M9", 1012.200, 89.285],
  ["M9", 1012.200, 93.285],
  ["M9", 1012.200, 97.285],
  ["M9", 1001.400, 85.285],
  ["M9", 1001.400, 89.285],
  ["M9", 1001.400, 93.285],
  ["M9", 1001.400, 97.285],
  ["M9", 1066.200, 35.285],
  ["M9", 1066.200, 39.285],
  ["M9", 1066.200, 43.285],
  ["M9", 1066.200, 47.285],
  ["M9", 1055.400, 35.285],
  ["M9", 1055.400, 39.285],
  ["M9", 1055.400, 43.285],
  ["M9", 1055.400, 47.285],
  ["M9", 1066.200, 85.285],
  ["M9", 1066.200, 89.285],
  ["M9", 1066.200, 93.285],
  ["M9", 1066.200, 97.285],
  ["M9", 1055.400, 85.285],
  ["M9", 1055.400, 89.285],
  ["M9", 1055.400, 93.285],
  ["M9", 1055.400, 97.285]
]
sources.VSS = [
  ["M9", 34.800, 35.285],
  ["M9", 34.800, 39.285],
  ["M9", 34.800, 43.285],
  ["M9", 34.800, 47.285],
  ["M9", 34.800, 85.285],
  ["M9", 34.800, 89.285],
  ["M9", 34.800, 93.285],
  ["M9", 34.800, 97.285],
  ["M9", 88.800, 35.285],
  ["M9", 88.800, 39.285],
  ["M9", 88.800, 43.285],
  ["M9", 88.800, 47.285],
  ["M9", 78.000, 35.285],
  ["M9", 78.000, 39.285],
  ["M9", 78.000, 43.285],
  ["M9", 78.000, 47.285],
  ["M9", 88.800, 85.285],
  ["M9", 88.800, 89.285],
  ["M9", 88.800, 93.285],
  ["M9", 88.800, 97.285],
  ["M9", 78.000, 85.285],
  ["M9", 78.000, 89.285],
  ["M9", 78.000, 93.285],
  ["M9", 78.000, 97.285],
  ["M9", 132.000, 35.285],
  ["M9", 132.000, 39.285],
  ["M9", 132.000, 43.285],
  ["M9", 132.000, 47.285],
  ["M9", 132.000, 85.285],
  ["M9", 132.000, 89.285],
  ["M9", 132.000, 93.285],
  ["M9", 132.000, 97.285],
  ["M9", 186.000, 35.285],
  ["M9", 186.000, 39.285],
  ["M9", 186.000, 43.285],
  ["M9", 186.000, 47.285],
  ["M9", 186.000, 85.285],
  ["M9", 186.000, 89.285],
  ["M9", 186.000, 93.285],
  ["M9", 186.000, 97.285],
  ["M9", 240.000, 35.285],
  ["M9", 240.000, 39.285],
  ["M9", 240.000, 43.285],
  ["M9", 240.000, 47.285],
  ["M9", 229.200, 35.285],
  ["M9", 229.200, 39.285],
  ["M9", 229.200, 43.285],
  ["M9", 229.200, 47.285],
  ["M9", 240.000, 85.285],
  ["M9", 240.000, 89.285],
  ["M9", 240.000, 93.285],
  ["M9", 240.000, 97.285],
  ["M9", 229.200, 85.285],
  ["M9", 229.200, 89.285],
  ["M9", 229.200, 93.285],
  ["M9", 229.200, 97.285],
  ["M9", 283.200, 35.285],
  ["M9", 283.200, 39.285],
  ["M9", 283.200, 43.285],
  ["M9", 283.200, 47.285],
  ["M9", 283.200, 85.285],
  ["M9", 283.200, 89.285],
  ["M9", 283.200, 93.285],
  ["M9", 283.200, 97.285],
  ["M9", 337.200, 35.285],
  ["M9", 337.200, 39.285],
  ["M9", 337.200, 43.285],
  ["M9", 337.200, 47.285],
  ["M9", 326.400, 35.285],
  ["M9", 326.400, 39.285],
  ["M9", 326.400, 43.285],
  ["M9", 326.400, 47.285],
  ["M9", 337.200, 85.285],
  ["M9", 337.200, 89.285],
  ["M9", 337.200, 93.285],
  ["M9", 337.200, 97.285],
  ["M9", 326.400, 85.285],
  ["M9", 326.400, 89.285],
  ["M9", 326.400, 93.285],
  ["M9", 326.400, 97.285],
  ["M9", 391.200, 35.285],
  ["M9", 391.200, 39.285],
  ["M9", 391.200, 43.285],
  ["M9", 391.200, 47.285],
  ["M9", 380.400, 35.285],
  ["M9", 380.400, 39.285],
  ["M9", 380.400, 43.285],
  ["M9", 380.400, 47.285],
  ["M9", 391.200, 85.285],
  ["M9", 391.200, 89.285],
  ["M9", 391.200, 93.285],
  ["M9", 391.200, 97.285],
  ["M9", 380.400, 85.285],
  ["M9", 380.400, 89.285],
  ["M9", 380.400, 93.285],
  ["M9", 380.400, 97.285],
  ["M9", 434.400, 35.285],
  ["M9", 434.400, 39.285],
  ["M9", 434.400, 43.285],
  ["M9", 434.400, 47.285],
  ["M9", 434.400, 85.285],
  ["M9", 434.400, 89.285],
  ["M9", 434.400, 93.285],
  ["M9", 434.400, 97.285],
  ["M9", 488.400, 35.285],
  ["M9", 488.400, 39.285],
  ["M9", 488.400, 43.285],
  ["M9", 488.400, 47.285],
  ["M9", 477.600, 35.285],
  ["M9", 477.600, 39.285],
  ["M9", 477.600, 43.285],
  ["M9", 477.600, 47.285],
  ["M9", 488.400, 85.285],
  ["M9", 488.400, 89.285],
  ["M9", 488.400, 93.285],
  ["M9", 488.400, 97.285],
  ["M9", 477.600, 85.285],
  ["M9", 477.600, 89.285],
  ["M9", 477.600, 93.285],
  ["M9", 477.600, 97.285],
  ["M9", 531.600, 35.285],
  ["M9", 531.600, 39.285],
  ["M9", 531.600, 43.285],
  ["M9", 531.600, 47.285],
  ["M9", 531.600, 85.285],
  ["M9", 531.600, 89.285],
  ["M9", 531.600, 93.285],
  ["M9", 531.600, 97.285],
  ["M9", 585.600, 35.285],
  ["M9", 585.600, 39.285],
  ["M9", 585.600, 43.285],
  ["M9", 585.600, 47.285],
  ["M9", 585.600, 85.285],
  ["M9", 585.600, 89.285],
  ["M9", 585.600, 93.285],
  ["M9", 585.600, 97.285],
  ["M9", 639.600, 35.285],
  ["M9", 639.600, 39.285],
  ["M9", 639.600, 43.285],
  ["M9", 639.600, 47.285],
  ["M9", 628.800, 35.285],
  ["M9", 628.800, 39.285],
  ["M9", 628.800, 43.285],
  ["M9", 628.800, 47.285],
  ["M9", 639.600, 85.285],
  ["M9", 639.600, 89.285],
  ["M9", 639.600, 93.285],
  ["M9", 639.600, 97.285],
  ["M9", 628.800, 85.285],
  ["M9", 628.800, 89.285],
  ["M9", 628.800, 93.285],
  ["M9", 628.800, 97.285],
  ["M9", 682.800, 35.285],
  ["M9", 682.800, 39.285],
  ["M9", 682.800, 43.285],
  ["M9", 682.800, 47.285],
  ["M9", 682.800, 85.285],
  ["M9", 682.800, 89.285],
  ["M9", 682.800, 93.285],
  ["M9", 682.800, 97.285],
  ["M9", 736.800, 35.285],
  ["M9", 736.800, 39.285],
  ["M9", 736.800, 43.285],
  ["M9", 736.800, 47.285],
  ["M9", 726.000, 35.285],
  ["M9", 726.000, 39.285],
  ["M9", 726.000, 43.285],
  ["M9", 726.000, 47.285],
  ["M9", 736.800, 85.285],
  ["M9", 736.800, 89.285],
  ["M9", 736.800, 93.285],
  ["M9", 736.800, 97.285],
  ["M9", 726.000, 85.285],
  ["M9", 726.000, 89.285],
  ["M9", 726.000, 93.285],
  ["M9", 726.000, 97.285],
  ["M9", 790.800, 35.285],
  ["M9", 790.800, 39.285],
  ["M9", 790.800, 43.285],
  ["M9", 790.800, 47.285],
  ["M9", 780.000, 35.285],
  ["M9", 780.000, 39.285],
  ["M9", 780.000, 43.285],
  ["M9", 780.000, 47.285],
  ["M9", 790.800, 85.285],
  ["M9", 790.800, 89.285],
  ["M9", 790.800, 93.285],
  ["M9", 790.800, 97.285],
  ["M9", 780.000, 85.285],
  ["M9", 780.000, 89.285],
  ["M9", 780.000, 93.285],
  ["M9", 780.000, 97.285],
  ["M9", 834.000, 35.285],
  ["M9", 834.000, 39.285],
  ["M9", 834.000, 43.285],
  ["M9", 834.000, 47.285],
  ["M9", 834.000, 85.285],
  ["M9", 834.000, 89.285],
  ["M9", 834.000, 93.285],
  ["M9", 834.000, 97.285],
  ["M9", 888.000, 35.285],
  ["M9", 888.000, 39.285],
  ["M9", 888.000, 43.285],
  ["M9", 888.000, 47.285],
  ["M9", 877.200, 35.285],
  ["M9", 877.200, 39.285],
  ["M9", 877.200, 43.285],
  ["M9", 877.200, 47.285],
  ["M9", 888.000, 85.285],
  ["M9", 888.000, 89.285],
  ["M9", 888.000, 93.285],
  ["M9", 888.000, 97.285],
  ["M9", 877.200, 85.285],
  ["M9", 877.200, 89.285],
  ["M9", 877.200, 93.285],
  ["M9", 877.200, 97.285],
  ["M9", 931.200, 35.285],
  ["M9", 931.200, 39.285],
  ["M9", 931.200, 43.285],
  ["M9", 931.200, 47.285],
  ["M9", 931.200, 85.285],
  ["M9", 931.200, 89.285],
  ["M9", 931.200, 93.285],
  ["M9", 931.200, 97.285],
  ["M9", 985.200, 35.285],
  ["M9", 985.200, 39.285],
  ["M9", 985.200, 43.285],
  ["M9", 985.200, 47.285],
  ["M9", 985.200, 85.285],
  ["M9", 985.200, 89.285],
  ["M9", 985.200, 93.285],
  ["M9", 985.200, 97.285],
  ["M9", 1039.200, 35.285],
  ["M9", 1039.200, 39.285],
  ["M9", 1039.200, 43.285],
  ["M9", 1039.200, 47.285],
  ["M9", 1028.400, 35.285],
  ["M9", 1028.400, 39.285],
  ["M9", 1028.400, 43.285],
  ["M9", 1028.400, 47.285],
  ["M9", 1039.200, 85.285],
  ["M9", 1039.200, 89.285],
  ["M9", 1039.200, 93.285],
  ["M9", 1039.200, 97.285],
  ["M9", 1028.400, 85.285],
  ["M9", 1028.400, 89.285],
  ["M9", 1028.400, 93.285],
  ["M9", 1028.400, 97.285],
  ["M9", 1082.400, 35.285],
  ["M9", 1082.400, 39.285],
  ["M9", 1082.400, 43.285],
  ["M9", 1082.400, 47.285],
  ["M9", 1082.400, 85.285],
  ["M9", 1082.400, 89.285],
  ["M9", 1082.400, 93.285],
  ["M9", 1082.400, 97.285]
]
