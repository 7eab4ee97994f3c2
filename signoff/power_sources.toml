# bump sources of invermere_me, written by flow/power_sources.tcl from pdn.odb
# 12 VDD and 12 VSS bumps on a 50 um lattice from (25.0, 25.0), 16 um squares
[power]
sources.VDD = [
  ["M9", 17.188, 19.000],
  ["M9", 17.188, 23.000],
  ["M9", 17.188, 27.000],
  ["M9", 17.188, 31.000],
  ["M9", 23.438, 19.000],
  ["M9", 23.438, 23.000],
  ["M9", 23.438, 27.000],
  ["M9", 23.438, 31.000],
  ["M9", 29.688, 19.000],
  ["M9", 29.688, 23.000],
  ["M9", 29.688, 27.000],
  ["M9", 29.688, 31.000],
  ["M9", 17.188, 119.000],
  ["M9", 17.188, 123.000],
  ["M9", 17.188, 127.000],
  ["M9", 17.188, 131.000],
  ["M9", 23.438, 119.000],
  ["M9", 23.438, 123.000],
  ["M9", 23.438, 127.000],
  ["M9", 23.438, 131.000],
  ["M9", 29.688, 119.000],
  ["M9", 29.688, 123.000],
  ["M9", 29.688, 127.000],
  ["M9", 29.688, 131.000],
  ["M9", 67.188, 69.000],
  ["M9", 67.188, 73.000],
  ["M9", 67.188, 77.000],
  ["M9", 67.188, 81.000],
  ["M9", 73.438, 69.000],
  ["M9", 73.438, 73.000],
  ["M9", 73.438, 77.000],
  ["M9", 73.438, 81.000],
  ["M9", 79.688, 69.000],
  ["M9", 79.688, 73.000],
  ["M9", 79.688, 77.000],
  ["M9", 79.688, 81.000],
  ["M9", 67.188, 169.000],
  ["M9", 67.188, 173.000],
  ["M9", 67.188, 177.000],
  ["M9", 67.188, 181.000],
  ["M9", 73.438, 169.000],
  ["M9", 73.438, 173.000],
  ["M9", 73.438, 177.000],
  ["M9", 73.438, 181.000],
  ["M9", 79.688, 169.000],
  ["M9", 79.688, 173.000],
  ["M9", 79.688, 177.000],
  ["M9", 79.688, 181.000],
  ["M9", 117.188, 19.000],
  ["M9", 117.188, 23.000],
  ["M9", 117.188, 27.000],
  ["M9", 117.188, 31.000],
  ["M9", 123.438, 19.000],
  ["M9", 123.438, 23.000],
  ["M9", 123.438, 27.000],
  ["M9", 123.438, 31.000],
  ["M9", 129.688, 19.000],
  ["M9", 129.688, 23.000],
  ["M9", 129.688, 27.000],
  ["M9", 129.688, 31.000],
  ["M9", 117.188, 119.000],
  ["M9", 117.188, 123.000],
  ["M9", 117.188, 127.000],
  ["M9", 117.188, 131.000],
  ["M9", 123.438, 119.000],
  ["M9", 123.438, 123.000],
  ["M9", 123.438, 127.000],
  ["M9", 123.438, 131.000],
  ["M9", 129.688, 119.000],
  ["M9", 129.688, 123.000],
  ["M9", 129.688, 127.000],
  ["M9", 129.688, 131.000],
  ["M9", 167.188, 69.000],
  ["M9", 167.188, 73.000],
  ["M9", 167.188, 77.000],
  ["M9", 167.188, 81.000],
  ["M9", 173.438, 69.000],
  ["M9", 173.438, 73.000],
  ["M9", 173.438, 77.000],
  ["M9", 173.438, 81.000],
  ["M9", 179.688, 69.000],
  ["M9", 179.688, 73.000],
  ["M9", 179.688, 77.000],
  ["M9", 179.688, 81.000],
  ["M9", 167.188, 169.000],
  ["M9", 167.188, 173.000],
  ["M9", 167.188, 177.000],
  ["M9", 167.188, 181.000],
  ["M9", 173.438, 169.000],
  ["M9", 173.438, 173.000],
  ["M9", 173.438, 177.000],
  ["M9", 173.438, 181.000],
  ["M9", 179.688, 169.000],
  ["M9", 179.688, 173.000],
  ["M9", 179.688, 177.000],
  ["M9", 179.688, 181.000],
  ["M9", 217.188, 19.000],
  ["M9", 217.188, 23.000],
  ["M9", 217.188, 27.000],
  ["M9", 217.188, 31.000],
  ["M9", 223.438, 19.000],
  ["M9", 223.438, 23.000],
  ["M9", 223.438, 27.000],
  ["M9", 223.438, 31.000],
  ["M9", 229.688, 19.000],
  ["M9", 229.688, 23.000],
  ["M9", 229.688, 27.000],
  ["M9", 229.688, 31.000],
  ["M9", 217.188, 119.000],
  ["M9", 217.188, 123.000],
  ["M9", 217.188, 127.000],
  ["M9", 217.188, 131.000],
  ["M9", 223.438, 119.000],
  ["M9", 223.438, 123.000],
  ["M9", 223.438, 127.000],
  ["M9", 223.438, 131.000],
  ["M9", 229.688, 119.000],
  ["M9", 229.688, 123.000],
  ["M9", 229.688, 127.000],
  ["M9", 229.688, 131.000],
  ["M9", 267.188, 69.000],
  ["M9", 267.188, 73.000],
  ["M9", 267.188, 77.000],
  ["M9", 267.188, 81.000],
  ["M9", 273.438, 69.000],
  ["M9", 273.438, 73.000],
  ["M9", 273.438, 77.000],
  ["M9", 273.438, 81.000],
  ["M9", 267.188, 169.000],
  ["M9", 267.188, 173.000],
  ["M9", 267.188, 177.000],
  ["M9", 267.188, 181.000],
  ["M9", 273.438, 169.000],
  ["M9", 273.438, 173.000],
  ["M9", 273.438, 177.000],
  ["M9", 273.438, 181.000]
]
sources.VSS = [
  ["M9", 20.313, 69.000],
  ["M9", 20.313, 73.000],
  ["M9", 20.313, 77.000],
  ["M9", 20.313, 81.000],
  ["M9", 26.563, 69.000],
  ["M9", 26.563, 73.000],
  ["M9", 26.563, 77.000],
  ["M9", 26.563, 81.000],
  ["M9", 32.813, 69.000],
  ["M9", 32.813, 73.000],
  ["M9", 32.813, 77.000],
  ["M9", 32.813, 81.000],
  ["M9", 20.313, 169.000],
  ["M9", 20.313, 173.000],
  ["M9", 20.313, 177.000],
  ["M9", 20.313, 181.000],
  ["M9", 26.563, 169.000],
  ["M9", 26.563, 173.000],
  ["M9", 26.563, 177.000],
  ["M9", 26.563, 181.000],
  ["M9", 32.813, 169.000],
  ["M9", 32.813, 173.000],
  ["M9", 32.813, 177.000],
  ["M9", 32.813, 181.000],
  ["M9", 70.313, 19.000],
  ["M9", 70.313, 23.000],
  ["M9", 70.313, 27.000],
  ["M9", 70.313, 31.000],
  ["M9", 76.563, 19.000],
  ["M9", 76.563, 23.000],
  ["M9", 76.563, 27.000],
  ["M9", 76.563, 31.000],
  ["M9", 82.813, 19.000],
  ["M9", 82.813, 23.000],
  ["M9", 82.813, 27.000],
  ["M9", 82.813, 31.000],
  ["M9", 70.313, 119.000],
  ["M9", 70.313, 123.000],
  ["M9", 70.313, 127.000],
  ["M9", 70.313, 131.000],
  ["M9", 76.563, 119.000],
  ["M9", 76.563, 123.000],
  ["M9", 76.563, 127.000],
  ["M9", 76.563, 131.000],
  ["M9", 82.813, 119.000],
  ["M9", 82.813, 123.000],
  ["M9", 82.813, 127.000],
  ["M9", 82.813, 131.000],
  ["M9", 120.313, 69.000],
  ["M9", 120.313, 73.000],
  ["M9", 120.313, 77.000],
  ["M9", 120.313, 81.000],
  ["M9", 126.563, 69.000],
  ["M9", 126.563, 73.000],
  ["M9", 126.563, 77.000],
  ["M9", 126.563, 81.000],
  ["M9", 132.813, 69.000],
  ["M9", 132.813, 73.000],
  ["M9", 132.813, 77.000],
  ["M9", 132.813, 81.000],
  ["M9", 120.313, 169.000],
  ["M9", 120.313, 173.000],
  ["M9", 120.313, 177.000],
  ["M9", 120.313, 181.000],
  ["M9", 126.563, 169.000],
  ["M9", 126.563, 173.000],
  ["M9", 126.563, 177.000],
  ["M9", 126.563, 181.000],
  ["M9", 132.813, 169.000],
  ["M9", 132.813, 173.000],
  ["M9", 132.813, 177.000],
  ["M9", 132.813, 181.000],
  ["M9", 170.313, 19.000],
  ["M9", 170.313, 23.000],
  ["M9", 170.313, 27.000],
  ["M9", 170.313, 31.000],
  ["M9", 176.563, 19.000],
  ["M9", 176.563, 23.000],
  ["M9", 176.563, 27.000],
  ["M9", 176.563, 31.000],
  ["M9", 182.813, 19.000],
  ["M9", 182.813, 23.000],
  ["M9", 182.813, 27.000],
  ["M9", 182.813, 31.000],
  ["M9", 170.313, 119.000],
  ["M9", 170.313, 123.000],
  ["M9", 170.313, 127.000],
  ["M9", 170.313, 131.000],
  ["M9", 176.563, 119.000],
  ["M9", 176.563, 123.000],
  ["M9", 176.563, 127.000],
  ["M9", 176.563, 131.000],
  ["M9", 182.813, 119.000],
  ["M9", 182.813, 123.000],
  ["M9", 182.813, 127.000],
  ["M9", 182.813, 131.000],
  ["M9", 220.313, 69.000],
  ["M9", 220.313, 73.000],
  ["M9", 220.313, 77.000],
  ["M9", 220.313, 81.000],
  ["M9", 226.563, 69.000],
  ["M9", 226.563, 73.000],
  ["M9", 226.563, 77.000],
  ["M9", 226.563, 81.000],
  ["M9", 232.813, 69.000],
  ["M9", 232.813, 73.000],
  ["M9", 232.813, 77.000],
  ["M9", 232.813, 81.000],
  ["M9", 220.313, 169.000],
  ["M9", 220.313, 173.000],
  ["M9", 220.313, 177.000],
  ["M9", 220.313, 181.000],
  ["M9", 226.563, 169.000],
  ["M9", 226.563, 173.000],
  ["M9", 226.563, 177.000],
  ["M9", 226.563, 181.000],
  ["M9", 232.813, 169.000],
  ["M9", 232.813, 173.000],
  ["M9", 232.813, 177.000],
  ["M9", 232.813, 181.000],
  ["M9", 270.313, 19.000],
  ["M9", 270.313, 23.000],
  ["M9", 270.313, 27.000],
  ["M9", 270.313, 31.000],
  ["M9", 276.563, 19.000],
  ["M9", 276.563, 23.000],
  ["M9", 276.563, 27.000],
  ["M9", 276.563, 31.000],
  ["M9", 270.313, 119.000],
  ["M9", 270.313, 123.000],
  ["M9", 270.313, 127.000],
  ["M9", 270.313, 131.000],
  ["M9", 276.563, 119.000],
  ["M9", 276.563, 123.000],
  ["M9", 276.563, 127.000],
  ["M9", 276.563, 131.000]
]
