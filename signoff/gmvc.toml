include = "signoff/gmvc.limits.toml"
design = "designs/gmvc.json"

[files]
synth = "build/gmvc/gmvc.synth.v"
def = "build/gmvc/6_final.def"
gds = "build/gmvc/6_final.gds"

# Supply bumps as feed points on the M9 straps under each pad, from the power grid's script
[power]
# Supply sources, copied by make top-power-sources
sources.VDD = [
  ["M9", 13.556, 18.896],
  ["M9", 13.556, 20.896],
  ["M9", 13.556, 22.896],
  ["M9", 13.556, 24.896],
  ["M9", 13.556, 26.896],
  ["M9", 13.556, 28.896],
  ["M9", 13.556, 30.896],
  ["M9", 13.556, 32.896],
  ["M9", 13.556, 68.896],
  ["M9", 13.556, 70.896],
  ["M9", 13.556, 72.896],
  ["M9", 13.556, 74.896],
  ["M9", 13.556, 76.896],
  ["M9", 13.556, 78.896],
  ["M9", 13.556, 80.896],
  ["M9", 13.556, 82.896],
  ["M9", 13.556, 118.896],
  ["M9", 13.556, 120.896],
  ["M9", 13.556, 122.896],
  ["M9", 13.556, 124.896],
  ["M9", 13.556, 126.896],
  ["M9", 13.556, 128.896],
  ["M9", 13.556, 130.896],
  ["M9", 13.556, 132.896],
  ["M9", 13.556, 168.896],
  ["M9", 13.556, 170.896],
  ["M9", 13.556, 172.896],
  ["M9", 13.556, 174.896],
  ["M9", 13.556, 176.896],
  ["M9", 13.556, 178.896],
  ["M9", 13.556, 180.896],
  ["M9", 13.556, 182.896],
  ["M9", 38.516, 43.896],
  ["M9", 38.516, 45.896],
  ["M9", 38.516, 47.896],
  ["M9", 38.516, 49.896],
  ["M9", 38.516, 51.896],
  ["M9", 38.516, 53.896],
  ["M9", 38.516, 55.896],
  ["M9", 38.516, 57.896],
  ["M9", 38.516, 93.896],
  ["M9", 38.516, 95.896],
  ["M9", 38.516, 97.896],
  ["M9", 38.516, 99.896],
  ["M9", 38.516, 101.896],
  ["M9", 38.516, 103.896],
  ["M9", 38.516, 105.896],
  ["M9", 38.516, 107.896],
  ["M9", 38.516, 143.896],
  ["M9", 38.516, 145.896],
  ["M9", 38.516, 147.896],
  ["M9", 38.516, 149.896],
  ["M9", 38.516, 151.896],
  ["M9", 38.516, 153.896],
  ["M9", 38.516, 155.896],
  ["M9", 38.516, 157.896],
  ["M9", 38.516, 193.896],
  ["M9", 38.516, 195.896],
  ["M9", 38.516, 197.896],
  ["M9", 38.516, 199.896],
  ["M9", 38.516, 201.896],
  ["M9", 38.516, 203.896],
  ["M9", 38.516, 205.896],
  ["M9", 38.516, 207.896],
  ["M9", 63.476, 18.896],
  ["M9", 63.476, 20.896],
  ["M9", 63.476, 22.896],
  ["M9", 63.476, 24.896],
  ["M9", 63.476, 26.896],
  ["M9", 63.476, 28.896],
  ["M9", 63.476, 30.896],
  ["M9", 63.476, 32.896],
  ["M9", 63.476, 68.896],
  ["M9", 63.476, 70.896],
  ["M9", 63.476, 72.896],
  ["M9", 63.476, 74.896],
  ["M9", 63.476, 76.896],
  ["M9", 63.476, 78.896],
  ["M9", 63.476, 80.896],
  ["M9", 63.476, 82.896],
  ["M9", 63.476, 118.896],
  ["M9", 63.476, 120.896],
  ["M9", 63.476, 122.896],
  ["M9", 63.476, 124.896],
  ["M9", 63.476, 126.896],
  ["M9", 63.476, 128.896],
  ["M9", 63.476, 130.896],
  ["M9", 63.476, 132.896],
  ["M9", 63.476, 168.896],
  ["M9", 63.476, 170.896],
  ["M9", 63.476, 172.896],
  ["M9", 63.476, 174.896],
  ["M9", 63.476, 176.896],
  ["M9", 63.476, 178.896],
  ["M9", 63.476, 180.896],
  ["M9", 63.476, 182.896],
  ["M9", 88.436, 43.896],
  ["M9", 88.436, 45.896],
  ["M9", 88.436, 47.896],
  ["M9", 88.436, 49.896],
  ["M9", 88.436, 51.896],
  ["M9", 88.436, 53.896],
  ["M9", 88.436, 55.896],
  ["M9", 88.436, 57.896],
  ["M9", 88.436, 93.896],
  ["M9", 88.436, 95.896],
  ["M9", 88.436, 97.896],
  ["M9", 88.436, 99.896],
  ["M9", 88.436, 101.896],
  ["M9", 88.436, 103.896],
  ["M9", 88.436, 105.896],
  ["M9", 88.436, 107.896],
  ["M9", 88.436, 143.896],
  ["M9", 88.436, 145.896],
  ["M9", 88.436, 147.896],
  ["M9", 88.436, 149.896],
  ["M9", 88.436, 151.896],
  ["M9", 88.436, 153.896],
  ["M9", 88.436, 155.896],
  ["M9", 88.436, 157.896],
  ["M9", 88.436, 193.896],
  ["M9", 88.436, 195.896],
  ["M9", 88.436, 197.896],
  ["M9", 88.436, 199.896],
  ["M9", 88.436, 201.896],
  ["M9", 88.436, 203.896],
  ["M9", 88.436, 205.896],
  ["M9", 88.436, 207.896],
  ["M9", 113.396, 18.896],
  ["M9", 113.396, 20.896],
  ["M9", 113.396, 22.896],
  ["M9", 113.396, 24.896],
  ["M9", 113.396, 26.896],
  ["M9", 113.396, 28.896],
  ["M9", 113.396, 30.896],
  ["M9", 113.396, 32.896],
  ["M9", 113.396, 68.896],
  ["M9", 113.396, 70.896],
  ["M9", 113.396, 72.896],
  ["M9", 113.396, 74.896],
  ["M9", 113.396, 76.896],
  ["M9", 113.396, 78.896],
  ["M9", 113.396, 80.896],
  ["M9", 113.396, 82.896],
  ["M9", 113.396, 118.896],
  ["M9", 113.396, 120.896],
  ["M9", 113.396, 122.896],
  ["M9", 113.396, 124.896],
  ["M9", 113.396, 126.896],
  ["M9", 113.396, 128.896],
  ["M9", 113.396, 130.896],
  ["M9", 113.396, 132.896],
  ["M9", 113.396, 168.896],
  ["M9", 113.396, 170.896],
  ["M9", 113.396, 172.896],
  ["M9", 113.396, 174.896],
  ["M9", 113.396, 176.896],
  ["M9", 113.396, 178.896],
  ["M9", 113.396, 180.896],
  ["M9", 113.396, 182.896],
  ["M9", 138.356, 43.896],
  ["M9", 138.356, 45.896],
  ["M9", 138.356, 47.896],
  ["M9", 138.356, 49.896],
  ["M9", 138.356, 51.896],
  ["M9", 138.356, 53.896],
  ["M9", 138.356, 55.896],
  ["M9", 138.356, 57.896],
  ["M9", 138.356, 93.896],
  ["M9", 138.356, 95.896],
  ["M9", 138.356, 97.896],
  ["M9", 138.356, 99.896],
  ["M9", 138.356, 101.896],
  ["M9", 138.356, 103.896],
  ["M9", 138.356, 105.896],
  ["M9", 138.356, 107.896],
  ["M9", 138.356, 143.896],
  ["M9", 138.356, 145.896],
  ["M9", 138.356, 147.896],
  ["M9", 138.356, 149.896],
  ["M9", 138.356, 151.896],
  ["M9", 138.356, 153.896],
  ["M9", 138.356, 155.896],
  ["M9", 138.356, 157.896],
  ["M9", 138.356, 193.896],
  ["M9", 138.356, 195.896],
  ["M9", 138.356, 197.896],
  ["M9", 138.356, 199.896],
  ["M9", 138.356, 201.896],
  ["M9", 138.356, 203.896],
  ["M9", 138.356, 205.896],
  ["M9", 138.356, 207.896],
  ["M9", 163.316, 18.896],
  ["M9", 163.316, 20.896],
  ["M9", 163.316, 22.896],
  ["M9", 163.316, 24.896],
  ["M9", 163.316, 26.896],
  ["M9", 163.316, 28.896],
  ["M9", 163.316, 30.896],
  ["M9", 163.316, 32.896],
  ["M9", 163.316, 68.896],
  ["M9", 163.316, 70.896],
  ["M9", 163.316, 72.896],
  ["M9", 163.316, 74.896],
  ["M9", 163.316, 76.896],
  ["M9", 163.316, 78.896],
  ["M9", 163.316, 80.896],
  ["M9", 163.316, 82.896],
  ["M9", 163.316, 118.896],
  ["M9", 163.316, 120.896],
  ["M9", 163.316, 122.896],
  ["M9", 163.316, 124.896],
  ["M9", 163.316, 126.896],
  ["M9", 163.316, 128.896],
  ["M9", 163.316, 130.896],
  ["M9", 163.316, 132.896],
  ["M9", 163.316, 168.896],
  ["M9", 163.316, 170.896],
  ["M9", 163.316, 172.896],
  ["M9", 163.316, 174.896],
  ["M9", 163.316, 176.896],
  ["M9", 163.316, 178.896],
  ["M9", 163.316, 180.896],
  ["M9", 163.316, 182.896],
  ["M9", 188.276, 43.896],
  ["M9", 188.276, 45.896],
  ["M9", 188.276, 47.896],
  ["M9", 188.276, 49.896],
  ["M9", 188.276, 51.896],
  ["M9", 188.276, 53.896],
  ["M9", 188.276, 55.896],
  ["M9", 188.276, 57.896],
  ["M9", 188.276, 93.896],
  ["M9", 188.276, 95.896],
  ["M9", 188.276, 97.896],
  ["M9", 188.276, 99.896],
  ["M9", 188.276, 101.896],
  ["M9", 188.276, 103.896],
  ["M9", 188.276, 105.896],
  ["M9", 188.276, 107.896],
  ["M9", 188.276, 143.896],
  ["M9", 188.276, 145.896],
  ["M9", 188.276, 147.896],
  ["M9", 188.276, 149.896],
  ["M9", 188.276, 151.896],
  ["M9", 188.276, 153.896],
  ["M9", 188.276, 155.896],
  ["M9", 188.276, 157.896],
  ["M9", 188.276, 193.896],
  ["M9", 188.276, 195.896],
  ["M9", 188.276, 197.896],
  ["M9", 188.276, 199.896],
  ["M9", 188.276, 201.896],
  ["M9", 188.276, 203.896],
  ["M9", 188.276, 205.896],
  ["M9", 188.276, 207.896],
  ["M9", 213.236, 18.896],
  ["M9", 213.236, 20.896],
  ["M9", 213.236, 22.896],
  ["M9", 213.236, 24.896],
  ["M9", 213.236, 26.896],
  ["M9", 213.236, 28.896],
  ["M9", 213.236, 30.896],
  ["M9", 213.236, 32.896],
  ["M9", 213.236, 68.896],
  ["M9", 213.236, 70.896],
  ["M9", 213.236, 72.896],
  ["M9", 213.236, 74.896],
  ["M9", 213.236, 76.896],
  ["M9", 213.236, 78.896],
  ["M9", 213.236, 80.896],
  ["M9", 213.236, 82.896],
  ["M9", 213.236, 118.896],
  ["M9", 213.236, 120.896],
  ["M9", 213.236, 122.896],
  ["M9", 213.236, 124.896],
  ["M9", 213.236, 126.896],
  ["M9", 213.236, 128.896],
  ["M9", 213.236, 130.896],
  ["M9", 213.236, 132.896],
  ["M9", 213.236, 168.896],
  ["M9", 213.236, 170.896],
  ["M9", 213.236, 172.896],
  ["M9", 213.236, 174.896],
  ["M9", 213.236, 176.896],
  ["M9", 213.236, 178.896],
  ["M9", 213.236, 180.896],
  ["M9", 213.236, 182.896],
  ["M9", 238.196, 43.896],
  ["M9", 238.196, 45.896],
  ["M9", 238.196, 47.896],
  ["M9", 238.196, 49.896],
  ["M9", 238.196, 51.896],
  ["M9", 238.196, 53.896],
  ["M9", 238.196, 55.896],
  ["M9", 238.196, 57.896],
  ["M9", 238.196, 93.896],
  ["M9", 238.196, 95.896],
  ["M9", 238.196, 97.896],
  ["M9", 238.196, 99.896],
  ["M9", 238.196, 101.896],
  ["M9", 238.196, 103.896],
  ["M9", 238.196, 105.896],
  ["M9", 238.196, 107.896],
  ["M9", 238.196, 143.896],
  ["M9", 238.196, 145.896],
  ["M9", 238.196, 147.896],
  ["M9", 238.196, 149.896],
  ["M9", 238.196, 151.896],
  ["M9", 238.196, 153.896],
  ["M9", 238.196, 155.896],
  ["M9", 238.196, 157.896],
  ["M9", 238.196, 193.896],
  ["M9", 238.196, 195.896],
  ["M9", 238.196, 197.896],
  ["M9", 238.196, 199.896],
  ["M9", 238.196, 201.896],
  ["M9", 238.196, 203.896],
  ["M9", 238.196, 205.896],
  ["M9", 238.196, 207.896],
  ["M9", 263.156, 18.896],
  ["M9", 263.156, 20.896],
  ["M9", 263.156, 22.896],
  ["M9", 263.156, 24.896],
  ["M9", 263.156, 26.896],
  ["M9", 263.156, 28.896],
  ["M9", 263.156, 30.896],
  ["M9", 263.156, 32.896],
  ["M9", 263.156, 68.896],
  ["M9", 263.156, 70.896],
  ["M9", 263.156, 72.896],
  ["M9", 263.156, 74.896],
  ["M9", 263.156, 76.896],
  ["M9", 263.156, 78.896],
  ["M9", 263.156, 80.896],
  ["M9", 263.156, 82.896],
  ["M9", 263.156, 118.896],
  ["M9", 263.156, 120.896],
  ["M9", 263.156, 122.896],
  ["M9", 263.156, 124.896],
  ["M9", 263.156, 126.896],
  ["M9", 263.156, 128.896],
  ["M9", 263.156, 130.896],
  ["M9", 263.156, 132.896],
  ["M9", 263.156, 168.896],
  ["M9", 263.156, 170.896],
  ["M9", 263.156, 172.896],
  ["M9", 263.156, 174.896],
  ["M9", 263.156, 176.896],
  ["M9", 263.156, 178.896],
  ["M9", 263.156, 180.896],
  ["M9", 263.156, 182.896],
  ["M9", 288.116, 43.896],
  ["M9", 288.116, 45.896],
  ["M9", 288.116, 47.896],
  ["M9", 288.116, 49.896],
  ["M9", 288.116, 51.896],
  ["M9", 288.116, 53.896],
  ["M9", 288.116, 55.896],
  ["M9", 288.116, 57.896],
  ["M9", 288.116, 93.896],
  ["M9", 288.116, 95.896],
  ["M9", 288.116, 97.896],
  ["M9", 288.116, 99.896],
  ["M9", 288.116, 101.896],
  ["M9", 288.116, 103.896],
  ["M9", 288.116, 105.896],
  ["M9", 288.116, 107.896],
  ["M9", 288.116, 143.896],
  ["M9", 288.116, 145.896],
  ["M9", 288.116, 147.896],
  ["M9", 288.116, 149.896],
  ["M9", 288.116, 151.896],
  ["M9", 288.116, 153.896],
  ["M9", 288.116, 155.896],
  ["M9", 288.116, 157.896],
  ["M9", 288.116, 193.896],
  ["M9", 288.116, 195.896],
  ["M9", 288.116, 197.896],
  ["M9", 288.116, 199.896],
  ["M9", 288.116, 201.896],
  ["M9", 288.116, 203.896],
  ["M9", 288.116, 205.896],
  ["M9", 288.116, 207.896],
  ["M9", 313.076, 18.896],
  ["M9", 313.076, 20.896],
  ["M9", 313.076, 22.896],
  ["M9", 313.076, 24.896],
  ["M9", 313.076, 26.896],
  ["M9", 313.076, 28.896],
  ["M9", 313.076, 30.896],
  ["M9", 313.076, 32.896],
  ["M9", 313.076, 68.896],
  ["M9", 313.076, 70.896],
  ["M9", 313.076, 72.896],
  ["M9", 313.076, 74.896],
  ["M9", 313.076, 76.896],
  ["M9", 313.076, 78.896],
  ["M9", 313.076, 80.896],
  ["M9", 313.076, 82.896],
  ["M9", 313.076, 118.896],
  ["M9", 313.076, 120.896],
  ["M9", 313.076, 122.896],
  ["M9", 313.076, 124.896],
  ["M9", 313.076, 126.896],
  ["M9", 313.076, 128.896],
  ["M9", 313.076, 130.896],
  ["M9", 313.076, 132.896],
  ["M9", 313.076, 168.896],
  ["M9", 313.076, 170.896],
  ["M9", 313.076, 172.896],
  ["M9", 313.076, 174.896],
  ["M9", 313.076, 176.896],
  ["M9", 313.076, 178.896],
  ["M9", 313.076, 180.896],
  ["M9", 313.076, 182.896]
]
sources.VSS = [
  ["M9", 19.796, 43.896],
  ["M9", 19.796, 45.896],
  ["M9", 19.796, 47.896],
  ["M9", 19.796, 49.896],
  ["M9", 19.796, 51.896],
  ["M9", 19.796, 53.896],
  ["M9", 19.796, 55.896],
  ["M9", 19.796, 57.896],
  ["M9", 7.316, 43.896],
  ["M9", 7.316, 45.896],
  ["M9", 7.316, 47.896],
  ["M9", 7.316, 49.896],
  ["M9", 7.316, 51.896],
  ["M9", 7.316, 53.896],
  ["M9", 7.316, 55.896],
  ["M9", 7.316, 57.896],
  ["M9", 19.796, 93.896],
  ["M9", 19.796, 95.896],
  ["M9", 19.796, 97.896],
  ["M9", 19.796, 99.896],
  ["M9", 19.796, 101.896],
  ["M9", 19.796, 103.896],
  ["M9", 19.796, 105.896],
  ["M9", 19.796, 107.896],
  ["M9", 7.316, 93.896],
  ["M9", 7.316, 95.896],
  ["M9", 7.316, 97.896],
  ["M9", 7.316, 99.896],
  ["M9", 7.316, 101.896],
  ["M9", 7.316, 103.896],
  ["M9", 7.316, 105.896],
  ["M9", 7.316, 107.896],
  ["M9", 19.796, 143.896],
  ["M9", 19.796, 145.896],
  ["M9", 19.796, 147.896],
  ["M9", 19.796, 149.896],
  ["M9", 19.796, 151.896],
  ["M9", 19.796, 153.896],
  ["M9", 19.796, 155.896],
  ["M9", 19.796, 157.896],
  ["M9", 7.316, 143.896],
  ["M9", 7.316, 145.896],
  ["M9", 7.316, 147.896],
  ["M9", 7.316, 149.896],
  ["M9", 7.316, 151.896],
  ["M9", 7.316, 153.896],
  ["M9", 7.316, 155.896],
  ["M9", 7.316, 157.896],
  ["M9", 19.796, 193.896],
  ["M9", 19.796, 195.896],
  ["M9", 19.796, 197.896],
  ["M9", 19.796, 199.896],
  ["M9", 19.796, 201.896],
  ["M9", 19.796, 203.896],
  ["M9", 19.796, 205.896],
  ["M9", 19.796, 207.896],
  ["M9", 7.316, 193.896],
  ["M9", 7.316, 195.896],
  ["M9", 7.316, 197.896],
  ["M9", 7.316, 199.896],
  ["M9", 7.316, 201.896],
  ["M9", 7.316, 203.896],
  ["M9", 7.316, 205.896],
  ["M9", 7.316, 207.896],
  ["M9", 44.756, 18.896],
  ["M9", 44.756, 20.896],
  ["M9", 44.756, 22.896],
  ["M9", 44.756, 24.896],
  ["M9", 44.756, 26.896],
  ["M9", 44.756, 28.896],
  ["M9", 44.756, 30.896],
  ["M9", 44.756, 32.896],
  ["M9", 32.276, 18.896],
  ["M9", 32.276, 20.896],
  ["M9", 32.276, 22.896],
  ["M9", 32.276, 24.896],
  ["M9", 32.276, 26.896],
  ["M9", 32.276, 28.896],
  ["M9", 32.276, 30.896],
  ["M9", 32.276, 32.896],
  ["M9", 44.756, 68.896],
  ["M9", 44.756, 70.896],
  ["M9", 44.756, 72.896],
  ["M9", 44.756, 74.896],
  ["M9", 44.756, 76.896],
  ["M9", 44.756, 78.896],
  ["M9", 44.756, 80.896],
  ["M9", 44.756, 82.896],
  ["M9", 32.276, 68.896],
  ["M9", 32.276, 70.896],
  ["M9", 32.276, 72.896],
  ["M9", 32.276, 74.896],
  ["M9", 32.276, 76.896],
  ["M9", 32.276, 78.896],
  ["M9", 32.276, 80.896],
  ["M9", 32.276, 82.896],
  ["M9", 44.756, 118.896],
  ["M9", 44.756, 120.896],
  ["M9", 44.756, 122.896],
  ["M9", 44.756, 124.896],
  ["M9", 44.756, 126.896],
  ["M9", 44.756, 128.896],
  ["M9", 44.756, 130.896],
  ["M9", 44.756, 132.896],
  ["M9", 32.276, 118.896],
  ["M9", 32.276, 120.896],
  ["M9", 32.276, 122.896],
  ["M9", 32.276, 124.896],
  ["M9", 32.276, 126.896],
  ["M9", 32.276, 128.896],
  ["M9", 32.276, 130.896],
  ["M9", 32.276, 132.896],
  ["M9", 44.756, 168.896],
  ["M9", 44.756, 170.896],
  ["M9", 44.756, 172.896],
  ["M9", 44.756, 174.896],
  ["M9", 44.756, 176.896],
  ["M9", 44.756, 178.896],
  ["M9", 44.756, 180.896],
  ["M9", 44.756, 182.896],
  ["M9", 32.276, 168.896],
  ["M9", 32.276, 170.896],
  ["M9", 32.276, 172.896],
  ["M9", 32.276, 174.896],
  ["M9", 32.276, 176.896],
  ["M9", 32.276, 178.896],
  ["M9", 32.276, 180.896],
  ["M9", 32.276, 182.896],
  ["M9", 69.716, 43.896],
  ["M9", 69.716, 45.896],
  ["M9", 69.716, 47.896],
  ["M9", 69.716, 49.896],
  ["M9", 69.716, 51.896],
  ["M9", 69.716, 53.896],
  ["M9", 69.716, 55.896],
  ["M9", 69.716, 57.896],
  ["M9", 57.236, 43.896],
  ["M9", 57.236, 45.896],
  ["M9", 57.236, 47.896],
  ["M9", 57.236, 49.896],
  ["M9", 57.236, 51.896],
  ["M9", 57.236, 53.896],
  ["M9", 57.236, 55.896],
  ["M9", 57.236, 57.896],
  ["M9", 69.716, 93.896],
  ["M9", 69.716, 95.896],
  ["M9", 69.716, 97.896],
  ["M9", 69.716, 99.896],
  ["M9", 69.716, 101.896],
  ["M9", 69.716, 103.896],
  ["M9", 69.716, 105.896],
  ["M9", 69.716, 107.896],
  ["M9", 57.236, 93.896],
  ["M9", 57.236, 95.896],
  ["M9", 57.236, 97.896],
  ["M9", 57.236, 99.896],
  ["M9", 57.236, 101.896],
  ["M9", 57.236, 103.896],
  ["M9", 57.236, 105.896],
  ["M9", 57.236, 107.896],
  ["M9", 69.716, 143.896],
  ["M9", 69.716, 145.896],
  ["M9", 69.716, 147.896],
  ["M9", 69.716, 149.896],
  ["M9", 69.716, 151.896],
  ["M9", 69.716, 153.896],
  ["M9", 69.716, 155.896],
  ["M9", 69.716, 157.896],
  ["M9", 57.236, 143.896],
  ["M9", 57.236, 145.896],
  ["M9", 57.236, 147.896],
  ["M9", 57.236, 149.896],
  ["M9", 57.236, 151.896],
  ["M9", 57.236, 153.896],
  ["M9", 57.236, 155.896],
  ["M9", 57.236, 157.896],
  ["M9", 69.716, 193.896],
  ["M9", 69.716, 195.896],
  ["M9", 69.716, 197.896],
  ["M9", 69.716, 199.896],
  ["M9", 69.716, 201.896],
  ["M9", 69.716, 203.896],
  ["M9", 69.716, 205.896],
  ["M9", 69.716, 207.896],
  ["M9", 57.236, 193.896],
  ["M9", 57.236, 195.896],
  ["M9", 57.236, 197.896],
  ["M9", 57.236, 199.896],
  ["M9", 57.236, 201.896],
  ["M9", 57.236, 203.896],
  ["M9", 57.236, 205.896],
  ["M9", 57.236, 207.896],
  ["M9", 94.676, 18.896],
  ["M9", 94.676, 20.896],
  ["M9", 94.676, 22.896],
  ["M9", 94.676, 24.896],
  ["M9", 94.676, 26.896],
  ["M9", 94.676, 28.896],
  ["M9", 94.676, 30.896],
  ["M9", 94.676, 32.896],
  ["M9", 82.196, 18.896],
  ["M9", 82.196, 20.896],
  ["M9", 82.196, 22.896],
  ["M9", 82.196, 24.896],
  ["M9", 82.196, 26.896],
  ["M9", 82.196, 28.896],
  ["M9", 82.196, 30.896],
  ["M9", 82.196, 32.896],
  ["M9", 94.676, 68.896],
  ["M9", 94.676, 70.896],
  ["M9", 94.676, 72.896],
  ["M9", 94.676, 74.896],
  ["M9", 94.676, 76.896],
  ["M9", 94.676, 78.896],
  ["M9", 94.676, 80.896],
  ["M9", 94.676, 82.896],
  ["M9", 82.196, 68.896],
  ["M9", 82.196, 70.896],
  ["M9", 82.196, 72.896],
  ["M9", 82.196, 74.896],
  ["M9", 82.196, 76.896],
  ["M9", 82.196, 78.896],
  ["M9", 82.196, 80.896],
  ["M9", 82.196, 82.896],
  ["M9", 94.676, 118.896],
  ["M9", 94.676, 120.896],
  ["M9", 94.676, 122.896],
  ["M9", 94.676, 124.896],
  ["M9", 94.676, 126.896],
  ["M9", 94.676, 128.896],
  ["M9", 94.676, 130.896],
  ["M9", 94.676, 132.896],
  ["M9", 82.196, 118.896],
  ["M9", 82.196, 120.896],
  ["M9", 82.196, 122.896],
  ["M9", 82.196, 124.896],
  ["M9", 82.196, 126.896],
  ["M9", 82.196, 128.896],
  ["M9", 82.196, 130.896],
  ["M9", 82.196, 132.896],
  ["M9", 94.676, 168.896],
  ["M9", 94.676, 170.896],
  ["M9", 94.676, 172.896],
  ["M9", 94.676, 174.896],
  ["M9", 94.676, 176.896],
  ["M9", 94.676, 178.896],
  ["M9", 94.676, 180.896],
  ["M9", 94.676, 182.896],
  ["M9", 82.196, 168.896],
  ["M9", 82.196, 170.896],
  ["M9", 82.196, 172.896],
  ["M9", 82.196, 174.896],
  ["M9", 82.196, 176.896],
  ["M9", 82.196, 178.896],
  ["M9", 82.196, 180.896],
  ["M9", 82.196, 182.896],
  ["M9", 119.636, 43.896],
  ["M9", 119.636, 45.896],
  ["M9", 119.636, 47.896],
  ["M9", 119.636, 49.896],
  ["M9", 119.636, 51.896],
  ["M9", 119.636, 53.896],
  ["M9", 119.636, 55.896],
  ["M9", 119.636, 57.896],
  ["M9", 107.156, 43.896],
  ["M9", 107.156, 45.896],
  ["M9", 107.156, 47.896],
  ["M9", 107.156, 49.896],
  ["M9", 107.156, 51.896],
  ["M9", 107.156, 53.896],
  ["M9", 107.156, 55.896],
  ["M9", 107.156, 57.896],
  ["M9", 119.636, 93.896],
  ["M9", 119.636, 95.896],
  ["M9", 119.636, 97.896],
  ["M9", 119.636, 99.896],
  ["M9", 119.636, 101.896],
  ["M9", 119.636, 103.896],
  ["M9", 119.636, 105.896],
  ["M9", 119.636, 107.896],
  ["M9", 107.156, 93.896],
  ["M9", 107.156, 95.896],
  ["M9", 107.156, 97.896],
  ["M9", 107.156, 99.896],
  ["M9", 107.156, 101.896],
  ["M9", 107.156, 103.896],
  ["M9", 107.156, 105.896],
  ["M9", 107.156, 107.896],
  ["M9", 119.636, 143.896],
  ["M9", 119.636, 145.896],
  ["M9", 119.636, 147.896],
  ["M9", 119.636, 149.896],
  ["M9", 119.636, 151.896],
  ["M9", 119.636, 153.896],
  ["M9", 119.636, 155.896],
  ["M9", 119.636, 157.896],
  ["M9", 107.156, 143.896],
  ["M9", 107.156, 145.896],
  ["M9", 107.156, 147.896],
  ["M9", 107.156, 149.896],
  ["M9", 107.156, 151.896],
  ["M9", 107.156, 153.896],
  ["M9", 107.156, 155.896],
  ["M9", 107.156, 157.896],
  ["M9", 119.636, 193.896],
  ["M9", 119.636, 195.896],
  ["M9", 119.636, 197.896],
  ["M9", 119.636, 199.896],
  ["M9", 119.636, 201.896],
  ["M9", 119.636, 203.896],
  ["M9", 119.636, 205.896],
  ["M9", 119.636, 207.896],
  ["M9", 107.156, 193.896],
  ["M9", 107.156, 195.896],
  ["M9", 107.156, 197.896],
  ["M9", 107.156, 199.896],
  ["M9", 107.156, 201.896],
  ["M9", 107.156, 203.896],
  ["M9", 107.156, 205.896],
  ["M9", 107.156, 207.896],
  ["M9", 144.596, 18.896],
  ["M9", 144.596, 20.896],
  ["M9", 144.596, 22.896],
  ["M9", 144.596, 24.896],
  ["M9", 144.596, 26.896],
  ["M9", 144.596, 28.896],
  ["M9", 144.596, 30.896],
  ["M9", 144.596, 32.896],
  ["M9", 132.116, 18.896],
  ["M9", 132.116, 20.896],
  ["M9", 132.116, 22.896],
  ["M9", 132.116, 24.896],
  ["M9", 132.116, 26.896],
  ["M9", 132.116, 28.896],
  ["M9", 132.116, 30.896],
  ["M9", 132.116, 32.896],
  ["M9", 144.596, 68.896],
  ["M9", 144.596, 70.896],
  ["M9", 144.596, 72.896],
  ["M9", 144.596, 74.896],
  ["M9", 144.596, 76.896],
  ["M9", 144.596, 78.896],
  ["M9", 144.596, 80.896],
  ["M9", 144.596, 82.896],
  ["M9", 132.116, 68.896],
  ["M9", 132.116, 70.896],
  ["M9", 132.116, 72.896],
  ["M9", 132.116, 74.896],
  ["M9", 132.116, 76.896],
  ["M9", 132.116, 78.896],
  ["M9", 132.116, 80.896],
  ["M9", 132.116, 82.896],
  ["M9", 144.596, 118.896],
  ["M9", 144.596, 120.896],
  ["M9", 144.596, 122.896],
  ["M9", 144.596, 124.896],
  ["M9", 144.596, 126.896],
  ["M9", 144.596, 128.896],
  ["M9", 144.596, 130.896],
  ["M9", 144.596, 132.896],
  ["M9", 132.116, 118.896],
  ["M9", 132.116, 120.896],
  ["M9", 132.116, 122.896],
  ["M9", 132.116, 124.896],
  ["M9", 132.116, 126.896],
  ["M9", 132.116, 128.896],
  ["M9", 132.116, 130.896],
  ["M9", 132.116, 132.896],
  ["M9", 144.596, 168.896],
  ["M9", 144.596, 170.896],
  ["M9", 144.596, 172.896],
  ["M9", 144.596, 174.896],
  ["M9", 144.596, 176.896],
  ["M9", 144.596, 178.896],
  ["M9", 144.596, 180.896],
  ["M9", 144.596, 182.896],
  ["M9", 132.116, 168.896],
  ["M9", 132.116, 170.896],
  ["M9", 132.116, 172.896],
  ["M9", 132.116, 174.896],
  ["M9", 132.116, 176.896],
  ["M9", 132.116, 178.896],
  ["M9", 132.116, 180.896],
  ["M9", 132.116, 182.896],
  ["M9", 169.556, 43.896],
  ["M9", 169.556, 45.896],
  ["M9", 169.556, 47.896],
  ["M9", 169.556, 49.896],
  ["M9", 169.556, 51.896],
  ["M9", 169.556, 53.896],
  ["M9", 169.556, 55.896],
  ["M9", 169.556, 57.896],
  ["M9", 157.076, 43.896],
  ["M9", 157.076, 45.896],
  ["M9", 157.076, 47.896],
  ["M9", 157.076, 49.896],
  ["M9", 157.076, 51.896],
  ["M9", 157.076, 53.896],
  ["M9", 157.076, 55.896],
  ["M9", 157.076, 57.896],
  ["M9", 169.556, 93.896],
  ["M9", 169.556, 95.896],
  ["M9", 169.556, 97.896],
  ["M9", 169.556, 99.896],
  ["M9", 169.556, 101.896],
  ["M9", 169.556, 103.896],
  ["M9", 169.556, 105.896],
  ["M9", 169.556, 107.896],
  ["M9", 157.076, 93.896],
  ["M9", 157.076, 95.896],
  ["M9", 157.076, 97.896],
  ["M9", 157.076, 99.896],
  ["M9", 157.076, 101.896],
  ["M9", 157.076, 103.896],
  ["M9", 157.076, 105.896],
  ["M9", 157.076, 107.896],
  ["M9", 169.556, 143.896],
  ["M9", 169.556, 145.896],
  ["M9", 169.556, 147.896],
  ["M9", 169.556, 149.896],
  ["M9", 169.556, 151.896],
  ["M9", 169.556, 153.896],
  ["M9", 169.556, 155.896],
  ["M9", 169.556, 157.896],
  ["M9", 157.076, 143.896],
  ["M9", 157.076, 145.896],
  ["M9", 157.076, 147.896],
  ["M9", 157.076, 149.896],
  ["M9", 157.076, 151.896],
  ["M9", 157.076, 153.896],
  ["M9", 157.076, 155.896],
  ["M9", 157.076, 157.896],
  ["M9", 169.556, 193.896],
  ["M9", 169.556, 195.896],
  ["M9", 169.556, 197.896],
  ["M9", 169.556, 199.896],
  ["M9", 169.556, 201.896],
  ["M9", 169.556, 203.896],
  ["M9", 169.556, 205.896],
  ["M9", 169.556, 207.896],
  ["M9", 157.076, 193.896],
  ["M9", 157.076, 195.896],
  ["M9", 157.076, 197.896],
  ["M9", 157.076, 199.896],
  ["M9", 157.076, 201.896],
  ["M9", 157.076, 203.896],
  ["M9", 157.076, 205.896],
  ["M9", 157.076, 207.896],
  ["M9", 194.516, 18.896],
  ["M9", 194.516, 20.896],
  ["M9", 194.516, 22.896],
  ["M9", 194.516, 24.896],
  ["M9", 194.516, 26.896],
  ["M9", 194.516, 28.896],
  ["M9", 194.516, 30.896],
  ["M9", 194.516, 32.896],
  ["M9", 182.036, 18.896],
  ["M9", 182.036, 20.896],
  ["M9", 182.036, 22.896],
  ["M9", 182.036, 24.896],
  ["M9", 182.036, 26.896],
  ["M9", 182.036, 28.896],
  ["M9", 182.036, 30.896],
  ["M9", 182.036, 32.896],
  ["M9", 194.516, 68.896],
  ["M9", 194.516, 70.896],
  ["M9", 194.516, 72.896],
  ["M9", 194.516, 74.896],
  ["M9", 194.516, 76.896],
  ["M9", 194.516, 78.896],
  ["M9", 194.516, 80.896],
  ["M9", 194.516, 82.896],
  ["M9", 182.036, 68.896],
  ["M9", 182.036, 70.896],
  ["M9", 182.036, 72.896],
  ["M9", 182.036, 74.896],
  ["M9", 182.036, 76.896],
  ["M9", 182.036, 78.896],
  ["M9", 182.036, 80.896],
  ["M9", 182.036, 82.896],
  ["M9", 194.516, 118.896],
  ["M9", 194.516, 120.896],
  ["M9", 194.516, 122.896],
  ["M9", 194.516, 124.896],
  ["M9", 194.516, 126.896],
  ["M9", 194.516, 128.896],
  ["M9", 194.516, 130.896],
  ["M9", 194.516, 132.896],
  ["M9", 182.036, 118.896],
  ["M9", 182.036, 120.896],
  ["M9", 182.036, 122.896],
  ["M9", 182.036, 124.896],
  ["M9", 182.036, 126.896],
  ["M9", 182.036, 128.896],
  ["M9", 182.036, 130.896],
  ["M9", 182.036, 132.896],
  ["M9", 194.516, 168.896],
  ["M9", 194.516, 170.896],
  ["M9", 194.516, 172.896],
  ["M9", 194.516, 174.896],
  ["M9", 194.516, 176.896],
  ["M9", 194.516, 178.896],
  ["M9", 194.516, 180.896],
  ["M9", 194.516, 182.896],
  ["M9", 182.036, 168.896],
  ["M9", 182.036, 170.896],
  ["M9", 182.036, 172.896],
  ["M9", 182.036, 174.896],
  ["M9", 182.036, 176.896],
  ["M9", 182.036, 178.896],
  ["M9", 182.036, 180.896],
  ["M9", 182.036, 182.896],
  ["M9", 219.476, 43.896],
  ["M9", 219.476, 45.896],
  ["M9", 219.476, 47.896],
  ["M9", 219.476, 49.896],
  ["M9", 219.476, 51.896],
  ["M9", 219.476, 53.896],
  ["M9", 219.476, 55.896],
  ["M9", 219.476, 57.896],
  ["M9", 206.996, 43.896],
  ["M9", 206.996, 45.896],
  ["M9", 206.996, 47.896],
  ["M9", 206.996, 49.896],
  ["M9", 206.996, 51.896],
  ["M9", 206.996, 53.896],
  ["M9", 206.996, 55.896],
  ["M9", 206.996, 57.896],
  ["M9", 219.476, 93.896],
  ["M9", 219.476, 95.896],
  ["M9", 219.476, 97.896],
  ["M9", 219.476, 99.896],
  ["M9", 219.476, 101.896],
  ["M9", 219.476, 103.896],
  ["M9", 219.476, 105.896],
  ["M9", 219.476, 107.896],
  ["M9", 206.996, 93.896],
  ["M9", 206.996, 95.896],
  ["M9", 206.996, 97.896],
  ["M9", 206.996, 99.896],
  ["M9", 206.996, 101.896],
  ["M9", 206.996, 103.896],
  ["M9", 206.996, 105.896],
  ["M9", 206.996, 107.896],
  ["M9", 219.476, 143.896],
  ["M9", 219.476, 145.896],
  ["M9", 219.476, 147.896],
  ["M9", 219.476, 149.896],
  ["M9", 219.476, 151.896],
  ["M9", 219.476, 153.896],
  ["M9", 219.476, 155.896],
  ["M9", 219.476, 157.896],
  ["M9", 206.996, 143.896],
  ["M9", 206.996, 145.896],
  ["M9", 206.996, 147.896],
  ["M9", 206.996, 149.896],
  ["M9", 206.996, 151.896],
  ["M9", 206.996, 153.896],
  ["M9", 206.996, 155.896],
  ["M9", 206.996, 157.896],
  ["M9", 219.476, 193.896],
  ["M9", 219.476, 195.896],
  ["M9", 219.476, 197.896],
  ["M9", 219.476, 199.896],
  ["M9", 219.476, 201.896],
  ["M9", 219.476, 203.896],
  ["M9", 219.476, 205.896],
  ["M9", 219.476, 207.896],
  ["M9", 206.996, 193.896],
  ["M9", 206.996, 195.896],
  ["M9", 206.996, 197.896],
  ["M9", 206.996, 199.896],
  ["M9", 206.996, 201.896],
  ["M9", 206.996, 203.896],
  ["M9", 206.996, 205.896],
  ["M9", 206.996, 207.896],
  ["M9", 244.436, 18.896],
  ["M9", 244.436, 20.896],
  ["M9", 244.436, 22.896],
  ["M9", 244.436, 24.896],
  ["M9", 244.436, 26.896],
  ["M9", 244.436, 28.896],
  ["M9", 244.436, 30.896],
  ["M9", 244.436, 32.896],
  ["M9", 231.956, 18.896],
  ["M9", 231.956, 20.896],
  ["M9", 231.956, 22.896],
  ["M9", 231.956, 24.896],
  ["M9", 231.956, 26.896],
  ["M9", 231.956, 28.896],
  ["M9", 231.956, 30.896],
  ["M9", 231.956, 32.896],
  ["M9", 244.436, 68.896],
  ["M9", 244.436, 70.896],
  ["M9", 244.436, 72.896],
  ["M9", 244.436, 74.896],
  ["M9", 244.436, 76.896],
  ["M9", 244.436, 78.896],
  ["M9", 244.436, 80.896],
  ["M9", 244.436, 82.896],
  ["M9", 231.956, 68.896],
  ["M9", 231.956, 70.896],
  ["M9", 231.956, 72.896],
  ["M9", 231.956, 74.896],
  ["M9", 231.956, 76.896],
  ["M9", 231.956, 78.896],
  ["M9", 231.956, 80.896],
  ["M9", 231.956, 82.896],
  ["M9", 244.436, 118.896],
  ["M9", 244.436, 120.896],
  ["M9", 244.436, 122.896],
  ["M9", 244.436, 124.896],
  ["M9", 244.436, 126.896],
  ["M9", 244.436, 128.896],
  ["M9", 244.436, 130.896],
  ["M9", 244.436, 132.896],
  ["M9", 231.956, 118.896],
  ["M9", 231.956, 120.896],
  ["M9", 231.956, 122.896],
  ["M9", 231.956, 124.896],
  ["M9", 231.956, 126.896],
  ["M9", 231.956, 128.896],
  ["M9", 231.956, 130.896],
  ["M9", 231.956, 132.896],
  ["M9", 244.436, 168.896],
  ["M9", 244.436, 170.896],
  ["M9", 244.436, 172.896],
  ["M9", 244.436, 174.896],
  ["M9", 244.436, 176.896],
  ["M9", 244.436, 178.896],
  ["M9", 244.436, 180.896],
  ["M9", 244.436, 182.896],
  ["M9", 231.956, 168.896],
  ["M9", 231.956, 170.896],
  ["M9", 231.956, 172.896],
  ["M9", 231.956, 174.896],
  ["M9", 231.956, 176.896],
  ["M9", 231.956, 178.896],
  ["M9", 231.956, 180.896],
  ["M9", 231.956, 182.896],
  ["M9", 269.396, 43.896],
  ["M9", 269.396, 45.896],
  ["M9", 269.396, 47.896],
  ["M9", 269.396, 49.896],
  ["M9", 269.396, 51.896],
  ["M9", 269.396, 53.896],
  ["M9", 269.396, 55.896],
  ["M9", 269.396, 57.896],
  ["M9", 256.916, 43.896],
  ["M9", 256.916, 45.896],
  ["M9", 256.916, 47.896],
  ["M9", 256.916, 49.896],
  ["M9", 256.916, 51.896],
  ["M9", 256.916, 53.896],
  ["M9", 256.916, 55.896],
  ["M9", 256.916, 57.896],
  ["M9", 269.396, 93.896],
  ["M9", 269.396, 95.896],
  ["M9", 269.396, 97.896],
  ["M9", 269.396, 99.896],
  ["M9", 269.396, 101.896],
  ["M9", 269.396, 103.896],
  ["M9", 269.396, 105.896],
  ["M9", 269.396, 107.896],
  ["M9", 256.916, 93.896],
  ["M9", 256.916, 95.896],
  ["M9", 256.916, 97.896],
  ["M9", 256.916, 99.896],
  ["M9", 256.916, 101.896],
  ["M9", 256.916, 103.896],
  ["M9", 256.916, 105.896],
  ["M9", 256.916, 107.896],
  ["M9", 269.396, 143.896],
  ["M9", 269.396, 145.896],
  ["M9", 269.396, 147.896],
  ["M9", 269.396, 149.896],
  ["M9", 269.396, 151.896],
  ["M9", 269.396, 153.896],
  ["M9", 269.396, 155.896],
  ["M9", 269.396, 157.896],
  ["M9", 256.916, 143.896],
  ["M9", 256.916, 145.896],
  ["M9", 256.916, 147.896],
  ["M9", 256.916, 149.896],
  ["M9", 256.916, 151.896],
  ["M9", 256.916, 153.896],
  ["M9", 256.916, 155.896],
  ["M9", 256.916, 157.896],
  ["M9", 269.396, 193.896],
  ["M9", 269.396, 195.896],
  ["M9", 269.396, 197.896],
  ["M9", 269.396, 199.896],
  ["M9", 269.396, 201.896],
  ["M9", 269.396, 203.896],
  ["M9", 269.396, 205.896],
  ["M9", 269.396, 207.896],
  ["M9", 256.916, 193.896],
  ["M9", 256.916, 195.896],
  ["M9", 256.916, 197.896],
  ["M9", 256.916, 199.896],
  ["M9", 256.916, 201.896],
  ["M9", 256.916, 203.896],
  ["M9", 256.916, 205.896],
  ["M9", 256.916, 207.896],
  ["M9", 294.356, 18.896],
  ["M9", 294.356, 20.896],
  ["M9", 294.356, 22.896],
  ["M9", 294.356, 24.896],
  ["M9", 294.356, 26.896],
  ["M9", 294.356, 28.896],
  ["M9", 294.356, 30.896],
  ["M9", 294.356, 32.896],
  ["M9", 281.876, 18.896],
  ["M9", 281.876, 20.896],
  ["M9", 281.876, 22.896],
  ["M9", 281.876, 24.896],
  ["M9", 281.876, 26.896],
  ["M9", 281.876, 28.896],
  ["M9", 281.876, 30.896],
  ["M9", 281.876, 32.896],
  ["M9", 294.356, 68.896],
  ["M9", 294.356, 70.896],
  ["M9", 294.356, 72.896],
  ["M9", 294.356, 74.896],
  ["M9", 294.356, 76.896],
  ["M9", 294.356, 78.896],
  ["M9", 294.356, 80.896],
  ["M9", 294.356, 82.896],
  ["M9", 281.876, 68.896],
  ["M9", 281.876, 70.896],
  ["M9", 281.876, 72.896],
  ["M9", 281.876, 74.896],
  ["M9", 281.876, 76.896],
  ["M9", 281.876, 78.896],
  ["M9", 281.876, 80.896],
  ["M9", 281.876, 82.896],
  ["M9", 294.356, 118.896],
  ["M9", 294.356, 120.896],
  ["M9", 294.356, 122.896],
  ["M9", 294.356, 124.896],
  ["M9", 294.356, 126.896],
  ["M9", 294.356, 128.896],
  ["M9", 294.356, 130.896],
  ["M9", 294.356, 132.896],
  ["M9", 281.876, 118.896],
  ["M9", 281.876, 120.896],
  ["M9", 281.876, 122.896],
  ["M9", 281.876, 124.896],
  ["M9", 281.876, 126.896],
  ["M9", 281.876, 128.896],
  ["M9", 281.876, 130.896],
  ["M9", 281.876, 132.896],
  ["M9", 294.356, 168.896],
  ["M9", 294.356, 170.896],
  ["M9", 294.356, 172.896],
  ["M9", 294.356, 174.896],
  ["M9", 294.356, 176.896],
  ["M9", 294.356, 178.896],
  ["M9", 294.356, 180.896],
  ["M9", 294.356, 182.896],
  ["M9", 281.876, 168.896],
  ["M9", 281.876, 170.896],
  ["M9", 281.876, 172.896],
  ["M9", 281.876, 174.896],
  ["M9", 281.876, 176.896],
  ["M9", 281.876, 178.896],
  ["M9", 281.876, 180.896],
  ["M9", 281.876, 182.896],
  ["M9", 319.316, 43.896],
  ["M9", 319.316, 45.896],
  ["M9", 319.316, 47.896],
  ["M9", 319.316, 49.896],
  ["M9", 319.316, 51.896],
  ["M9", 319.316, 53.896],
  ["M9", 319.316, 55.896],
  ["M9", 319.316, 57.896],
  ["M9", 306.836, 43.896],
  ["M9", 306.836, 45.896],
  ["M9", 306.836, 47.896],
  ["M9", 306.836, 49.896],
  ["M9", 306.836, 51.896],
  ["M9", 306.836, 53.896],
  ["M9", 306.836, 55.896],
  ["M9", 306.836, 57.896],
  ["M9", 319.316, 93.896],
  ["M9", 319.316, 95.896],
  ["M9", 319.316, 97.896],
  ["M9", 319.316, 99.896],
  ["M9", 319.316, 101.896],
  ["M9", 319.316, 103.896],
  ["M9", 319.316, 105.896],
  ["M9", 319.316, 107.896],
  ["M9", 306.836, 93.896],
  ["M9", 306.836, 95.896],
  ["M9", 306.836, 97.896],
  ["M9", 306.836, 99.896],
  ["M9", 306.836, 101.896],
  ["M9", 306.836, 103.896],
  ["M9", 306.836, 105.896],
  ["M9", 306.836, 107.896],
  ["M9", 319.316, 143.896],
  ["M9", 319.316, 145.896],
  ["M9", 319.316, 147.896],
  ["M9", 319.316, 149.896],
  ["M9", 319.316, 151.896],
  ["M9", 319.316, 153.896],
  ["M9", 319.316, 155.896],
  ["M9", 319.316, 157.896],
  ["M9", 306.836, 143.896],
  ["M9", 306.836, 145.896],
  ["M9", 306.836, 147.896],
  ["M9", 306.836, 149.896],
  ["M9", 306.836, 151.896],
  ["M9", 306.836, 153.896],
  ["M9", 306.836, 155.896],
  ["M9", 306.836, 157.896],
  ["M9", 319.316, 193.896],
  ["M9", 319.316, 195.896],
  ["M9", 319.316, 197.896],
  ["M9", 319.316, 199.896],
  ["M9", 319.316, 201.896],
  ["M9", 319.316, 203.896],
  ["M9", 319.316, 205.896],
  ["M9", 319.316, 207.896],
  ["M9", 306.836, 193.896],
  ["M9", 306.836, 195.896],
  ["M9", 306.836, 197.896],
  ["M9", 306.836, 199.896],
  ["M9", 306.836, 201.896],
  ["M9", 306.836, 203.896],
  ["M9", 306.836, 205.896],
  ["M9", 306.836, 207.896]
]
# End of supply sources

