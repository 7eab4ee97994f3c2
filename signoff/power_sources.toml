# bump sources of invermere_me, written by flow/power_sources.tcl from pdn.odb
# 12 VDD and 12 VSS bumps on a 50 um lattice from (25.0, 25.0), 16 um squares
[power]
sources.VDD = [
  ["M9", 22.637, 19.000],
  ["M9", 22.637, 23.000],
  ["M9", 22.637, 27.000],
  ["M9", 22.637, 31.000],
  ["M9", 28.887, 19.000],
  ["M9", 28.887, 23.000],
  ["M9", 28.887, 27.000],
  ["M9", 28.887, 31.000],
  ["M9", 22.637, 119.000],
  ["M9", 22.637, 123.000],
  ["M9", 22.637, 127.000],
  ["M9", 22.637, 131.000],
  ["M9", 28.887, 119.000],
  ["M9", 28.887, 123.000],
  ["M9", 28.887, 127.000],
  ["M9", 28.887, 131.000],
  ["M9", 72.637, 69.000],
  ["M9", 72.637, 73.000],
  ["M9", 72.637, 77.000],
  ["M9", 72.637, 81.000],
  ["M9", 78.887, 69.000],
  ["M9", 78.887, 73.000],
  ["M9", 78.887, 77.000],
  ["M9", 78.887, 81.000],
  ["M9", 72.637, 169.000],
  ["M9", 72.637, 173.000],
  ["M9", 72.637, 177.000],
  ["M9", 72.637, 181.000],
  ["M9", 78.887, 169.000],
  ["M9", 78.887, 173.000],
  ["M9", 78.887, 177.000],
  ["M9", 78.887, 181.000],
  ["M9", 122.637, 19.000],
  ["M9", 122.637, 23.000],
  ["M9", 122.637, 27.000],
  ["M9", 122.637, 31.000],
  ["M9", 128.887, 19.000],
  ["M9", 128.887, 23.000],
  ["M9", 128.887, 27.000],
  ["M9", 128.887, 31.000],
  ["M9", 122.637, 119.000],
  ["M9", 122.637, 123.000],
  ["M9", 122.637, 127.000],
  ["M9", 122.637, 131.000],
  ["M9", 128.887, 119.000],
  ["M9", 128.887, 123.000],
  ["M9", 128.887, 127.000],
  ["M9", 128.887, 131.000],
  ["M9", 172.637, 69.000],
  ["M9", 172.637, 73.000],
  ["M9", 172.637, 77.000],
  ["M9", 172.637, 81.000],
  ["M9", 178.887, 69.000],
  ["M9", 178.887, 73.000],
  ["M9", 178.887, 77.000],
  ["M9", 178.887, 81.000],
  ["M9", 172.637, 169.000],
  ["M9", 172.637, 173.000],
  ["M9", 172.637, 177.000],
  ["M9", 172.637, 181.000],
  ["M9", 178.887, 169.000],
  ["M9", 178.887, 173.000],
  ["M9", 178.887, 177.000],
  ["M9", 178.887, 181.000],
  ["M9", 222.637, 19.000],
  ["M9", 222.637, 23.000],
  ["M9", 222.637, 27.000],
  ["M9", 222.637, 31.000],
  ["M9", 228.887, 19.000],
  ["M9", 228.887, 23.000],
  ["M9", 228.887, 27.000],
  ["M9", 228.887, 31.000],
  ["M9", 222.637, 119.000],
  ["M9", 222.637, 123.000],
  ["M9", 222.637, 127.000],
  ["M9", 222.637, 131.000],
  ["M9", 228.887, 119.000],
  ["M9", 228.887, 123.000],
  ["M9", 228.887, 127.000],
  ["M9", 228.887, 131.000],
  ["M9", 272.637, 69.000],
  ["M9", 272.637, 73.000],
  ["M9", 272.637, 77.000],
  ["M9", 272.637, 81.000],
  ["M9", 272.637, 169.000],
  ["M9", 272.637, 173.000],
  ["M9", 272.637, 177.000],
  ["M9", 272.637, 181.000]
]
sources.VSS = [
  ["M9", 19.512, 69.000],
  ["M9", 19.512, 73.000],
  ["M9", 19.512, 77.000],
  ["M9", 19.512, 81.000],
  ["M9", 25.762, 69.000],
  ["M9", 25.762, 73.000],
  ["M9", 25.762, 77.000],
  ["M9", 25.762, 81.000],
  ["M9", 32.012, 69.000],
  ["M9", 32.012, 73.000],
  ["M9", 32.012, 77.000],
  ["M9", 32.012, 81.000],
  ["M9", 19.512, 169.000],
  ["M9", 19.512, 173.000],
  ["M9", 19.512, 177.000],
  ["M9", 19.512, 181.000],
  ["M9", 25.762, 169.000],
  ["M9", 25.762, 173.000],
  ["M9", 25.762, 177.000],
  ["M9", 25.762, 181.000],
  ["M9", 32.012, 169.000],
  ["M9", 32.012, 173.000],
  ["M9", 32.012, 177.000],
  ["M9", 32.012, 181.000],
  ["M9", 69.512, 19.000],
  ["M9", 69.512, 23.000],
  ["M9", 69.512, 27.000],
  ["M9", 69.512, 31.000],
  ["M9", 75.762, 19.000],
  ["M9", 75.762, 23.000],
  ["M9", 75.762, 27.000],
  ["M9", 75.762, 31.000],
  ["M9", 82.012, 19.000],
  ["M9", 82.012, 23.000],
  ["M9", 82.012, 27.000],
  ["M9", 82.012, 31.000],
  ["M9", 69.512, 119.000],
  ["M9", 69.512, 123.000],
  ["M9", 69.512, 127.000],
  ["M9", 69.512, 131.000],
  ["M9", 75.762, 119.000],
  ["M9", 75.762, 123.000],
  ["M9", 75.762, 127.000],
  ["M9", 75.762, 131.000],
  ["M9", 82.012, 119.000],
  ["M9", 82.012, 123.000],
  ["M9", 82.012, 127.000],
  ["M9", 82.012, 131.000],
  ["M9", 119.512, 69.000],
  ["M9", 119.512, 73.000],
  ["M9", 119.512, 77.000],
  ["M9", 119.512, 81.000],
  ["M9", 125.762, 69.000],
  ["M9", 125.762, 73.000],
  ["M9", 125.762, 77.000],
  ["M9", 125.762, 81.000],
  ["M9", 132.012, 69.000],
  ["M9", 132.012, 73.000],
  ["M9", 132.012, 77.000],
  ["M9", 132.012, 81.000],
  ["M9", 119.512, 169.000],
  ["M9", 119.512, 173.000],
  ["M9", 119.512, 177.000],
  ["M9", 119.512, 181.000],
  ["M9", 125.762, 169.000],
  ["M9", 125.762, 173.000],
  ["M9", 125.762, 177.000],
  ["M9", 125.762, 181.000],
  ["M9", 132.012, 169.000],
  ["M9", 132.012, 173.000],
  ["M9", 132.012, 177.000],
  ["M9", 132.012, 181.000],
  ["M9", 169.512, 19.000],
  ["M9", 169.512, 23.000],
  ["M9", 169.512, 27.000],
  ["M9", 169.512, 31.000],
  ["M9", 175.762, 19.000],
  ["M9", 175.762, 23.000],
  ["M9", 175.762, 27.000],
  ["M9", 175.762, 31.000],
  ["M9", 182.012, 19.000],
  ["M9", 182.012, 23.000],
  ["M9", 182.012, 27.000],
  ["M9", 182.012, 31.000],
  ["M9", 169.512, 119.000],
  ["M9", 169.512, 123.000],
  ["M9", 169.512, 127.000],
  ["M9", 169.512, 131.000],
  ["M9", 175.762, 119.000],
  ["M9", 175.762, 123.000],
  ["M9", 175.762, 127.000],
  ["M9", 175.762, 131.000],
  ["M9", 182.012, 119.000],
  ["M9", 182.012, 123.000],
  ["M9", 182.012, 127.000],
  ["M9", 182.012, 131.000],
  ["M9", 219.512, 69.000],
  ["M9", 219.512, 73.000],
  ["M9", 219.512, 77.000],
  ["M9", 219.512, 81.000],
  ["M9", 225.762, 69.000],
  ["M9", 225.762, 73.000],
  ["M9", 225.762, 77.000],
  ["M9", 225.762, 81.000],
  ["M9", 232.012, 69.000],
  ["M9", 232.012, 73.000],
  ["M9", 232.012, 77.000],
  ["M9", 232.012, 81.000],
  ["M9", 219.512, 169.000],
  ["M9", 219.512, 173.000],
  ["M9", 219.512, 177.000],
  ["M9", 219.512, 181.000],
  ["M9", 225.762, 169.000],
  ["M9", 225.762, 173.000],
  ["M9", 225.762, 177.000],
  ["M9", 225.762, 181.000],
  ["M9", 232.012, 169.000],
  ["M9", 232.012, 173.000],
  ["M9", 232.012, 177.000],
  ["M9", 232.012, 181.000],
  ["M9", 269.512, 19.000],
  ["M9", 269.512, 23.000],
  ["M9", 269.512, 27.000],
  ["M9", 269.512, 31.000],
  ["M9", 275.762, 19.000],
  ["M9", 275.762, 23.000],
  ["M9", 275.762, 27.000],
  ["M9", 275.762, 31.000],
  ["M9", 269.512, 119.000],
  ["M9", 269.512, 123.000],
  ["M9", 269.512, 127.000],
  ["M9", 269.512, 131.000],
  ["M9", 275.762, 119.000],
  ["M9", 275.762, 123.000],
  ["M9", 275.762, 127.000],
  ["M9", 275.762, 131.000]
]
