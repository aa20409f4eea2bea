# Bump sites of the top's supply, written by scripts/bump_sites.tcl from the top floorplan
# (make bumps). Each bump feeds every M9 strap of its net under the pad at three points.

[power]
sources.VDD = [
  ["M9", 8.480, 14.600],
  ["M9", 8.480, 21.600],
  ["M9", 8.480, 28.600],
  ["M9", 13.880, 14.600],
  ["M9", 13.880, 21.600],
  ["M9", 13.880, 28.600],
  ["M9", 8.480, 57.800],
  ["M9", 8.480, 64.800],
  ["M9", 8.480, 71.800],
  ["M9", 13.880, 57.800],
  ["M9", 13.880, 64.800],
  ["M9", 13.880, 71.800],
  ["M9", 8.480, 101.000],
  ["M9", 8.480, 108.000],
  ["M9", 8.480, 115.000],
  ["M9", 13.880, 101.000],
  ["M9", 13.880, 108.000],
  ["M9", 13.880, 115.000],
  ["M9", 8.480, 144.200],
  ["M9", 8.480, 151.200],
  ["M9", 8.480, 158.200],
  ["M9", 13.880, 144.200],
  ["M9", 13.880, 151.200],
  ["M9", 13.880, 158.200],
  ["M9", 8.480, 187.400],
  ["M9", 8.480, 194.400],
  ["M9", 8.480, 201.400],
  ["M9", 13.880, 187.400],
  ["M9", 13.880, 194.400],
  ["M9", 13.880, 201.400],
  ["M9", 46.280, 14.600],
  ["M9", 46.280, 21.600],
  ["M9", 46.280, 28.600],
  ["M9", 51.680, 14.600],
  ["M9", 51.680, 21.600],
  ["M9", 51.680, 28.600],
  ["M9", 57.080, 14.600],
  ["M9", 57.080, 21.600],
  ["M9", 57.080, 28.600],
  ["M9", 46.280, 57.800],
  ["M9", 46.280, 64.800],
  ["M9", 46.280, 71.800],
  ["M9", 51.680, 57.800],
  ["M9", 51.680, 64.800],
  ["M9", 51.680, 71.800],
  ["M9", 57.080, 57.800],
  ["M9", 57.080, 64.800],
  ["M9", 57.080, 71.800],
  ["M9", 46.280, 101.000],
  ["M9", 46.280, 108.000],
  ["M9", 46.280, 115.000],
  ["M9", 51.680, 101.000],
  ["M9", 51.680, 108.000],
  ["M9", 51.680, 115.000],
  ["M9", 57.080, 101.000],
  ["M9", 57.080, 108.000],
  ["M9", 57.080, 115.000],
  ["M9", 46.280, 144.200],
  ["M9", 46.280, 151.200],
  ["M9", 46.280, 158.200],
  ["M9", 51.680, 144.200],
  ["M9", 51.680, 151.200],
  ["M9", 51.680, 158.200],
  ["M9", 57.080, 144.200],
  ["M9", 57.080, 151.200],
  ["M9", 57.080, 158.200],
  ["M9", 46.280, 187.400],
  ["M9", 46.280, 194.400],
  ["M9", 46.280, 201.400],
  ["M9", 51.680, 187.400],
  ["M9", 51.680, 194.400],
  ["M9", 51.680, 201.400],
  ["M9", 57.080, 187.400],
  ["M9", 57.080, 194.400],
  ["M9", 57.080, 201.400],
  ["M9", 89.480, 14.600],
  ["M9", 89.480, 21.600],
  ["M9", 89.480, 28.600],
  ["M9", 94.880, 14.600],
  ["M9", 94.880, 21.600],
  ["M9", 94.880, 28.600],
  ["M9", 100.280, 14.600],
  ["M9", 100.280, 21.600],
  ["M9", 100.280, 28.600],
  ["M9", 89.480, 57.800],
  ["M9", 89.480, 64.800],
  ["M9", 89.480, 71.800],
  ["M9", 94.880, 57.800],
  ["M9", 94.880, 64.800],
  ["M9", 94.880, 71.800],
  ["M9", 100.280, 57.800],
  ["M9", 100.280, 64.800],
  ["M9", 100.280, 71.800],
  ["M9", 89.480, 101.000],
  ["M9", 89.480, 108.000],
  ["M9", 89.480, 115.000],
  ["M9", 94.880, 101.000],
  ["M9", 94.880, 108.000],
  ["M9", 94.880, 115.000],
  ["M9", 100.280, 101.000],
  ["M9", 100.280, 108.000],
  ["M9", 100.280, 115.000],
  ["M9", 89.480, 144.200],
  ["M9", 89.480, 151.200],
  ["M9", 89.480, 158.200],
  ["M9", 94.880, 144.200],
  ["M9", 94.880, 151.200],
  ["M9", 94.880, 158.200],
  ["M9", 100.280, 144.200],
  ["M9", 100.280, 151.200],
  ["M9", 100.280, 158.200],
  ["M9", 89.480, 187.400],
  ["M9", 89.480, 194.400],
  ["M9", 89.480, 201.400],
  ["M9", 94.880, 187.400],
  ["M9", 94.880, 194.400],
  ["M9", 94.880, 201.400],
  ["M9", 100.280, 187.400],
  ["M9", 100.280, 194.400],
  ["M9", 100.280, 201.400],
  ["M9", 132.680, 14.600],
  ["M9", 132.680, 21.600],
  ["M9", 132.680, 28.600],
  ["M9", 138.080, 14.600],
  ["M9", 138.080, 21.600],
  ["M9", 138.080, 28.600],
  ["M9", 143.480, 14.600],
  ["M9", 143.480, 21.600],
  ["M9", 143.480, 28.600],
  ["M9", 132.680, 57.800],
  ["M9", 132.680, 64.800],
  ["M9", 132.680, 71.800],
  ["M9", 138.080, 57.800],
  ["M9", 138.080, 64.800],
  ["M9", 138.080, 71.800],
  ["M9", 143.480, 57.800],
  ["M9", 143.480, 64.800],
  ["M9", 143.480, 71.800],
  ["M9", 132.680, 101.000],
  ["M9", 132.680, 108.000],
  ["M9", 132.680, 115.000],
  ["M9", 138.080, 101.000],
  ["M9", 138.080, 108.000],
  ["M9", 138.080, 115.000],
  ["M9", 143.480, 101.000],
  ["M9", 143.480, 108.000],
  ["M9", 143.480, 115.000],
  ["M9", 132.680, 144.200],
  ["M9", 132.680, 151.200],
  ["M9", 132.680, 158.200],
  ["M9", 138.080, 144.200],
  ["M9", 138.080, 151.200],
  ["M9", 138.080, 158.200],
  ["M9", 143.480, 144.200],
  ["M9", 143.480, 151.200],
  ["M9", 143.480, 158.200],
  ["M9", 132.680, 187.400],
  ["M9", 132.680, 194.400],
  ["M9", 132.680, 201.400],
  ["M9", 138.080, 187.400],
  ["M9", 138.080, 194.400],
  ["M9", 138.080, 201.400],
  ["M9", 143.480, 187.400],
  ["M9", 143.480, 194.400],
  ["M9", 143.480, 201.400],
  ["M9", 175.880, 14.600],
  ["M9", 175.880, 21.600],
  ["M9", 175.880, 28.600],
  ["M9", 181.280, 14.600],
  ["M9", 181.280, 21.600],
  ["M9", 181.280, 28.600],
  ["M9", 186.680, 14.600],
  ["M9", 186.680, 21.600],
  ["M9", 186.680, 28.600],
  ["M9", 175.880, 57.800],
  ["M9", 175.880, 64.800],
  ["M9", 175.880, 71.800],
  ["M9", 181.280, 57.800],
  ["M9", 181.280, 64.800],
  ["M9", 181.280, 71.800],
  ["M9", 186.680, 57.800],
  ["M9", 186.680, 64.800],
  ["M9", 186.680, 71.800],
  ["M9", 175.880, 101.000],
  ["M9", 175.880, 108.000],
  ["M9", 175.880, 115.000],
  ["M9", 181.280, 101.000],
  ["M9", 181.280, 108.000],
  ["M9", 181.280, 115.000],
  ["M9", 186.680, 101.000],
  ["M9", 186.680, 108.000],
  ["M9", 186.680, 115.000],
  ["M9", 175.880, 144.200],
  ["M9", 175.880, 151.200],
  ["M9", 175.880, 158.200],
  ["M9", 181.280, 144.200],
  ["M9", 181.280, 151.200],
  ["M9", 181.280, 158.200],
  ["M9", 186.680, 144.200],
  ["M9", 186.680, 151.200],
  ["M9", 186.680, 158.200],
  ["M9", 175.880, 187.400],
  ["M9", 175.880, 194.400],
  ["M9", 175.880, 201.400],
  ["M9", 181.280, 187.400],
  ["M9", 181.280, 194.400],
  ["M9", 181.280, 201.400],
  ["M9", 186.680, 187.400],
  ["M9", 186.680, 194.400],
  ["M9", 186.680, 201.400],
  ["M9", 219.080, 14.600],
  ["M9", 219.080, 21.600],
  ["M9", 219.080, 28.600],
  ["M9", 224.480, 14.600],
  ["M9", 224.480, 21.600],
  ["M9", 224.480, 28.600],
  ["M9", 229.880, 14.600],
  ["M9", 229.880, 21.600],
  ["M9", 229.880, 28.600],
  ["M9", 219.080, 57.800],
  ["M9", 219.080, 64.800],
  ["M9", 219.080, 71.800],
  ["M9", 224.480, 57.800],
  ["M9", 224.480, 64.800],
  ["M9", 224.480, 71.800],
  ["M9", 229.880, 57.800],
  ["M9", 229.880, 64.800],
  ["M9", 229.880, 71.800],
  ["M9", 219.080, 101.000],
  ["M9", 219.080, 108.000],
  ["M9", 219.080, 115.000],
  ["M9", 224.480, 101.000],
  ["M9", 224.480, 108.000],
  ["M9", 224.480, 115.000],
  ["M9", 229.880, 101.000],
  ["M9", 229.880, 108.000],
  ["M9", 229.880, 115.000],
  ["M9", 262.280, 14.600],
  ["M9", 262.280, 21.600],
  ["M9", 262.280, 28.600],
  ["M9", 267.680, 14.600],
  ["M9", 267.680, 21.600],
  ["M9", 267.680, 28.600],
  ["M9", 273.080, 14.600],
  ["M9", 273.080, 21.600],
  ["M9", 273.080, 28.600],
  ["M9", 262.280, 57.800],
  ["M9", 262.280, 64.800],
  ["M9", 262.280, 71.800],
  ["M9", 267.680, 57.800],
  ["M9", 267.680, 64.800],
  ["M9", 267.680, 71.800],
  ["M9", 273.080, 57.800],
  ["M9", 273.080, 64.800],
  ["M9", 273.080, 71.800],
  ["M9", 262.280, 101.000],
  ["M9", 262.280, 108.000],
  ["M9", 262.280, 115.000],
  ["M9", 267.680, 101.000],
  ["M9", 267.680, 108.000],
  ["M9", 267.680, 115.000],
  ["M9", 273.080, 101.000],
  ["M9", 273.080, 108.000],
  ["M9", 273.080, 115.000],
  ["M9", 305.480, 14.600],
  ["M9", 305.480, 21.600],
  ["M9", 305.480, 28.600],
  ["M9", 310.880, 14.600],
  ["M9", 310.880, 21.600],
  ["M9", 310.880, 28.600],
  ["M9", 316.280, 14.600],
  ["M9", 316.280, 21.600],
  ["M9", 316.280, 28.600],
  ["M9", 305.480, 57.800],
  ["M9", 305.480, 64.800],
  ["M9", 305.480, 71.800],
  ["M9", 310.880, 57.800],
  ["M9", 310.880, 64.800],
  ["M9", 310.880, 71.800],
  ["M9", 316.280, 57.800],
  ["M9", 316.280, 64.800],
  ["M9", 316.280, 71.800],
  ["M9", 305.480, 101.000],
  ["M9", 305.480, 108.000],
  ["M9", 305.480, 115.000],
  ["M9", 310.880, 101.000],
  ["M9", 310.880, 108.000],
  ["M9", 310.880, 115.000],
  ["M9", 316.280, 101.000],
  ["M9", 316.280, 108.000],
  ["M9", 316.280, 115.000],
  ["M9", 348.680, 14.600],
  ["M9", 348.680, 21.600],
  ["M9", 348.680, 28.600],
  ["M9", 354.080, 14.600],
  ["M9", 354.080, 21.600],
  ["M9", 354.080, 28.600],
  ["M9", 359.480, 14.600],
  ["M9", 359.480, 21.600],
  ["M9", 359.480, 28.600],
  ["M9", 348.680, 57.800],
  ["M9", 348.680, 64.800],
  ["M9", 348.680, 71.800],
  ["M9", 354.080, 57.800],
  ["M9", 354.080, 64.800],
  ["M9", 354.080, 71.800],
  ["M9", 359.480, 57.800],
  ["M9", 359.480, 64.800],
  ["M9", 359.480, 71.800],
  ["M9", 348.680, 101.000],
  ["M9", 348.680, 108.000],
  ["M9", 348.680, 115.000],
  ["M9", 354.080, 101.000],
  ["M9", 354.080, 108.000],
  ["M9", 354.080, 115.000],
  ["M9", 359.480, 101.000],
  ["M9", 359.480, 108.000],
  ["M9", 359.480, 115.000],
  ["M9", 391.880, 14.600],
  ["M9", 391.880, 21.600],
  ["M9", 391.880, 28.600],
  ["M9", 397.280, 14.600],
  ["M9", 397.280, 21.600],
  ["M9", 397.280, 28.600],
  ["M9", 402.680, 14.600],
  ["M9", 402.680, 21.600],
  ["M9", 402.680, 28.600],
  ["M9", 391.880, 57.800],
  ["M9", 391.880, 64.800],
  ["M9", 391.880, 71.800],
  ["M9", 397.280, 57.800],
  ["M9", 397.280, 64.800],
  ["M9", 397.280, 71.800],
  ["M9", 402.680, 57.800],
  ["M9", 402.680, 64.800],
  ["M9", 402.680, 71.800],
  ["M9", 391.880, 101.000],
  ["M9", 391.880, 108.000],
  ["M9", 391.880, 115.000],
  ["M9", 397.280, 101.000],
  ["M9", 397.280, 108.000],
  ["M9", 397.280, 115.000],
  ["M9", 402.680, 101.000],
  ["M9", 402.680, 108.000],
  ["M9", 402.680, 115.000],
]
sources.VSS = [
  ["M9", 6.480, 36.200],
  ["M9", 6.480, 43.200],
  ["M9", 6.480, 50.200],
  ["M9", 11.880, 36.200],
  ["M9", 11.880, 43.200],
  ["M9", 11.880, 50.200],
  ["M9", 6.480, 79.400],
  ["M9", 6.480, 86.400],
  ["M9", 6.480, 93.400],
  ["M9", 11.880, 79.400],
  ["M9", 11.880, 86.400],
  ["M9", 11.880, 93.400],
  ["M9", 6.480, 122.600],
  ["M9", 6.480, 129.600],
  ["M9", 6.480, 136.600],
  ["M9", 11.880, 122.600],
  ["M9", 11.880, 129.600],
  ["M9", 11.880, 136.600],
  ["M9", 6.480, 165.800],
  ["M9", 6.480, 172.800],
  ["M9", 6.480, 179.800],
  ["M9", 11.880, 165.800],
  ["M9", 11.880, 172.800],
  ["M9", 11.880, 179.800],
  ["M9", 6.480, 209.000],
  ["M9", 6.480, 216.000],
  ["M9", 6.480, 223.000],
  ["M9", 11.880, 209.000],
  ["M9", 11.880, 216.000],
  ["M9", 11.880, 223.000],
  ["M9", 44.280, 36.200],
  ["M9", 44.280, 43.200],
  ["M9", 44.280, 50.200],
  ["M9", 49.680, 36.200],
  ["M9", 49.680, 43.200],
  ["M9", 49.680, 50.200],
  ["M9", 55.080, 36.200],
  ["M9", 55.080, 43.200],
  ["M9", 55.080, 50.200],
  ["M9", 44.280, 79.400],
  ["M9", 44.280, 86.400],
  ["M9", 44.280, 93.400],
  ["M9", 49.680, 79.400],
  ["M9", 49.680, 86.400],
  ["M9", 49.680, 93.400],
  ["M9", 55.080, 79.400],
  ["M9", 55.080, 86.400],
  ["M9", 55.080, 93.400],
  ["M9", 44.280, 122.600],
  ["M9", 44.280, 129.600],
  ["M9", 44.280, 136.600],
  ["M9", 49.680, 122.600],
  ["M9", 49.680, 129.600],
  ["M9", 49.680, 136.600],
  ["M9", 55.080, 122.600],
  ["M9", 55.080, 129.600],
  ["M9", 55.080, 136.600],
  ["M9", 44.280, 165.800],
  ["M9", 44.280, 172.800],
  ["M9", 44.280, 179.800],
  ["M9", 49.680, 165.800],
  ["M9", 49.680, 172.800],
  ["M9", 49.680, 179.800],
  ["M9", 55.080, 165.800],
  ["M9", 55.080, 172.800],
  ["M9", 55.080, 179.800],
  ["M9", 44.280, 209.000],
  ["M9", 44.280, 216.000],
  ["M9", 44.280, 223.000],
  ["M9", 49.680, 209.000],
  ["M9", 49.680, 216.000],
  ["M9", 49.680, 223.000],
  ["M9", 55.080, 209.000],
  ["M9", 55.080, 216.000],
  ["M9", 55.080, 223.000],
  ["M9", 87.480, 36.200],
  ["M9", 87.480, 43.200],
  ["M9", 87.480, 50.200],
  ["M9", 92.880, 36.200],
  ["M9", 92.880, 43.200],
  ["M9", 92.880, 50.200],
  ["M9", 98.280, 36.200],
  ["M9", 98.280, 43.200],
  ["M9", 98.280, 50.200],
  ["M9", 87.480, 79.400],
  ["M9", 87.480, 86.400],
  ["M9", 87.480, 93.400],
  ["M9", 92.880, 79.400],
  ["M9", 92.880, 86.400],
  ["M9", 92.880, 93.400],
  ["M9", 98.280, 79.400],
  ["M9", 98.280, 86.400],
  ["M9", 98.280, 93.400],
  ["M9", 87.480, 122.600],
  ["M9", 87.480, 129.600],
  ["M9", 87.480, 136.600],
  ["M9", 92.880, 122.600],
  ["M9", 92.880, 129.600],
  ["M9", 92.880, 136.600],
  ["M9", 98.280, 122.600],
  ["M9", 98.280, 129.600],
  ["M9", 98.280, 136.600],
  ["M9", 87.480, 165.800],
  ["M9", 87.480, 172.800],
  ["M9", 87.480, 179.800],
  ["M9", 92.880, 165.800],
  ["M9", 92.880, 172.800],
  ["M9", 92.880, 179.800],
  ["M9", 98.280, 165.800],
  ["M9", 98.280, 172.800],
  ["M9", 98.280, 179.800],
  ["M9", 87.480, 209.000],
  ["M9", 87.480, 216.000],
  ["M9", 87.480, 223.000],
  ["M9", 92.880, 209.000],
  ["M9", 92.880, 216.000],
  ["M9", 92.880, 223.000],
  ["M9", 98.280, 209.000],
  ["M9", 98.280, 216.000],
  ["M9", 98.280, 223.000],
  ["M9", 130.680, 36.200],
  ["M9", 130.680, 43.200],
  ["M9", 130.680, 50.200],
  ["M9", 136.080, 36.200],
  ["M9", 136.080, 43.200],
  ["M9", 136.080, 50.200],
  ["M9", 141.480, 36.200],
  ["M9", 141.480, 43.200],
  ["M9", 141.480, 50.200],
  ["M9", 130.680, 79.400],
  ["M9", 130.680, 86.400],
  ["M9", 130.680, 93.400],
  ["M9", 136.080, 79.400],
  ["M9", 136.080, 86.400],
  ["M9", 136.080, 93.400],
  ["M9", 141.480, 79.400],
  ["M9", 141.480, 86.400],
  ["M9", 141.480, 93.400],
  ["M9", 130.680, 122.600],
  ["M9", 130.680, 129.600],
  ["M9", 130.680, 136.600],
  ["M9", 136.080, 122.600],
  ["M9", 136.080, 129.600],
  ["M9", 136.080, 136.600],
  ["M9", 141.480, 122.600],
  ["M9", 141.480, 129.600],
  ["M9", 141.480, 136.600],
  ["M9", 130.680, 165.800],
  ["M9", 130.680, 172.800],
  ["M9", 130.680, 179.800],
  ["M9", 136.080, 165.800],
  ["M9", 136.080, 172.800],
  ["M9", 136.080, 179.800],
  ["M9", 141.480, 165.800],
  ["M9", 141.480, 172.800],
  ["M9", 141.480, 179.800],
  ["M9", 130.680, 209.000],
  ["M9", 130.680, 216.000],
  ["M9", 130.680, 223.000],
  ["M9", 136.080, 209.000],
  ["M9", 136.080, 216.000],
  ["M9", 136.080, 223.000],
  ["M9", 141.480, 209.000],
  ["M9", 141.480, 216.000],
  ["M9", 141.480, 223.000],
  ["M9", 173.880, 36.200],
  ["M9", 173.880, 43.200],
  ["M9", 173.880, 50.200],
  ["M9", 179.280, 36.200],
  ["M9", 179.280, 43.200],
  ["M9", 179.280, 50.200],
  ["M9", 184.680, 36.200],
  ["M9", 184.680, 43.200],
  ["M9", 184.680, 50.200],
  ["M9", 173.880, 79.400],
  ["M9", 173.880, 86.400],
  ["M9", 173.880, 93.400],
  ["M9", 179.280, 79.400],
  ["M9", 179.280, 86.400],
  ["M9", 179.280, 93.400],
  ["M9", 184.680, 79.400],
  ["M9", 184.680, 86.400],
  ["M9", 184.680, 93.400],
  ["M9", 173.880, 122.600],
  ["M9", 173.880, 129.600],
  ["M9", 173.880, 136.600],
  ["M9", 179.280, 122.600],
  ["M9", 179.280, 129.600],
  ["M9", 179.280, 136.600],
  ["M9", 184.680, 122.600],
  ["M9", 184.680, 129.600],
  ["M9", 184.680, 136.600],
  ["M9", 173.880, 165.800],
  ["M9", 173.880, 172.800],
  ["M9", 173.880, 179.800],
  ["M9", 179.280, 165.800],
  ["M9", 179.280, 172.800],
  ["M9", 179.280, 179.800],
  ["M9", 184.680, 165.800],
  ["M9", 184.680, 172.800],
  ["M9", 184.680, 179.800],
  ["M9", 173.880, 209.000],
  ["M9", 173.880, 216.000],
  ["M9", 173.880, 223.000],
  ["M9", 179.280, 209.000],
  ["M9", 179.280, 216.000],
  ["M9", 179.280, 223.000],
  ["M9", 184.680, 209.000],
  ["M9", 184.680, 216.000],
  ["M9", 184.680, 223.000],
  ["M9", 217.080, 36.200],
  ["M9", 217.080, 43.200],
  ["M9", 217.080, 50.200],
  ["M9", 222.480, 36.200],
  ["M9", 222.480, 43.200],
  ["M9", 222.480, 50.200],
  ["M9", 227.880, 36.200],
  ["M9", 227.880, 43.200],
  ["M9", 227.880, 50.200],
  ["M9", 217.080, 79.400],
  ["M9", 217.080, 86.400],
  ["M9", 217.080, 93.400],
  ["M9", 222.480, 79.400],
  ["M9", 222.480, 86.400],
  ["M9", 222.480, 93.400],
  ["M9", 227.880, 79.400],
  ["M9", 227.880, 86.400],
  ["M9", 227.880, 93.400],
  ["M9", 260.280, 36.200],
  ["M9", 260.280, 43.200],
  ["M9", 260.280, 50.200],
  ["M9", 265.680, 36.200],
  ["M9", 265.680, 43.200],
  ["M9", 265.680, 50.200],
  ["M9", 271.080, 36.200],
  ["M9", 271.080, 43.200],
  ["M9", 271.080, 50.200],
  ["M9", 260.280, 79.400],
  ["M9", 260.280, 86.400],
  ["M9", 260.280, 93.400],
  ["M9", 265.680, 79.400],
  ["M9", 265.680, 86.400],
  ["M9", 265.680, 93.400],
  ["M9", 271.080, 79.400],
  ["M9", 271.080, 86.400],
  ["M9", 271.080, 93.400],
  ["M9", 303.480, 36.200],
  ["M9", 303.480, 43.200],
  ["M9", 303.480, 50.200],
  ["M9", 308.880, 36.200],
  ["M9", 308.880, 43.200],
  ["M9", 308.880, 50.200],
  ["M9", 314.280, 36.200],
  ["M9", 314.280, 43.200],
  ["M9", 314.280, 50.200],
  ["M9", 303.480, 79.400],
  ["M9", 303.480, 86.400],
  ["M9", 303.480, 93.400],
  ["M9", 308.880, 79.400],
  ["M9", 308.880, 86.400],
  ["M9", 308.880, 93.400],
  ["M9", 314.280, 79.400],
  ["M9", 314.280, 86.400],
  ["M9", 314.280, 93.400],
  ["M9", 346.680, 36.200],
  ["M9", 346.680, 43.200],
  ["M9", 346.680, 50.200],
  ["M9", 352.080, 36.200],
  ["M9", 352.080, 43.200],
  ["M9", 352.080, 50.200],
  ["M9", 357.480, 36.200],
  ["M9", 357.480, 43.200],
  ["M9", 357.480, 50.200],
  ["M9", 346.680, 79.400],
  ["M9", 346.680, 86.400],
  ["M9", 346.680, 93.400],
  ["M9", 352.080, 79.400],
  ["M9", 352.080, 86.400],
  ["M9", 352.080, 93.400],
  ["M9", 357.480, 79.400],
  ["M9", 357.480, 86.400],
  ["M9", 357.480, 93.400],
  ["M9", 389.880, 36.200],
  ["M9", 389.880, 43.200],
  ["M9", 389.880, 50.200],
  ["M9", 395.280, 36.200],
  ["M9", 395.280, 43.200],
  ["M9", 395.280, 50.200],
  ["M9", 400.680, 36.200],
  ["M9", 400.680, 43.200],
  ["M9", 400.680, 50.200],
  ["M9", 389.880, 79.400],
  ["M9", 389.880, 86.400],
  ["M9", 389.880, 93.400],
  ["M9", 395.280, 79.400],
  ["M9", 395.280, 86.400],
  ["M9", 395.280, 93.400],
  ["M9", 400.680, 79.400],
  ["M9", 400.680, 86.400],
  ["M9", 400.680, 93.400],
]
