# Bump feed points of lsq_top (layer, x and y in um), written by flow/lsq_top/pdn.tcl
[power.sources]
VDD = [
  ["M9", 23.960, 7.980],
  ["M9", 23.960, 11.980],
  ["M9", 23.960, 15.980],
  ["M9", 23.960, 19.980],
  ["M9", 19.960, 7.980],
  ["M9", 19.960, 11.980],
  ["M9", 19.960, 15.980],
  ["M9", 19.960, 19.980],
  ["M9", 15.960, 7.980],
  ["M9", 15.960, 11.980],
  ["M9", 15.960, 15.980],
  ["M9", 15.960, 19.980],
  ["M9", 11.960, 7.980],
  ["M9", 11.960, 11.980],
  ["M9", 11.960, 15.980],
  ["M9", 11.960, 19.980],
  ["M9", 23.960, 47.980],
  ["M9", 23.960, 51.980],
  ["M9", 23.960, 55.980],
  ["M9", 23.960, 59.980],
  ["M9", 19.960, 47.980],
  ["M9", 19.960, 51.980],
  ["M9", 19.960, 55.980],
  ["M9", 19.960, 59.980],
  ["M9", 15.960, 47.980],
  ["M9", 15.960, 51.980],
  ["M9", 15.960, 55.980],
  ["M9", 15.960, 59.980],
  ["M9", 11.960, 47.980],
  ["M9", 11.960, 51.980],
  ["M9", 11.960, 55.980],
  ["M9", 11.960, 59.980],
  ["M9", 23.960, 87.980],
  ["M9", 23.960, 91.980],
  ["M9", 23.960, 95.980],
  ["M9", 23.960, 99.980],
  ["M9", 19.960, 87.980],
  ["M9", 19.960, 91.980],
  ["M9", 19.960, 95.980],
  ["M9", 19.960, 99.980],
  ["M9", 15.960, 87.980],
  ["M9", 15.960, 91.980],
  ["M9", 15.960, 95.980],
  ["M9", 15.960, 99.980],
  ["M9", 11.960, 87.980],
  ["M9", 11.960, 91.980],
  ["M9", 11.960, 95.980],
  ["M9", 11.960, 99.980],
  ["M9", 23.960, 127.980],
  ["M9", 23.960, 131.980],
  ["M9", 23.960, 135.980],
  ["M9", 23.960, 139.980],
  ["M9", 19.960, 127.980],
  ["M9", 19.960, 131.980],
  ["M9", 19.960, 135.980],
  ["M9", 19.960, 139.980],
  ["M9", 15.960, 127.980],
  ["M9", 15.960, 131.980],
  ["M9", 15.960, 135.980],
  ["M9", 15.960, 139.980],
  ["M9", 11.960, 127.980],
  ["M9", 11.960, 131.980],
  ["M9", 11.960, 135.980],
  ["M9", 11.960, 139.980],
  ["M9", 63.960, 7.980],
  ["M9", 63.960, 11.980],
  ["M9", 63.960, 15.980],
  ["M9", 63.960, 19.980],
  ["M9", 59.960, 7.980],
  ["M9", 59.960, 11.980],
  ["M9", 59.960, 15.980],
  ["M9", 59.960, 19.980],
  ["M9", 55.960, 7.980],
  ["M9", 55.960, 11.980],
  ["M9", 55.960, 15.980],
  ["M9", 55.960, 19.980],
  ["M9", 51.960, 7.980],
  ["M9", 51.960, 11.980],
  ["M9", 51.960, 15.980],
  ["M9", 51.960, 19.980],
  ["M9", 63.960, 47.980],
  ["M9", 63.960, 51.980],
  ["M9", 63.960, 55.980],
  ["M9", 63.960, 59.980],
  ["M9", 59.960, 47.980],
  ["M9", 59.960, 51.980],
  ["M9", 59.960, 55.980],
  ["M9", 59.960, 59.980],
  ["M9", 55.960, 47.980],
  ["M9", 55.960, 51.980],
  ["M9", 55.960, 55.980],
  ["M9", 55.960, 59.980],
  ["M9", 51.960, 47.980],
  ["M9", 51.960, 51.980],
  ["M9", 51.960, 55.980],
  ["M9", 51.960, 59.980],
  ["M9", 63.960, 87.980],
  ["M9", 63.960, 91.980],
  ["M9", 63.960, 95.980],
  ["M9", 63.960, 99.980],
  ["M9", 59.960, 87.980],
  ["M9", 59.960, 91.980],
  ["M9", 59.960, 95.980],
  ["M9", 59.960, 99.980],
  ["M9", 55.960, 87.980],
  ["M9", 55.960, 91.980],
  ["M9", 55.960, 95.980],
  ["M9", 55.960, 99.980],
  ["M9", 51.960, 87.980],
  ["M9", 51.960, 91.980],
  ["M9", 51.960, 95.980],
  ["M9", 51.960, 99.980],
  ["M9", 63.960, 127.980],
  ["M9", 63.960, 131.980],
  ["M9", 63.960, 135.980],
  ["M9", 63.960, 139.980],
  ["M9", 59.960, 127.980],
  ["M9", 59.960, 131.980],
  ["M9", 59.960, 135.980],
  ["M9", 59.960, 139.980],
  ["M9", 55.960, 127.980],
  ["M9", 55.960, 131.980],
  ["M9", 55.960, 135.980],
  ["M9", 55.960, 139.980],
  ["M9", 51.960, 127.980],
  ["M9", 51.960, 131.980],
  ["M9", 51.960, 135.980],
  ["M9", 51.960, 139.980],
  ["M9", 103.960, 7.980],
  ["M9", 103.960, 11.980],
  ["M9", 103.960, 15.980],
  ["M9", 103.960, 19.980],
  ["M9", 99.960, 7.980],
  ["M9", 99.960, 11.980],
  ["M9", 99.960, 15.980],
  ["M9", 99.960, 19.980],
  ["M9", 95.960, 7.980],
  ["M9", 95.960, 11.980],
  ["M9", 95.960, 15.980],
  ["M9", 95.960, 19.980],
  ["M9", 91.960, 7.980],
  ["M9", 91.960, 11.980],
  ["M9", 91.960, 15.980],
  ["M9", 91.960, 19.980],
  ["M9", 103.960, 47.980],
  ["M9", 103.960, 51.980],
  ["M9", 103.960, 55.980],
  ["M9", 103.960, 59.980],
  ["M9", 99.960, 47.980],
  ["M9", 99.960, 51.980],
  ["M9", 99.960, 55.980],
  ["M9", 99.960, 59.980],
  ["M9", 95.960, 47.980],
  ["M9", 95.960, 51.980],
  ["M9", 95.960, 55.980],
  ["M9", 95.960, 59.980],
  ["M9", 91.960, 47.980],
  ["M9", 91.960, 51.980],
  ["M9", 91.960, 55.980],
  ["M9", 91.960, 59.980],
  ["M9", 103.960, 87.980],
  ["M9", 103.960, 91.980],
  ["M9", 103.960, 95.980],
  ["M9", 103.960, 99.980],
  ["M9", 99.960, 87.980],
  ["M9", 99.960, 91.980],
  ["M9", 99.960, 95.980],
  ["M9", 99.960, 99.980],
  ["M9", 95.960, 87.980],
  ["M9", 95.960, 91.980],
  ["M9", 95.960, 95.980],
  ["M9", 95.960, 99.980],
  ["M9", 91.960, 87.980],
  ["M9", 91.960, 91.980],
  ["M9", 91.960, 95.980],
  ["M9", 91.960, 99.980],
  ["M9", 103.960, 127.980],
  ["M9", 103.960, 131.980],
  ["M9", 103.960, 135.980],
  ["M9", 103.960, 139.980],
  ["M9", 99.960, 127.980],
  ["M9", 99.960, 131.980],
  ["M9", 99.960, 135.980],
  ["M9", 99.960, 139.980],
  ["M9", 95.960, 127.980],
  ["M9", 95.960, 131.980],
  ["M9", 95.960, 135.980],
  ["M9", 95.960, 139.980],
  ["M9", 91.960, 127.980],
  ["M9", 91.960, 131.980],
  ["M9", 91.960, 135.980],
  ["M9", 91.960, 139.980],
  ["M9", 143.960, 7.980],
  ["M9", 143.960, 11.980],
  ["M9", 143.960, 15.980],
  ["M9", 143.960, 19.980],
  ["M9", 139.960, 7.980],
  ["M9", 139.960, 11.980],
  ["M9", 139.960, 15.980],
  ["M9", 139.960, 19.980],
  ["M9", 135.960, 7.980],
  ["M9", 135.960, 11.980],
  ["M9", 135.960, 15.980],
  ["M9", 135.960, 19.980],
  ["M9", 131.960, 7.980],
  ["M9", 131.960, 11.980],
  ["M9", 131.960, 15.980],
  ["M9", 131.960, 19.980],
  ["M9", 143.960, 47.980],
  ["M9", 143.960, 51.980],
  ["M9", 143.960, 55.980],
  ["M9", 143.960, 59.980],
  ["M9", 139.960, 47.980],
  ["M9", 139.960, 51.980],
  ["M9", 139.960, 55.980],
  ["M9", 139.960, 59.980],
  ["M9", 135.960, 47.980],
  ["M9", 135.960, 51.980],
  ["M9", 135.960, 55.980],
  ["M9", 135.960, 59.980],
  ["M9", 131.960, 47.980],
  ["M9", 131.960, 51.980],
  ["M9", 131.960, 55.980],
  ["M9", 131.960, 59.980],
  ["M9", 143.960, 87.980],
  ["M9", 143.960, 91.980],
  ["M9", 143.960, 95.980],
  ["M9", 143.960, 99.980],
  ["M9", 139.960, 87.980],
  ["M9", 139.960, 91.980],
  ["M9", 139.960, 95.980],
  ["M9", 139.960, 99.980],
  ["M9", 135.960, 87.980],
  ["M9", 135.960, 91.980],
  ["M9", 135.960, 95.980],
  ["M9", 135.960, 99.980],
  ["M9", 131.960, 87.980],
  ["M9", 131.960, 91.980],
  ["M9", 131.960, 95.980],
  ["M9", 131.960, 99.980],
  ["M9", 143.960, 127.980],
  ["M9", 143.960, 131.980],
  ["M9", 143.960, 135.980],
  ["M9", 143.960, 139.980],
  ["M9", 139.960, 127.980],
  ["M9", 139.960, 131.980],
  ["M9", 139.960, 135.980],
  ["M9", 139.960, 139.980],
  ["M9", 135.960, 127.980],
  ["M9", 135.960, 131.980],
  ["M9", 135.960, 135.980],
  ["M9", 135.960, 139.980],
  ["M9", 131.960, 127.980],
  ["M9", 131.960, 131.980],
  ["M9", 131.960, 135.980],
  ["M9", 131.960, 139.980],
  ["M9", 183.960, 7.980],
  ["M9", 183.960, 11.980],
  ["M9", 183.960, 15.980],
  ["M9", 183.960, 19.980],
  ["M9", 179.960, 7.980],
  ["M9", 179.960, 11.980],
  ["M9", 179.960, 15.980],
  ["M9", 179.960, 19.980],
  ["M9", 175.960, 7.980],
  ["M9", 175.960, 11.980],
  ["M9", 175.960, 15.980],
  ["M9", 175.960, 19.980],
  ["M9", 171.960, 7.980],
  ["M9", 171.960, 11.980],
  ["M9", 171.960, 15.980],
  ["M9", 171.960, 19.980],
  ["M9", 183.960, 47.980],
  ["M9", 183.960, 51.980],
  ["M9", 183.960, 55.980],
  ["M9", 183.960, 59.980],
  ["M9", 179.960, 47.980],
  ["M9", 179.960, 51.980],
  ["M9", 179.960, 55.980],
  ["M9", 179.960, 59.980],
  ["M9", 175.960, 47.980],
  ["M9", 175.960, 51.980],
  ["M9", 175.960, 55.980],
  ["M9", 175.960, 59.980],
  ["M9", 171.960, 47.980],
  ["M9", 171.960, 51.980],
  ["M9", 171.960, 55.980],
  ["M9", 171.960, 59.980],
  ["M9", 183.960, 87.980],
  ["M9", 183.960, 91.980],
  ["M9", 183.960, 95.980],
  ["M9", 183.960, 99.980],
  ["M9", 179.960, 87.980],
  ["M9", 179.960, 91.980],
  ["M9", 179.960, 95.980],
  ["M9", 179.960, 99.980],
  ["M9", 175.960, 87.980],
  ["M9", 175.960, 91.980],
  ["M9", 175.960, 95.980],
  ["M9", 175.960, 99.980],
  ["M9", 171.960, 87.980],
  ["M9", 171.960, 91.980],
  ["M9", 171.960, 95.980],
  ["M9", 171.960, 99.980],
  ["M9", 183.960, 127.980],
  ["M9", 183.960, 131.980],
  ["M9", 183.960, 135.980],
  ["M9", 183.960, 139.980],
  ["M9", 179.960, 127.980],
  ["M9", 179.960, 131.980],
  ["M9", 179.960, 135.980],
  ["M9", 179.960, 139.980],
  ["M9", 175.960, 127.980],
  ["M9", 175.960, 131.980],
  ["M9", 175.960, 135.980],
  ["M9", 175.960, 139.980],
  ["M9", 171.960, 127.980],
  ["M9", 171.960, 131.980],
  ["M9", 171.960, 135.980],
  ["M9", 171.960, 139.980],
  ["M9", 223.960, 7.980],
  ["M9", 223.960, 11.980],
  ["M9", 223.960, 15.980],
  ["M9", 223.960, 19.980],
  ["M9", 219.960, 7.980],
  ["M9", 219.960, 11.980],
  ["M9", 219.960, 15.980],
  ["M9", 219.960, 19.980],
  ["M9", 215.960, 7.980],
  ["M9", 215.960, 11.980],
  ["M9", 215.960, 15.980],
  ["M9", 215.960, 19.980],
  ["M9", 211.960, 7.980],
  ["M9", 211.960, 11.980],
  ["M9", 211.960, 15.980],
  ["M9", 211.960, 19.980],
  ["M9", 223.960, 47.980],
  ["M9", 223.960, 51.980],
  ["M9", 223.960, 55.980],
  ["M9", 223.960, 59.980],
  ["M9", 219.960, 47.980],
  ["M9", 219.960, 51.980],
  ["M9", 219.960, 55.980],
  ["M9", 219.960, 59.980],
  ["M9", 215.960, 47.980],
  ["M9", 215.960, 51.980],
  ["M9", 215.960, 55.980],
  ["M9", 215.960, 59.980],
  ["M9", 211.960, 47.980],
  ["M9", 211.960, 51.980],
  ["M9", 211.960, 55.980],
  ["M9", 211.960, 59.980],
  ["M9", 223.960, 87.980],
  ["M9", 223.960, 91.980],
  ["M9", 223.960, 95.980],
  ["M9", 223.960, 99.980],
  ["M9", 219.960, 87.980],
  ["M9", 219.960, 91.980],
  ["M9", 219.960, 95.980],
  ["M9", 219.960, 99.980],
  ["M9", 215.960, 87.980],
  ["M9", 215.960, 91.980],
  ["M9", 215.960, 95.980],
  ["M9", 215.960, 99.980],
  ["M9", 211.960, 87.980],
  ["M9", 211.960, 91.980],
  ["M9", 211.960, 95.980],
  ["M9", 211.960, 99.980],
  ["M9", 223.960, 127.980],
  ["M9", 223.960, 131.980],
  ["M9", 223.960, 135.980],
  ["M9", 223.960, 139.980],
  ["M9", 219.960, 127.980],
  ["M9", 219.960, 131.980],
  ["M9", 219.960, 135.980],
  ["M9", 219.960, 139.980],
  ["M9", 215.960, 127.980],
  ["M9", 215.960, 131.980],
  ["M9", 215.960, 135.980],
  ["M9", 215.960, 139.980],
  ["M9", 211.960, 127.980],
  ["M9", 211.960, 131.980],
  ["M9", 211.960, 135.980],
  ["M9", 211.960, 139.980],
  ["M9", 263.960, 7.980],
  ["M9", 263.960, 11.980],
  ["M9", 263.960, 15.980],
  ["M9", 263.960, 19.980],
  ["M9", 259.960, 7.980],
  ["M9", 259.960, 11.980],
  ["M9", 259.960, 15.980],
  ["M9", 259.960, 19.980],
  ["M9", 255.960, 7.980],
  ["M9", 255.960, 11.980],
  ["M9", 255.960, 15.980],
  ["M9", 255.960, 19.980],
  ["M9", 251.960, 7.980],
  ["M9", 251.960, 11.980],
  ["M9", 251.960, 15.980],
  ["M9", 251.960, 19.980],
  ["M9", 263.960, 47.980],
  ["M9", 263.960, 51.980],
  ["M9", 263.960, 55.980],
  ["M9", 263.960, 59.980],
  ["M9", 259.960, 47.980],
  ["M9", 259.960, 51.980],
  ["M9", 259.960, 55.980],
  ["M9", 259.960, 59.980],
  ["M9", 255.960, 47.980],
  ["M9", 255.960, 51.980],
  ["M9", 255.960, 55.980],
  ["M9", 255.960, 59.980],
  ["M9", 251.960, 47.980],
  ["M9", 251.960, 51.980],
  ["M9", 251.960, 55.980],
  ["M9", 251.960, 59.980],
  ["M9", 263.960, 87.980],
  ["M9", 263.960, 91.980],
  ["M9", 263.960, 95.980],
  ["M9", 263.960, 99.980],
  ["M9", 259.960, 87.980],
  ["M9", 259.960, 91.980],
  ["M9", 259.960, 95.980],
  ["M9", 259.960, 99.980],
  ["M9", 255.960, 87.980],
  ["M9", 255.960, 91.980],
  ["M9", 255.960, 95.980],
  ["M9", 255.960, 99.980],
  ["M9", 251.960, 87.980],
  ["M9", 251.960, 91.980],
  ["M9", 251.960, 95.980],
  ["M9", 251.960, 99.980],
  ["M9", 263.960, 127.980],
  ["M9", 263.960, 131.980],
  ["M9", 263.960, 135.980],
  ["M9", 263.960, 139.980],
  ["M9", 259.960, 127.980],
  ["M9", 259.960, 131.980],
  ["M9", 259.960, 135.980],
  ["M9", 259.960, 139.980],
  ["M9", 255.960, 127.980],
  ["M9", 255.960, 131.980],
  ["M9", 255.960, 135.980],
  ["M9", 255.960, 139.980],
  ["M9", 251.960, 127.980],
  ["M9", 251.960, 131.980],
  ["M9", 251.960, 135.980],
  ["M9", 251.960, 139.980],
]
VSS = [
  ["M9", 43.960, 27.980],
  ["M9", 43.960, 31.980],
  ["M9", 43.960, 35.980],
  ["M9", 43.960, 39.980],
  ["M9", 39.960, 27.980],
  ["M9", 39.960, 31.980],
  ["M9", 39.960, 35.980],
  ["M9", 39.960, 39.980],
  ["M9", 35.960, 27.980],
  ["M9", 35.960, 31.980],
  ["M9", 35.960, 35.980],
  ["M9", 35.960, 39.980],
  ["M9", 31.960, 27.980],
  ["M9", 31.960, 31.980],
  ["M9", 31.960, 35.980],
  ["M9", 31.960, 39.980],
  ["M9", 43.960, 67.980],
  ["M9", 43.960, 71.980],
  ["M9", 43.960, 75.980],
  ["M9", 43.960, 79.980],
  ["M9", 39.960, 67.980],
  ["M9", 39.960, 71.980],
  ["M9", 39.960, 75.980],
  ["M9", 39.960, 79.980],
  ["M9", 35.960, 67.980],
  ["M9", 35.960, 71.980],
  ["M9", 35.960, 75.980],
  ["M9", 35.960, 79.980],
  ["M9", 31.960, 67.980],
  ["M9", 31.960, 71.980],
  ["M9", 31.960, 75.980],
  ["M9", 31.960, 79.980],
  ["M9", 43.960, 107.980],
  ["M9", 43.960, 111.980],
  ["M9", 43.960, 115.980],
  ["M9", 43.960, 119.980],
  ["M9", 39.960, 107.980],
  ["M9", 39.960, 111.980],
  ["M9", 39.960, 115.980],
  ["M9", 39.960, 119.980],
  ["M9", 35.960, 107.980],
  ["M9", 35.960, 111.980],
  ["M9", 35.960, 115.980],
  ["M9", 35.960, 119.980],
  ["M9", 31.960, 107.980],
  ["M9", 31.960, 111.980],
  ["M9", 31.960, 115.980],
  ["M9", 31.960, 119.980],
  ["M9", 83.960, 27.980],
  ["M9", 83.960, 31.980],
  ["M9", 83.960, 35.980],
  ["M9", 83.960, 39.980],
  ["M9", 79.960, 27.980],
  ["M9", 79.960, 31.980],
  ["M9", 79.960, 35.980],
  ["M9", 79.960, 39.980],
  ["M9", 75.960, 27.980],
  ["M9", 75.960, 31.980],
  ["M9", 75.960, 35.980],
  ["M9", 75.960, 39.980],
  ["M9", 71.960, 27.980],
  ["M9", 71.960, 31.980],
  ["M9", 71.960, 35.980],
  ["M9", 71.960, 39.980],
  ["M9", 83.960, 67.980],
  ["M9", 83.960, 71.980],
  ["M9", 83.960, 75.980],
  ["M9", 83.960, 79.980],
  ["M9", 79.960, 67.980],
  ["M9", 79.960, 71.980],
  ["M9", 79.960, 75.980],
  ["M9", 79.960, 79.980],
  ["M9", 75.960, 67.980],
  ["M9", 75.960, 71.980],
  ["M9", 75.960, 75.980],
  ["M9", 75.960, 79.980],
  ["M9", 71.960, 67.980],
  ["M9", 71.960, 71.980],
  ["M9", 71.960, 75.980],
  ["M9", 71.960, 79.980],
  ["M9", 83.960, 107.980],
  ["M9", 83.960, 111.980],
  ["M9", 83.960, 115.980],
  ["M9", 83.960, 119.980],
  ["M9", 79.960, 107.980],
  ["M9", 79.960, 111.980],
  ["M9", 79.960, 115.980],
  ["M9", 79.960, 119.980],
  ["M9", 75.960, 107.980],
  ["M9", 75.960, 111.980],
  ["M9", 75.960, 115.980],
  ["M9", 75.960, 119.980],
  ["M9", 71.960, 107.980],
  ["M9", 71.960, 111.980],
  ["M9", 71.960, 115.980],
  ["M9", 71.960, 119.980],
  ["M9", 123.960, 27.980],
  ["M9", 123.960, 31.980],
  ["M9", 123.960, 35.980],
  ["M9", 123.960, 39.980],
  ["M9", 119.960, 27.980],
  ["M9", 119.960, 31.980],
  ["M9", 119.960, 35.980],
  ["M9", 119.960, 39.980],
  ["M9", 115.960, 27.980],
  ["M9", 115.960, 31.980],
  ["M9", 115.960, 35.980],
  ["M9", 115.960, 39.980],
  ["M9", 111.960, 27.980],
  ["M9", 111.960, 31.980],
  ["M9", 111.960, 35.980],
  ["M9", 111.960, 39.980],
  ["M9", 123.960, 67.980],
  ["M9", 123.960, 71.980],
  ["M9", 123.960, 75.980],
  ["M9", 123.960, 79.980],
  ["M9", 119.960, 67.980],
  ["M9", 119.960, 71.980],
  ["M9", 119.960, 75.980],
  ["M9", 119.960, 79.980],
  ["M9", 115.960, 67.980],
  ["M9", 115.960, 71.980],
  ["M9", 115.960, 75.980],
  ["M9", 115.960, 79.980],
  ["M9", 111.960, 67.980],
  ["M9", 111.960, 71.980],
  ["M9", 111.960, 75.980],
  ["M9", 111.960, 79.980],
  ["M9", 123.960, 107.980],
  ["M9", 123.960, 111.980],
  ["M9", 123.960, 115.980],
  ["M9", 123.960, 119.980],
  ["M9", 119.960, 107.980],
  ["M9", 119.960, 111.980],
  ["M9", 119.960, 115.980],
  ["M9", 119.960, 119.980],
  ["M9", 115.960, 107.980],
  ["M9", 115.960, 111.980],
  ["M9", 115.960, 115.980],
  ["M9", 115.960, 119.980],
  ["M9", 111.960, 107.980],
  ["M9", 111.960, 111.980],
  ["M9", 111.960, 115.980],
  ["M9", 111.960, 119.980],
  ["M9", 163.960, 27.980],
  ["M9", 163.960, 31.980],
  ["M9", 163.960, 35.980],
  ["M9", 163.960, 39.980],
  ["M9", 159.960, 27.980],
  ["M9", 159.960, 31.980],
  ["M9", 159.960, 35.980],
  ["M9", 159.960, 39.980],
  ["M9", 155.960, 27.980],
  ["M9", 155.960, 31.980],
  ["M9", 155.960, 35.980],
  ["M9", 155.960, 39.980],
  ["M9", 151.960, 27.980],
  ["M9", 151.960, 31.980],
  ["M9", 151.960, 35.980],
  ["M9", 151.960, 39.980],
  ["M9", 163.960, 67.980],
  ["M9", 163.960, 71.980],
  ["M9", 163.960, 75.980],
  ["M9", 163.960, 79.980],
  ["M9", 159.960, 67.980],
  ["M9", 159.960, 71.980],
  ["M9", 159.960, 75.980],
  ["M9", 159.960, 79.980],
  ["M9", 155.960, 67.980],
  ["M9", 155.960, 71.980],
  ["M9", 155.960, 75.980],
  ["M9", 155.960, 79.980],
  ["M9", 151.960, 67.980],
  ["M9", 151.960, 71.980],
  ["M9", 151.960, 75.980],
  ["M9", 151.960, 79.980],
  ["M9", 163.960, 107.980],
  ["M9", 163.960, 111.980],
  ["M9", 163.960, 115.980],
  ["M9", 163.960, 119.980],
  ["M9", 159.960, 107.980],
  ["M9", 159.960, 111.980],
  ["M9", 159.960, 115.980],
  ["M9", 159.960, 119.980],
  ["M9", 155.960, 107.980],
  ["M9", 155.960, 111.980],
  ["M9", 155.960, 115.980],
  ["M9", 155.960, 119.980],
  ["M9", 151.960, 107.980],
  ["M9", 151.960, 111.980],
  ["M9", 151.960, 115.980],
  ["M9", 151.960, 119.980],
  ["M9", 203.960, 27.980],
  ["M9", 203.960, 31.980],
  ["M9", 203.960, 35.980],
  ["M9", 203.960, 39.980],
  ["M9", 199.960, 27.980],
  ["M9", 199.960, 31.980],
  ["M9", 199.960, 35.980],
  ["M9", 199.960, 39.980],
  ["M9", 195.960, 27.980],
  ["M9", 195.960, 31.980],
  ["M9", 195.960, 35.980],
  ["M9", 195.960, 39.980],
  ["M9", 191.960, 27.980],
  ["M9", 191.960, 31.980],
  ["M9", 191.960, 35.980],
  ["M9", 191.960, 39.980],
  ["M9", 203.960, 67.980],
  ["M9", 203.960, 71.980],
  ["M9", 203.960, 75.980],
  ["M9", 203.960, 79.980],
  ["M9", 199.960, 67.980],
  ["M9", 199.960, 71.980],
  ["M9", 199.960, 75.980],
  ["M9", 199.960, 79.980],
  ["M9", 195.960, 67.980],
  ["M9", 195.960, 71.980],
  ["M9", 195.960, 75.980],
  ["M9", 195.960, 79.980],
  ["M9", 191.960, 67.980],
  ["M9", 191.960, 71.980],
  ["M9", 191.960, 75.980],
  ["M9", 191.960, 79.980],
  ["M9", 203.960, 107.980],
  ["M9", 203.960, 111.980],
  ["M9", 203.960, 115.980],
  ["M9", 203.960, 119.980],
  ["M9", 199.960, 107.980],
  ["M9", 199.960, 111.980],
  ["M9", 199.960, 115.980],
  ["M9", 199.960, 119.980],
  ["M9", 195.960, 107.980],
  ["M9", 195.960, 111.980],
  ["M9", 195.960, 115.980],
  ["M9", 195.960, 119.980],
  ["M9", 191.960, 107.980],
  ["M9", 191.960, 111.980],
  ["M9", 191.960, 115.980],
  ["M9", 191.960, 119.980],
  ["M9", 243.960, 27.980],
  ["M9", 243.960, 31.980],
  ["M9", 243.960, 35.980],
  ["M9", 243.960, 39.980],
  ["M9", 239.960, 27.980],
  ["M9", 239.960, 31.980],
  ["M9", 239.960, 35.980],
  ["M9", 239.960, 39.980],
  ["M9", 235.960, 27.980],
  ["M9", 235.960, 31.980],
  ["M9", 235.960, 35.980],
  ["M9", 235.960, 39.980],
  ["M9", 231.960, 27.980],
  ["M9", 231.960, 31.980],
  ["M9", 231.960, 35.980],
  ["M9", 231.960, 39.980],
  ["M9", 243.960, 67.980],
  ["M9", 243.960, 71.980],
  ["M9", 243.960, 75.980],
  ["M9", 243.960, 79.980],
  ["M9", 239.960, 67.980],
  ["M9", 239.960, 71.980],
  ["M9", 239.960, 75.980],
  ["M9", 239.960, 79.980],
  ["M9", 235.960, 67.980],
  ["M9", 235.960, 71.980],
  ["M9", 235.960, 75.980],
  ["M9", 235.960, 79.980],
  ["M9", 231.960, 67.980],
  ["M9", 231.960, 71.980],
  ["M9", 231.960, 75.980],
  ["M9", 231.960, 79.980],
  ["M9", 243.960, 107.980],
  ["M9", 243.960, 111.980],
  ["M9", 243.960, 115.980],
  ["M9", 243.960, 119.980],
  ["M9", 239.960, 107.980],
  ["M9", 239.960, 111.980],
  ["M9", 239.960, 115.980],
  ["M9", 239.960, 119.980],
  ["M9", 235.960, 107.980],
  ["M9", 235.960, 111.980],
  ["M9", 235.960, 115.980],
  ["M9", 235.960, 119.980],
  ["M9", 231.960, 107.980],
  ["M9", 231.960, 111.980],
  ["M9", 231.960, 115.980],
  ["M9", 231.960, 119.980],
  ["M9", 283.960, 27.980],
  ["M9", 283.960, 31.980],
  ["M9", 283.960, 35.980],
  ["M9", 283.960, 39.980],
  ["M9", 279.960, 27.980],
  ["M9", 279.960, 31.980],
  ["M9", 279.960, 35.980],
  ["M9", 279.960, 39.980],
  ["M9", 275.960, 27.980],
  ["M9", 275.960, 31.980],
  ["M9", 275.960, 35.980],
  ["M9", 275.960, 39.980],
  ["M9", 271.960, 27.980],
  ["M9", 271.960, 31.980],
  ["M9", 271.960, 35.980],
  ["M9", 271.960, 39.980],
  ["M9", 283.960, 67.980],
  ["M9", 283.960, 71.980],
  ["M9", 283.960, 75.980],
  ["M9", 283.960, 79.980],
  ["M9", 279.960, 67.980],
  ["M9", 279.960, 71.980],
  ["M9", 279.960, 75.980],
  ["M9", 279.960, 79.980],
  ["M9", 275.960, 67.980],
  ["M9", 275.960, 71.980],
  ["M9", 275.960, 75.980],
  ["M9", 275.960, 79.980],
  ["M9", 271.960, 67.980],
  ["M9", 271.960, 71.980],
  ["M9", 271.960, 75.980],
  ["M9", 271.960, 79.980],
  ["M9", 283.960, 107.980],
  ["M9", 283.960, 111.980],
  ["M9", 283.960, 115.980],
  ["M9", 283.960, 119.980],
  ["M9", 279.960, 107.980],
  ["M9", 279.960, 111.980],
  ["M9", 279.960, 115.980],
  ["M9", 279.960, 119.980],
  ["M9", 275.960, 107.980],
  ["M9", 275.960, 111.980],
  ["M9", 275.960, 115.980],
  ["M9", 275.960, 119.980],
  ["M9", 271.960, 107.980],
  ["M9", 271.960, 111.980],
  ["M9", 271.960, 115.980],
  ["M9", 271.960, 119.980],
]
