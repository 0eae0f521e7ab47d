# Top-level supply sources of the tall outline

# Supply bumps as feed points on the M9 straps under each pad, from the power grid's script
[power]
# Supply sources, copied by make top-power-sources
sources.VDD = [
  ["M9", 13.556, 15.696],
  ["M9", 13.556, 17.696],
  ["M9", 13.556, 19.696],
  ["M9", 13.556, 21.696],
  ["M9", 13.556, 23.696],
  ["M9", 13.556, 25.696],
  ["M9", 13.556, 27.696],
  ["M9", 13.556, 29.696],
  ["M9", 13.556, 65.696],
  ["M9", 13.556, 67.696],
  ["M9", 13.556, 69.696],
  ["M9", 13.556, 71.696],
  ["M9", 13.556, 73.696],
  ["M9", 13.556, 75.696],
  ["M9", 13.556, 77.696],
  ["M9", 13.556, 79.696],
  ["M9", 13.556, 115.696],
  ["M9", 13.556, 117.696],
  ["M9", 13.556, 119.696],
  ["M9", 13.556, 121.696],
  ["M9", 13.556, 123.696],
  ["M9", 13.556, 125.696],
  ["M9", 13.556, 127.696],
  ["M9", 13.556, 129.696],
  ["M9", 13.556, 165.696],
  ["M9", 13.556, 167.696],
  ["M9", 13.556, 169.696],
  ["M9", 13.556, 171.696],
  ["M9", 13.556, 173.696],
  ["M9", 13.556, 175.696],
  ["M9", 13.556, 177.696],
  ["M9", 13.556, 179.696],
  ["M9", 13.556, 215.696],
  ["M9", 13.556, 217.696],
  ["M9", 13.556, 219.696],
  ["M9", 13.556, 221.696],
  ["M9", 13.556, 223.696],
  ["M9", 13.556, 225.696],
  ["M9", 13.556, 227.696],
  ["M9", 13.556, 229.696],
  ["M9", 13.556, 265.696],
  ["M9", 13.556, 267.696],
  ["M9", 13.556, 269.696],
  ["M9", 13.556, 271.696],
  ["M9", 13.556, 273.696],
  ["M9", 13.556, 275.696],
  ["M9", 13.556, 277.696],
  ["M9", 13.556, 279.696],
  ["M9", 38.516, 40.696],
  ["M9", 38.516, 42.696],
  ["M9", 38.516, 44.696],
  ["M9", 38.516, 46.696],
  ["M9", 38.516, 48.696],
  ["M9", 38.516, 50.696],
  ["M9", 38.516, 52.696],
  ["M9", 38.516, 54.696],
  ["M9", 38.516, 90.696],
  ["M9", 38.516, 92.696],
  ["M9", 38.516, 94.696],
  ["M9", 38.516, 96.696],
  ["M9", 38.516, 98.696],
  ["M9", 38.516, 100.696],
  ["M9", 38.516, 102.696],
  ["M9", 38.516, 104.696],
  ["M9", 38.516, 140.696],
  ["M9", 38.516, 142.696],
  ["M9", 38.516, 144.696],
  ["M9", 38.516, 146.696],
  ["M9", 38.516, 148.696],
  ["M9", 38.516, 150.696],
  ["M9", 38.516, 152.696],
  ["M9", 38.516, 154.696],
  ["M9", 38.516, 190.696],
  ["M9", 38.516, 192.696],
  ["M9", 38.516, 194.696],
  ["M9", 38.516, 196.696],
  ["M9", 38.516, 198.696],
  ["M9", 38.516, 200.696],
  ["M9", 38.516, 202.696],
  ["M9", 38.516, 204.696],
  ["M9", 38.516, 240.696],
  ["M9", 38.516, 242.696],
  ["M9", 38.516, 244.696],
  ["M9", 38.516, 246.696],
  ["M9", 38.516, 248.696],
  ["M9", 38.516, 250.696],
  ["M9", 38.516, 252.696],
  ["M9", 38.516, 254.696],
  ["M9", 38.516, 290.696],
  ["M9", 38.516, 292.696],
  ["M9", 38.516, 294.696],
  ["M9", 38.516, 296.696],
  ["M9", 38.516, 298.696],
  ["M9", 38.516, 300.696],
  ["M9", 38.516, 302.696],
  ["M9", 38.516, 304.696],
  ["M9", 63.476, 15.696],
  ["M9", 63.476, 17.696],
  ["M9", 63.476, 19.696],
  ["M9", 63.476, 21.696],
  ["M9", 63.476, 23.696],
  ["M9", 63.476, 25.696],
  ["M9", 63.476, 27.696],
  ["M9", 63.476, 29.696],
  ["M9", 63.476, 65.696],
  ["M9", 63.476, 67.696],
  ["M9", 63.476, 69.696],
  ["M9", 63.476, 71.696],
  ["M9", 63.476, 73.696],
  ["M9", 63.476, 75.696],
  ["M9", 63.476, 77.696],
  ["M9", 63.476, 79.696],
  ["M9", 63.476, 115.696],
  ["M9", 63.476, 117.696],
  ["M9", 63.476, 119.696],
  ["M9", 63.476, 121.696],
  ["M9", 63.476, 123.696],
  ["M9", 63.476, 125.696],
  ["M9", 63.476, 127.696],
  ["M9", 63.476, 129.696],
  ["M9", 63.476, 165.696],
  ["M9", 63.476, 167.696],
  ["M9", 63.476, 169.696],
  ["M9", 63.476, 171.696],
  ["M9", 63.476, 173.696],
  ["M9", 63.476, 175.696],
  ["M9", 63.476, 177.696],
  ["M9", 63.476, 179.696],
  ["M9", 63.476, 215.696],
  ["M9", 63.476, 217.696],
  ["M9", 63.476, 219.696],
  ["M9", 63.476, 221.696],
  ["M9", 63.476, 223.696],
  ["M9", 63.476, 225.696],
  ["M9", 63.476, 227.696],
  ["M9", 63.476, 229.696],
  ["M9", 63.476, 265.696],
  ["M9", 63.476, 267.696],
  ["M9", 63.476, 269.696],
  ["M9", 63.476, 271.696],
  ["M9", 63.476, 273.696],
  ["M9", 63.476, 275.696],
  ["M9", 63.476, 277.696],
  ["M9", 63.476, 279.696],
  ["M9", 88.436, 40.696],
  ["M9", 88.436, 42.696],
  ["M9", 88.436, 44.696],
  ["M9", 88.436, 46.696],
  ["M9", 88.436, 48.696],
  ["M9", 88.436, 50.696],
  ["M9", 88.436, 52.696],
  ["M9", 88.436, 54.696],
  ["M9", 88.436, 90.696],
  ["M9", 88.436, 92.696],
  ["M9", 88.436, 94.696],
  ["M9", 88.436, 96.696],
  ["M9", 88.436, 98.696],
  ["M9", 88.436, 100.696],
  ["M9", 88.436, 102.696],
  ["M9", 88.436, 104.696],
  ["M9", 88.436, 140.696],
  ["M9", 88.436, 142.696],
  ["M9", 88.436, 144.696],
  ["M9", 88.436, 146.696],
  ["M9", 88.436, 148.696],
  ["M9", 88.436, 150.696],
  ["M9", 88.436, 152.696],
  ["M9", 88.436, 154.696],
  ["M9", 88.436, 190.696],
  ["M9", 88.436, 192.696],
  ["M9", 88.436, 194.696],
  ["M9", 88.436, 196.696],
  ["M9", 88.436, 198.696],
  ["M9", 88.436, 200.696],
  ["M9", 88.436, 202.696],
  ["M9", 88.436, 204.696],
  ["M9", 88.436, 240.696],
  ["M9", 88.436, 242.696],
  ["M9", 88.436, 244.696],
  ["M9", 88.436, 246.696],
  ["M9", 88.436, 248.696],
  ["M9", 88.436, 250.696],
  ["M9", 88.436, 252.696],
  ["M9", 88.436, 254.696],
  ["M9", 88.436, 290.696],
  ["M9", 88.436, 292.696],
  ["M9", 88.436, 294.696],
  ["M9", 88.436, 296.696],
  ["M9", 88.436, 298.696],
  ["M9", 88.436, 300.696],
  ["M9", 88.436, 302.696],
  ["M9", 88.436, 304.696],
  ["M9", 113.396, 15.696],
  ["M9", 113.396, 17.696],
  ["M9", 113.396, 19.696],
  ["M9", 113.396, 21.696],
  ["M9", 113.396, 23.696],
  ["M9", 113.396, 25.696],
  ["M9", 113.396, 27.696],
  ["M9", 113.396, 29.696],
  ["M9", 113.396, 65.696],
  ["M9", 113.396, 67.696],
  ["M9", 113.396, 69.696],
  ["M9", 113.396, 71.696],
  ["M9", 113.396, 73.696],
  ["M9", 113.396, 75.696],
  ["M9", 113.396, 77.696],
  ["M9", 113.396, 79.696],
  ["M9", 113.396, 115.696],
  ["M9", 113.396, 117.696],
  ["M9", 113.396, 119.696],
  ["M9", 113.396, 121.696],
  ["M9", 113.396, 123.696],
  ["M9", 113.396, 125.696],
  ["M9", 113.396, 127.696],
  ["M9", 113.396, 129.696],
  ["M9", 113.396, 165.696],
  ["M9", 113.396, 167.696],
  ["M9", 113.396, 169.696],
  ["M9", 113.396, 171.696],
  ["M9", 113.396, 173.696],
  ["M9", 113.396, 175.696],
  ["M9", 113.396, 177.696],
  ["M9", 113.396, 179.696],
  ["M9", 113.396, 215.696],
  ["M9", 113.396, 217.696],
  ["M9", 113.396, 219.696],
  ["M9", 113.396, 221.696],
  ["M9", 113.396, 223.696],
  ["M9", 113.396, 225.696],
  ["M9", 113.396, 227.696],
  ["M9", 113.396, 229.696],
  ["M9", 113.396, 265.696],
  ["M9", 113.396, 267.696],
  ["M9", 113.396, 269.696],
  ["M9", 113.396, 271.696],
  ["M9", 113.396, 273.696],
  ["M9", 113.396, 275.696],
  ["M9", 113.396, 277.696],
  ["M9", 113.396, 279.696],
  ["M9", 138.356, 40.696],
  ["M9", 138.356, 42.696],
  ["M9", 138.356, 44.696],
  ["M9", 138.356, 46.696],
  ["M9", 138.356, 48.696],
  ["M9", 138.356, 50.696],
  ["M9", 138.356, 52.696],
  ["M9", 138.356, 54.696],
  ["M9", 138.356, 90.696],
  ["M9", 138.356, 92.696],
  ["M9", 138.356, 94.696],
  ["M9", 138.356, 96.696],
  ["M9", 138.356, 98.696],
  ["M9", 138.356, 100.696],
  ["M9", 138.356, 102.696],
  ["M9", 138.356, 104.696],
  ["M9", 138.356, 140.696],
  ["M9", 138.356, 142.696],
  ["M9", 138.356, 144.696],
  ["M9", 138.356, 146.696],
  ["M9", 138.356, 148.696],
  ["M9", 138.356, 150.696],
  ["M9", 138.356, 152.696],
  ["M9", 138.356, 154.696],
  ["M9", 138.356, 190.696],
  ["M9", 138.356, 192.696],
  ["M9", 138.356, 194.696],
  ["M9", 138.356, 196.696],
  ["M9", 138.356, 198.696],
  ["M9", 138.356, 200.696],
  ["M9", 138.356, 202.696],
  ["M9", 138.356, 204.696],
  ["M9", 138.356, 240.696],
  ["M9", 138.356, 242.696],
  ["M9", 138.356, 244.696],
  ["M9", 138.356, 246.696],
  ["M9", 138.356, 248.696],
  ["M9", 138.356, 250.696],
  ["M9", 138.356, 252.696],
  ["M9", 138.356, 254.696],
  ["M9", 138.356, 290.696],
  ["M9", 138.356, 292.696],
  ["M9", 138.356, 294.696],
  ["M9", 138.356, 296.696],
  ["M9", 138.356, 298.696],
  ["M9", 138.356, 300.696],
  ["M9", 138.356, 302.696],
  ["M9", 138.356, 304.696],
  ["M9", 163.316, 15.696],
  ["M9", 163.316, 17.696],
  ["M9", 163.316, 19.696],
  ["M9", 163.316, 21.696],
  ["M9", 163.316, 23.696],
  ["M9", 163.316, 25.696],
  ["M9", 163.316, 27.696],
  ["M9", 163.316, 29.696],
  ["M9", 163.316, 65.696],
  ["M9", 163.316, 67.696],
  ["M9", 163.316, 69.696],
  ["M9", 163.316, 71.696],
  ["M9", 163.316, 73.696],
  ["M9", 163.316, 75.696],
  ["M9", 163.316, 77.696],
  ["M9", 163.316, 79.696],
  ["M9", 163.316, 115.696],
  ["M9", 163.316, 117.696],
  ["M9", 163.316, 119.696],
  ["M9", 163.316, 121.696],
  ["M9", 163.316, 123.696],
  ["M9", 163.316, 125.696],
  ["M9", 163.316, 127.696],
  ["M9", 163.316, 129.696],
  ["M9", 163.316, 165.696],
  ["M9", 163.316, 167.696],
  ["M9", 163.316, 169.696],
  ["M9", 163.316, 171.696],
  ["M9", 163.316, 173.696],
  ["M9", 163.316, 175.696],
  ["M9", 163.316, 177.696],
  ["M9", 163.316, 179.696],
  ["M9", 163.316, 215.696],
  ["M9", 163.316, 217.696],
  ["M9", 163.316, 219.696],
  ["M9", 163.316, 221.696],
  ["M9", 163.316, 223.696],
  ["M9", 163.316, 225.696],
  ["M9", 163.316, 227.696],
  ["M9", 163.316, 229.696],
  ["M9", 163.316, 265.696],
  ["M9", 163.316, 267.696],
  ["M9", 163.316, 269.696],
  ["M9", 163.316, 271.696],
  ["M9", 163.316, 273.696],
  ["M9", 163.316, 275.696],
  ["M9", 163.316, 277.696],
  ["M9", 163.316, 279.696],
  ["M9", 188.276, 40.696],
  ["M9", 188.276, 42.696],
  ["M9", 188.276, 44.696],
  ["M9", 188.276, 46.696],
  ["M9", 188.276, 48.696],
  ["M9", 188.276, 50.696],
  ["M9", 188.276, 52.696],
  ["M9", 188.276, 54.696],
  ["M9", 188.276, 90.696],
  ["M9", 188.276, 92.696],
  ["M9", 188.276, 94.696],
  ["M9", 188.276, 96.696],
  ["M9", 188.276, 98.696],
  ["M9", 188.276, 100.696],
  ["M9", 188.276, 102.696],
  ["M9", 188.276, 104.696],
  ["M9", 188.276, 140.696],
  ["M9", 188.276, 142.696],
  ["M9", 188.276, 144.696],
  ["M9", 188.276, 146.696],
  ["M9", 188.276, 148.696],
  ["M9", 188.276, 150.696],
  ["M9", 188.276, 152.696],
  ["M9", 188.276, 154.696],
  ["M9", 188.276, 190.696],
  ["M9", 188.276, 192.696],
  ["M9", 188.276, 194.696],
  ["M9", 188.276, 196.696],
  ["M9", 188.276, 198.696],
  ["M9", 188.276, 200.696],
  ["M9", 188.276, 202.696],
  ["M9", 188.276, 204.696],
  ["M9", 188.276, 240.696],
  ["M9", 188.276, 242.696],
  ["M9", 188.276, 244.696],
  ["M9", 188.276, 246.696],
  ["M9", 188.276, 248.696],
  ["M9", 188.276, 250.696],
  ["M9", 188.276, 252.696],
  ["M9", 188.276, 254.696],
  ["M9", 188.276, 290.696],
  ["M9", 188.276, 292.696],
  ["M9", 188.276, 294.696],
  ["M9", 188.276, 296.696],
  ["M9", 188.276, 298.696],
  ["M9", 188.276, 300.696],
  ["M9", 188.276, 302.696],
  ["M9", 188.276, 304.696],
  ["M9", 213.236, 15.696],
  ["M9", 213.236, 17.696],
  ["M9", 213.236, 19.696],
  ["M9", 213.236, 21.696],
  ["M9", 213.236, 23.696],
  ["M9", 213.236, 25.696],
  ["M9", 213.236, 27.696],
  ["M9", 213.236, 29.696],
  ["M9", 213.236, 65.696],
  ["M9", 213.236, 67.696],
  ["M9", 213.236, 69.696],
  ["M9", 213.236, 71.696],
  ["M9", 213.236, 73.696],
  ["M9", 213.236, 75.696],
  ["M9", 213.236, 77.696],
  ["M9", 213.236, 79.696],
  ["M9", 213.236, 115.696],
  ["M9", 213.236, 117.696],
  ["M9", 213.236, 119.696],
  ["M9", 213.236, 121.696],
  ["M9", 213.236, 123.696],
  ["M9", 213.236, 125.696],
  ["M9", 213.236, 127.696],
  ["M9", 213.236, 129.696],
  ["M9", 213.236, 165.696],
  ["M9", 213.236, 167.696],
  ["M9", 213.236, 169.696],
  ["M9", 213.236, 171.696],
  ["M9", 213.236, 173.696],
  ["M9", 213.236, 175.696],
  ["M9", 213.236, 177.696],
  ["M9", 213.236, 179.696],
  ["M9", 213.236, 215.696],
  ["M9", 213.236, 217.696],
  ["M9", 213.236, 219.696],
  ["M9", 213.236, 221.696],
  ["M9", 213.236, 223.696],
  ["M9", 213.236, 225.696],
  ["M9", 213.236, 227.696],
  ["M9", 213.236, 229.696],
  ["M9", 213.236, 265.696],
  ["M9", 213.236, 267.696],
  ["M9", 213.236, 269.696],
  ["M9", 213.236, 271.696],
  ["M9", 213.236, 273.696],
  ["M9", 213.236, 275.696],
  ["M9", 213.236, 277.696],
  ["M9", 213.236, 279.696]
]
sources.VSS = [
  ["M9", 7.316, 40.696],
  ["M9", 7.316, 42.696],
  ["M9", 7.316, 44.696],
  ["M9", 7.316, 46.696],
  ["M9", 7.316, 48.696],
  ["M9", 7.316, 50.696],
  ["M9", 7.316, 52.696],
  ["M9", 7.316, 54.696],
  ["M9", 7.316, 90.696],
  ["M9", 7.316, 92.696],
  ["M9", 7.316, 94.696],
  ["M9", 7.316, 96.696],
  ["M9", 7.316, 98.696],
  ["M9", 7.316, 100.696],
  ["M9", 7.316, 102.696],
  ["M9", 7.316, 104.696],
  ["M9", 7.316, 140.696],
  ["M9", 7.316, 142.696],
  ["M9", 7.316, 144.696],
  ["M9", 7.316, 146.696],
  ["M9", 7.316, 148.696],
  ["M9", 7.316, 150.696],
  ["M9", 7.316, 152.696],
  ["M9", 7.316, 154.696],
  ["M9", 7.316, 190.696],
  ["M9", 7.316, 192.696],
  ["M9", 7.316, 194.696],
  ["M9", 7.316, 196.696],
  ["M9", 7.316, 198.696],
  ["M9", 7.316, 200.696],
  ["M9", 7.316, 202.696],
  ["M9", 7.316, 204.696],
  ["M9", 7.316, 240.696],
  ["M9", 7.316, 242.696],
  ["M9", 7.316, 244.696],
  ["M9", 7.316, 246.696],
  ["M9", 7.316, 248.696],
  ["M9", 7.316, 250.696],
  ["M9", 7.316, 252.696],
  ["M9", 7.316, 254.696],
  ["M9", 7.316, 290.696],
  ["M9", 7.316, 292.696],
  ["M9", 7.316, 294.696],
  ["M9", 7.316, 296.696],
  ["M9", 7.316, 298.696],
  ["M9", 7.316, 300.696],
  ["M9", 7.316, 302.696],
  ["M9", 7.316, 304.696],
  ["M9", 32.276, 15.696],
  ["M9", 32.276, 17.696],
  ["M9", 32.276, 19.696],
  ["M9", 32.276, 21.696],
  ["M9", 32.276, 23.696],
  ["M9", 32.276, 25.696],
  ["M9", 32.276, 27.696],
  ["M9", 32.276, 29.696],
  ["M9", 32.276, 65.696],
  ["M9", 32.276, 67.696],
  ["M9", 32.276, 69.696],
  ["M9", 32.276, 71.696],
  ["M9", 32.276, 73.696],
  ["M9", 32.276, 75.696],
  ["M9", 32.276, 77.696],
  ["M9", 32.276, 79.696],
  ["M9", 32.276, 115.696],
  ["M9", 32.276, 117.696],
  ["M9", 32.276, 119.696],
  ["M9", 32.276, 121.696],
  ["M9", 32.276, 123.696],
  ["M9", 32.276, 125.696],
  ["M9", 32.276, 127.696],
  ["M9", 32.276, 129.696],
  ["M9", 32.276, 165.696],
  ["M9", 32.276, 167.696],
  ["M9", 32.276, 169.696],
  ["M9", 32.276, 171.696],
  ["M9", 32.276, 173.696],
  ["M9", 32.276, 175.696],
  ["M9", 32.276, 177.696],
  ["M9", 32.276, 179.696],
  ["M9", 32.276, 215.696],
  ["M9", 32.276, 217.696],
  ["M9", 32.276, 219.696],
  ["M9", 32.276, 221.696],
  ["M9", 32.276, 223.696],
  ["M9", 32.276, 225.696],
  ["M9", 32.276, 227.696],
  ["M9", 32.276, 229.696],
  ["M9", 32.276, 265.696],
  ["M9", 32.276, 267.696],
  ["M9", 32.276, 269.696],
  ["M9", 32.276, 271.696],
  ["M9", 32.276, 273.696],
  ["M9", 32.276, 275.696],
  ["M9", 32.276, 277.696],
  ["M9", 32.276, 279.696],
  ["M9", 57.236, 40.696],
  ["M9", 57.236, 42.696],
  ["M9", 57.236, 44.696],
  ["M9", 57.236, 46.696],
  ["M9", 57.236, 48.696],
  ["M9", 57.236, 50.696],
  ["M9", 57.236, 52.696],
  ["M9", 57.236, 54.696],
  ["M9", 57.236, 90.696],
  ["M9", 57.236, 92.696],
  ["M9", 57.236, 94.696],
  ["M9", 57.236, 96.696],
  ["M9", 57.236, 98.696],
  ["M9", 57.236, 100.696],
  ["M9", 57.236, 102.696],
  ["M9", 57.236, 104.696],
  ["M9", 57.236, 140.696],
  ["M9", 57.236, 142.696],
  ["M9", 57.236, 144.696],
  ["M9", 57.236, 146.696],
  ["M9", 57.236, 148.696],
  ["M9", 57.236, 150.696],
  ["M9", 57.236, 152.696],
  ["M9", 57.236, 154.696],
  ["M9", 57.236, 190.696],
  ["M9", 57.236, 192.696],
  ["M9", 57.236, 194.696],
  ["M9", 57.236, 196.696],
  ["M9", 57.236, 198.696],
  ["M9", 57.236, 200.696],
  ["M9", 57.236, 202.696],
  ["M9", 57.236, 204.696],
  ["M9", 57.236, 240.696],
  ["M9", 57.236, 242.696],
  ["M9", 57.236, 244.696],
  ["M9", 57.236, 246.696],
  ["M9", 57.236, 248.696],
  ["M9", 57.236, 250.696],
  ["M9", 57.236, 252.696],
  ["M9", 57.236, 254.696],
  ["M9", 57.236, 290.696],
  ["M9", 57.236, 292.696],
  ["M9", 57.236, 294.696],
  ["M9", 57.236, 296.696],
  ["M9", 57.236, 298.696],
  ["M9", 57.236, 300.696],
  ["M9", 57.236, 302.696],
  ["M9", 57.236, 304.696],
  ["M9", 82.196, 15.696],
  ["M9", 82.196, 17.696],
  ["M9", 82.196, 19.696],
  ["M9", 82.196, 21.696],
  ["M9", 82.196, 23.696],
  ["M9", 82.196, 25.696],
  ["M9", 82.196, 27.696],
  ["M9", 82.196, 29.696],
  ["M9", 82.196, 65.696],
  ["M9", 82.196, 67.696],
  ["M9", 82.196, 69.696],
  ["M9", 82.196, 71.696],
  ["M9", 82.196, 73.696],
  ["M9", 82.196, 75.696],
  ["M9", 82.196, 77.696],
  ["M9", 82.196, 79.696],
  ["M9", 82.196, 115.696],
  ["M9", 82.196, 117.696],
  ["M9", 82.196, 119.696],
  ["M9", 82.196, 121.696],
  ["M9", 82.196, 123.696],
  ["M9", 82.196, 125.696],
  ["M9", 82.196, 127.696],
  ["M9", 82.196, 129.696],
  ["M9", 82.196, 165.696],
  ["M9", 82.196, 167.696],
  ["M9", 82.196, 169.696],
  ["M9", 82.196, 171.696],
  ["M9", 82.196, 173.696],
  ["M9", 82.196, 175.696],
  ["M9", 82.196, 177.696],
  ["M9", 82.196, 179.696],
  ["M9", 82.196, 215.696],
  ["M9", 82.196, 217.696],
  ["M9", 82.196, 219.696],
  ["M9", 82.196, 221.696],
  ["M9", 82.196, 223.696],
  ["M9", 82.196, 225.696],
  ["M9", 82.196, 227.696],
  ["M9", 82.196, 229.696],
  ["M9", 82.196, 265.696],
  ["M9", 82.196, 267.696],
  ["M9", 82.196, 269.696],
  ["M9", 82.196, 271.696],
  ["M9", 82.196, 273.696],
  ["M9", 82.196, 275.696],
  ["M9", 82.196, 277.696],
  ["M9", 82.196, 279.696],
  ["M9", 107.156, 40.696],
  ["M9", 107.156, 42.696],
  ["M9", 107.156, 44.696],
  ["M9", 107.156, 46.696],
  ["M9", 107.156, 48.696],
  ["M9", 107.156, 50.696],
  ["M9", 107.156, 52.696],
  ["M9", 107.156, 54.696],
  ["M9", 107.156, 90.696],
  ["M9", 107.156, 92.696],
  ["M9", 107.156, 94.696],
  ["M9", 107.156, 96.696],
  ["M9", 107.156, 98.696],
  ["M9", 107.156, 100.696],
  ["M9", 107.156, 102.696],
  ["M9", 107.156, 104.696],
  ["M9", 107.156, 140.696],
  ["M9", 107.156, 142.696],
  ["M9", 107.156, 144.696],
  ["M9", 107.156, 146.696],
  ["M9", 107.156, 148.696],
  ["M9", 107.156, 150.696],
  ["M9", 107.156, 152.696],
  ["M9", 107.156, 154.696],
  ["M9", 107.156, 190.696],
  ["M9", 107.156, 192.696],
  ["M9", 107.156, 194.696],
  ["M9", 107.156, 196.696],
  ["M9", 107.156, 198.696],
  ["M9", 107.156, 200.696],
  ["M9", 107.156, 202.696],
  ["M9", 107.156, 204.696],
  ["M9", 107.156, 240.696],
  ["M9", 107.156, 242.696],
  ["M9", 107.156, 244.696],
  ["M9", 107.156, 246.696],
  ["M9", 107.156, 248.696],
  ["M9", 107.156, 250.696],
  ["M9", 107.156, 252.696],
  ["M9", 107.156, 254.696],
  ["M9", 107.156, 290.696],
  ["M9", 107.156, 292.696],
  ["M9", 107.156, 294.696],
  ["M9", 107.156, 296.696],
  ["M9", 107.156, 298.696],
  ["M9", 107.156, 300.696],
  ["M9", 107.156, 302.696],
  ["M9", 107.156, 304.696],
  ["M9", 132.116, 15.696],
  ["M9", 132.116, 17.696],
  ["M9", 132.116, 19.696],
  ["M9", 132.116, 21.696],
  ["M9", 132.116, 23.696],
  ["M9", 132.116, 25.696],
  ["M9", 132.116, 27.696],
  ["M9", 132.116, 29.696],
  ["M9", 132.116, 65.696],
  ["M9", 132.116, 67.696],
  ["M9", 132.116, 69.696],
  ["M9", 132.116, 71.696],
  ["M9", 132.116, 73.696],
  ["M9", 132.116, 75.696],
  ["M9", 132.116, 77.696],
  ["M9", 132.116, 79.696],
  ["M9", 132.116, 115.696],
  ["M9", 132.116, 117.696],
  ["M9", 132.116, 119.696],
  ["M9", 132.116, 121.696],
  ["M9", 132.116, 123.696],
  ["M9", 132.116, 125.696],
  ["M9", 132.116, 127.696],
  ["M9", 132.116, 129.696],
  ["M9", 132.116, 165.696],
  ["M9", 132.116, 167.696],
  ["M9", 132.116, 169.696],
  ["M9", 132.116, 171.696],
  ["M9", 132.116, 173.696],
  ["M9", 132.116, 175.696],
  ["M9", 132.116, 177.696],
  ["M9", 132.116, 179.696],
  ["M9", 132.116, 215.696],
  ["M9", 132.116, 217.696],
  ["M9", 132.116, 219.696],
  ["M9", 132.116, 221.696],
  ["M9", 132.116, 223.696],
  ["M9", 132.116, 225.696],
  ["M9", 132.116, 227.696],
  ["M9", 132.116, 229.696],
  ["M9", 132.116, 265.696],
  ["M9", 132.116, 267.696],
  ["M9", 132.116, 269.696],
  ["M9", 132.116, 271.696],
  ["M9", 132.116, 273.696],
  ["M9", 132.116, 275.696],
  ["M9", 132.116, 277.696],
  ["M9", 132.116, 279.696],
  ["M9", 157.076, 40.696],
  ["M9", 157.076, 42.696],
  ["M9", 157.076, 44.696],
  ["M9", 157.076, 46.696],
  ["M9", 157.076, 48.696],
  ["M9", 157.076, 50.696],
  ["M9", 157.076, 52.696],
  ["M9", 157.076, 54.696],
  ["M9", 157.076, 90.696],
  ["M9", 157.076, 92.696],
  ["M9", 157.076, 94.696],
  ["M9", 157.076, 96.696],
  ["M9", 157.076, 98.696],
  ["M9", 157.076, 100.696],
  ["M9", 157.076, 102.696],
  ["M9", 157.076, 104.696],
  ["M9", 157.076, 140.696],
  ["M9", 157.076, 142.696],
  ["M9", 157.076, 144.696],
  ["M9", 157.076, 146.696],
  ["M9", 157.076, 148.696],
  ["M9", 157.076, 150.696],
  ["M9", 157.076, 152.696],
  ["M9", 157.076, 154.696],
  ["M9", 157.076, 190.696],
  ["M9", 157.076, 192.696],
  ["M9", 157.076, 194.696],
  ["M9", 157.076, 196.696],
  ["M9", 157.076, 198.696],
  ["M9", 157.076, 200.696],
  ["M9", 157.076, 202.696],
  ["M9", 157.076, 204.696],
  ["M9", 157.076, 240.696],
  ["M9", 157.076, 242.696],
  ["M9", 157.076, 244.696],
  ["M9", 157.076, 246.696],
  ["M9", 157.076, 248.696],
  ["M9", 157.076, 250.696],
  ["M9", 157.076, 252.696],
  ["M9", 157.076, 254.696],
  ["M9", 157.076, 290.696],
  ["M9", 157.076, 292.696],
  ["M9", 157.076, 294.696],
  ["M9", 157.076, 296.696],
  ["M9", 157.076, 298.696],
  ["M9", 157.076, 300.696],
  ["M9", 157.076, 302.696],
  ["M9", 157.076, 304.696],
  ["M9", 182.036, 15.696],
  ["M9", 182.036, 17.696],
  ["M9", 182.036, 19.696],
  ["M9", 182.036, 21.696],
  ["M9", 182.036, 23.696],
  ["M9", 182.036, 25.696],
  ["M9", 182.036, 27.696],
  ["M9", 182.036, 29.696],
  ["M9", 182.036, 65.696],
  ["M9", 182.036, 67.696],
  ["M9", 182.036, 69.696],
  ["M9", 182.036, 71.696],
  ["M9", 182.036, 73.696],
  ["M9", 182.036, 75.696],
  ["M9", 182.036, 77.696],
  ["M9", 182.036, 79.696],
  ["M9", 182.036, 115.696],
  ["M9", 182.036, 117.696],
  ["M9", 182.036, 119.696],
  ["M9", 182.036, 121.696],
  ["M9", 182.036, 123.696],
  ["M9", 182.036, 125.696],
  ["M9", 182.036, 127.696],
  ["M9", 182.036, 129.696],
  ["M9", 182.036, 165.696],
  ["M9", 182.036, 167.696],
  ["M9", 182.036, 169.696],
  ["M9", 182.036, 171.696],
  ["M9", 182.036, 173.696],
  ["M9", 182.036, 175.696],
  ["M9", 182.036, 177.696],
  ["M9", 182.036, 179.696],
  ["M9", 182.036, 215.696],
  ["M9", 182.036, 217.696],
  ["M9", 182.036, 219.696],
  ["M9", 182.036, 221.696],
  ["M9", 182.036, 223.696],
  ["M9", 182.036, 225.696],
  ["M9", 182.036, 227.696],
  ["M9", 182.036, 229.696],
  ["M9", 182.036, 265.696],
  ["M9", 182.036, 267.696],
  ["M9", 182.036, 269.696],
  ["M9", 182.036, 271.696],
  ["M9", 182.036, 273.696],
  ["M9", 182.036, 275.696],
  ["M9", 182.036, 277.696],
  ["M9", 182.036, 279.696],
  ["M9", 206.996, 40.696],
  ["M9", 206.996, 42.696],
  ["M9", 206.996, 44.696],
  ["M9", 206.996, 46.696],
  ["M9", 206.996, 48.696],
  ["M9", 206.996, 50.696],
  ["M9", 206.996, 52.696],
  ["M9", 206.996, 54.696],
  ["M9", 206.996, 90.696],
  ["M9", 206.996, 92.696],
  ["M9", 206.996, 94.696],
  ["M9", 206.996, 96.696],
  ["M9", 206.996, 98.696],
  ["M9", 206.996, 100.696],
  ["M9", 206.996, 102.696],
  ["M9", 206.996, 104.696],
  ["M9", 206.996, 140.696],
  ["M9", 206.996, 142.696],
  ["M9", 206.996, 144.696],
  ["M9", 206.996, 146.696],
  ["M9", 206.996, 148.696],
  ["M9", 206.996, 150.696],
  ["M9", 206.996, 152.696],
  ["M9", 206.996, 154.696],
  ["M9", 206.996, 190.696],
  ["M9", 206.996, 192.696],
  ["M9", 206.996, 194.696],
  ["M9", 206.996, 196.696],
  ["M9", 206.996, 198.696],
  ["M9", 206.996, 200.696],
  ["M9", 206.996, 202.696],
  ["M9", 206.996, 204.696],
  ["M9", 206.996, 240.696],
  ["M9", 206.996, 242.696],
  ["M9", 206.996, 244.696],
  ["M9", 206.996, 246.696],
  ["M9", 206.996, 248.696],
  ["M9", 206.996, 250.696],
  ["M9", 206.996, 252.696],
  ["M9", 206.996, 254.696],
  ["M9", 206.996, 290.696],
  ["M9", 206.996, 292.696],
  ["M9", 206.996, 294.696],
  ["M9", 206.996, 296.696],
  ["M9", 206.996, 298.696],
  ["M9", 206.996, 300.696],
  ["M9", 206.996, 302.696],
  ["M9", 206.996, 304.696]
]
# End of supply sources
