# 7 VDD and 7 VSS bumps of 16 um on a 50 um pitch, written by scripts/power_sources.py from final.def
[power]
sources.VDD = [
  ["M9", 50.824, 83.040],
  ["M9", 50.824, 87.040],
  ["M9", 50.824, 91.040],
  ["M9", 50.824, 95.040],
  ["M9", 61.624, 83.040],
  ["M9", 61.624, 87.040],
  ["M9", 61.624, 91.040],
  ["M9", 61.624, 95.040],
  ["M9", 104.824, 83.040],
  ["M9", 104.824, 87.040],
  ["M9", 104.824, 91.040],
  ["M9", 104.824, 95.040],
  ["M9", 158.824, 83.040],
  ["M9", 158.824, 87.040],
  ["M9", 158.824, 91.040],
  ["M9", 158.824, 95.040],
  ["M9", 29.224, 33.040],
  ["M9", 29.224, 37.040],
  ["M9", 29.224, 41.040],
  ["M9", 29.224, 45.040],
  ["M9", 83.224, 33.040],
  ["M9", 83.224, 37.040],
  ["M9", 83.224, 41.040],
  ["M9", 83.224, 45.040],
  ["M9", 126.424, 33.040],
  ["M9", 126.424, 37.040],
  ["M9", 126.424, 41.040],
  ["M9", 126.424, 45.040],
  ["M9", 137.224, 33.040],
  ["M9", 137.224, 37.040],
  ["M9", 137.224, 41.040],
  ["M9", 137.224, 45.040],
  ["M9", 180.424, 33.040],
  ["M9", 180.424, 37.040],
  ["M9", 180.424, 41.040],
  ["M9", 180.424, 45.040],
]
sources.VSS = [
  ["M9", 26.624, 83.040],
  ["M9", 26.624, 87.040],
  ["M9", 26.624, 91.040],
  ["M9", 26.624, 95.040],
  ["M9", 37.424, 83.040],
  ["M9", 37.424, 87.040],
  ["M9", 37.424, 91.040],
  ["M9", 37.424, 95.040],
  ["M9", 80.624, 83.040],
  ["M9", 80.624, 87.040],
  ["M9", 80.624, 91.040],
  ["M9", 80.624, 95.040],
  ["M9", 134.624, 83.040],
  ["M9", 134.624, 87.040],
  ["M9", 134.624, 91.040],
  ["M9", 134.624, 95.040],
  ["M9", 177.824, 83.040],
  ["M9", 177.824, 87.040],
  ["M9", 177.824, 91.040],
  ["M9", 177.824, 95.040],
  ["M9", 188.624, 83.040],
  ["M9", 188.624, 87.040],
  ["M9", 188.624, 91.040],
  ["M9", 188.624, 95.040],
  ["M9", 59.024, 33.040],
  ["M9", 59.024, 37.040],
  ["M9", 59.024, 41.040],
  ["M9", 59.024, 45.040],
  ["M9", 102.224, 33.040],
  ["M9", 102.224, 37.040],
  ["M9", 102.224, 41.040],
  ["M9", 102.224, 45.040],
  ["M9", 113.024, 33.040],
  ["M9", 113.024, 37.040],
  ["M9", 113.024, 41.040],
  ["M9", 113.024, 45.040],
  ["M9", 156.224, 33.040],
  ["M9", 156.224, 37.040],
  ["M9", 156.224, 41.040],
  ["M9", 156.224, 45.040],
]
