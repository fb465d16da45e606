# Bump feed points of lsq_top (layer, x and y in um), written by flow/lsq_top/pdn.tcl
[power.sources]
VDD = [
  ["M9", 17.264, 4.740],
  ["M9", 17.264, 8.740],
  ["M9", 17.264, 12.740],
  ["M9", 17.264, 16.740],
  ["M9", 13.264, 4.740],
  ["M9", 13.264, 8.740],
  ["M9", 13.264, 12.740],
  ["M9", 13.264, 16.740],
  ["M9", 9.264, 4.740],
  ["M9", 9.264, 8.740],
  ["M9", 9.264, 12.740],
  ["M9", 9.264, 16.740],
  ["M9", 5.264, 4.740],
  ["M9", 5.264, 8.740],
  ["M9", 5.264, 12.740],
  ["M9", 5.264, 16.740],
  ["M9", 17.264, 44.740],
  ["M9", 17.264, 48.740],
  ["M9", 17.264, 52.740],
  ["M9", 17.264, 56.740],
  ["M9", 13.264, 44.740],
  ["M9", 13.264, 48.740],
  ["M9", 13.264, 52.740],
  ["M9", 13.264, 56.740],
  ["M9", 9.264, 44.740],
  ["M9", 9.264, 48.740],
  ["M9", 9.264, 52.740],
  ["M9", 9.264, 56.740],
  ["M9", 5.264, 44.740],
  ["M9", 5.264, 48.740],
  ["M9", 5.264, 52.740],
  ["M9", 5.264, 56.740],
  ["M9", 17.264, 84.740],
  ["M9", 17.264, 88.740],
  ["M9", 17.264, 92.740],
  ["M9", 17.264, 96.740],
  ["M9", 13.264, 84.740],
  ["M9", 13.264, 88.740],
  ["M9", 13.264, 92.740],
  ["M9", 13.264, 96.740],
  ["M9", 9.264, 84.740],
  ["M9", 9.264, 88.740],
  ["M9", 9.264, 92.740],
  ["M9", 9.264, 96.740],
  ["M9", 5.264, 84.740],
  ["M9", 5.264, 88.740],
  ["M9", 5.264, 92.740],
  ["M9", 5.264, 96.740],
  ["M9", 17.264, 124.740],
  ["M9", 17.264, 128.740],
  ["M9", 17.264, 132.740],
  ["M9", 17.264, 136.740],
  ["M9", 13.264, 124.740],
  ["M9", 13.264, 128.740],
  ["M9", 13.264, 132.740],
  ["M9", 13.264, 136.740],
  ["M9", 9.264, 124.740],
  ["M9", 9.264, 128.740],
  ["M9", 9.264, 132.740],
  ["M9", 9.264, 136.740],
  ["M9", 5.264, 124.740],
  ["M9", 5.264, 128.740],
  ["M9", 5.264, 132.740],
  ["M9", 5.264, 136.740],
  ["M9", 57.264, 4.740],
  ["M9", 57.264, 8.740],
  ["M9", 57.264, 12.740],
  ["M9", 57.264, 16.740],
  ["M9", 53.264, 4.740],
  ["M9", 53.264, 8.740],
  ["M9", 53.264, 12.740],
  ["M9", 53.264, 16.740],
  ["M9", 49.264, 4.740],
  ["M9", 49.264, 8.740],
  ["M9", 49.264, 12.740],
  ["M9", 49.264, 16.740],
  ["M9", 45.264, 4.740],
  ["M9", 45.264, 8.740],
  ["M9", 45.264, 12.740],
  ["M9", 45.264, 16.740],
  ["M9", 57.264, 44.740],
  ["M9", 57.264, 48.740],
  ["M9", 57.264, 52.740],
  ["M9", 57.264, 56.740],
  ["M9", 53.264, 44.740],
  ["M9", 53.264, 48.740],
  ["M9", 53.264, 52.740],
  ["M9", 53.264, 56.740],
  ["M9", 49.264, 44.740],
  ["M9", 49.264, 48.740],
  ["M9", 49.264, 52.740],
  ["M9", 49.264, 56.740],
  ["M9", 45.264, 44.740],
  ["M9", 45.264, 48.740],
  ["M9", 45.264, 52.740],
  ["M9", 45.264, 56.740],
  ["M9", 57.264, 84.740],
  ["M9", 57.264, 88.740],
  ["M9", 57.264, 92.740],
  ["M9", 57.264, 96.740],
  ["M9", 53.264, 84.740],
  ["M9", 53.264, 88.740],
  ["M9", 53.264, 92.740],
  ["M9", 53.264, 96.740],
  ["M9", 49.264, 84.740],
  ["M9", 49.264, 88.740],
  ["M9", 49.264, 92.740],
  ["M9", 49.264, 96.740],
  ["M9", 45.264, 84.740],
  ["M9", 45.264, 88.740],
  ["M9", 45.264, 92.740],
  ["M9", 45.264, 96.740],
  ["M9", 57.264, 124.740],
  ["M9", 57.264, 128.740],
  ["M9", 57.264, 132.740],
  ["M9", 57.264, 136.740],
  ["M9", 53.264, 124.740],
  ["M9", 53.264, 128.740],
  ["M9", 53.264, 132.740],
  ["M9", 53.264, 136.740],
  ["M9", 49.264, 124.740],
  ["M9", 49.264, 128.740],
  ["M9", 49.264, 132.740],
  ["M9", 49.264, 136.740],
  ["M9", 45.264, 124.740],
  ["M9", 45.264, 128.740],
  ["M9", 45.264, 132.740],
  ["M9", 45.264, 136.740],
  ["M9", 97.264, 4.740],
  ["M9", 97.264, 8.740],
  ["M9", 97.264, 12.740],
  ["M9", 97.264, 16.740],
  ["M9", 93.264, 4.740],
  ["M9", 93.264, 8.740],
  ["M9", 93.264, 12.740],
  ["M9", 93.264, 16.740],
  ["M9", 89.264, 4.740],
  ["M9", 89.264, 8.740],
  ["M9", 89.264, 12.740],
  ["M9", 89.264, 16.740],
  ["M9", 85.264, 4.740],
  ["M9", 85.264, 8.740],
  ["M9", 85.264, 12.740],
  ["M9", 85.264, 16.740],
  ["M9", 97.264, 44.740],
  ["M9", 97.264, 48.740],
  ["M9", 97.264, 52.740],
  ["M9", 97.264, 56.740],
  ["M9", 93.264, 44.740],
  ["M9", 93.264, 48.740],
  ["M9", 93.264, 52.740],
  ["M9", 93.264, 56.740],
  ["M9", 89.264, 44.740],
  ["M9", 89.264, 48.740],
  ["M9", 89.264, 52.740],
  ["M9", 89.264, 56.740],
  ["M9", 85.264, 44.740],
  ["M9", 85.264, 48.740],
  ["M9", 85.264, 52.740],
  ["M9", 85.264, 56.740],
  ["M9", 97.264, 84.740],
  ["M9", 97.264, 88.740],
  ["M9", 97.264, 92.740],
  ["M9", 97.264, 96.740],
  ["M9", 93.264, 84.740],
  ["M9", 93.264, 88.740],
  ["M9", 93.264, 92.740],
  ["M9", 93.264, 96.740],
  ["M9", 89.264, 84.740],
  ["M9", 89.264, 88.740],
  ["M9", 89.264, 92.740],
  ["M9", 89.264, 96.740],
  ["M9", 85.264, 84.740],
  ["M9", 85.264, 88.740],
  ["M9", 85.264, 92.740],
  ["M9", 85.264, 96.740],
  ["M9", 97.264, 124.740],
  ["M9", 97.264, 128.740],
  ["M9", 97.264, 132.740],
  ["M9", 97.264, 136.740],
  ["M9", 93.264, 124.740],
  ["M9", 93.264, 128.740],
  ["M9", 93.264, 132.740],
  ["M9", 93.264, 136.740],
  ["M9", 89.264, 124.740],
  ["M9", 89.264, 128.740],
  ["M9", 89.264, 132.740],
  ["M9", 89.264, 136.740],
  ["M9", 85.264, 124.740],
  ["M9", 85.264, 128.740],
  ["M9", 85.264, 132.740],
  ["M9", 85.264, 136.740],
  ["M9", 137.264, 4.740],
  ["M9", 137.264, 8.740],
  ["M9", 137.264, 12.740],
  ["M9", 137.264, 16.740],
  ["M9", 133.264, 4.740],
  ["M9", 133.264, 8.740],
  ["M9", 133.264, 12.740],
  ["M9", 133.264, 16.740],
  ["M9", 129.264, 4.740],
  ["M9", 129.264, 8.740],
  ["M9", 129.264, 12.740],
  ["M9", 129.264, 16.740],
  ["M9", 125.264, 4.740],
  ["M9", 125.264, 8.740],
  ["M9", 125.264, 12.740],
  ["M9", 125.264, 16.740],
  ["M9", 137.264, 44.740],
  ["M9", 137.264, 48.740],
  ["M9", 137.264, 52.740],
  ["M9", 137.264, 56.740],
  ["M9", 133.264, 44.740],
  ["M9", 133.264, 48.740],
  ["M9", 133.264, 52.740],
  ["M9", 133.264, 56.740],
  ["M9", 129.264, 44.740],
  ["M9", 129.264, 48.740],
  ["M9", 129.264, 52.740],
  ["M9", 129.264, 56.740],
  ["M9", 125.264, 44.740],
  ["M9", 125.264, 48.740],
  ["M9", 125.264, 52.740],
  ["M9", 125.264, 56.740],
  ["M9", 137.264, 84.740],
  ["M9", 137.264, 88.740],
  ["M9", 137.264, 92.740],
  ["M9", 137.264, 96.740],
  ["M9", 133.264, 84.740],
  ["M9", 133.264, 88.740],
  ["M9", 133.264, 92.740],
  ["M9", 133.264, 96.740],
  ["M9", 129.264, 84.740],
  ["M9", 129.264, 88.740],
  ["M9", 129.264, 92.740],
  ["M9", 129.264, 96.740],
  ["M9", 125.264, 84.740],
  ["M9", 125.264, 88.740],
  ["M9", 125.264, 92.740],
  ["M9", 125.264, 96.740],
  ["M9", 137.264, 124.740],
  ["M9", 137.264, 128.740],
  ["M9", 137.264, 132.740],
  ["M9", 137.264, 136.740],
  ["M9", 133.264, 124.740],
  ["M9", 133.264, 128.740],
  ["M9", 133.264, 132.740],
  ["M9", 133.264, 136.740],
  ["M9", 129.264, 124.740],
  ["M9", 129.264, 128.740],
  ["M9", 129.264, 132.740],
  ["M9", 129.264, 136.740],
  ["M9", 125.264, 124.740],
  ["M9", 125.264, 128.740],
  ["M9", 125.264, 132.740],
  ["M9", 125.264, 136.740],
  ["M9", 177.264, 4.740],
  ["M9", 177.264, 8.740],
  ["M9", 177.264, 12.740],
  ["M9", 177.264, 16.740],
  ["M9", 173.264, 4.740],
  ["M9", 173.264, 8.740],
  ["M9", 173.264, 12.740],
  ["M9", 173.264, 16.740],
  ["M9", 169.264, 4.740],
  ["M9", 169.264, 8.740],
  ["M9", 169.264, 12.740],
  ["M9", 169.264, 16.740],
  ["M9", 165.264, 4.740],
  ["M9", 165.264, 8.740],
  ["M9", 165.264, 12.740],
  ["M9", 165.264, 16.740],
  ["M9", 177.264, 44.740],
  ["M9", 177.264, 48.740],
  ["M9", 177.264, 52.740],
  ["M9", 177.264, 56.740],
  ["M9", 173.264, 44.740],
  ["M9", 173.264, 48.740],
  ["M9", 173.264, 52.740],
  ["M9", 173.264, 56.740],
  ["M9", 169.264, 44.740],
  ["M9", 169.264, 48.740],
  ["M9", 169.264, 52.740],
  ["M9", 169.264, 56.740],
  ["M9", 165.264, 44.740],
  ["M9", 165.264, 48.740],
  ["M9", 165.264, 52.740],
  ["M9", 165.264, 56.740],
  ["M9", 177.264, 84.740],
  ["M9", 177.264, 88.740],
  ["M9", 177.264, 92.740],
  ["M9", 177.264, 96.740],
  ["M9", 173.264, 84.740],
  ["M9", 173.264, 88.740],
  ["M9", 173.264, 92.740],
  ["M9", 173.264, 96.740],
  ["M9", 169.264, 84.740],
  ["M9", 169.264, 88.740],
  ["M9", 169.264, 92.740],
  ["M9", 169.264, 96.740],
  ["M9", 165.264, 84.740],
  ["M9", 165.264, 88.740],
  ["M9", 165.264, 92.740],
  ["M9", 165.264, 96.740],
  ["M9", 177.264, 124.740],
  ["M9", 177.264, 128.740],
  ["M9", 177.264, 132.740],
  ["M9", 177.264, 136.740],
  ["M9", 173.264, 124.740],
  ["M9", 173.264, 128.740],
  ["M9", 173.264, 132.740],
  ["M9", 173.264, 136.740],
  ["M9", 169.264, 124.740],
  ["M9", 169.264, 128.740],
  ["M9", 169.264, 132.740],
  ["M9", 169.264, 136.740],
  ["M9", 165.264, 124.740],
  ["M9", 165.264, 128.740],
  ["M9", 165.264, 132.740],
  ["M9", 165.264, 136.740],
  ["M9", 217.264, 4.740],
  ["M9", 217.264, 8.740],
  ["M9", 217.264, 12.740],
  ["M9", 217.264, 16.740],
  ["M9", 213.264, 4.740],
  ["M9", 213.264, 8.740],
  ["M9", 213.264, 12.740],
  ["M9", 213.264, 16.740],
  ["M9", 209.264, 4.740],
  ["M9", 209.264, 8.740],
  ["M9", 209.264, 12.740],
  ["M9", 209.264, 16.740],
  ["M9", 205.264, 4.740],
  ["M9", 205.264, 8.740],
  ["M9", 205.264, 12.740],
  ["M9", 205.264, 16.740],
  ["M9", 217.264, 44.740],
  ["M9", 217.264, 48.740],
  ["M9", 217.264, 52.740],
  ["M9", 217.264, 56.740],
  ["M9", 213.264, 44.740],
  ["M9", 213.264, 48.740],
  ["M9", 213.264, 52.740],
  ["M9", 213.264, 56.740],
  ["M9", 209.264, 44.740],
  ["M9", 209.264, 48.740],
  ["M9", 209.264, 52.740],
  ["M9", 209.264, 56.740],
  ["M9", 205.264, 44.740],
  ["M9", 205.264, 48.740],
  ["M9", 205.264, 52.740],
  ["M9", 205.264, 56.740],
  ["M9", 217.264, 84.740],
  ["M9", 217.264, 88.740],
  ["M9", 217.264, 92.740],
  ["M9", 217.264, 96.740],
  ["M9", 213.264, 84.740],
  ["M9", 213.264, 88.740],
  ["M9", 213.264, 92.740],
  ["M9", 213.264, 96.740],
  ["M9", 209.264, 84.740],
  ["M9", 209.264, 88.740],
  ["M9", 209.264, 92.740],
  ["M9", 209.264, 96.740],
  ["M9", 205.264, 84.740],
  ["M9", 205.264, 88.740],
  ["M9", 205.264, 92.740],
  ["M9", 205.264, 96.740],
  ["M9", 217.264, 124.740],
  ["M9", 217.264, 128.740],
  ["M9", 217.264, 132.740],
  ["M9", 217.264, 136.740],
  ["M9", 213.264, 124.740],
  ["M9", 213.264, 128.740],
  ["M9", 213.264, 132.740],
  ["M9", 213.264, 136.740],
  ["M9", 209.264, 124.740],
  ["M9", 209.264, 128.740],
  ["M9", 209.264, 132.740],
  ["M9", 209.264, 136.740],
  ["M9", 205.264, 124.740],
  ["M9", 205.264, 128.740],
  ["M9", 205.264, 132.740],
  ["M9", 205.264, 136.740],
  ["M9", 257.264, 4.740],
  ["M9", 257.264, 8.740],
  ["M9", 257.264, 12.740],
  ["M9", 257.264, 16.740],
  ["M9", 253.264, 4.740],
  ["M9", 253.264, 8.740],
  ["M9", 253.264, 12.740],
  ["M9", 253.264, 16.740],
  ["M9", 249.264, 4.740],
  ["M9", 249.264, 8.740],
  ["M9", 249.264, 12.740],
  ["M9", 249.264, 16.740],
  ["M9", 245.264, 4.740],
  ["M9", 245.264, 8.740],
  ["M9", 245.264, 12.740],
  ["M9", 245.264, 16.740],
  ["M9", 257.264, 44.740],
  ["M9", 257.264, 48.740],
  ["M9", 257.264, 52.740],
  ["M9", 257.264, 56.740],
  ["M9", 253.264, 44.740],
  ["M9", 253.264, 48.740],
  ["M9", 253.264, 52.740],
  ["M9", 253.264, 56.740],
  ["M9", 249.264, 44.740],
  ["M9", 249.264, 48.740],
  ["M9", 249.264, 52.740],
  ["M9", 249.264, 56.740],
  ["M9", 245.264, 44.740],
  ["M9", 245.264, 48.740],
  ["M9", 245.264, 52.740],
  ["M9", 245.264, 56.740],
  ["M9", 257.264, 84.740],
  ["M9", 257.264, 88.740],
  ["M9", 257.264, 92.740],
  ["M9", 257.264, 96.740],
  ["M9", 253.264, 84.740],
  ["M9", 253.264, 88.740],
  ["M9", 253.264, 92.740],
  ["M9", 253.264, 96.740],
  ["M9", 249.264, 84.740],
  ["M9", 249.264, 88.740],
  ["M9", 249.264, 92.740],
  ["M9", 249.264, 96.740],
  ["M9", 245.264, 84.740],
  ["M9", 245.264, 88.740],
  ["M9", 245.264, 92.740],
  ["M9", 245.264, 96.740],
  ["M9", 257.264, 124.740],
  ["M9", 257.264, 128.740],
  ["M9", 257.264, 132.740],
  ["M9", 257.264, 136.740],
  ["M9", 253.264, 124.740],
  ["M9", 253.264, 128.740],
  ["M9", 253.264, 132.740],
  ["M9", 253.264, 136.740],
  ["M9", 249.264, 124.740],
  ["M9", 249.264, 128.740],
  ["M9", 249.264, 132.740],
  ["M9", 249.264, 136.740],
  ["M9", 245.264, 124.740],
  ["M9", 245.264, 128.740],
  ["M9", 245.264, 132.740],
  ["M9", 245.264, 136.740],
]
VSS = [
  ["M9", 37.264, 24.740],
  ["M9", 37.264, 28.740],
  ["M9", 37.264, 32.740],
  ["M9", 37.264, 36.740],
  ["M9", 33.264, 24.740],
  ["M9", 33.264, 28.740],
  ["M9", 33.264, 32.740],
  ["M9", 33.264, 36.740],
  ["M9", 29.264, 24.740],
  ["M9", 29.264, 28.740],
  ["M9", 29.264, 32.740],
  ["M9", 29.264, 36.740],
  ["M9", 25.264, 24.740],
  ["M9", 25.264, 28.740],
  ["M9", 25.264, 32.740],
  ["M9", 25.264, 36.740],
  ["M9", 37.264, 64.740],
  ["M9", 37.264, 68.740],
  ["M9", 37.264, 72.740],
  ["M9", 37.264, 76.740],
  ["M9", 33.264, 64.740],
  ["M9", 33.264, 68.740],
  ["M9", 33.264, 72.740],
  ["M9", 33.264, 76.740],
  ["M9", 29.264, 64.740],
  ["M9", 29.264, 68.740],
  ["M9", 29.264, 72.740],
  ["M9", 29.264, 76.740],
  ["M9", 25.264, 64.740],
  ["M9", 25.264, 68.740],
  ["M9", 25.264, 72.740],
  ["M9", 25.264, 76.740],
  ["M9", 37.264, 104.740],
  ["M9", 37.264, 108.740],
  ["M9", 37.264, 112.740],
  ["M9", 37.264, 116.740],
  ["M9", 33.264, 104.740],
  ["M9", 33.264, 108.740],
  ["M9", 33.264, 112.740],
  ["M9", 33.264, 116.740],
  ["M9", 29.264, 104.740],
  ["M9", 29.264, 108.740],
  ["M9", 29.264, 112.740],
  ["M9", 29.264, 116.740],
  ["M9", 25.264, 104.740],
  ["M9", 25.264, 108.740],
  ["M9", 25.264, 112.740],
  ["M9", 25.264, 116.740],
  ["M9", 77.264, 24.740],
  ["M9", 77.264, 28.740],
  ["M9", 77.264, 32.740],
  ["M9", 77.264, 36.740],
  ["M9", 73.264, 24.740],
  ["M9", 73.264, 28.740],
  ["M9", 73.264, 32.740],
  ["M9", 73.264, 36.740],
  ["M9", 69.264, 24.740],
  ["M9", 69.264, 28.740],
  ["M9", 69.264, 32.740],
  ["M9", 69.264, 36.740],
  ["M9", 65.264, 24.740],
  ["M9", 65.264, 28.740],
  ["M9", 65.264, 32.740],
  ["M9", 65.264, 36.740],
  ["M9", 77.264, 64.740],
  ["M9", 77.264, 68.740],
  ["M9", 77.264, 72.740],
  ["M9", 77.264, 76.740],
  ["M9", 73.264, 64.740],
  ["M9", 73.264, 68.740],
  ["M9", 73.264, 72.740],
  ["M9", 73.264, 76.740],
  ["M9", 69.264, 64.740],
  ["M9", 69.264, 68.740],
  ["M9", 69.264, 72.740],
  ["M9", 69.264, 76.740],
  ["M9", 65.264, 64.740],
  ["M9", 65.264, 68.740],
  ["M9", 65.264, 72.740],
  ["M9", 65.264, 76.740],
  ["M9", 77.264, 104.740],
  ["M9", 77.264, 108.740],
  ["M9", 77.264, 112.740],
  ["M9", 77.264, 116.740],
  ["M9", 73.264, 104.740],
  ["M9", 73.264, 108.740],
  ["M9", 73.264, 112.740],
  ["M9", 73.264, 116.740],
  ["M9", 69.264, 104.740],
  ["M9", 69.264, 108.740],
  ["M9", 69.264, 112.740],
  ["M9", 69.264, 116.740],
  ["M9", 65.264, 104.740],
  ["M9", 65.264, 108.740],
  ["M9", 65.264, 112.740],
  ["M9", 65.264, 116.740],
  ["M9", 117.264, 24.740],
  ["M9", 117.264, 28.740],
  ["M9", 117.264, 32.740],
  ["M9", 117.264, 36.740],
  ["M9", 113.264, 24.740],
  ["M9", 113.264, 28.740],
  ["M9", 113.264, 32.740],
  ["M9", 113.264, 36.740],
  ["M9", 109.264, 24.740],
  ["M9", 109.264, 28.740],
  ["M9", 109.264, 32.740],
  ["M9", 109.264, 36.740],
  ["M9", 105.264, 24.740],
  ["M9", 105.264, 28.740],
  ["M9", 105.264, 32.740],
  ["M9", 105.264, 36.740],
  ["M9", 117.264, 64.740],
  ["M9", 117.264, 68.740],
  ["M9", 117.264, 72.740],
  ["M9", 117.264, 76.740],
  ["M9", 113.264, 64.740],
  ["M9", 113.264, 68.740],
  ["M9", 113.264, 72.740],
  ["M9", 113.264, 76.740],
  ["M9", 109.264, 64.740],
  ["M9", 109.264, 68.740],
  ["M9", 109.264, 72.740],
  ["M9", 109.264, 76.740],
  ["M9", 105.264, 64.740],
  ["M9", 105.264, 68.740],
  ["M9", 105.264, 72.740],
  ["M9", 105.264, 76.740],
  ["M9", 117.264, 104.740],
  ["M9", 117.264, 108.740],
  ["M9", 117.264, 112.740],
  ["M9", 117.264, 116.740],
  ["M9", 113.264, 104.740],
  ["M9", 113.264, 108.740],
  ["M9", 113.264, 112.740],
  ["M9", 113.264, 116.740],
  ["M9", 109.264, 104.740],
  ["M9", 109.264, 108.740],
  ["M9", 109.264, 112.740],
  ["M9", 109.264, 116.740],
  ["M9", 105.264, 104.740],
  ["M9", 105.264, 108.740],
  ["M9", 105.264, 112.740],
  ["M9", 105.264, 116.740],
  ["M9", 157.264, 24.740],
  ["M9", 157.264, 28.740],
  ["M9", 157.264, 32.740],
  ["M9", 157.264, 36.740],
  ["M9", 153.264, 24.740],
  ["M9", 153.264, 28.740],
  ["M9", 153.264, 32.740],
  ["M9", 153.264, 36.740],
  ["M9", 149.264, 24.740],
  ["M9", 149.264, 28.740],
  ["M9", 149.264, 32.740],
  ["M9", 149.264, 36.740],
  ["M9", 145.264, 24.740],
  ["M9", 145.264, 28.740],
  ["M9", 145.264, 32.740],
  ["M9", 145.264, 36.740],
  ["M9", 157.264, 64.740],
  ["M9", 157.264, 68.740],
  ["M9", 157.264, 72.740],
  ["M9", 157.264, 76.740],
  ["M9", 153.264, 64.740],
  ["M9", 153.264, 68.740],
  ["M9", 153.264, 72.740],
  ["M9", 153.264, 76.740],
  ["M9", 149.264, 64.740],
  ["M9", 149.264, 68.740],
  ["M9", 149.264, 72.740],
  ["M9", 149.264, 76.740],
  ["M9", 145.264, 64.740],
  ["M9", 145.264, 68.740],
  ["M9", 145.264, 72.740],
  ["M9", 145.264, 76.740],
  ["M9", 157.264, 104.740],
  ["M9", 157.264, 108.740],
  ["M9", 157.264, 112.740],
  ["M9", 157.264, 116.740],
  ["M9", 153.264, 104.740],
  ["M9", 153.264, 108.740],
  ["M9", 153.264, 112.740],
  ["M9", 153.264, 116.740],
  ["M9", 149.264, 104.740],
  ["M9", 149.264, 108.740],
  ["M9", 149.264, 112.740],
  ["M9", 149.264, 116.740],
  ["M9", 145.264, 104.740],
  ["M9", 145.264, 108.740],
  ["M9", 145.264, 112.740],
  ["M9", 145.264, 116.740],
  ["M9", 197.264, 24.740],
  ["M9", 197.264, 28.740],
  ["M9", 197.264, 32.740],
  ["M9", 197.264, 36.740],
  ["M9", 193.264, 24.740],
  ["M9", 193.264, 28.740],
  ["M9", 193.264, 32.740],
  ["M9", 193.264, 36.740],
  ["M9", 189.264, 24.740],
  ["M9", 189.264, 28.740],
  ["M9", 189.264, 32.740],
  ["M9", 189.264, 36.740],
  ["M9", 185.264, 24.740],
  ["M9", 185.264, 28.740],
  ["M9", 185.264, 32.740],
  ["M9", 185.264, 36.740],
  ["M9", 197.264, 64.740],
  ["M9", 197.264, 68.740],
  ["M9", 197.264, 72.740],
  ["M9", 197.264, 76.740],
  ["M9", 193.264, 64.740],
  ["M9", 193.264, 68.740],
  ["M9", 193.264, 72.740],
  ["M9", 193.264, 76.740],
  ["M9", 189.264, 64.740],
  ["M9", 189.264, 68.740],
  ["M9", 189.264, 72.740],
  ["M9", 189.264, 76.740],
  ["M9", 185.264, 64.740],
  ["M9", 185.264, 68.740],
  ["M9", 185.264, 72.740],
  ["M9", 185.264, 76.740],
  ["M9", 197.264, 104.740],
  ["M9", 197.264, 108.740],
  ["M9", 197.264, 112.740],
  ["M9", 197.264, 116.740],
  ["M9", 193.264, 104.740],
  ["M9", 193.264, 108.740],
  ["M9", 193.264, 112.740],
  ["M9", 193.264, 116.740],
  ["M9", 189.264, 104.740],
  ["M9", 189.264, 108.740],
  ["M9", 189.264, 112.740],
  ["M9", 189.264, 116.740],
  ["M9", 185.264, 104.740],
  ["M9", 185.264, 108.740],
  ["M9", 185.264, 112.740],
  ["M9", 185.264, 116.740],
  ["M9", 237.264, 24.740],
  ["M9", 237.264, 28.740],
  ["M9", 237.264, 32.740],
  ["M9", 237.264, 36.740],
  ["M9", 233.264, 24.740],
  ["M9", 233.264, 28.740],
  ["M9", 233.264, 32.740],
  ["M9", 233.264, 36.740],
  ["M9", 229.264, 24.740],
  ["M9", 229.264, 28.740],
  ["M9", 229.264, 32.740],
  ["M9", 229.264, 36.740],
  ["M9", 225.264, 24.740],
  ["M9", 225.264, 28.740],
  ["M9", 225.264, 32.740],
  ["M9", 225.264, 36.740],
  ["M9", 237.264, 64.740],
  ["M9", 237.264, 68.740],
  ["M9", 237.264, 72.740],
  ["M9", 237.264, 76.740],
  ["M9", 233.264, 64.740],
  ["M9", 233.264, 68.740],
  ["M9", 233.264, 72.740],
  ["M9", 233.264, 76.740],
  ["M9", 229.264, 64.740],
  ["M9", 229.264, 68.740],
  ["M9", 229.264, 72.740],
  ["M9", 229.264, 76.740],
  ["M9", 225.264, 64.740],
  ["M9", 225.264, 68.740],
  ["M9", 225.264, 72.740],
  ["M9", 225.264, 76.740],
  ["M9", 237.264, 104.740],
  ["M9", 237.264, 108.740],
  ["M9", 237.264, 112.740],
  ["M9", 237.264, 116.740],
  ["M9", 233.264, 104.740],
  ["M9", 233.264, 108.740],
  ["M9", 233.264, 112.740],
  ["M9", 233.264, 116.740],
  ["M9", 229.264, 104.740],
  ["M9", 229.264, 108.740],
  ["M9", 229.264, 112.740],
  ["M9", 229.264, 116.740],
  ["M9", 225.264, 104.740],
  ["M9", 225.264, 108.740],
  ["M9", 225.264, 112.740],
  ["M9", 225.264, 116.740],
  ["M9", 277.264, 24.740],
  ["M9", 277.264, 28.740],
  ["M9", 277.264, 32.740],
  ["M9", 277.264, 36.740],
  ["M9", 273.264, 24.740],
  ["M9", 273.264, 28.740],
  ["M9", 273.264, 32.740],
  ["M9", 273.264, 36.740],
  ["M9", 269.264, 24.740],
  ["M9", 269.264, 28.740],
  ["M9", 269.264, 32.740],
  ["M9", 269.264, 36.740],
  ["M9", 265.264, 24.740],
  ["M9", 265.264, 28.740],
  ["M9", 265.264, 32.740],
  ["M9", 265.264, 36.740],
  ["M9", 277.264, 64.740],
  ["M9", 277.264, 68.740],
  ["M9", 277.264, 72.740],
  ["M9", 277.264, 76.740],
  ["M9", 273.264, 64.740],
  ["M9", 273.264, 68.740],
  ["M9", 273.264, 72.740],
  ["M9", 273.264, 76.740],
  ["M9", 269.264, 64.740],
  ["M9", 269.264, 68.740],
  ["M9", 269.264, 72.740],
  ["M9", 269.264, 76.740],
  ["M9", 265.264, 64.740],
  ["M9", 265.264, 68.740],
  ["M9", 265.264, 72.740],
  ["M9", 265.264, 76.740],
  ["M9", 277.264, 104.740],
  ["M9", 277.264, 108.740],
  ["M9", 277.264, 112.740],
  ["M9", 277.264, 116.740],
  ["M9", 273.264, 104.740],
  ["M9", 273.264, 108.740],
  ["M9", 273.264, 112.740],
  ["M9", 273.264, 116.740],
  ["M9", 269.264, 104.740],
  ["M9", 269.264, 108.740],
  ["M9", 269.264, 112.740],
  ["M9", 269.264, 116.740],
  ["M9", 265.264, 104.740],
  ["M9", 265.264, 108.740],
  ["M9", 265.264, 112.740],
  ["M9", 265.264, 116.740],
]
