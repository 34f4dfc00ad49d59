# Mannar-RVD bump feed points, written by scripts/bump_sources.tcl

[power]
sources.VDD = [
  ["M9", 21.809, 12.365],
  ["M9", 21.809, 18.365],
  ["M9", 21.809, 24.365],
  ["M9", 15.409, 12.365],
  ["M9", 15.409, 18.365],
  ["M9", 15.409, 24.365],
  ["M9", 9.009, 12.365],
  ["M9", 9.009, 18.365],
  ["M9", 9.009, 24.365],
  ["M9", 21.809, 62.365],
  ["M9", 21.809, 68.365],
  ["M9", 21.809, 74.365],
  ["M9", 15.409, 62.365],
  ["M9", 15.409, 68.365],
  ["M9", 15.409, 74.365],
  ["M9", 9.009, 62.365],
  ["M9", 9.009, 68.365],
  ["M9", 9.009, 74.365],
  ["M9", 21.809, 112.365],
  ["M9", 21.809, 118.365],
  ["M9", 21.809, 124.365],
  ["M9", 15.409, 112.365],
  ["M9", 15.409, 118.365],
  ["M9", 15.409, 124.365],
  ["M9", 9.009, 112.365],
  ["M9", 9.009, 118.365],
  ["M9", 9.009, 124.365],
  ["M9", 71.809, 12.365],
  ["M9", 71.809, 18.365],
  ["M9", 71.809, 24.365],
  ["M9", 65.409, 12.365],
  ["M9", 65.409, 18.365],
  ["M9", 65.409, 24.365],
  ["M9", 59.009, 12.365],
  ["M9", 59.009, 18.365],
  ["M9", 59.009, 24.365],
  ["M9", 71.809, 62.365],
  ["M9", 71.809, 68.365],
  ["M9", 71.809, 74.365],
  ["M9", 65.409, 62.365],
  ["M9", 65.409, 68.365],
  ["M9", 65.409, 74.365],
  ["M9", 59.009, 62.365],
  ["M9", 59.009, 68.365],
  ["M9", 59.009, 74.365],
  ["M9", 71.809, 112.365],
  ["M9", 71.809, 118.365],
  ["M9", 71.809, 124.365],
  ["M9", 65.409, 112.365],
  ["M9", 65.409, 118.365],
  ["M9", 65.409, 124.365],
  ["M9", 59.009, 112.365],
  ["M9", 59.009, 118.365],
  ["M9", 59.009, 124.365],
  ["M9", 121.809, 12.365],
  ["M9", 121.809, 18.365],
  ["M9", 121.809, 24.365],
  ["M9", 115.409, 12.365],
  ["M9", 115.409, 18.365],
  ["M9", 115.409, 24.365],
  ["M9", 109.009, 12.365],
  ["M9", 109.009, 18.365],
  ["M9", 109.009, 24.365],
  ["M9", 121.809, 62.365],
  ["M9", 121.809, 68.365],
  ["M9", 121.809, 74.365],
  ["M9", 115.409, 62.365],
  ["M9", 115.409, 68.365],
  ["M9", 115.409, 74.365],
  ["M9", 109.009, 62.365],
  ["M9", 109.009, 68.365],
  ["M9", 109.009, 74.365],
  ["M9", 121.809, 112.365],
  ["M9", 121.809, 118.365],
  ["M9", 121.809, 124.365],
  ["M9", 115.409, 112.365],
  ["M9", 115.409, 118.365],
  ["M9", 115.409, 124.365],
  ["M9", 109.009, 112.365],
  ["M9", 109.009, 118.365],
  ["M9", 109.009, 124.365],
  ["M9", 171.809, 12.365],
  ["M9", 171.809, 18.365],
  ["M9", 171.809, 24.365],
  ["M9", 165.409, 12.365],
  ["M9", 165.409, 18.365],
  ["M9", 165.409, 24.365],
  ["M9", 159.009, 12.365],
  ["M9", 159.009, 18.365],
  ["M9", 159.009, 24.365],
  ["M9", 171.809, 62.365],
  ["M9", 171.809, 68.365],
  ["M9", 171.809, 74.365],
  ["M9", 165.409, 62.365],
  ["M9", 165.409, 68.365],
  ["M9", 165.409, 74.365],
  ["M9", 159.009, 62.365],
  ["M9", 159.009, 68.365],
  ["M9", 159.009, 74.365],
  ["M9", 171.809, 112.365],
  ["M9", 171.809, 118.365],
  ["M9", 171.809, 124.365],
  ["M9", 165.409, 112.365],
  ["M9", 165.409, 118.365],
  ["M9", 165.409, 124.365],
  ["M9", 159.009, 112.365],
  ["M9", 159.009, 118.365],
  ["M9", 159.009, 124.365],
  ["M9", 221.809, 12.365],
  ["M9", 221.809, 18.365],
  ["M9", 221.809, 24.365],
  ["M9", 215.409, 12.365],
  ["M9", 215.409, 18.365],
  ["M9", 215.409, 24.365],
  ["M9", 209.009, 12.365],
  ["M9", 209.009, 18.365],
  ["M9", 209.009, 24.365],
  ["M9", 221.809, 62.365],
  ["M9", 221.809, 68.365],
  ["M9", 221.809, 74.365],
  ["M9", 215.409, 62.365],
  ["M9", 215.409, 68.365],
  ["M9", 215.409, 74.365],
  ["M9", 209.009, 62.365],
  ["M9", 209.009, 68.365],
  ["M9", 209.009, 74.365],
  ["M9", 221.809, 112.365],
  ["M9", 221.809, 118.365],
  ["M9", 221.809, 124.365],
  ["M9", 215.409, 112.365],
  ["M9", 215.409, 118.365],
  ["M9", 215.409, 124.365],
  ["M9", 209.009, 112.365],
  ["M9", 209.009, 118.365],
  ["M9", 209.009, 124.365],
]
sources.VSS = [
  ["M9", 46.809, 37.365],
  ["M9", 46.809, 43.365],
  ["M9", 46.809, 49.365],
  ["M9", 40.409, 37.365],
  ["M9", 40.409, 43.365],
  ["M9", 40.409, 49.365],
  ["M9", 34.009, 37.365],
  ["M9", 34.009, 43.365],
  ["M9", 34.009, 49.365],
  ["M9", 46.809, 87.365],
  ["M9", 46.809, 93.365],
  ["M9", 46.809, 99.365],
  ["M9", 40.409, 87.365],
  ["M9", 40.409, 93.365],
  ["M9", 40.409, 99.365],
  ["M9", 34.009, 87.365],
  ["M9", 34.009, 93.365],
  ["M9", 34.009, 99.365],
  ["M9", 46.809, 137.365],
  ["M9", 46.809, 143.365],
  ["M9", 46.809, 149.365],
  ["M9", 40.409, 137.365],
  ["M9", 40.409, 143.365],
  ["M9", 40.409, 149.365],
  ["M9", 34.009, 137.365],
  ["M9", 34.009, 143.365],
  ["M9", 34.009, 149.365],
  ["M9", 96.809, 37.365],
  ["M9", 96.809, 43.365],
  ["M9", 96.809, 49.365],
  ["M9", 90.409, 37.365],
  ["M9", 90.409, 43.365],
  ["M9", 90.409, 49.365],
  ["M9", 84.009, 37.365],
  ["M9", 84.009, 43.365],
  ["M9", 84.009, 49.365],
  ["M9", 96.809, 87.365],
  ["M9", 96.809, 93.365],
  ["M9", 96.809, 99.365],
  ["M9", 90.409, 87.365],
  ["M9", 90.409, 93.365],
  ["M9", 90.409, 99.365],
  ["M9", 84.009, 87.365],
  ["M9", 84.009, 93.365],
  ["M9", 84.009, 99.365],
  ["M9", 96.809, 137.365],
  ["M9", 96.809, 143.365],
  ["M9", 96.809, 149.365],
  ["M9", 90.409, 137.365],
  ["M9", 90.409, 143.365],
  ["M9", 90.409, 149.365],
  ["M9", 84.009, 137.365],
  ["M9", 84.009, 143.365],
  ["M9", 84.009, 149.365],
  ["M9", 146.809, 37.365],
  ["M9", 146.809, 43.365],
  ["M9", 146.809, 49.365],
  ["M9", 140.409, 37.365],
  ["M9", 140.409, 43.365],
  ["M9", 140.409, 49.365],
  ["M9", 134.009, 37.365],
  ["M9", 134.009, 43.365],
  ["M9", 134.009, 49.365],
  ["M9", 146.809, 87.365],
  ["M9", 146.809, 93.365],
  ["M9", 146.809, 99.365],
  ["M9", 140.409, 87.365],
  ["M9", 140.409, 93.365],
  ["M9", 140.409, 99.365],
  ["M9", 134.009, 87.365],
  ["M9", 134.009, 93.365],
  ["M9", 134.009, 99.365],
  ["M9", 146.809, 137.365],
  ["M9", 146.809, 143.365],
  ["M9", 146.809, 149.365],
  ["M9", 140.409, 137.365],
  ["M9", 140.409, 143.365],
  ["M9", 140.409, 149.365],
  ["M9", 134.009, 137.365],
  ["M9", 134.009, 143.365],
  ["M9", 134.009, 149.365],
  ["M9", 196.809, 37.365],
  ["M9", 196.809, 43.365],
  ["M9", 196.809, 49.365],
  ["M9", 190.409, 37.365],
  ["M9", 190.409, 43.365],
  ["M9", 190.409, 49.365],
  ["M9", 184.009, 37.365],
  ["M9", 184.009, 43.365],
  ["M9", 184.009, 49.365],
  ["M9", 196.809, 87.365],
  ["M9", 196.809, 93.365],
  ["M9", 196.809, 99.365],
  ["M9", 190.409, 87.365],
  ["M9", 190.409, 93.365],
  ["M9", 190.409, 99.365],
  ["M9", 184.009, 87.365],
  ["M9", 184.009, 93.365],
  ["M9", 184.009, 99.365],
  ["M9", 196.809, 137.365],
  ["M9", 196.809, 143.365],
  ["M9", 196.809, 149.365],
  ["M9", 190.409, 137.365],
  ["M9", 190.409, 143.365],
  ["M9", 190.409, 149.365],
  ["M9", 184.009, 137.365],
  ["M9", 184.009, 143.365],
  ["M9", 184.009, 149.365],
  ["M9", 246.809, 37.365],
  ["M9", 246.809, 43.365],
  ["M9", 246.809, 49.365],
  ["M9", 240.409, 37.365],
  ["M9", 240.409, 43.365],
  ["M9", 240.409, 49.365],
  ["M9", 234.009, 37.365],
  ["M9", 234.009, 43.365],
  ["M9", 234.009, 49.365],
  ["M9", 246.809, 87.365],
  ["M9", 246.809, 93.365],
  ["M9", 246.809, 99.365],
  ["M9", 240.409, 87.365],
  ["M9", 240.409, 93.365],
  ["M9", 240.409, 99.365],
  ["M9", 234.009, 87.365],
  ["M9", 234.009, 93.365],
  ["M9", 234.009, 99.365],
  ["M9", 246.809, 137.365],
  ["M9", 246.809, 143.365],
  ["M9", 246.809, 149.365],
  ["M9", 240.409, 137.365],
  ["M9", 240.409, 143.365],
  ["M9", 240.409, 149.365],
  ["M9", 234.009, 137.365],
  ["M9", 234.009, 143.365],
  ["M9", 234.009, 149.365],
]
