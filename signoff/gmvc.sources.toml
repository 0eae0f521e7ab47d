# Top-level supply sources of the base outline

# Supply bumps as feed points on the M9 straps under each pad, from the power grid's script
[power]
# Supply sources, copied by make top-power-sources
sources.VDD = [
  ["M9", 13.556, 15.776],
  ["M9", 13.556, 17.776],
  ["M9", 13.556, 19.776],
  ["M9", 13.556, 21.776],
  ["M9", 13.556, 23.776],
  ["M9", 13.556, 25.776],
  ["M9", 13.556, 27.776],
  ["M9", 13.556, 29.776],
  ["M9", 13.556, 65.776],
  ["M9", 13.556, 67.776],
  ["M9", 13.556, 69.776],
  ["M9", 13.556, 71.776],
  ["M9", 13.556, 73.776],
  ["M9", 13.556, 75.776],
  ["M9", 13.556, 77.776],
  ["M9", 13.556, 79.776],
  ["M9", 13.556, 115.776],
  ["M9", 13.556, 117.776],
  ["M9", 13.556, 119.776],
  ["M9", 13.556, 121.776],
  ["M9", 13.556, 123.776],
  ["M9", 13.556, 125.776],
  ["M9", 13.556, 127.776],
  ["M9", 13.556, 129.776],
  ["M9", 13.556, 165.776],
  ["M9", 13.556, 167.776],
  ["M9", 13.556, 169.776],
  ["M9", 13.556, 171.776],
  ["M9", 13.556, 173.776],
  ["M9", 13.556, 175.776],
  ["M9", 13.556, 177.776],
  ["M9", 13.556, 179.776],
  ["M9", 38.516, 40.776],
  ["M9", 38.516, 42.776],
  ["M9", 38.516, 44.776],
  ["M9", 38.516, 46.776],
  ["M9", 38.516, 48.776],
  ["M9", 38.516, 50.776],
  ["M9", 38.516, 52.776],
  ["M9", 38.516, 54.776],
  ["M9", 38.516, 90.776],
  ["M9", 38.516, 92.776],
  ["M9", 38.516, 94.776],
  ["M9", 38.516, 96.776],
  ["M9", 38.516, 98.776],
  ["M9", 38.516, 100.776],
  ["M9", 38.516, 102.776],
  ["M9", 38.516, 104.776],
  ["M9", 38.516, 140.776],
  ["M9", 38.516, 142.776],
  ["M9", 38.516, 144.776],
  ["M9", 38.516, 146.776],
  ["M9", 38.516, 148.776],
  ["M9", 38.516, 150.776],
  ["M9", 38.516, 152.776],
  ["M9", 38.516, 154.776],
  ["M9", 38.516, 190.776],
  ["M9", 38.516, 192.776],
  ["M9", 38.516, 194.776],
  ["M9", 38.516, 196.776],
  ["M9", 38.516, 198.776],
  ["M9", 38.516, 200.776],
  ["M9", 38.516, 202.776],
  ["M9", 38.516, 204.776],
  ["M9", 63.476, 15.776],
  ["M9", 63.476, 17.776],
  ["M9", 63.476, 19.776],
  ["M9", 63.476, 21.776],
  ["M9", 63.476, 23.776],
  ["M9", 63.476, 25.776],
  ["M9", 63.476, 27.776],
  ["M9", 63.476, 29.776],
  ["M9", 63.476, 65.776],
  ["M9", 63.476, 67.776],
  ["M9", 63.476, 69.776],
  ["M9", 63.476, 71.776],
  ["M9", 63.476, 73.776],
  ["M9", 63.476, 75.776],
  ["M9", 63.476, 77.776],
  ["M9", 63.476, 79.776],
  ["M9", 63.476, 115.776],
  ["M9", 63.476, 117.776],
  ["M9", 63.476, 119.776],
  ["M9", 63.476, 121.776],
  ["M9", 63.476, 123.776],
  ["M9", 63.476, 125.776],
  ["M9", 63.476, 127.776],
  ["M9", 63.476, 129.776],
  ["M9", 63.476, 165.776],
  ["M9", 63.476, 167.776],
  ["M9", 63.476, 169.776],
  ["M9", 63.476, 171.776],
  ["M9", 63.476, 173.776],
  ["M9", 63.476, 175.776],
  ["M9", 63.476, 177.776],
  ["M9", 63.476, 179.776],
  ["M9", 88.436, 40.776],
  ["M9", 88.436, 42.776],
  ["M9", 88.436, 44.776],
  ["M9", 88.436, 46.776],
  ["M9", 88.436, 48.776],
  ["M9", 88.436, 50.776],
  ["M9", 88.436, 52.776],
  ["M9", 88.436, 54.776],
  ["M9", 88.436, 90.776],
  ["M9", 88.436, 92.776],
  ["M9", 88.436, 94.776],
  ["M9", 88.436, 96.776],
  ["M9", 88.436, 98.776],
  ["M9", 88.436, 100.776],
  ["M9", 88.436, 102.776],
  ["M9", 88.436, 104.776],
  ["M9", 88.436, 140.776],
  ["M9", 88.436, 142.776],
  ["M9", 88.436, 144.776],
  ["M9", 88.436, 146.776],
  ["M9", 88.436, 148.776],
  ["M9", 88.436, 150.776],
  ["M9", 88.436, 152.776],
  ["M9", 88.436, 154.776],
  ["M9", 88.436, 190.776],
  ["M9", 88.436, 192.776],
  ["M9", 88.436, 194.776],
  ["M9", 88.436, 196.776],
  ["M9", 88.436, 198.776],
  ["M9", 88.436, 200.776],
  ["M9", 88.436, 202.776],
  ["M9", 88.436, 204.776],
  ["M9", 113.396, 15.776],
  ["M9", 113.396, 17.776],
  ["M9", 113.396, 19.776],
  ["M9", 113.396, 21.776],
  ["M9", 113.396, 23.776],
  ["M9", 113.396, 25.776],
  ["M9", 113.396, 27.776],
  ["M9", 113.396, 29.776],
  ["M9", 113.396, 65.776],
  ["M9", 113.396, 67.776],
  ["M9", 113.396, 69.776],
  ["M9", 113.396, 71.776],
  ["M9", 113.396, 73.776],
  ["M9", 113.396, 75.776],
  ["M9", 113.396, 77.776],
  ["M9", 113.396, 79.776],
  ["M9", 113.396, 115.776],
  ["M9", 113.396, 117.776],
  ["M9", 113.396, 119.776],
  ["M9", 113.396, 121.776],
  ["M9", 113.396, 123.776],
  ["M9", 113.396, 125.776],
  ["M9", 113.396, 127.776],
  ["M9", 113.396, 129.776],
  ["M9", 113.396, 165.776],
  ["M9", 113.396, 167.776],
  ["M9", 113.396, 169.776],
  ["M9", 113.396, 171.776],
  ["M9", 113.396, 173.776],
  ["M9", 113.396, 175.776],
  ["M9", 113.396, 177.776],
  ["M9", 113.396, 179.776],
  ["M9", 138.356, 40.776],
  ["M9", 138.356, 42.776],
  ["M9", 138.356, 44.776],
  ["M9", 138.356, 46.776],
  ["M9", 138.356, 48.776],
  ["M9", 138.356, 50.776],
  ["M9", 138.356, 52.776],
  ["M9", 138.356, 54.776],
  ["M9", 138.356, 90.776],
  ["M9", 138.356, 92.776],
  ["M9", 138.356, 94.776],
  ["M9", 138.356, 96.776],
  ["M9", 138.356, 98.776],
  ["M9", 138.356, 100.776],
  ["M9", 138.356, 102.776],
  ["M9", 138.356, 104.776],
  ["M9", 138.356, 140.776],
  ["M9", 138.356, 142.776],
  ["M9", 138.356, 144.776],
  ["M9", 138.356, 146.776],
  ["M9", 138.356, 148.776],
  ["M9", 138.356, 150.776],
  ["M9", 138.356, 152.776],
  ["M9", 138.356, 154.776],
  ["M9", 138.356, 190.776],
  ["M9", 138.356, 192.776],
  ["M9", 138.356, 194.776],
  ["M9", 138.356, 196.776],
  ["M9", 138.356, 198.776],
  ["M9", 138.356, 200.776],
  ["M9", 138.356, 202.776],
  ["M9", 138.356, 204.776],
  ["M9", 163.316, 15.776],
  ["M9", 163.316, 17.776],
  ["M9", 163.316, 19.776],
  ["M9", 163.316, 21.776],
  ["M9", 163.316, 23.776],
  ["M9", 163.316, 25.776],
  ["M9", 163.316, 27.776],
  ["M9", 163.316, 29.776],
  ["M9", 163.316, 65.776],
  ["M9", 163.316, 67.776],
  ["M9", 163.316, 69.776],
  ["M9", 163.316, 71.776],
  ["M9", 163.316, 73.776],
  ["M9", 163.316, 75.776],
  ["M9", 163.316, 77.776],
  ["M9", 163.316, 79.776],
  ["M9", 163.316, 115.776],
  ["M9", 163.316, 117.776],
  ["M9", 163.316, 119.776],
  ["M9", 163.316, 121.776],
  ["M9", 163.316, 123.776],
  ["M9", 163.316, 125.776],
  ["M9", 163.316, 127.776],
  ["M9", 163.316, 129.776],
  ["M9", 163.316, 165.776],
  ["M9", 163.316, 167.776],
  ["M9", 163.316, 169.776],
  ["M9", 163.316, 171.776],
  ["M9", 163.316, 173.776],
  ["M9", 163.316, 175.776],
  ["M9", 163.316, 177.776],
  ["M9", 163.316, 179.776],
  ["M9", 188.276, 40.776],
  ["M9", 188.276, 42.776],
  ["M9", 188.276, 44.776],
  ["M9", 188.276, 46.776],
  ["M9", 188.276, 48.776],
  ["M9", 188.276, 50.776],
  ["M9", 188.276, 52.776],
  ["M9", 188.276, 54.776],
  ["M9", 188.276, 90.776],
  ["M9", 188.276, 92.776],
  ["M9", 188.276, 94.776],
  ["M9", 188.276, 96.776],
  ["M9", 188.276, 98.776],
  ["M9", 188.276, 100.776],
  ["M9", 188.276, 102.776],
  ["M9", 188.276, 104.776],
  ["M9", 188.276, 140.776],
  ["M9", 188.276, 142.776],
  ["M9", 188.276, 144.776],
  ["M9", 188.276, 146.776],
  ["M9", 188.276, 148.776],
  ["M9", 188.276, 150.776],
  ["M9", 188.276, 152.776],
  ["M9", 188.276, 154.776],
  ["M9", 188.276, 190.776],
  ["M9", 188.276, 192.776],
  ["M9", 188.276, 194.776],
  ["M9", 188.276, 196.776],
  ["M9", 188.276, 198.776],
  ["M9", 188.276, 200.776],
  ["M9", 188.276, 202.776],
  ["M9", 188.276, 204.776],
  ["M9", 213.236, 15.776],
  ["M9", 213.236, 17.776],
  ["M9", 213.236, 19.776],
  ["M9", 213.236, 21.776],
  ["M9", 213.236, 23.776],
  ["M9", 213.236, 25.776],
  ["M9", 213.236, 27.776],
  ["M9", 213.236, 29.776],
  ["M9", 213.236, 65.776],
  ["M9", 213.236, 67.776],
  ["M9", 213.236, 69.776],
  ["M9", 213.236, 71.776],
  ["M9", 213.236, 73.776],
  ["M9", 213.236, 75.776],
  ["M9", 213.236, 77.776],
  ["M9", 213.236, 79.776],
  ["M9", 213.236, 115.776],
  ["M9", 213.236, 117.776],
  ["M9", 213.236, 119.776],
  ["M9", 213.236, 121.776],
  ["M9", 213.236, 123.776],
  ["M9", 213.236, 125.776],
  ["M9", 213.236, 127.776],
  ["M9", 213.236, 129.776],
  ["M9", 213.236, 165.776],
  ["M9", 213.236, 167.776],
  ["M9", 213.236, 169.776],
  ["M9", 213.236, 171.776],
  ["M9", 213.236, 173.776],
  ["M9", 213.236, 175.776],
  ["M9", 213.236, 177.776],
  ["M9", 213.236, 179.776],
  ["M9", 238.196, 40.776],
  ["M9", 238.196, 42.776],
  ["M9", 238.196, 44.776],
  ["M9", 238.196, 46.776],
  ["M9", 238.196, 48.776],
  ["M9", 238.196, 50.776],
  ["M9", 238.196, 52.776],
  ["M9", 238.196, 54.776],
  ["M9", 238.196, 90.776],
  ["M9", 238.196, 92.776],
  ["M9", 238.196, 94.776],
  ["M9", 238.196, 96.776],
  ["M9", 238.196, 98.776],
  ["M9", 238.196, 100.776],
  ["M9", 238.196, 102.776],
  ["M9", 238.196, 104.776],
  ["M9", 238.196, 140.776],
  ["M9", 238.196, 142.776],
  ["M9", 238.196, 144.776],
  ["M9", 238.196, 146.776],
  ["M9", 238.196, 148.776],
  ["M9", 238.196, 150.776],
  ["M9", 238.196, 152.776],
  ["M9", 238.196, 154.776],
  ["M9", 238.196, 190.776],
  ["M9", 238.196, 192.776],
  ["M9", 238.196, 194.776],
  ["M9", 238.196, 196.776],
  ["M9", 238.196, 198.776],
  ["M9", 238.196, 200.776],
  ["M9", 238.196, 202.776],
  ["M9", 238.196, 204.776],
  ["M9", 263.156, 15.776],
  ["M9", 263.156, 17.776],
  ["M9", 263.156, 19.776],
  ["M9", 263.156, 21.776],
  ["M9", 263.156, 23.776],
  ["M9", 263.156, 25.776],
  ["M9", 263.156, 27.776],
  ["M9", 263.156, 29.776],
  ["M9", 263.156, 65.776],
  ["M9", 263.156, 67.776],
  ["M9", 263.156, 69.776],
  ["M9", 263.156, 71.776],
  ["M9", 263.156, 73.776],
  ["M9", 263.156, 75.776],
  ["M9", 263.156, 77.776],
  ["M9", 263.156, 79.776],
  ["M9", 263.156, 115.776],
  ["M9", 263.156, 117.776],
  ["M9", 263.156, 119.776],
  ["M9", 263.156, 121.776],
  ["M9", 263.156, 123.776],
  ["M9", 263.156, 125.776],
  ["M9", 263.156, 127.776],
  ["M9", 263.156, 129.776],
  ["M9", 263.156, 165.776],
  ["M9", 263.156, 167.776],
  ["M9", 263.156, 169.776],
  ["M9", 263.156, 171.776],
  ["M9", 263.156, 173.776],
  ["M9", 263.156, 175.776],
  ["M9", 263.156, 177.776],
  ["M9", 263.156, 179.776],
  ["M9", 288.116, 40.776],
  ["M9", 288.116, 42.776],
  ["M9", 288.116, 44.776],
  ["M9", 288.116, 46.776],
  ["M9", 288.116, 48.776],
  ["M9", 288.116, 50.776],
  ["M9", 288.116, 52.776],
  ["M9", 288.116, 54.776],
  ["M9", 288.116, 90.776],
  ["M9", 288.116, 92.776],
  ["M9", 288.116, 94.776],
  ["M9", 288.116, 96.776],
  ["M9", 288.116, 98.776],
  ["M9", 288.116, 100.776],
  ["M9", 288.116, 102.776],
  ["M9", 288.116, 104.776],
  ["M9", 288.116, 140.776],
  ["M9", 288.116, 142.776],
  ["M9", 288.116, 144.776],
  ["M9", 288.116, 146.776],
  ["M9", 288.116, 148.776],
  ["M9", 288.116, 150.776],
  ["M9", 288.116, 152.776],
  ["M9", 288.116, 154.776],
  ["M9", 288.116, 190.776],
  ["M9", 288.116, 192.776],
  ["M9", 288.116, 194.776],
  ["M9", 288.116, 196.776],
  ["M9", 288.116, 198.776],
  ["M9", 288.116, 200.776],
  ["M9", 288.116, 202.776],
  ["M9", 288.116, 204.776],
  ["M9", 313.076, 15.776],
  ["M9", 313.076, 17.776],
  ["M9", 313.076, 19.776],
  ["M9", 313.076, 21.776],
  ["M9", 313.076, 23.776],
  ["M9", 313.076, 25.776],
  ["M9", 313.076, 27.776],
  ["M9", 313.076, 29.776],
  ["M9", 313.076, 65.776],
  ["M9", 313.076, 67.776],
  ["M9", 313.076, 69.776],
  ["M9", 313.076, 71.776],
  ["M9", 313.076, 73.776],
  ["M9", 313.076, 75.776],
  ["M9", 313.076, 77.776],
  ["M9", 313.076, 79.776],
  ["M9", 313.076, 115.776],
  ["M9", 313.076, 117.776],
  ["M9", 313.076, 119.776],
  ["M9", 313.076, 121.776],
  ["M9", 313.076, 123.776],
  ["M9", 313.076, 125.776],
  ["M9", 313.076, 127.776],
  ["M9", 313.076, 129.776],
  ["M9", 313.076, 165.776],
  ["M9", 313.076, 167.776],
  ["M9", 313.076, 169.776],
  ["M9", 313.076, 171.776],
  ["M9", 313.076, 173.776],
  ["M9", 313.076, 175.776],
  ["M9", 313.076, 177.776],
  ["M9", 313.076, 179.776]
]
sources.VSS = [
  ["M9", 7.316, 40.776],
  ["M9", 7.316, 42.776],
  ["M9", 7.316, 44.776],
  ["M9", 7.316, 46.776],
  ["M9", 7.316, 48.776],
  ["M9", 7.316, 50.776],
  ["M9", 7.316, 52.776],
  ["M9", 7.316, 54.776],
  ["M9", 7.316, 90.776],
  ["M9", 7.316, 92.776],
  ["M9", 7.316, 94.776],
  ["M9", 7.316, 96.776],
  ["M9", 7.316, 98.776],
  ["M9", 7.316, 100.776],
  ["M9", 7.316, 102.776],
  ["M9", 7.316, 104.776],
  ["M9", 7.316, 140.776],
  ["M9", 7.316, 142.776],
  ["M9", 7.316, 144.776],
  ["M9", 7.316, 146.776],
  ["M9", 7.316, 148.776],
  ["M9", 7.316, 150.776],
  ["M9", 7.316, 152.776],
  ["M9", 7.316, 154.776],
  ["M9", 7.316, 190.776],
  ["M9", 7.316, 192.776],
  ["M9", 7.316, 194.776],
  ["M9", 7.316, 196.776],
  ["M9", 7.316, 198.776],
  ["M9", 7.316, 200.776],
  ["M9", 7.316, 202.776],
  ["M9", 7.316, 204.776],
  ["M9", 32.276, 15.776],
  ["M9", 32.276, 17.776],
  ["M9", 32.276, 19.776],
  ["M9", 32.276, 21.776],
  ["M9", 32.276, 23.776],
  ["M9", 32.276, 25.776],
  ["M9", 32.276, 27.776],
  ["M9", 32.276, 29.776],
  ["M9", 32.276, 65.776],
  ["M9", 32.276, 67.776],
  ["M9", 32.276, 69.776],
  ["M9", 32.276, 71.776],
  ["M9", 32.276, 73.776],
  ["M9", 32.276, 75.776],
  ["M9", 32.276, 77.776],
  ["M9", 32.276, 79.776],
  ["M9", 32.276, 115.776],
  ["M9", 32.276, 117.776],
  ["M9", 32.276, 119.776],
  ["M9", 32.276, 121.776],
  ["M9", 32.276, 123.776],
  ["M9", 32.276, 125.776],
  ["M9", 32.276, 127.776],
  ["M9", 32.276, 129.776],
  ["M9", 32.276, 165.776],
  ["M9", 32.276, 167.776],
  ["M9", 32.276, 169.776],
  ["M9", 32.276, 171.776],
  ["M9", 32.276, 173.776],
  ["M9", 32.276, 175.776],
  ["M9", 32.276, 177.776],
  ["M9", 32.276, 179.776],
  ["M9", 57.236, 40.776],
  ["M9", 57.236, 42.776],
  ["M9", 57.236, 44.776],
  ["M9", 57.236, 46.776],
  ["M9", 57.236, 48.776],
  ["M9", 57.236, 50.776],
  ["M9", 57.236, 52.776],
  ["M9", 57.236, 54.776],
  ["M9", 57.236, 90.776],
  ["M9", 57.236, 92.776],
  ["M9", 57.236, 94.776],
  ["M9", 57.236, 96.776],
  ["M9", 57.236, 98.776],
  ["M9", 57.236, 100.776],
  ["M9", 57.236, 102.776],
  ["M9", 57.236, 104.776],
  ["M9", 57.236, 140.776],
  ["M9", 57.236, 142.776],
  ["M9", 57.236, 144.776],
  ["M9", 57.236, 146.776],
  ["M9", 57.236, 148.776],
  ["M9", 57.236, 150.776],
  ["M9", 57.236, 152.776],
  ["M9", 57.236, 154.776],
  ["M9", 57.236, 190.776],
  ["M9", 57.236, 192.776],
  ["M9", 57.236, 194.776],
  ["M9", 57.236, 196.776],
  ["M9", 57.236, 198.776],
  ["M9", 57.236, 200.776],
  ["M9", 57.236, 202.776],
  ["M9", 57.236, 204.776],
  ["M9", 82.196, 15.776],
  ["M9", 82.196, 17.776],
  ["M9", 82.196, 19.776],
  ["M9", 82.196, 21.776],
  ["M9", 82.196, 23.776],
  ["M9", 82.196, 25.776],
  ["M9", 82.196, 27.776],
  ["M9", 82.196, 29.776],
  ["M9", 82.196, 65.776],
  ["M9", 82.196, 67.776],
  ["M9", 82.196, 69.776],
  ["M9", 82.196, 71.776],
  ["M9", 82.196, 73.776],
  ["M9", 82.196, 75.776],
  ["M9", 82.196, 77.776],
  ["M9", 82.196, 79.776],
  ["M9", 82.196, 115.776],
  ["M9", 82.196, 117.776],
  ["M9", 82.196, 119.776],
  ["M9", 82.196, 121.776],
  ["M9", 82.196, 123.776],
  ["M9", 82.196, 125.776],
  ["M9", 82.196, 127.776],
  ["M9", 82.196, 129.776],
  ["M9", 82.196, 165.776],
  ["M9", 82.196, 167.776],
  ["M9", 82.196, 169.776],
  ["M9", 82.196, 171.776],
  ["M9", 82.196, 173.776],
  ["M9", 82.196, 175.776],
  ["M9", 82.196, 177.776],
  ["M9", 82.196, 179.776],
  ["M9", 107.156, 40.776],
  ["M9", 107.156, 42.776],
  ["M9", 107.156, 44.776],
  ["M9", 107.156, 46.776],
  ["M9", 107.156, 48.776],
  ["M9", 107.156, 50.776],
  ["M9", 107.156, 52.776],
  ["M9", 107.156, 54.776],
  ["M9", 107.156, 90.776],
  ["M9", 107.156, 92.776],
  ["M9", 107.156, 94.776],
  ["M9", 107.156, 96.776],
  ["M9", 107.156, 98.776],
  ["M9", 107.156, 100.776],
  ["M9", 107.156, 102.776],
  ["M9", 107.156, 104.776],
  ["M9", 107.156, 140.776],
  ["M9", 107.156, 142.776],
  ["M9", 107.156, 144.776],
  ["M9", 107.156, 146.776],
  ["M9", 107.156, 148.776],
  ["M9", 107.156, 150.776],
  ["M9", 107.156, 152.776],
  ["M9", 107.156, 154.776],
  ["M9", 107.156, 190.776],
  ["M9", 107.156, 192.776],
  ["M9", 107.156, 194.776],
  ["M9", 107.156, 196.776],
  ["M9", 107.156, 198.776],
  ["M9", 107.156, 200.776],
  ["M9", 107.156, 202.776],
  ["M9", 107.156, 204.776],
  ["M9", 132.116, 15.776],
  ["M9", 132.116, 17.776],
  ["M9", 132.116, 19.776],
  ["M9", 132.116, 21.776],
  ["M9", 132.116, 23.776],
  ["M9", 132.116, 25.776],
  ["M9", 132.116, 27.776],
  ["M9", 132.116, 29.776],
  ["M9", 132.116, 65.776],
  ["M9", 132.116, 67.776],
  ["M9", 132.116, 69.776],
  ["M9", 132.116, 71.776],
  ["M9", 132.116, 73.776],
  ["M9", 132.116, 75.776],
  ["M9", 132.116, 77.776],
  ["M9", 132.116, 79.776],
  ["M9", 132.116, 115.776],
  ["M9", 132.116, 117.776],
  ["M9", 132.116, 119.776],
  ["M9", 132.116, 121.776],
  ["M9", 132.116, 123.776],
  ["M9", 132.116, 125.776],
  ["M9", 132.116, 127.776],
  ["M9", 132.116, 129.776],
  ["M9", 132.116, 165.776],
  ["M9", 132.116, 167.776],
  ["M9", 132.116, 169.776],
  ["M9", 132.116, 171.776],
  ["M9", 132.116, 173.776],
  ["M9", 132.116, 175.776],
  ["M9", 132.116, 177.776],
  ["M9", 132.116, 179.776],
  ["M9", 157.076, 40.776],
  ["M9", 157.076, 42.776],
  ["M9", 157.076, 44.776],
  ["M9", 157.076, 46.776],
  ["M9", 157.076, 48.776],
  ["M9", 157.076, 50.776],
  ["M9", 157.076, 52.776],
  ["M9", 157.076, 54.776],
  ["M9", 157.076, 90.776],
  ["M9", 157.076, 92.776],
  ["M9", 157.076, 94.776],
  ["M9", 157.076, 96.776],
  ["M9", 157.076, 98.776],
  ["M9", 157.076, 100.776],
  ["M9", 157.076, 102.776],
  ["M9", 157.076, 104.776],
  ["M9", 157.076, 140.776],
  ["M9", 157.076, 142.776],
  ["M9", 157.076, 144.776],
  ["M9", 157.076, 146.776],
  ["M9", 157.076, 148.776],
  ["M9", 157.076, 150.776],
  ["M9", 157.076, 152.776],
  ["M9", 157.076, 154.776],
  ["M9", 157.076, 190.776],
  ["M9", 157.076, 192.776],
  ["M9", 157.076, 194.776],
  ["M9", 157.076, 196.776],
  ["M9", 157.076, 198.776],
  ["M9", 157.076, 200.776],
  ["M9", 157.076, 202.776],
  ["M9", 157.076, 204.776],
  ["M9", 182.036, 15.776],
  ["M9", 182.036, 17.776],
  ["M9", 182.036, 19.776],
  ["M9", 182.036, 21.776],
  ["M9", 182.036, 23.776],
  ["M9", 182.036, 25.776],
  ["M9", 182.036, 27.776],
  ["M9", 182.036, 29.776],
  ["M9", 182.036, 65.776],
  ["M9", 182.036, 67.776],
  ["M9", 182.036, 69.776],
  ["M9", 182.036, 71.776],
  ["M9", 182.036, 73.776],
  ["M9", 182.036, 75.776],
  ["M9", 182.036, 77.776],
  ["M9", 182.036, 79.776],
  ["M9", 182.036, 115.776],
  ["M9", 182.036, 117.776],
  ["M9", 182.036, 119.776],
  ["M9", 182.036, 121.776],
  ["M9", 182.036, 123.776],
  ["M9", 182.036, 125.776],
  ["M9", 182.036, 127.776],
  ["M9", 182.036, 129.776],
  ["M9", 182.036, 165.776],
  ["M9", 182.036, 167.776],
  ["M9", 182.036, 169.776],
  ["M9", 182.036, 171.776],
  ["M9", 182.036, 173.776],
  ["M9", 182.036, 175.776],
  ["M9", 182.036, 177.776],
  ["M9", 182.036, 179.776],
  ["M9", 206.996, 40.776],
  ["M9", 206.996, 42.776],
  ["M9", 206.996, 44.776],
  ["M9", 206.996, 46.776],
  ["M9", 206.996, 48.776],
  ["M9", 206.996, 50.776],
  ["M9", 206.996, 52.776],
  ["M9", 206.996, 54.776],
  ["M9", 206.996, 90.776],
  ["M9", 206.996, 92.776],
  ["M9", 206.996, 94.776],
  ["M9", 206.996, 96.776],
  ["M9", 206.996, 98.776],
  ["M9", 206.996, 100.776],
  ["M9", 206.996, 102.776],
  ["M9", 206.996, 104.776],
  ["M9", 206.996, 140.776],
  ["M9", 206.996, 142.776],
  ["M9", 206.996, 144.776],
  ["M9", 206.996, 146.776],
  ["M9", 206.996, 148.776],
  ["M9", 206.996, 150.776],
  ["M9", 206.996, 152.776],
  ["M9", 206.996, 154.776],
  ["M9", 206.996, 190.776],
  ["M9", 206.996, 192.776],
  ["M9", 206.996, 194.776],
  ["M9", 206.996, 196.776],
  ["M9", 206.996, 198.776],
  ["M9", 206.996, 200.776],
  ["M9", 206.996, 202.776],
  ["M9", 206.996, 204.776],
  ["M9", 231.956, 15.776],
  ["M9", 231.956, 17.776],
  ["M9", 231.956, 19.776],
  ["M9", 231.956, 21.776],
  ["M9", 231.956, 23.776],
  ["M9", 231.956, 25.776],
  ["M9", 231.956, 27.776],
  ["M9", 231.956, 29.776],
  ["M9", 231.956, 65.776],
  ["M9", 231.956, 67.776],
  ["M9", 231.956, 69.776],
  ["M9", 231.956, 71.776],
  ["M9", 231.956, 73.776],
  ["M9", 231.956, 75.776],
  ["M9", 231.956, 77.776],
  ["M9", 231.956, 79.776],
  ["M9", 231.956, 115.776],
  ["M9", 231.956, 117.776],
  ["M9", 231.956, 119.776],
  ["M9", 231.956, 121.776],
  ["M9", 231.956, 123.776],
  ["M9", 231.956, 125.776],
  ["M9", 231.956, 127.776],
  ["M9", 231.956, 129.776],
  ["M9", 231.956, 165.776],
  ["M9", 231.956, 167.776],
  ["M9", 231.956, 169.776],
  ["M9", 231.956, 171.776],
  ["M9", 231.956, 173.776],
  ["M9", 231.956, 175.776],
  ["M9", 231.956, 177.776],
  ["M9", 231.956, 179.776],
  ["M9", 256.916, 40.776],
  ["M9", 256.916, 42.776],
  ["M9", 256.916, 44.776],
  ["M9", 256.916, 46.776],
  ["M9", 256.916, 48.776],
  ["M9", 256.916, 50.776],
  ["M9", 256.916, 52.776],
  ["M9", 256.916, 54.776],
  ["M9", 256.916, 90.776],
  ["M9", 256.916, 92.776],
  ["M9", 256.916, 94.776],
  ["M9", 256.916, 96.776],
  ["M9", 256.916, 98.776],
  ["M9", 256.916, 100.776],
  ["M9", 256.916, 102.776],
  ["M9", 256.916, 104.776],
  ["M9", 256.916, 140.776],
  ["M9", 256.916, 142.776],
  ["M9", 256.916, 144.776],
  ["M9", 256.916, 146.776],
  ["M9", 256.916, 148.776],
  ["M9", 256.916, 150.776],
  ["M9", 256.916, 152.776],
  ["M9", 256.916, 154.776],
  ["M9", 256.916, 190.776],
  ["M9", 256.916, 192.776],
  ["M9", 256.916, 194.776],
  ["M9", 256.916, 196.776],
  ["M9", 256.916, 198.776],
  ["M9", 256.916, 200.776],
  ["M9", 256.916, 202.776],
  ["M9", 256.916, 204.776],
  ["M9", 281.876, 15.776],
  ["M9", 281.876, 17.776],
  ["M9", 281.876, 19.776],
  ["M9", 281.876, 21.776],
  ["M9", 281.876, 23.776],
  ["M9", 281.876, 25.776],
  ["M9", 281.876, 27.776],
  ["M9", 281.876, 29.776],
  ["M9", 281.876, 65.776],
  ["M9", 281.876, 67.776],
  ["M9", 281.876, 69.776],
  ["M9", 281.876, 71.776],
  ["M9", 281.876, 73.776],
  ["M9", 281.876, 75.776],
  ["M9", 281.876, 77.776],
  ["M9", 281.876, 79.776],
  ["M9", 281.876, 115.776],
  ["M9", 281.876, 117.776],
  ["M9", 281.876, 119.776],
  ["M9", 281.876, 121.776],
  ["M9", 281.876, 123.776],
  ["M9", 281.876, 125.776],
  ["M9", 281.876, 127.776],
  ["M9", 281.876, 129.776],
  ["M9", 281.876, 165.776],
  ["M9", 281.876, 167.776],
  ["M9", 281.876, 169.776],
  ["M9", 281.876, 171.776],
  ["M9", 281.876, 173.776],
  ["M9", 281.876, 175.776],
  ["M9", 281.876, 177.776],
  ["M9", 281.876, 179.776],
  ["M9", 306.836, 40.776],
  ["M9", 306.836, 42.776],
  ["M9", 306.836, 44.776],
  ["M9", 306.836, 46.776],
  ["M9", 306.836, 48.776],
  ["M9", 306.836, 50.776],
  ["M9", 306.836, 52.776],
  ["M9", 306.836, 54.776],
  ["M9", 306.836, 90.776],
  ["M9", 306.836, 92.776],
  ["M9", 306.836, 94.776],
  ["M9", 306.836, 96.776],
  ["M9", 306.836, 98.776],
  ["M9", 306.836, 100.776],
  ["M9", 306.836, 102.776],
  ["M9", 306.836, 104.776],
  ["M9", 306.836, 140.776],
  ["M9", 306.836, 142.776],
  ["M9", 306.836, 144.776],
  ["M9", 306.836, 146.776],
  ["M9", 306.836, 148.776],
  ["M9", 306.836, 150.776],
  ["M9", 306.836, 152.776],
  ["M9", 306.836, 154.776],
  ["M9", 306.836, 190.776],
  ["M9", 306.836, 192.776],
  ["M9", 306.836, 194.776],
  ["M9", 306.836, 196.776],
  ["M9", 306.836, 198.776],
  ["M9", 306.836, 200.776],
  ["M9", 306.836, 202.776],
  ["M9", 306.836, 204.776]
]
# End of supply sources
