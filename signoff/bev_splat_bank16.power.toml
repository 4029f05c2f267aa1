# 11 VDD and 11 VSS bumps of 16 um on a 50 um pitch, written by scripts/power_sources.py from 8_detail_place.def
[power]
sources.VDD = [
  ["M9", 38.080, 99.872],
  ["M9", 38.080, 103.872],
  ["M9", 38.080, 107.872],
  ["M9", 38.080, 111.872],
  ["M9", 81.280, 99.872],
  ["M9", 81.280, 103.872],
  ["M9", 81.280, 107.872],
  ["M9", 81.280, 111.872],
  ["M9", 92.080, 99.872],
  ["M9", 92.080, 103.872],
  ["M9", 92.080, 107.872],
  ["M9", 92.080, 111.872],
  ["M9", 135.280, 99.872],
  ["M9", 135.280, 103.872],
  ["M9", 135.280, 107.872],
  ["M9", 135.280, 111.872],
  ["M9", 178.480, 99.872],
  ["M9", 178.480, 103.872],
  ["M9", 178.480, 107.872],
  ["M9", 178.480, 111.872],
  ["M9", 189.280, 99.872],
  ["M9", 189.280, 103.872],
  ["M9", 189.280, 107.872],
  ["M9", 189.280, 111.872],
  ["M9", 232.480, 99.872],
  ["M9", 232.480, 103.872],
  ["M9", 232.480, 107.872],
  ["M9", 232.480, 111.872],
  ["M9", 5.680, 49.872],
  ["M9", 5.680, 53.872],
  ["M9", 5.680, 57.872],
  ["M9", 5.680, 61.872],
  ["M9", 16.480, 49.872],
  ["M9", 16.480, 53.872],
  ["M9", 16.480, 57.872],
  ["M9", 16.480, 61.872],
  ["M9", 59.680, 49.872],
  ["M9", 59.680, 53.872],
  ["M9", 59.680, 57.872],
  ["M9", 59.680, 61.872],
  ["M9", 102.880, 49.872],
  ["M9", 102.880, 53.872],
  ["M9", 102.880, 57.872],
  ["M9", 102.880, 61.872],
  ["M9", 113.680, 49.872],
  ["M9", 113.680, 53.872],
  ["M9", 113.680, 57.872],
  ["M9", 113.680, 61.872],
  ["M9", 156.880, 49.872],
  ["M9", 156.880, 53.872],
  ["M9", 156.880, 57.872],
  ["M9", 156.880, 61.872],
  ["M9", 210.880, 49.872],
  ["M9", 210.880, 53.872],
  ["M9", 210.880, 57.872],
  ["M9", 210.880, 61.872],
  ["M9", 254.080, 49.872],
  ["M9", 254.080, 53.872],
  ["M9", 254.080, 57.872],
  ["M9", 254.080, 61.872],
  ["M9", 264.880, 49.872],
  ["M9", 264.880, 53.872],
  ["M9", 264.880, 57.872],
  ["M9", 264.880, 61.872],
]
sources.VSS = [
  ["M9", 3.080, 99.872],
  ["M9", 3.080, 103.872],
  ["M9", 3.080, 107.872],
  ["M9", 3.080, 111.872],
  ["M9", 13.880, 99.872],
  ["M9", 13.880, 103.872],
  ["M9", 13.880, 107.872],
  ["M9", 13.880, 111.872],
  ["M9", 57.080, 99.872],
  ["M9", 57.080, 103.872],
  ["M9", 57.080, 107.872],
  ["M9", 57.080, 111.872],
  ["M9", 111.080, 99.872],
  ["M9", 111.080, 103.872],
  ["M9", 111.080, 107.872],
  ["M9", 111.080, 111.872],
  ["M9", 154.280, 99.872],
  ["M9", 154.280, 103.872],
  ["M9", 154.280, 107.872],
  ["M9", 154.280, 111.872],
  ["M9", 165.080, 99.872],
  ["M9", 165.080, 103.872],
  ["M9", 165.080, 107.872],
  ["M9", 165.080, 111.872],
  ["M9", 208.280, 99.872],
  ["M9", 208.280, 103.872],
  ["M9", 208.280, 107.872],
  ["M9", 208.280, 111.872],
  ["M9", 262.280, 99.872],
  ["M9", 262.280, 103.872],
  ["M9", 262.280, 107.872],
  ["M9", 262.280, 111.872],
  ["M9", 35.480, 49.872],
  ["M9", 35.480, 53.872],
  ["M9", 35.480, 57.872],
  ["M9", 35.480, 61.872],
  ["M9", 78.680, 49.872],
  ["M9", 78.680, 53.872],
  ["M9", 78.680, 57.872],
  ["M9", 78.680, 61.872],
  ["M9", 89.480, 49.872],
  ["M9", 89.480, 53.872],
  ["M9", 89.480, 57.872],
  ["M9", 89.480, 61.872],
  ["M9", 132.680, 49.872],
  ["M9", 132.680, 53.872],
  ["M9", 132.680, 57.872],
  ["M9", 132.680, 61.872],
  ["M9", 186.680, 49.872],
  ["M9", 186.680, 53.872],
  ["M9", 186.680, 57.872],
  ["M9", 186.680, 61.872],
  ["M9", 229.880, 49.872],
  ["M9", 229.880, 53.872],
  ["M9", 229.880, 57.872],
  ["M9", 229.880, 61.872],
  ["M9", 240.680, 49.872],
  ["M9", 240.680, 53.872],
  ["M9", 240.680, 57.872],
  ["M9", 240.680, 61.872],
]