# Scan ports in functional mode, which the specification leaves free: the clk chains take the
# intersection unit's budget and the ring_clk chains the ring's
[[timing.port]]
name = ["scan_in[0]", "scan_in[2]", "scan_in[4]", "scan_in[6]", "scan_in[8]", "scan_out[0]", "scan_out[2]", "scan_out[4]", "scan_out[6]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]", "scan_in[9]", "scan_out[1]", "scan_out[3]", "scan_out[5]", "scan_out[7]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/gmvc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmvc.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# The bank partition, hardened, with the abstract and timing models written from its routed layout
[[macro]]
name = "gmvc_bank"
lef = "build/gmvc_bank/views/gmvc_bank.lef"
gds = "build/gmvc_bank/6_final.gds"
lib = { slow = "build/gmvc_bank/views/gmvc_bank_ss.lib", typical = "build/gmvc_bank/views/gmvc_bank_tt.lib", fast = "build/gmvc_bank/views/gmvc_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the RTL ties the top's own scan_out bits low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset input reaches only its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, so the tester drives both resets straight to the reset pipelines"

# Ring and core crossings of the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snapshot_request", "u_ring.clear_request"]
reason = "ring control bits enter the core domain through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.core_in_reset"]
reason = "the snapshot acknowledge and the core-in-reset flag enter the ring domain through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold"]
reason = "the counter snapshot holds still while the synchronized acknowledge is high, and only then is copied"

# Reserved request bits
[[allow]]
what = "unread_input"
names = ["req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "bits 127:64 of the request are reserved and ignored, as the interface specification's request table states"
