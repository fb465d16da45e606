# Bump feed points of lsq_top (layer, x and y in um), written by flow/lsq_top/pdn.tcl
[power.sources]
VDD = [
  ["M9", 18.776, 5.550],
  ["M9", 18.776, 9.550],
  ["M9", 18.776, 13.550],
  ["M9", 18.776, 17.550],
  ["M9", 14.776, 5.550],
  ["M9", 14.776, 9.550],
  ["M9", 14.776, 13.550],
  ["M9", 14.776, 17.550],
  ["M9", 10.776, 5.550],
  ["M9", 10.776, 9.550],
  ["M9", 10.776, 13.550],
  ["M9", 10.776, 17.550],
  ["M9", 6.776, 5.550],
  ["M9", 6.776, 9.550],
  ["M9", 6.776, 13.550],
  ["M9", 6.776, 17.550],
  ["M9", 18.776, 45.550],
  ["M9", 18.776, 49.550],
  ["M9", 18.776, 53.550],
  ["M9", 18.776, 57.550],
  ["M9", 14.776, 45.550],
  ["M9", 14.776, 49.550],
  ["M9", 14.776, 53.550],
  ["M9", 14.776, 57.550],
  ["M9", 10.776, 45.550],
  ["M9", 10.776, 49.550],
  ["M9", 10.776, 53.550],
  ["M9", 10.776, 57.550],
  ["M9", 6.776, 45.550],
  ["M9", 6.776, 49.550],
  ["M9", 6.776, 53.550],
  ["M9", 6.776, 57.550],
  ["M9", 18.776, 85.550],
  ["M9", 18.776, 89.550],
  ["M9", 18.776, 93.550],
  ["M9", 18.776, 97.550],
  ["M9", 14.776, 85.550],
  ["M9", 14.776, 89.550],
  ["M9", 14.776, 93.550],
  ["M9", 14.776, 97.550],
  ["M9", 10.776, 85.550],
  ["M9", 10.776, 89.550],
  ["M9", 10.776, 93.550],
  ["M9", 10.776, 97.550],
  ["M9", 6.776, 85.550],
  ["M9", 6.776, 89.550],
  ["M9", 6.776, 93.550],
  ["M9", 6.776, 97.550],
  ["M9", 18.776, 125.550],
  ["M9", 18.776, 129.550],
  ["M9", 18.776, 133.550],
  ["M9", 18.776, 137.550],
  ["M9", 14.776, 125.550],
  ["M9", 14.776, 129.550],
  ["M9", 14.776, 133.550],
  ["M9", 14.776, 137.550],
  ["M9", 10.776, 125.550],
  ["M9", 10.776, 129.550],
  ["M9", 10.776, 133.550],
  ["M9", 10.776, 137.550],
  ["M9", 6.776, 125.550],
  ["M9", 6.776, 129.550],
  ["M9", 6.776, 133.550],
  ["M9", 6.776, 137.550],
  ["M9", 58.776, 5.550],
  ["M9", 58.776, 9.550],
  ["M9", 58.776, 13.550],
  ["M9", 58.776, 17.550],
  ["M9", 54.776, 5.550],
  ["M9", 54.776, 9.550],
  ["M9", 54.776, 13.550],
  ["M9", 54.776, 17.550],
  ["M9", 50.776, 5.550],
  ["M9", 50.776, 9.550],
  ["M9", 50.776, 13.550],
  ["M9", 50.776, 17.550],
  ["M9", 46.776, 5.550],
  ["M9", 46.776, 9.550],
  ["M9", 46.776, 13.550],
  ["M9", 46.776, 17.550],
  ["M9", 58.776, 45.550],
  ["M9", 58.776, 49.550],
  ["M9", 58.776, 53.550],
  ["M9", 58.776, 57.550],
  ["M9", 54.776, 45.550],
  ["M9", 54.776, 49.550],
  ["M9", 54.776, 53.550],
  ["M9", 54.776, 57.550],
  ["M9", 50.776, 45.550],
  ["M9", 50.776, 49.550],
  ["M9", 50.776, 53.550],
  ["M9", 50.776, 57.550],
  ["M9", 46.776, 45.550],
  ["M9", 46.776, 49.550],
  ["M9", 46.776, 53.550],
  ["M9", 46.776, 57.550],
  ["M9", 58.776, 85.550],
  ["M9", 58.776, 89.550],
  ["M9", 58.776, 93.550],
  ["M9", 58.776, 97.550],
  ["M9", 54.776, 85.550],
  ["M9", 54.776, 89.550],
  ["M9", 54.776, 93.550],
  ["M9", 54.776, 97.550],
  ["M9", 50.776, 85.550],
  ["M9", 50.776, 89.550],
  ["M9", 50.776, 93.550],
  ["M9", 50.776, 97.550],
  ["M9", 46.776, 85.550],
  ["M9", 46.776, 89.550],
  ["M9", 46.776, 93.550],
  ["M9", 46.776, 97.550],
  ["M9", 58.776, 125.550],
  ["M9", 58.776, 129.550],
  ["M9", 58.776, 133.550],
  ["M9", 58.776, 137.550],
  ["M9", 54.776, 125.550],
  ["M9", 54.776, 129.550],
  ["M9", 54.776, 133.550],
  ["M9", 54.776, 137.550],
  ["M9", 50.776, 125.550],
  ["M9", 50.776, 129.550],
  ["M9", 50.776, 133.550],
  ["M9", 50.776, 137.550],
  ["M9", 46.776, 125.550],
  ["M9", 46.776, 129.550],
  ["M9", 46.776, 133.550],
  ["M9", 46.776, 137.550],
  ["M9", 98.776, 5.550],
  ["M9", 98.776, 9.550],
  ["M9", 98.776, 13.550],
  ["M9", 98.776, 17.550],
  ["M9", 94.776, 5.550],
  ["M9", 94.776, 9.550],
  ["M9", 94.776, 13.550],
  ["M9", 94.776, 17.550],
  ["M9", 90.776, 5.550],
  ["M9", 90.776, 9.550],
  ["M9", 90.776, 13.550],
  ["M9", 90.776, 17.550],
  ["M9", 86.776, 5.550],
  ["M9", 86.776, 9.550],
  ["M9", 86.776, 13.550],
  ["M9", 86.776, 17.550],
  ["M9", 98.776, 45.550],
  ["M9", 98.776, 49.550],
  ["M9", 98.776, 53.550],
  ["M9", 98.776, 57.550],
  ["M9", 94.776, 45.550],
  ["M9", 94.776, 49.550],
  ["M9", 94.776, 53.550],
  ["M9", 94.776, 57.550],
  ["M9", 90.776, 45.550],
  ["M9", 90.776, 49.550],
  ["M9", 90.776, 53.550],
  ["M9", 90.776, 57.550],
  ["M9", 86.776, 45.550],
  ["M9", 86.776, 49.550],
  ["M9", 86.776, 53.550],
  ["M9", 86.776, 57.550],
  ["M9", 98.776, 85.550],
  ["M9", 98.776, 89.550],
  ["M9", 98.776, 93.550],
  ["M9", 98.776, 97.550],
  ["M9", 94.776, 85.550],
  ["M9", 94.776, 89.550],
  ["M9", 94.776, 93.550],
  ["M9", 94.776, 97.550],
  ["M9", 90.776, 85.550],
  ["M9", 90.776, 89.550],
  ["M9", 90.776, 93.550],
  ["M9", 90.776, 97.550],
  ["M9", 86.776, 85.550],
  ["M9", 86.776, 89.550],
  ["M9", 86.776, 93.550],
  ["M9", 86.776, 97.550],
  ["M9", 98.776, 125.550],
  ["M9", 98.776, 129.550],
  ["M9", 98.776, 133.550],
  ["M9", 98.776, 137.550],
  ["M9", 94.776, 125.550],
  ["M9", 94.776, 129.550],
  ["M9", 94.776, 133.550],
  ["M9", 94.776, 137.550],
  ["M9", 90.776, 125.550],
  ["M9", 90.776, 129.550],
  ["M9", 90.776, 133.550],
  ["M9", 90.776, 137.550],
  ["M9", 86.776, 125.550],
  ["M9", 86.776, 129.550],
  ["M9", 86.776, 133.550],
  ["M9", 86.776, 137.550],
  ["M9", 138.776, 5.550],
  ["M9", 138.776, 9.550],
  ["M9", 138.776, 13.550],
  ["M9", 138.776, 17.550],
  ["M9", 134.776, 5.550],
  ["M9", 134.776, 9.550],
  ["M9", 134.776, 13.550],
  ["M9", 134.776, 17.550],
  ["M9", 130.776, 5.550],
  ["M9", 130.776, 9.550],
  ["M9", 130.776, 13.550],
  ["M9", 130.776, 17.550],
  ["M9", 126.776, 5.550],
  ["M9", 126.776, 9.550],
  ["M9", 126.776, 13.550],
  ["M9", 126.776, 17.550],
  ["M9", 138.776, 45.550],
  ["M9", 138.776, 49.550],
  ["M9", 138.776, 53.550],
  ["M9", 138.776, 57.550],
  ["M9", 134.776, 45.550],
  ["M9", 134.776, 49.550],
  ["M9", 134.776, 53.550],
  ["M9", 134.776, 57.550],
  ["M9", 130.776, 45.550],
  ["M9", 130.776, 49.550],
  ["M9", 130.776, 53.550],
  ["M9", 130.776, 57.550],
  ["M9", 126.776, 45.550],
  ["M9", 126.776, 49.550],
  ["M9", 126.776, 53.550],
  ["M9", 126.776, 57.550],
  ["M9", 138.776, 85.550],
  ["M9", 138.776, 89.550],
  ["M9", 138.776, 93.550],
  ["M9", 138.776, 97.550],
  ["M9", 134.776, 85.550],
  ["M9", 134.776, 89.550],
  ["M9", 134.776, 93.550],
  ["M9", 134.776, 97.550],
  ["M9", 130.776, 85.550],
  ["M9", 130.776, 89.550],
  ["M9", 130.776, 93.550],
  ["M9", 130.776, 97.550],
  ["M9", 126.776, 85.550],
  ["M9", 126.776, 89.550],
  ["M9", 126.776, 93.550],
  ["M9", 126.776, 97.550],
  ["M9", 138.776, 125.550],
  ["M9", 138.776, 129.550],
  ["M9", 138.776, 133.550],
  ["M9", 138.776, 137.550],
  ["M9", 134.776, 125.550],
  ["M9", 134.776, 129.550],
  ["M9", 134.776, 133.550],
  ["M9", 134.776, 137.550],
  ["M9", 130.776, 125.550],
  ["M9", 130.776, 129.550],
  ["M9", 130.776, 133.550],
  ["M9", 130.776, 137.550],
  ["M9", 126.776, 125.550],
  ["M9", 126.776, 129.550],
  ["M9", 126.776, 133.550],
  ["M9", 126.776, 137.550],
  ["M9", 178.776, 5.550],
  ["M9", 178.776, 9.550],
  ["M9", 178.776, 13.550],
  ["M9", 178.776, 17.550],
  ["M9", 174.776, 5.550],
  ["M9", 174.776, 9.550],
  ["M9", 174.776, 13.550],
  ["M9", 174.776, 17.550],
  ["M9", 170.776, 5.550],
  ["M9", 170.776, 9.550],
  ["M9", 170.776, 13.550],
  ["M9", 170.776, 17.550],
  ["M9", 166.776, 5.550],
  ["M9", 166.776, 9.550],
  ["M9", 166.776, 13.550],
  ["M9", 166.776, 17.550],
  ["M9", 178.776, 45.550],
  ["M9", 178.776, 49.550],
  ["M9", 178.776, 53.550],
  ["M9", 178.776, 57.550],
  ["M9", 174.776, 45.550],
  ["M9", 174.776, 49.550],
  ["M9", 174.776, 53.550],
  ["M9", 174.776, 57.550],
  ["M9", 170.776, 45.550],
  ["M9", 170.776, 49.550],
  ["M9", 170.776, 53.550],
  ["M9", 170.776, 57.550],
  ["M9", 166.776, 45.550],
  ["M9", 166.776, 49.550],
  ["M9", 166.776, 53.550],
  ["M9", 166.776, 57.550],
  ["M9", 178.776, 85.550],
  ["M9", 178.776, 89.550],
  ["M9", 178.776, 93.550],
  ["M9", 178.776, 97.550],
  ["M9", 174.776, 85.550],
  ["M9", 174.776, 89.550],
  ["M9", 174.776, 93.550],
  ["M9", 174.776, 97.550],
  ["M9", 170.776, 85.550],
  ["M9", 170.776, 89.550],
  ["M9", 170.776, 93.550],
  ["M9", 170.776, 97.550],
  ["M9", 166.776, 85.550],
  ["M9", 166.776, 89.550],
  ["M9", 166.776, 93.550],
  ["M9", 166.776, 97.550],
  ["M9", 178.776, 125.550],
  ["M9", 178.776, 129.550],
  ["M9", 178.776, 133.550],
  ["M9", 178.776, 137.550],
  ["M9", 174.776, 125.550],
  ["M9", 174.776, 129.550],
  ["M9", 174.776, 133.550],
  ["M9", 174.776, 137.550],
  ["M9", 170.776, 125.550],
  ["M9", 170.776, 129.550],
  ["M9", 170.776, 133.550],
  ["M9", 170.776, 137.550],
  ["M9", 166.776, 125.550],
  ["M9", 166.776, 129.550],
  ["M9", 166.776, 133.550],
  ["M9", 166.776, 137.550],
  ["M9", 218.776, 5.550],
  ["M9", 218.776, 9.550],
  ["M9", 218.776, 13.550],
  ["M9", 218.776, 17.550],
  ["M9", 214.776, 5.550],
  ["M9", 214.776, 9.550],
  ["M9", 214.776, 13.550],
  ["M9", 214.776, 17.550],
  ["M9", 210.776, 5.550],
  ["M9", 210.776, 9.550],
  ["M9", 210.776, 13.550],
  ["M9", 210.776, 17.550],
  ["M9", 206.776, 5.550],
  ["M9", 206.776, 9.550],
  ["M9", 206.776, 13.550],
  ["M9", 206.776, 17.550],
  ["M9", 218.776, 45.550],
  ["M9", 218.776, 49.550],
  ["M9", 218.776, 53.550],
  ["M9", 218.776, 57.550],
  ["M9", 214.776, 45.550],
  ["M9", 214.776, 49.550],
  ["M9", 214.776, 53.550],
  ["M9", 214.776, 57.550],
  ["M9", 210.776, 45.550],
  ["M9", 210.776, 49.550],
  ["M9", 210.776, 53.550],
  ["M9", 210.776, 57.550],
  ["M9", 206.776, 45.550],
  ["M9", 206.776, 49.550],
  ["M9", 206.776, 53.550],
  ["M9", 206.776, 57.550],
  ["M9", 218.776, 85.550],
  ["M9", 218.776, 89.550],
  ["M9", 218.776, 93.550],
  ["M9", 218.776, 97.550],
  ["M9", 214.776, 85.550],
  ["M9", 214.776, 89.550],
  ["M9", 214.776, 93.550],
  ["M9", 214.776, 97.550],
  ["M9", 210.776, 85.550],
  ["M9", 210.776, 89.550],
  ["M9", 210.776, 93.550],
  ["M9", 210.776, 97.550],
  ["M9", 206.776, 85.550],
  ["M9", 206.776, 89.550],
  ["M9", 206.776, 93.550],
  ["M9", 206.776, 97.550],
  ["M9", 218.776, 125.550],
  ["M9", 218.776, 129.550],
  ["M9", 218.776, 133.550],
  ["M9", 218.776, 137.550],
  ["M9", 214.776, 125.550],
  ["M9", 214.776, 129.550],
  ["M9", 214.776, 133.550],
  ["M9", 214.776, 137.550],
  ["M9", 210.776, 125.550],
  ["M9", 210.776, 129.550],
  ["M9", 210.776, 133.550],
  ["M9", 210.776, 137.550],
  ["M9", 206.776, 125.550],
  ["M9", 206.776, 129.550],
  ["M9", 206.776, 133.550],
  ["M9", 206.776, 137.550],
  ["M9", 258.776, 5.550],
  ["M9", 258.776, 9.550],
  ["M9", 258.776, 13.550],
  ["M9", 258.776, 17.550],
  ["M9", 254.776, 5.550],
  ["M9", 254.776, 9.550],
  ["M9", 254.776, 13.550],
  ["M9", 254.776, 17.550],
  ["M9", 250.776, 5.550],
  ["M9", 250.776, 9.550],
  ["M9", 250.776, 13.550],
  ["M9", 250.776, 17.550],
  ["M9", 246.776, 5.550],
  ["M9", 246.776, 9.550],
  ["M9", 246.776, 13.550],
  ["M9", 246.776, 17.550],
  ["M9", 258.776, 45.550],
  ["M9", 258.776, 49.550],
  ["M9", 258.776, 53.550],
  ["M9", 258.776, 57.550],
  ["M9", 254.776, 45.550],
  ["M9", 254.776, 49.550],
  ["M9", 254.776, 53.550],
  ["M9", 254.776, 57.550],
  ["M9", 250.776, 45.550],
  ["M9", 250.776, 49.550],
  ["M9", 250.776, 53.550],
  ["M9", 250.776, 57.550],
  ["M9", 246.776, 45.550],
  ["M9", 246.776, 49.550],
  ["M9", 246.776, 53.550],
  ["M9", 246.776, 57.550],
  ["M9", 258.776, 85.550],
  ["M9", 258.776, 89.550],
  ["M9", 258.776, 93.550],
  ["M9", 258.776, 97.550],
  ["M9", 254.776, 85.550],
  ["M9", 254.776, 89.550],
  ["M9", 254.776, 93.550],
  ["M9", 254.776, 97.550],
  ["M9", 250.776, 85.550],
  ["M9", 250.776, 89.550],
  ["M9", 250.776, 93.550],
  ["M9", 250.776, 97.550],
  ["M9", 246.776, 85.550],
  ["M9", 246.776, 89.550],
  ["M9", 246.776, 93.550],
  ["M9", 246.776, 97.550],
  ["M9", 258.776, 125.550],
  ["M9", 258.776, 129.550],
  ["M9", 258.776, 133.550],
  ["M9", 258.776, 137.550],
  ["M9", 254.776, 125.550],
  ["M9", 254.776, 129.550],
  ["M9", 254.776, 133.550],
  ["M9", 254.776, 137.550],
  ["M9", 250.776, 125.550],
  ["M9", 250.776, 129.550],
  ["M9", 250.776, 133.550],
  ["M9", 250.776, 137.550],
  ["M9", 246.776, 125.550],
  ["M9", 246.776, 129.550],
  ["M9", 246.776, 133.550],
  ["M9", 246.776, 137.550],
]
VSS = [
  ["M9", 38.776, 25.550],
  ["M9", 38.776, 29.550],
  ["M9", 38.776, 33.550],
  ["M9", 38.776, 37.550],
  ["M9", 34.776, 25.550],
  ["M9", 34.776, 29.550],
  ["M9", 34.776, 33.550],
  ["M9", 34.776, 37.550],
  ["M9", 30.776, 25.550],
  ["M9", 30.776, 29.550],
  ["M9", 30.776, 33.550],
  ["M9", 30.776, 37.550],
  ["M9", 26.776, 25.550],
  ["M9", 26.776, 29.550],
  ["M9", 26.776, 33.550],
  ["M9", 26.776, 37.550],
  ["M9", 38.776, 65.550],
  ["M9", 38.776, 69.550],
  ["M9", 38.776, 73.550],
  ["M9", 38.776, 77.550],
  ["M9", 34.776, 65.550],
  ["M9", 34.776, 69.550],
  ["M9", 34.776, 73.550],
  ["M9", 34.776, 77.550],
  ["M9", 30.776, 65.550],
  ["M9", 30.776, 69.550],
  ["M9", 30.776, 73.550],
  ["M9", 30.776, 77.550],
  ["M9", 26.776, 65.550],
  ["M9", 26.776, 69.550],
  ["M9", 26.776, 73.550],
  ["M9", 26.776, 77.550],
  ["M9", 38.776, 105.550],
  ["M9", 38.776, 109.550],
  ["M9", 38.776, 113.550],
  ["M9", 38.776, 117.550],
  ["M9", 34.776, 105.550],
  ["M9", 34.776, 109.550],
  ["M9", 34.776, 113.550],
  ["M9", 34.776, 117.550],
  ["M9", 30.776, 105.550],
  ["M9", 30.776, 109.550],
  ["M9", 30.776, 113.550],
  ["M9", 30.776, 117.550],
  ["M9", 26.776, 105.550],
  ["M9", 26.776, 109.550],
  ["M9", 26.776, 113.550],
  ["M9", 26.776, 117.550],
  ["M9", 78.776, 25.550],
  ["M9", 78.776, 29.550],
  ["M9", 78.776, 33.550],
  ["M9", 78.776, 37.550],
  ["M9", 74.776, 25.550],
  ["M9", 74.776, 29.550],
  ["M9", 74.776, 33.550],
  ["M9", 74.776, 37.550],
  ["M9", 70.776, 25.550],
  ["M9", 70.776, 29.550],
  ["M9", 70.776, 33.550],
  ["M9", 70.776, 37.550],
  ["M9", 66.776, 25.550],
  ["M9", 66.776, 29.550],
  ["M9", 66.776, 33.550],
  ["M9", 66.776, 37.550],
  ["M9", 78.776, 65.550],
  ["M9", 78.776, 69.550],
  ["M9", 78.776, 73.550],
  ["M9", 78.776, 77.550],
  ["M9", 74.776, 65.550],
  ["M9", 74.776, 69.550],
  ["M9", 74.776, 73.550],
  ["M9", 74.776, 77.550],
  ["M9", 70.776, 65.550],
  ["M9", 70.776, 69.550],
  ["M9", 70.776, 73.550],
  ["M9", 70.776, 77.550],
  ["M9", 66.776, 65.550],
  ["M9", 66.776, 69.550],
  ["M9", 66.776, 73.550],
  ["M9", 66.776, 77.550],
  ["M9", 78.776, 105.550],
  ["M9", 78.776, 109.550],
  ["M9", 78.776, 113.550],
  ["M9", 78.776, 117.550],
  ["M9", 74.776, 105.550],
  ["M9", 74.776, 109.550],
  ["M9", 74.776, 113.550],
  ["M9", 74.776, 117.550],
  ["M9", 70.776, 105.550],
  ["M9", 70.776, 109.550],
  ["M9", 70.776, 113.550],
  ["M9", 70.776, 117.550],
  ["M9", 66.776, 105.550],
  ["M9", 66.776, 109.550],
  ["M9", 66.776, 113.550],
  ["M9", 66.776, 117.550],
  ["M9", 118.776, 25.550],
  ["M9", 118.776, 29.550],
  ["M9", 118.776, 33.550],
  ["M9", 118.776, 37.550],
  ["M9", 114.776, 25.550],
  ["M9", 114.776, 29.550],
  ["M9", 114.776, 33.550],
  ["M9", 114.776, 37.550],
  ["M9", 110.776, 25.550],
  ["M9", 110.776, 29.550],
  ["M9", 110.776, 33.550],
  ["M9", 110.776, 37.550],
  ["M9", 106.776, 25.550],
  ["M9", 106.776, 29.550],
  ["M9", 106.776, 33.550],
  ["M9", 106.776, 37.550],
  ["M9", 118.776, 65.550],
  ["M9", 118.776, 69.550],
  ["M9", 118.776, 73.550],
  ["M9", 118.776, 77.550],
  ["M9", 114.776, 65.550],
  ["M9", 114.776, 69.550],
  ["M9", 114.776, 73.550],
  ["M9", 114.776, 77.550],
  ["M9", 110.776, 65.550],
  ["M9", 110.776, 69.550],
  ["M9", 110.776, 73.550],
  ["M9", 110.776, 77.550],
  ["M9", 106.776, 65.550],
  ["M9", 106.776, 69.550],
  ["M9", 106.776, 73.550],
  ["M9", 106.776, 77.550],
  ["M9", 118.776, 105.550],
  ["M9", 118.776, 109.550],
  ["M9", 118.776, 113.550],
  ["M9", 118.776, 117.550],
  ["M9", 114.776, 105.550],
  ["M9", 114.776, 109.550],
  ["M9", 114.776, 113.550],
  ["M9", 114.776, 117.550],
  ["M9", 110.776, 105.550],
  ["M9", 110.776, 109.550],
  ["M9", 110.776, 113.550],
  ["M9", 110.776, 117.550],
  ["M9", 106.776, 105.550],
  ["M9", 106.776, 109.550],
  ["M9", 106.776, 113.550],
  ["M9", 106.776, 117.550],
  ["M9", 158.776, 25.550],
  ["M9", 158.776, 29.550],
  ["M9", 158.776, 33.550],
  ["M9", 158.776, 37.550],
  ["M9", 154.776, 25.550],
  ["M9", 154.776, 29.550],
  ["M9", 154.776, 33.550],
  ["M9", 154.776, 37.550],
  ["M9", 150.776, 25.550],
  ["M9", 150.776, 29.550],
  ["M9", 150.776, 33.550],
  ["M9", 150.776, 37.550],
  ["M9", 146.776, 25.550],
  ["M9", 146.776, 29.550],
  ["M9", 146.776, 33.550],
  ["M9", 146.776, 37.550],
  ["M9", 158.776, 65.550],
  ["M9", 158.776, 69.550],
  ["M9", 158.776, 73.550],
  ["M9", 158.776, 77.550],
  ["M9", 154.776, 65.550],
  ["M9", 154.776, 69.550],
  ["M9", 154.776, 73.550],
  ["M9", 154.776, 77.550],
  ["M9", 150.776, 65.550],
  ["M9", 150.776, 69.550],
  ["M9", 150.776, 73.550],
  ["M9", 150.776, 77.550],
  ["M9", 146.776, 65.550],
  ["M9", 146.776, 69.550],
  ["M9", 146.776, 73.550],
  ["M9", 146.776, 77.550],
  ["M9", 158.776, 105.550],
  ["M9", 158.776, 109.550],
  ["M9", 158.776, 113.550],
  ["M9", 158.776, 117.550],
  ["M9", 154.776, 105.550],
  ["M9", 154.776, 109.550],
  ["M9", 154.776, 113.550],
  ["M9", 154.776, 117.550],
  ["M9", 150.776, 105.550],
  ["M9", 150.776, 109.550],
  ["M9", 150.776, 113.550],
  ["M9", 150.776, 117.550],
  ["M9", 146.776, 105.550],
  ["M9", 146.776, 109.550],
  ["M9", 146.776, 113.550],
  ["M9", 146.776, 117.550],
  ["M9", 198.776, 25.550],
  ["M9", 198.776, 29.550],
  ["M9", 198.776, 33.550],
  ["M9", 198.776, 37.550],
  ["M9", 194.776, 25.550],
  ["M9", 194.776, 29.550],
  ["M9", 194.776, 33.550],
  ["M9", 194.776, 37.550],
  ["M9", 190.776, 25.550],
  ["M9", 190.776, 29.550],
  ["M9", 190.776, 33.550],
  ["M9", 190.776, 37.550],
  ["M9", 186.776, 25.550],
  ["M9", 186.776, 29.550],
  ["M9", 186.776, 33.550],
  ["M9", 186.776, 37.550],
  ["M9", 198.776, 65.550],
  ["M9", 198.776, 69.550],
  ["M9", 198.776, 73.550],
  ["M9", 198.776, 77.550],
  ["M9", 194.776, 65.550],
  ["M9", 194.776, 69.550],
  ["M9", 194.776, 73.550],
  ["M9", 194.776, 77.550],
  ["M9", 190.776, 65.550],
  ["M9", 190.776, 69.550],
  ["M9", 190.776, 73.550],
  ["M9", 190.776, 77.550],
  ["M9", 186.776, 65.550],
  ["M9", 186.776, 69.550],
  ["M9", 186.776, 73.550],
  ["M9", 186.776, 77.550],
  ["M9", 198.776, 105.550],
  ["M9", 198.776, 109.550],
  ["M9", 198.776, 113.550],
  ["M9", 198.776, 117.550],
  ["M9", 194.776, 105.550],
  ["M9", 194.776, 109.550],
  ["M9", 194.776, 113.550],
  ["M9", 194.776, 117.550],
  ["M9", 190.776, 105.550],
  ["M9", 190.776, 109.550],
  ["M9", 190.776, 113.550],
  ["M9", 190.776, 117.550],
  ["M9", 186.776, 105.550],
  ["M9", 186.776, 109.550],
  ["M9", 186.776, 113.550],
  ["M9", 186.776, 117.550],
  ["M9", 238.776, 25.550],
  ["M9", 238.776, 29.550],
  ["M9", 238.776, 33.550],
  ["M9", 238.776, 37.550],
  ["M9", 234.776, 25.550],
  ["M9", 234.776, 29.550],
  ["M9", 234.776, 33.550],
  ["M9", 234.776, 37.550],
  ["M9", 230.776, 25.550],
  ["M9", 230.776, 29.550],
  ["M9", 230.776, 33.550],
  ["M9", 230.776, 37.550],
  ["M9", 226.776, 25.550],
  ["M9", 226.776, 29.550],
  ["M9", 226.776, 33.550],
  ["M9", 226.776, 37.550],
  ["M9", 238.776, 65.550],
  ["M9", 238.776, 69.550],
  ["M9", 238.776, 73.550],
  ["M9", 238.776, 77.550],
  ["M9", 234.776, 65.550],
  ["M9", 234.776, 69.550],
  ["M9", 234.776, 73.550],
  ["M9", 234.776, 77.550],
  ["M9", 230.776, 65.550],
  ["M9", 230.776, 69.550],
  ["M9", 230.776, 73.550],
  ["M9", 230.776, 77.550],
  ["M9", 226.776, 65.550],
  ["M9", 226.776, 69.550],
  ["M9", 226.776, 73.550],
  ["M9", 226.776, 77.550],
  ["M9", 238.776, 105.550],
  ["M9", 238.776, 109.550],
  ["M9", 238.776, 113.550],
  ["M9", 238.776, 117.550],
  ["M9", 234.776, 105.550],
  ["M9", 234.776, 109.550],
  ["M9", 234.776, 113.550],
  ["M9", 234.776, 117.550],
  ["M9", 230.776, 105.550],
  ["M9", 230.776, 109.550],
  ["M9", 230.776, 113.550],
  ["M9", 230.776, 117.550],
  ["M9", 226.776, 105.550],
  ["M9", 226.776, 109.550],
  ["M9", 226.776, 113.550],
  ["M9", 226.776, 117.550],
  ["M9", 278.776, 25.550],
  ["M9", 278.776, 29.550],
  ["M9", 278.776, 33.550],
  ["M9", 278.776, 37.550],
  ["M9", 274.776, 25.550],
  ["M9", 274.776, 29.550],
  ["M9", 274.776, 33.550],
  ["M9", 274.776, 37.550],
  ["M9", 270.776, 25.550],
  ["M9", 270.776, 29.550],
  ["M9", 270.776, 33.550],
  ["M9", 270.776, 37.550],
  ["M9", 266.776, 25.550],
  ["M9", 266.776, 29.550],
  ["M9", 266.776, 33.550],
  ["M9", 266.776, 37.550],
  ["M9", 278.776, 65.550],
  ["M9", 278.776, 69.550],
  ["M9", 278.776, 73.550],
  ["M9", 278.776, 77.550],
  ["M9", 274.776, 65.550],
  ["M9", 274.776, 69.550],
  ["M9", 274.776, 73.550],
  ["M9", 274.776, 77.550],
  ["M9", 270.776, 65.550],
  ["M9", 270.776, 69.550],
  ["M9", 270.776, 73.550],
  ["M9", 270.776, 77.550],
  ["M9", 266.776, 65.550],
  ["M9", 266.776, 69.550],
  ["M9", 266.776, 73.550],
  ["M9", 266.776, 77.550],
  ["M9", 278.776, 105.550],
  ["M9", 278.776, 109.550],
  ["M9", 278.776, 113.550],
  ["M9", 278.776, 117.550],
  ["M9", 274.776, 105.550],
  ["M9", 274.776, 109.550],
  ["M9", 274.776, 113.550],
  ["M9", 274.776, 117.550],
  ["M9", 270.776, 105.550],
  ["M9", 270.776, 109.550],
  ["M9", 270.776, 113.550],
  ["M9", 270.776, 117.550],
  ["M9", 266.776, 105.550],
  ["M9", 266.776, 109.550],
  ["M9", 266.776, 113.550],
  ["M9", 266.776, 117.550],
]
