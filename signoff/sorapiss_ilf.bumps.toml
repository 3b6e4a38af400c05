[power.sources]
VDD = [
  ["M9", 18.16, 20.0],
  ["M9", 93.76, 20.0],
  ["M9", 104.56, 20.0],
  ["M9", 180.16, 20.0],
  ["M9", 255.76, 20.0],
  ["M9", 266.56, 20.0],
  ["M9", 342.16, 20.0],
  ["M9", 417.76, 20.0],
  ["M9", 493.36, 20.0],
  ["M9", 504.16, 20.0],
  ["M9", 579.76, 20.0],
  ["M9", 61.36, 60.0],
  ["M9", 136.96, 60.0],
  ["M9", 147.76, 60.0],
  ["M9", 212.56, 60.0],
  ["M9", 223.36, 60.0],
  ["M9", 298.96, 60.0],
  ["M9", 374.56, 60.0],
  ["M9", 385.36, 60.0],
  ["M9", 460.96, 60.0],
  ["M9", 536.56, 60.0],
  ["M9", 547.36, 60.0],
  ["M9", 18.16, 100.0],
  ["M9", 93.76, 100.0],
  ["M9", 104.56, 100.0],
  ["M9", 180.16, 100.0],
  ["M9", 255.76, 100.0],
  ["M9", 266.56, 100.0],
  ["M9", 342.16, 100.0],
  ["M9", 417.76, 100.0],
  ["M9", 493.36, 100.0],
  ["M9", 504.16, 100.0],
  ["M9", 579.76, 100.0],
  ["M9", 61.36, 140.0],
  ["M9", 136.96, 140.0],
  ["M9", 147.76, 140.0],
  ["M9", 212.56, 140.0],
  ["M9", 223.36, 140.0],
  ["M9", 298.96, 140.0],
  ["M9", 374.56, 140.0],
  ["M9", 385.36, 140.0],
  ["M9", 460.96, 140.0],
  ["M9", 536.56, 140.0],
  ["M9", 547.36, 140.0],
  ["M9", 18.16, 180.0],
  ["M9", 93.76, 180.0],
  ["M9", 104.56, 180.0],
  ["M9", 180.16, 180.0],
  ["M9", 255.76, 180.0],
  ["M9", 266.56, 180.0],
  ["M9", 342.16, 180.0],
  ["M9", 417.76, 180.0],
  ["M9", 493.36, 180.0],
  ["M9", 504.16, 180.0],
  ["M9", 579.76, 180.0],
]
VSS = [
  ["M9", 58.16, 20.0],
  ["M9", 133.76, 20.0],
  ["M9", 144.56, 20.0],
  ["M9", 220.16, 20.0],
  ["M9", 295.76, 20.0],
  ["M9", 306.56, 20.0],
  ["M9", 382.16, 20.0],
  ["M9", 457.76, 20.0],
  ["M9", 533.36, 20.0],
  ["M9", 544.16, 20.0],
  ["M9", 14.96, 60.0],
  ["M9", 25.76, 60.0],
  ["M9", 101.36, 60.0],
  ["M9", 176.96, 60.0],
  ["M9", 187.76, 60.0],
  ["M9", 252.56, 60.0],
  ["M9", 263.36, 60.0],
  ["M9", 338.96, 60.0],
  ["M9", 414.56, 60.0],
  ["M9", 425.36, 60.0],
  ["M9", 500.96, 60.0],
  ["M9", 576.56, 60.0],
  ["M9", 587.36, 60.0],
  ["M9", 58.16, 100.0],
  ["M9", 133.76, 100.0],
  ["M9", 144.56, 100.0],
  ["M9", 220.16, 100.0],
  ["M9", 295.76, 100.0],
  ["M9", 306.56, 100.0],
  ["M9", 382.16, 100.0],
  ["M9", 457.76, 100.0],
  ["M9", 533.36, 100.0],
  ["M9", 544.16, 100.0],
  ["M9", 14.96, 140.0],
  ["M9", 25.76, 140.0],
  ["M9", 101.36, 140.0],
  ["M9", 176.96, 140.0],
  ["M9", 187.76, 140.0],
  ["M9", 252.56, 140.0],
  ["M9", 263.36, 140.0],
  ["M9", 338.96, 140.0],
  ["M9", 414.56, 140.0],
  ["M9", 425.36, 140.0],
  ["M9", 500.96, 140.0],
  ["M9", 576.56, 140.0],
  ["M9", 587.36, 140.0],
  ["M9", 58.16, 180.0],
  ["M9", 133.76, 180.0],
  ["M9", 144.56, 180.0],
  ["M9", 220.16, 180.0],
  ["M9", 295.76, 180.0],
  ["M9", 306.56, 180.0],
  ["M9", 382.16, 180.0],
  ["M9", 457.76, 180.0],
  ["M9", 533.36, 180.0],
  ["M9", 544.16, 180.0],
]
