# Mannar-RVD bump feed points, written by scripts/bump_sources.tcl

[power]
sources.VDD = [
  ["M9", 23.209, 12.365],
  ["M9", 23.209, 18.365],
  ["M9", 23.209, 24.365],
  ["M9", 20.409, 12.365],
  ["M9", 20.409, 18.365],
  ["M9", 20.409, 24.365],
  ["M9", 17.609, 12.365],
  ["M9", 17.609, 18.365],
  ["M9", 17.609, 24.365],
  ["M9", 14.809, 12.365],
  ["M9", 14.809, 18.365],
  ["M9", 14.809, 24.365],
  ["M9", 12.009, 12.365],
  ["M9", 12.009, 18.365],
  ["M9", 12.009, 24.365],
  ["M9", 9.209, 12.365],
  ["M9", 9.209, 18.365],
  ["M9", 9.209, 24.365],
  ["M9", 23.209, 62.365],
  ["M9", 23.209, 68.365],
  ["M9", 23.209, 74.365],
  ["M9", 20.409, 62.365],
  ["M9", 20.409, 68.365],
  ["M9", 20.409, 74.365],
  ["M9", 17.609, 62.365],
  ["M9", 17.609, 68.365],
  ["M9", 17.609, 74.365],
  ["M9", 14.809, 62.365],
  ["M9", 14.809, 68.365],
  ["M9", 14.809, 74.365],
  ["M9", 12.009, 62.365],
  ["M9", 12.009, 68.365],
  ["M9", 12.009, 74.365],
  ["M9", 9.209, 62.365],
  ["M9", 9.209, 68.365],
  ["M9", 9.209, 74.365],
  ["M9", 23.209, 112.365],
  ["M9", 23.209, 118.365],
  ["M9", 23.209, 124.365],
  ["M9", 20.409, 112.365],
  ["M9", 20.409, 118.365],
  ["M9", 20.409, 124.365],
  ["M9", 17.609, 112.365],
  ["M9", 17.609, 118.365],
  ["M9", 17.609, 124.365],
  ["M9", 14.809, 112.365],
  ["M9", 14.809, 118.365],
  ["M9", 14.809, 124.365],
  ["M9", 12.009, 112.365],
  ["M9", 12.009, 118.365],
  ["M9", 12.009, 124.365],
  ["M9", 9.209, 112.365],
  ["M9", 9.209, 118.365],
  ["M9", 9.209, 124.365],
  ["M9", 73.209, 12.365],
  ["M9", 73.209, 18.365],
  ["M9", 73.209, 24.365],
  ["M9", 70.409, 12.365],
  ["M9", 70.409, 18.365],
  ["M9", 70.409, 24.365],
  ["M9", 67.609, 12.365],
  ["M9", 67.609, 18.365],
  ["M9", 67.609, 24.365],
  ["M9", 64.809, 12.365],
  ["M9", 64.809, 18.365],
  ["M9", 64.809, 24.365],
  ["M9", 62.009, 12.365],
  ["M9", 62.009, 18.365],
  ["M9", 62.009, 24.365],
  ["M9", 59.209, 12.365],
  ["M9", 59.209, 18.365],
  ["M9", 59.209, 24.365],
  ["M9", 73.209, 62.365],
  ["M9", 73.209, 68.365],
  ["M9", 73.209, 74.365],
  ["M9", 70.409, 62.365],
  ["M9", 70.409, 68.365],
  ["M9", 70.409, 74.365],
  ["M9", 67.609, 62.365],
  ["M9", 67.609, 68.365],
  ["M9", 67.609, 74.365],
  ["M9", 64.809, 62.365],
  ["M9", 64.809, 68.365],
  ["M9", 64.809, 74.365],
  ["M9", 62.009, 62.365],
  ["M9", 62.009, 68.365],
  ["M9", 62.009, 74.365],
  ["M9", 59.209, 62.365],
  ["M9", 59.209, 68.365],
  ["M9", 59.209, 74.365],
  ["M9", 73.209, 112.365],
  ["M9", 73.209, 118.365],
  ["M9", 73.209, 124.365],
  ["M9", 70.409, 112.365],
  ["M9", 70.409, 118.365],
  ["M9", 70.409, 124.365],
  ["M9", 67.609, 112.365],
  ["M9", 67.609, 118.365],
  ["M9", 67.609, 124.365],
  ["M9", 64.809, 112.365],
  ["M9", 64.809, 118.365],
  ["M9", 64.809, 124.365],
  ["M9", 62.009, 112.365],
  ["M9", 62.009, 118.365],
  ["M9", 62.009, 124.365],
  ["M9", 59.209, 112.365],
  ["M9", 59.209, 118.365],
  ["M9", 59.209, 124.365],
  ["M9", 123.209, 12.365],
  ["M9", 123.209, 18.365],
  ["M9", 123.209, 24.365],
  ["M9", 120.409, 12.365],
  ["M9", 120.409, 18.365],
  ["M9", 120.409, 24.365],
  ["M9", 117.609, 12.365],
  ["M9", 117.609, 18.365],
  ["M9", 117.609, 24.365],
  ["M9", 114.809, 12.365],
  ["M9", 114.809, 18.365],
  ["M9", 114.809, 24.365],
  ["M9", 112.009, 12.365],
  ["M9", 112.009, 18.365],
  ["M9", 112.009, 24.365],
  ["M9", 109.209, 12.365],
  ["M9", 109.209, 18.365],
  ["M9", 109.209, 24.365],
  ["M9", 123.209, 62.365],
  ["M9", 123.209, 68.365],
  ["M9", 123.209, 74.365],
  ["M9", 120.409, 62.365],
  ["M9", 120.409, 68.365],
  ["M9", 120.409, 74.365],
  ["M9", 117.609, 62.365],
  ["M9", 117.609, 68.365],
  ["M9", 117.609, 74.365],
  ["M9", 114.809, 62.365],
  ["M9", 114.809, 68.365],
  ["M9", 114.809, 74.365],
  ["M9", 112.009, 62.365],
  ["M9", 112.009, 68.365],
  ["M9", 112.009, 74.365],
  ["M9", 109.209, 62.365],
  ["M9", 109.209, 68.365],
  ["M9", 109.209, 74.365],
  ["M9", 123.209, 112.365],
  ["M9", 123.209, 118.365],
  ["M9", 123.209, 124.365],
  ["M9", 120.409, 112.365],
  ["M9", 120.409, 118.365],
  ["M9", 120.409, 124.365],
  ["M9", 117.609, 112.365],
  ["M9", 117.609, 118.365],
  ["M9", 117.609, 124.365],
  ["M9", 114.809, 112.365],
  ["M9", 114.809, 118.365],
  ["M9", 114.809, 124.365],
  ["M9", 112.009, 112.365],
  ["M9", 112.009, 118.365],
  ["M9", 112.009, 124.365],
  ["M9", 109.209, 112.365],
  ["M9", 109.209, 118.365],
  ["M9", 109.209, 124.365],
  ["M9", 173.209, 12.365],
  ["M9", 173.209, 18.365],
  ["M9", 173.209, 24.365],
  ["M9", 170.409, 12.365],
  ["M9", 170.409, 18.365],
  ["M9", 170.409, 24.365],
  ["M9", 167.609, 12.365],
  ["M9", 167.609, 18.365],
  ["M9", 167.609, 24.365],
  ["M9", 164.809, 12.365],
  ["M9", 164.809, 18.365],
  ["M9", 164.809, 24.365],
  ["M9", 162.009, 12.365],
  ["M9", 162.009, 18.365],
  ["M9", 162.009, 24.365],
  ["M9", 159.209, 12.365],
  ["M9", 159.209, 18.365],
  ["M9", 159.209, 24.365],
  ["M9", 173.209, 62.365],
  ["M9", 173.209, 68.365],
  ["M9", 173.209, 74.365],
  ["M9", 170.409, 62.365],
  ["M9", 170.409, 68.365],
  ["M9", 170.409, 74.365],
  ["M9", 167.609, 62.365],
  ["M9", 167.609, 68.365],
  ["M9", 167.609, 74.365],
  ["M9", 164.809, 62.365],
  ["M9", 164.809, 68.365],
  ["M9", 164.809, 74.365],
  ["M9", 162.009, 62.365],
  ["M9", 162.009, 68.365],
  ["M9", 162.009, 74.365],
  ["M9", 159.209, 62.365],
  ["M9", 159.209, 68.365],
  ["M9", 159.209, 74.365],
  ["M9", 173.209, 112.365],
  ["M9", 173.209, 118.365],
  ["M9", 173.209, 124.365],
  ["M9", 170.409, 112.365],
  ["M9", 170.409, 118.365],
  ["M9", 170.409, 124.365],
  ["M9", 167.609, 112.365],
  ["M9", 167.609, 118.365],
  ["M9", 167.609, 124.365],
  ["M9", 164.809, 112.365],
  ["M9", 164.809, 118.365],
  ["M9", 164.809, 124.365],
  ["M9", 162.009, 112.365],
  ["M9", 162.009, 118.365],
  ["M9", 162.009, 124.365],
  ["M9", 159.209, 112.365],
  ["M9", 159.209, 118.365],
  ["M9", 159.209, 124.365],
  ["M9", 223.209, 12.365],
  ["M9", 223.209, 18.365],
  ["M9", 223.209, 24.365],
  ["M9", 220.409, 12.365],
  ["M9", 220.409, 18.365],
  ["M9", 220.409, 24.365],
  ["M9", 217.609, 12.365],
  ["M9", 217.609, 18.365],
  ["M9", 217.609, 24.365],
  ["M9", 214.809, 12.365],
  ["M9", 214.809, 18.365],
  ["M9", 214.809, 24.365],
  ["M9", 212.009, 12.365],
  ["M9", 212.009, 18.365],
  ["M9", 212.009, 24.365],
  ["M9", 209.209, 12.365],
  ["M9", 209.209, 18.365],
  ["M9", 209.209, 24.365],
  ["M9", 223.209, 62.365],
  ["M9", 223.209, 68.365],
  ["M9", 223.209, 74.365],
  ["M9", 220.409, 62.365],
  ["M9", 220.409, 68.365],
  ["M9", 220.409, 74.365],
  ["M9", 217.609, 62.365],
  ["M9", 217.609, 68.365],
  ["M9", 217.609, 74.365],
  ["M9", 214.809, 62.365],
  ["M9", 214.809, 68.365],
  ["M9", 214.809, 74.365],
  ["M9", 212.009, 62.365],
  ["M9", 212.009, 68.365],
  ["M9", 212.009, 74.365],
  ["M9", 209.209, 62.365],
  ["M9", 209.209, 68.365],
  ["M9", 209.209, 74.365],
  ["M9", 223.209, 112.365],
  ["M9", 223.209, 118.365],
  ["M9", 223.209, 124.365],
  ["M9", 220.409, 112.365],
  ["M9", 220.409, 118.365],
  ["M9", 220.409, 124.365],
  ["M9", 217.609, 112.365],
  ["M9", 217.609, 118.365],
  ["M9", 217.609, 124.365],
  ["M9", 214.809, 112.365],
  ["M9", 214.809, 118.365],
  ["M9", 214.809, 124.365],
  ["M9", 212.009, 112.365],
  ["M9", 212.009, 118.365],
  ["M9", 212.009, 124.365],
  ["M9", 209.209, 112.365],
  ["M9", 209.209, 118.365],
  ["M9", 209.209, 124.365],
]
sources.VSS = [
  ["M9", 48.209, 37.365],
  ["M9", 48.209, 43.365],
  ["M9", 48.209, 49.365],
  ["M9", 45.409, 37.365],
  ["M9", 45.409, 43.365],
  ["M9", 45.409, 49.365],
  ["M9", 42.609, 37.365],
  ["M9", 42.609, 43.365],
  ["M9", 42.609, 49.365],
  ["M9", 39.809, 37.365],
  ["M9", 39.809, 43.365],
  ["M9", 39.809, 49.365],
  ["M9", 37.009, 37.365],
  ["M9", 37.009, 43.365],
  ["M9", 37.009, 49.365],
  ["M9", 34.209, 37.365],
  ["M9", 34.209, 43.365],
  ["M9", 34.209, 49.365],
  ["M9", 48.209, 87.365],
  ["M9", 48.209, 93.365],
  ["M9", 48.209, 99.365],
  ["M9", 45.409, 87.365],
  ["M9", 45.409, 93.365],
  ["M9", 45.409, 99.365],
  ["M9", 42.609, 87.365],
  ["M9", 42.609, 93.365],
  ["M9", 42.609, 99.365],
  ["M9", 39.809, 87.365],
  ["M9", 39.809, 93.365],
  ["M9", 39.809, 99.365],
  ["M9", 37.009, 87.365],
  ["M9", 37.009, 93.365],
  ["M9", 37.009, 99.365],
  ["M9", 34.209, 87.365],
  ["M9", 34.209, 93.365],
  ["M9", 34.209, 99.365],
  ["M9", 48.209, 137.365],
  ["M9", 48.209, 143.365],
  ["M9", 48.209, 149.365],
  ["M9", 45.409, 137.365],
  ["M9", 45.409, 143.365],
  ["M9", 45.409, 149.365],
  ["M9", 42.609, 137.365],
  ["M9", 42.609, 143.365],
  ["M9", 42.609, 149.365],
  ["M9", 39.809, 137.365],
  ["M9", 39.809, 143.365],
  ["M9", 39.809, 149.365],
  ["M9", 37.009, 137.365],
  ["M9", 37.009, 143.365],
  ["M9", 37.009, 149.365],
  ["M9", 34.209, 137.365],
  ["M9", 34.209, 143.365],
  ["M9", 34.209, 149.365],
  ["M9", 98.209, 37.365],
  ["M9", 98.209, 43.365],
  ["M9", 98.209, 49.365],
  ["M9", 95.409, 37.365],
  ["M9", 95.409, 43.365],
  ["M9", 95.409, 49.365],
  ["M9", 92.609, 37.365],
  ["M9", 92.609, 43.365],
  ["M9", 92.609, 49.365],
  ["M9", 89.809, 37.365],
  ["M9", 89.809, 43.365],
  ["M9", 89.809, 49.365],
  ["M9", 87.009, 37.365],
  ["M9", 87.009, 43.365],
  ["M9", 87.009, 49.365],
  ["M9", 84.209, 37.365],
  ["M9", 84.209, 43.365],
  ["M9", 84.209, 49.365],
  ["M9", 98.209, 87.365],
  ["M9", 98.209, 93.365],
  ["M9", 98.209, 99.365],
  ["M9", 95.409, 87.365],
  ["M9", 95.409, 93.365],
  ["M9", 95.409, 99.365],
  ["M9", 92.609, 87.365],
  ["M9", 92.609, 93.365],
  ["M9", 92.609, 99.365],
  ["M9", 89.809, 87.365],
  ["M9", 89.809, 93.365],
  ["M9", 89.809, 99.365],
  ["M9", 87.009, 87.365],
  ["M9", 87.009, 93.365],
  ["M9", 87.009, 99.365],
  ["M9", 84.209, 87.365],
  ["M9", 84.209, 93.365],
  ["M9", 84.209, 99.365],
  ["M9", 98.209, 137.365],
  ["M9", 98.209, 143.365],
  ["M9", 98.209, 149.365],
  ["M9", 95.409, 137.365],
  ["M9", 95.409, 143.365],
  ["M9", 95.409, 149.365],
  ["M9", 92.609, 137.365],
  ["M9", 92.609, 143.365],
  ["M9", 92.609, 149.365],
  ["M9", 89.809, 137.365],
  ["M9", 89.809, 143.365],
  ["M9", 89.809, 149.365],
  ["M9", 87.009, 137.365],
  ["M9", 87.009, 143.365],
  ["M9", 87.009, 149.365],
  ["M9", 84.209, 137.365],
  ["M9", 84.209, 143.365],
  ["M9", 84.209, 149.365],
  ["M9", 148.209, 37.365],
  ["M9", 148.209, 43.365],
  ["M9", 148.209, 49.365],
  ["M9", 145.409, 37.365],
  ["M9", 145.409, 43.365],
  ["M9", 145.409, 49.365],
  ["M9", 142.609, 37.365],
  ["M9", 142.609, 43.365],
  ["M9", 142.609, 49.365],
  ["M9", 139.809, 37.365],
  ["M9", 139.809, 43.365],
  ["M9", 139.809, 49.365],
  ["M9", 137.009, 37.365],
  ["M9", 137.009, 43.365],
  ["M9", 137.009, 49.365],
  ["M9", 134.209, 37.365],
  ["M9", 134.209, 43.365],
  ["M9", 134.209, 49.365],
  ["M9", 148.209, 87.365],
  ["M9", 148.209, 93.365],
  ["M9", 148.209, 99.365],
  ["M9", 145.409, 87.365],
  ["M9", 145.409, 93.365],
  ["M9", 145.409, 99.365],
  ["M9", 142.609, 87.365],
  ["M9", 142.609, 93.365],
  ["M9", 142.609, 99.365],
  ["M9", 139.809, 87.365],
  ["M9", 139.809, 93.365],
  ["M9", 139.809, 99.365],
  ["M9", 137.009, 87.365],
  ["M9", 137.009, 93.365],
  ["M9", 137.009, 99.365],
  ["M9", 134.209, 87.365],
  ["M9", 134.209, 93.365],
  ["M9", 134.209, 99.365],
  ["M9", 148.209, 137.365],
  ["M9", 148.209, 143.365],
  ["M9", 148.209, 149.365],
  ["M9", 145.409, 137.365],
  ["M9", 145.409, 143.365],
  ["M9", 145.409, 149.365],
  ["M9", 142.609, 137.365],
  ["M9", 142.609, 143.365],
  ["M9", 142.609, 149.365],
  ["M9", 139.809, 137.365],
  ["M9", 139.809, 143.365],
  ["M9", 139.809, 149.365],
  ["M9", 137.009, 137.365],
  ["M9", 137.009, 143.365],
  ["M9", 137.009, 149.365],
  ["M9", 134.209, 137.365],
  ["M9", 134.209, 143.365],
  ["M9", 134.209, 149.365],
  ["M9", 198.209, 37.365],
  ["M9", 198.209, 43.365],
  ["M9", 198.209, 49.365],
  ["M9", 195.409, 37.365],
  ["M9", 195.409, 43.365],
  ["M9", 195.409, 49.365],
  ["M9", 192.609, 37.365],
  ["M9", 192.609, 43.365],
  ["M9", 192.609, 49.365],
  ["M9", 189.809, 37.365],
  ["M9", 189.809, 43.365],
  ["M9", 189.809, 49.365],
  ["M9", 187.009, 37.365],
  ["M9", 187.009, 43.365],
  ["M9", 187.009, 49.365],
  ["M9", 184.209, 37.365],
  ["M9", 184.209, 43.365],
  ["M9", 184.209, 49.365],
  ["M9", 198.209, 87.365],
  ["M9", 198.209, 93.365],
  ["M9", 198.209, 99.365],
  ["M9", 195.409, 87.365],
  ["M9", 195.409, 93.365],
  ["M9", 195.409, 99.365],
  ["M9", 192.609, 87.365],
  ["M9", 192.609, 93.365],
  ["M9", 192.609, 99.365],
  ["M9", 189.809, 87.365],
  ["M9", 189.809, 93.365],
  ["M9", 189.809, 99.365],
  ["M9", 187.009, 87.365],
  ["M9", 187.009, 93.365],
  ["M9", 187.009, 99.365],
  ["M9", 184.209, 87.365],
  ["M9", 184.209, 93.365],
  ["M9", 184.209, 99.365],
  ["M9", 198.209, 137.365],
  ["M9", 198.209, 143.365],
  ["M9", 198.209, 149.365],
  ["M9", 195.409, 137.365],
  ["M9", 195.409, 143.365],
  ["M9", 195.409, 149.365],
  ["M9", 192.609, 137.365],
  ["M9", 192.609, 143.365],
  ["M9", 192.609, 149.365],
  ["M9", 189.809, 137.365],
  ["M9", 189.809, 143.365],
  ["M9", 189.809, 149.365],
  ["M9", 187.009, 137.365],
  ["M9", 187.009, 143.365],
  ["M9", 187.009, 149.365],
  ["M9", 184.209, 137.365],
  ["M9", 184.209, 143.365],
  ["M9", 184.209, 149.365],
  ["M9", 248.209, 37.365],
  ["M9", 248.209, 43.365],
  ["M9", 248.209, 49.365],
  ["M9", 245.409, 37.365],
  ["M9", 245.409, 43.365],
  ["M9", 245.409, 49.365],
  ["M9", 242.609, 37.365],
  ["M9", 242.609, 43.365],
  ["M9", 242.609, 49.365],
  ["M9", 239.809, 37.365],
  ["M9", 239.809, 43.365],
  ["M9", 239.809, 49.365],
  ["M9", 237.009, 37.365],
  ["M9", 237.009, 43.365],
  ["M9", 237.009, 49.365],
  ["M9", 234.209, 37.365],
  ["M9", 234.209, 43.365],
  ["M9", 234.209, 49.365],
  ["M9", 248.209, 87.365],
  ["M9", 248.209, 93.365],
  ["M9", 248.209, 99.365],
  ["M9", 245.409, 87.365],
  ["M9", 245.409, 93.365],
  ["M9", 245.409, 99.365],
  ["M9", 242.609, 87.365],
  ["M9", 242.609, 93.365],
  ["M9", 242.609, 99.365],
  ["M9", 239.809, 87.365],
  ["M9", 239.809, 93.365],
  ["M9", 239.809, 99.365],
  ["M9", 237.009, 87.365],
  ["M9", 237.009, 93.365],
  ["M9", 237.009, 99.365],
  ["M9", 234.209, 87.365],
  ["M9", 234.209, 93.365],
  ["M9", 234.209, 99.365],
  ["M9", 248.209, 137.365],
  ["M9", 248.209, 143.365],
  ["M9", 248.209, 149.365],
  ["M9", 245.409, 137.365],
  ["M9", 245.409, 143.365],
  ["M9", 245.409, 149.365],
  ["M9", 242.609, 137.365],
  ["M9", 242.609, 143.365],
  ["M9", 242.609, 149.365],
  ["M9", 239.809, 137.365],
  ["M9", 239.809, 143.365],
  ["M9", 239.809, 149.365],
  ["M9", 237.009, 137.365],
  ["M9", 237.009, 143.365],
  ["M9", 237.009, 149.365],
  ["M9", 234.209, 137.365],
  ["M9", 234.209, 143.365],
  ["M9", 234.209, 149.365],
]
