# 9 VDD and 9 VSS bumps of 16 um on a 50 um pitch, written by scripts/power_sources.py from final.def
[power]
sources.VDD = [
  ["M9", 9.568, 91.680],
  ["M9", 9.568, 95.680],
  ["M9", 9.568, 99.680],
  ["M9", 9.568, 103.680],
  ["M9", 20.368, 91.680],
  ["M9", 20.368, 95.680],
  ["M9", 20.368, 99.680],
  ["M9", 20.368, 103.680],
  ["M9", 63.568, 91.680],
  ["M9", 63.568, 95.680],
  ["M9", 63.568, 99.680],
  ["M9", 63.568, 103.680],
  ["M9", 117.568, 91.680],
  ["M9", 117.568, 95.680],
  ["M9", 117.568, 99.680],
  ["M9", 117.568, 103.680],
  ["M9", 160.768, 91.680],
  ["M9", 160.768, 95.680],
  ["M9", 160.768, 99.680],
  ["M9", 160.768, 103.680],
  ["M9", 171.568, 91.680],
  ["M9", 171.568, 95.680],
  ["M9", 171.568, 99.680],
  ["M9", 171.568, 103.680],
  ["M9", 214.768, 91.680],
  ["M9", 214.768, 95.680],
  ["M9", 214.768, 99.680],
  ["M9", 214.768, 103.680],
  ["M9", 41.968, 41.680],
  ["M9", 41.968, 45.680],
  ["M9", 41.968, 49.680],
  ["M9", 41.968, 53.680],
  ["M9", 85.168, 41.680],
  ["M9", 85.168, 45.680],
  ["M9", 85.168, 49.680],
  ["M9", 85.168, 53.680],
  ["M9", 95.968, 41.680],
  ["M9", 95.968, 45.680],
  ["M9", 95.968, 49.680],
  ["M9", 95.968, 53.680],
  ["M9", 139.168, 41.680],
  ["M9", 139.168, 45.680],
  ["M9", 139.168, 49.680],
  ["M9", 139.168, 53.680],
  ["M9", 193.168, 41.680],
  ["M9", 193.168, 45.680],
  ["M9", 193.168, 49.680],
  ["M9", 193.168, 53.680],
]
sources.VSS = [
  ["M9", 39.368, 91.680],
  ["M9", 39.368, 95.680],
  ["M9", 39.368, 99.680],
  ["M9", 39.368, 103.680],
  ["M9", 93.368, 91.680],
  ["M9", 93.368, 95.680],
  ["M9", 93.368, 99.680],
  ["M9", 93.368, 103.680],
  ["M9", 136.568, 91.680],
  ["M9", 136.568, 95.680],
  ["M9", 136.568, 99.680],
  ["M9", 136.568, 103.680],
  ["M9", 147.368, 91.680],
  ["M9", 147.368, 95.680],
  ["M9", 147.368, 99.680],
  ["M9", 147.368, 103.680],
  ["M9", 190.568, 91.680],
  ["M9", 190.568, 95.680],
  ["M9", 190.568, 99.680],
  ["M9", 190.568, 103.680],
  ["M9", 17.768, 41.680],
  ["M9", 17.768, 45.680],
  ["M9", 17.768, 49.680],
  ["M9", 17.768, 53.680],
  ["M9", 60.968, 41.680],
  ["M9", 60.968, 45.680],
  ["M9", 60.968, 49.680],
  ["M9", 60.968, 53.680],
  ["M9", 71.768, 41.680],
  ["M9", 71.768, 45.680],
  ["M9", 71.768, 49.680],
  ["M9", 71.768, 53.680],
  ["M9", 114.968, 41.680],
  ["M9", 114.968, 45.680],
  ["M9", 114.968, 49.680],
  ["M9", 114.968, 53.680],
  ["M9", 168.968, 41.680],
  ["M9", 168.968, 45.680],
  ["M9", 168.968, 49.680],
  ["M9", 168.968, 53.680],
  ["M9", 212.168, 41.680],
  ["M9", 212.168, 45.680],
  ["M9", 212.168, 49.680],
  ["M9", 212.168, 53.680],
]
