# 9 VDD and 9 VSS bumps of 16 um on a 50 um pitch, written by scripts/power_sources.py from final.def
[power]
sources.VDD = [
  ["M9", 16.696, 93.840],
  ["M9", 16.696, 97.840],
  ["M9", 16.696, 101.840],
  ["M9", 16.696, 105.840],
  ["M9", 70.696, 93.840],
  ["M9", 70.696, 97.840],
  ["M9", 70.696, 101.840],
  ["M9", 70.696, 105.840],
  ["M9", 113.896, 93.840],
  ["M9", 113.896, 97.840],
  ["M9", 113.896, 101.840],
  ["M9", 113.896, 105.840],
  ["M9", 124.696, 93.840],
  ["M9", 124.696, 97.840],
  ["M9", 124.696, 101.840],
  ["M9", 124.696, 105.840],
  ["M9", 167.896, 93.840],
  ["M9", 167.896, 97.840],
  ["M9", 167.896, 101.840],
  ["M9", 167.896, 105.840],
  ["M9", 211.096, 93.840],
  ["M9", 211.096, 97.840],
  ["M9", 211.096, 101.840],
  ["M9", 211.096, 105.840],
  ["M9", 221.896, 93.840],
  ["M9", 221.896, 97.840],
  ["M9", 221.896, 101.840],
  ["M9", 221.896, 105.840],
  ["M9", 38.296, 43.840],
  ["M9", 38.296, 47.840],
  ["M9", 38.296, 51.840],
  ["M9", 38.296, 55.840],
  ["M9", 49.096, 43.840],
  ["M9", 49.096, 47.840],
  ["M9", 49.096, 51.840],
  ["M9", 49.096, 55.840],
  ["M9", 92.296, 43.840],
  ["M9", 92.296, 47.840],
  ["M9", 92.296, 51.840],
  ["M9", 92.296, 55.840],
  ["M9", 135.496, 43.840],
  ["M9", 135.496, 47.840],
  ["M9", 135.496, 51.840],
  ["M9", 135.496, 55.840],
  ["M9", 146.296, 43.840],
  ["M9", 146.296, 47.840],
  ["M9", 146.296, 51.840],
  ["M9", 146.296, 55.840],
  ["M9", 189.496, 43.840],
  ["M9", 189.496, 47.840],
  ["M9", 189.496, 51.840],
  ["M9", 189.496, 55.840],
]
sources.VSS = [
  ["M9", 35.696, 93.840],
  ["M9", 35.696, 97.840],
  ["M9", 35.696, 101.840],
  ["M9", 35.696, 105.840],
  ["M9", 46.496, 93.840],
  ["M9", 46.496, 97.840],
  ["M9", 46.496, 101.840],
  ["M9", 46.496, 105.840],
  ["M9", 89.696, 93.840],
  ["M9", 89.696, 97.840],
  ["M9", 89.696, 101.840],
  ["M9", 89.696, 105.840],
  ["M9", 143.696, 93.840],
  ["M9", 143.696, 97.840],
  ["M9", 143.696, 101.840],
  ["M9", 143.696, 105.840],
  ["M9", 186.896, 93.840],
  ["M9", 186.896, 97.840],
  ["M9", 186.896, 101.840],
  ["M9", 186.896, 105.840],
  ["M9", 197.696, 93.840],
  ["M9", 197.696, 97.840],
  ["M9", 197.696, 101.840],
  ["M9", 197.696, 105.840],
  ["M9", 14.096, 43.840],
  ["M9", 14.096, 47.840],
  ["M9", 14.096, 51.840],
  ["M9", 14.096, 55.840],
  ["M9", 68.096, 43.840],
  ["M9", 68.096, 47.840],
  ["M9", 68.096, 51.840],
  ["M9", 68.096, 55.840],
  ["M9", 111.296, 43.840],
  ["M9", 111.296, 47.840],
  ["M9", 111.296, 51.840],
  ["M9", 111.296, 55.840],
  ["M9", 122.096, 43.840],
  ["M9", 122.096, 47.840],
  ["M9", 122.096, 51.840],
  ["M9", 122.096, 55.840],
  ["M9", 165.296, 43.840],
  ["M9", 165.296, 47.840],
  ["M9", 165.296, 51.840],
  ["M9", 165.296, 55.840],
  ["M9", 219.296, 43.840],
  ["M9", 219.296, 47.840],
  ["M9", 219.296, 51.840],
  ["M9", 219.296, 55.840],
]
