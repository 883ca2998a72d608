# Sign-off configuration of rsd_compact, the block with the late change and one solver lane on a smaller outline,
# built from synthesis at RSD_LANES = 1
include = "signoff/rsd_compact.limits.toml"
name = "rsd_compact"
design = "build/rsd_compact/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rsd_compact/1_synth.v"
def = "build/rsd_compact/6_final.def"
gds = "build/rsd_compact/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsd_compact_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_compact_shift.sdc"]

# supply feed: the top's flip-chip bumps (specification, section Compact derivative rsd_compact, Power)
# rsd's 50 um lattices, 25 um apart, measured from the die's edges (design review C5); flow/bumps.py --origin edges
# writes the points under the pads onto the derivative's routed M9 straps, and make compact-check-bumps holds them.
[power]
sources.VDD = [
  ["M9", 25.424, 23.810], ["M9", 25.424, 25.810], ["M9", 25.424, 27.810], ["M9", 25.424, 29.810], ["M9", 25.424, 31.810], ["M9", 25.424, 33.810], ["M9", 25.424, 35.810], ["M9", 25.424, 37.810],
  ["M9", 25.424, 73.810], ["M9", 25.424, 75.810], ["M9", 25.424, 77.810], ["M9", 25.424, 79.810], ["M9", 25.424, 81.810], ["M9", 25.424, 83.810], ["M9", 25.424, 85.810], ["M9", 25.424, 87.810],
  ["M9", 25.424, 123.810], ["M9", 25.424, 125.810], ["M9", 25.424, 127.810], ["M9", 25.424, 129.810], ["M9", 25.424, 131.810], ["M9", 25.424, 133.810],
  ["M9", 28.112, 23.810], ["M9", 28.112, 25.810], ["M9", 28.112, 27.810], ["M9", 28.112, 29.810], ["M9", 28.112, 31.810], ["M9", 28.112, 33.810], ["M9", 28.112, 35.810], ["M9", 28.112, 37.810],
  ["M9", 28.112, 73.810], ["M9", 28.112, 75.810], ["M9", 28.112, 77.810], ["M9", 28.112, 79.810], ["M9", 28.112, 81.810], ["M9", 28.112, 83.810], ["M9", 28.112, 85.810], ["M9", 28.112, 87.810],
  ["M9", 28.112, 123.810], ["M9", 28.112, 125.810], ["M9", 28.112, 127.810], ["M9", 28.112, 129.810], ["M9", 28.112, 131.810], ["M9", 28.112, 133.810],
  ["M9", 30.800, 23.810], ["M9", 30.800, 25.810], ["M9", 30.800, 27.810], ["M9", 30.800, 29.810], ["M9", 30.800, 31.810], ["M9", 30.800, 33.810], ["M9", 30.800, 35.810], ["M9", 30.800, 37.810],
  ["M9", 30.800, 73.810], ["M9", 30.800, 75.810], ["M9", 30.800, 77.810], ["M9", 30.800, 79.810], ["M9", 30.800, 81.810], ["M9", 30.800, 83.810], ["M9", 30.800, 85.810], ["M9", 30.800, 87.810],
  ["M9", 30.800, 123.810], ["M9", 30.800, 125.810], ["M9", 30.800, 127.810], ["M9", 30.800, 129.810], ["M9", 30.800, 131.810], ["M9", 30.800, 133.810],
  ["M9", 33.488, 23.810], ["M9", 33.488, 25.810], ["M9", 33.488, 27.810], ["M9", 33.488, 29.810], ["M9", 33.488, 31.810], ["M9", 33.488, 33.810], ["M9", 33.488, 35.810], ["M9", 33.488, 37.810],
  ["M9", 33.488, 73.810], ["M9", 33.488, 75.810], ["M9", 33.488, 77.810], ["M9", 33.488, 79.810], ["M9", 33.488, 81.810], ["M9", 33.488, 83.810], ["M9", 33.488, 85.810], ["M9", 33.488, 87.810],
  ["M9", 33.488, 123.810], ["M9", 33.488, 125.810], ["M9", 33.488, 127.810], ["M9", 33.488, 129.810], ["M9", 33.488, 131.810], ["M9", 33.488, 133.810],
  ["M9", 36.176, 23.810], ["M9", 36.176, 25.810], ["M9", 36.176, 27.810], ["M9", 36.176, 29.810], ["M9", 36.176, 31.810], ["M9", 36.176, 33.810], ["M9", 36.176, 35.810], ["M9", 36.176, 37.810],
  ["M9", 36.176, 73.810], ["M9", 36.176, 75.810], ["M9", 36.176, 77.810], ["M9", 36.176, 79.810], ["M9", 36.176, 81.810], ["M9", 36.176, 83.810], ["M9", 36.176, 85.810], ["M9", 36.176, 87.810],
  ["M9", 36.176, 123.810], ["M9", 36.176, 125.810], ["M9", 36.176, 127.810], ["M9", 36.176, 129.810], ["M9", 36.176, 131.810], ["M9", 36.176, 133.810],
  ["M9", 73.808, 23.810], ["M9", 73.808, 25.810], ["M9", 73.808, 27.810], ["M9", 73.808, 29.810], ["M9", 73.808, 31.810], ["M9", 73.808, 33.810], ["M9", 73.808, 35.810], ["M9", 73.808, 37.810],
  ["M9", 73.808, 73.810], ["M9", 73.808, 75.810], ["M9", 73.808, 77.810], ["M9", 73.808, 79.810], ["M9", 73.808, 81.810], ["M9", 73.808, 83.810], ["M9", 73.808, 85.810], ["M9", 73.808, 87.810],
  ["M9", 73.808, 123.810], ["M9", 73.808, 125.810], ["M9", 73.808, 127.810], ["M9", 73.808, 129.810], ["M9", 73.808, 131.810], ["M9", 73.808, 133.810],
  ["M9", 76.496, 23.810], ["M9", 76.496, 25.810], ["M9", 76.496, 27.810], ["M9", 76.496, 29.810], ["M9", 76.496, 31.810], ["M9", 76.496, 33.810], ["M9", 76.496, 35.810], ["M9", 76.496, 37.810],
  ["M9", 76.496, 73.810], ["M9", 76.496, 75.810], ["M9", 76.496, 77.810], ["M9", 76.496, 79.810], ["M9", 76.496, 81.810], ["M9", 76.496, 83.810], ["M9", 76.496, 85.810], ["M9", 76.496, 87.810],
  ["M9", 76.496, 123.810], ["M9", 76.496, 125.810], ["M9", 76.496, 127.810], ["M9", 76.496, 129.810], ["M9", 76.496, 131.810], ["M9", 76.496, 133.810],
  ["M9", 79.184, 23.810], ["M9", 79.184, 25.810], ["M9", 79.184, 27.810], ["M9", 79.184, 29.810], ["M9", 79.184, 31.810], ["M9", 79.184, 33.810], ["M9", 79.184, 35.810], ["M9", 79.184, 37.810],
  ["M9", 79.184, 73.810], ["M9", 79.184, 75.810], ["M9", 79.184, 77.810], ["M9", 79.184, 79.810], ["M9", 79.184, 81.810], ["M9", 79.184, 83.810], ["M9", 79.184, 85.810], ["M9", 79.184, 87.810],
  ["M9", 79.184, 123.810], ["M9", 79.184, 125.810], ["M9", 79.184, 127.810], ["M9", 79.184, 129.810], ["M9", 79.184, 131.810], ["M9", 79.184, 133.810],
  ["M9", 81.872, 23.810], ["M9", 81.872, 25.810], ["M9", 81.872, 27.810], ["M9", 81.872, 29.810], ["M9", 81.872, 31.810], ["M9", 81.872, 33.810], ["M9", 81.872, 35.810], ["M9", 81.872, 37.810],
  ["M9", 81.872, 73.810], ["M9", 81.872, 75.810], ["M9", 81.872, 77.810], ["M9", 81.872, 79.810], ["M9", 81.872, 81.810], ["M9", 81.872, 83.810], ["M9", 81.872, 85.810], ["M9", 81.872, 87.810],
  ["M9", 81.872, 123.810], ["M9", 81.872, 125.810], ["M9", 81.872, 127.810], ["M9", 81.872, 129.810], ["M9", 81.872, 131.810], ["M9", 81.872, 133.810],
  ["M9", 84.560, 23.810], ["M9", 84.560, 25.810], ["M9", 84.560, 27.810], ["M9", 84.560, 29.810], ["M9", 84.560, 31.810], ["M9", 84.560, 33.810], ["M9", 84.560, 35.810], ["M9", 84.560, 37.810],
  ["M9", 84.560, 73.810], ["M9", 84.560, 75.810], ["M9", 84.560, 77.810], ["M9", 84.560, 79.810], ["M9", 84.560, 81.810], ["M9", 84.560, 83.810], ["M9", 84.560, 85.810], ["M9", 84.560, 87.810],
  ["M9", 84.560, 123.810], ["M9", 84.560, 125.810], ["M9", 84.560, 127.810], ["M9", 84.560, 129.810], ["M9", 84.560, 131.810], ["M9", 84.560, 133.810],
  ["M9", 87.248, 23.810], ["M9", 87.248, 25.810], ["M9", 87.248, 27.810], ["M9", 87.248, 29.810], ["M9", 87.248, 31.810], ["M9", 87.248, 33.810], ["M9", 87.248, 35.810], ["M9", 87.248, 37.810],
  ["M9", 87.248, 73.810], ["M9", 87.248, 75.810], ["M9", 87.248, 77.810], ["M9", 87.248, 79.810], ["M9", 87.248, 81.810], ["M9", 87.248, 83.810], ["M9", 87.248, 85.810], ["M9", 87.248, 87.810],
  ["M9", 87.248, 123.810], ["M9", 87.248, 125.810], ["M9", 87.248, 127.810], ["M9", 87.248, 129.810], ["M9", 87.248, 131.810], ["M9", 87.248, 133.810],
  ["M9", 124.880, 23.810], ["M9", 124.880, 25.810], ["M9", 124.880, 27.810], ["M9", 124.880, 29.810], ["M9", 124.880, 31.810], ["M9", 124.880, 33.810], ["M9", 124.880, 35.810], ["M9", 124.880, 37.810],
  ["M9", 124.880, 73.810], ["M9", 124.880, 75.810], ["M9", 124.880, 77.810], ["M9", 124.880, 79.810], ["M9", 124.880, 81.810], ["M9", 124.880, 83.810], ["M9", 124.880, 85.810], ["M9", 124.880, 87.810],
  ["M9", 124.880, 123.810], ["M9", 124.880, 125.810], ["M9", 124.880, 127.810], ["M9", 124.880, 129.810], ["M9", 124.880, 131.810], ["M9", 124.880, 133.810],
  ["M9", 127.568, 23.810], ["M9", 127.568, 25.810], ["M9", 127.568, 27.810], ["M9", 127.568, 29.810], ["M9", 127.568, 31.810], ["M9", 127.568, 33.810], ["M9", 127.568, 35.810], ["M9", 127.568, 37.810],
  ["M9", 127.568, 73.810], ["M9", 127.568, 75.810], ["M9", 127.568, 77.810], ["M9", 127.568, 79.810], ["M9", 127.568, 81.810], ["M9", 127.568, 83.810], ["M9", 127.568, 85.810], ["M9", 127.568, 87.810],
  ["M9", 127.568, 123.810], ["M9", 127.568, 125.810], ["M9", 127.568, 127.810], ["M9", 127.568, 129.810], ["M9", 127.568, 131.810], ["M9", 127.568, 133.810],
  ["M9", 130.256, 23.810], ["M9", 130.256, 25.810], ["M9", 130.256, 27.810], ["M9", 130.256, 29.810], ["M9", 130.256, 31.810], ["M9", 130.256, 33.810], ["M9", 130.256, 35.810], ["M9", 130.256, 37.810],
  ["M9", 130.256, 73.810], ["M9", 130.256, 75.810], ["M9", 130.256, 77.810], ["M9", 130.256, 79.810], ["M9", 130.256, 81.810], ["M9", 130.256, 83.810], ["M9", 130.256, 85.810], ["M9", 130.256, 87.810],
  ["M9", 130.256, 123.810], ["M9", 130.256, 125.810], ["M9", 130.256, 127.810], ["M9", 130.256, 129.810], ["M9", 130.256, 131.810], ["M9", 130.256, 133.810],
  ["M9", 132.944, 23.810], ["M9", 132.944, 25.810], ["M9", 132.944, 27.810], ["M9", 132.944, 29.810], ["M9", 132.944, 31.810], ["M9", 132.944, 33.810], ["M9", 132.944, 35.810], ["M9", 132.944, 37.810],
  ["M9", 132.944, 73.810], ["M9", 132.944, 75.810], ["M9", 132.944, 77.810], ["M9", 132.944, 79.810], ["M9", 132.944, 81.810], ["M9", 132.944, 83.810], ["M9", 132.944, 85.810], ["M9", 132.944, 87.810],
  ["M9", 132.944, 123.810], ["M9", 132.944, 125.810], ["M9", 132.944, 127.810], ["M9", 132.944, 129.810], ["M9", 132.944, 131.810], ["M9", 132.944, 133.810],
  ["M9", 135.632, 23.810], ["M9", 135.632, 25.810], ["M9", 135.632, 27.810], ["M9", 135.632, 29.810], ["M9", 135.632, 31.810], ["M9", 135.632, 33.810], ["M9", 135.632, 35.810], ["M9", 135.632, 37.810],
  ["M9", 135.632, 73.810], ["M9", 135.632, 75.810], ["M9", 135.632, 77.810], ["M9", 135.632, 79.810], ["M9", 135.632, 81.810], ["M9", 135.632, 83.810], ["M9", 135.632, 85.810], ["M9", 135.632, 87.810],
  ["M9", 135.632, 123.810], ["M9", 135.632, 125.810], ["M9", 135.632, 127.810], ["M9", 135.632, 129.810], ["M9", 135.632, 131.810], ["M9", 135.632, 133.810],
  ["M9", 138.320, 23.810], ["M9", 138.320, 25.810], ["M9", 138.320, 27.810], ["M9", 138.320, 29.810], ["M9", 138.320, 31.810], ["M9", 138.320, 33.810], ["M9", 138.320, 35.810], ["M9", 138.320, 37.810],
  ["M9", 138.320, 73.810], ["M9", 138.320, 75.810], ["M9", 138.320, 77.810], ["M9", 138.320, 79.810], ["M9", 138.320, 81.810], ["M9", 138.320, 83.810], ["M9", 138.320, 85.810], ["M9", 138.320, 87.810],
  ["M9", 138.320, 123.810], ["M9", 138.320, 125.810], ["M9", 138.320, 127.810], ["M9", 138.320, 129.810], ["M9", 138.320, 131.810], ["M9", 138.320, 133.810],
]
sources.VSS = [
  ["M9", 5.264, 2.810], ["M9", 5.264, 4.810], ["M9", 5.264, 6.810], ["M9", 5.264, 8.810], ["M9", 5.264, 10.810], ["M9", 5.264, 12.810],
  ["M9", 5.264, 48.810], ["M9", 5.264, 50.810], ["M9", 5.264, 52.810], ["M9", 5.264, 54.810], ["M9", 5.264, 56.810], ["M9", 5.264, 58.810], ["M9", 5.264, 60.810], ["M9", 5.264, 62.810],
  ["M9", 5.264, 98.810], ["M9", 5.264, 100.810], ["M9", 5.264, 102.810], ["M9", 5.264, 104.810], ["M9", 5.264, 106.810], ["M9", 5.264, 108.810], ["M9", 5.264, 110.810], ["M9", 5.264, 112.810],
  ["M9", 7.952, 2.810], ["M9", 7.952, 4.810], ["M9", 7.952, 6.810], ["M9", 7.952, 8.810], ["M9", 7.952, 10.810], ["M9", 7.952, 12.810],
  ["M9", 7.952, 48.810], ["M9", 7.952, 50.810], ["M9", 7.952, 52.810], ["M9", 7.952, 54.810], ["M9", 7.952, 56.810], ["M9", 7.952, 58.810], ["M9", 7.952, 60.810], ["M9", 7.952, 62.810],
  ["M9", 7.952, 98.810], ["M9", 7.952, 100.810], ["M9", 7.952, 102.810], ["M9", 7.952, 104.810], ["M9", 7.952, 106.810], ["M9", 7.952, 108.810], ["M9", 7.952, 110.810], ["M9", 7.952, 112.810],
  ["M9", 10.640, 2.810], ["M9", 10.640, 4.810], ["M9", 10.640, 6.810], ["M9", 10.640, 8.810], ["M9", 10.640, 10.810], ["M9", 10.640, 12.810],
  ["M9", 10.640, 48.810], ["M9", 10.640, 50.810], ["M9", 10.640, 52.810], ["M9", 10.640, 54.810], ["M9", 10.640, 56.810], ["M9", 10.640, 58.810], ["M9", 10.640, 60.810], ["M9", 10.640, 62.810],
  ["M9", 10.640, 98.810], ["M9", 10.640, 100.810], ["M9", 10.640, 102.810], ["M9", 10.640, 104.810], ["M9", 10.640, 106.810], ["M9", 10.640, 108.810], ["M9", 10.640, 110.810], ["M9", 10.640, 112.810],
  ["M9", 13.328, 2.810], ["M9", 13.328, 4.810], ["M9", 13.328, 6.810], ["M9", 13.328, 8.810], ["M9", 13.328, 10.810], ["M9", 13.328, 12.810],
  ["M9", 13.328, 48.810], ["M9", 13.328, 50.810], ["M9", 13.328, 52.810], ["M9", 13.328, 54.810], ["M9", 13.328, 56.810], ["M9", 13.328, 58.810], ["M9", 13.328, 60.810], ["M9", 13.328, 62.810],
  ["M9", 13.328, 98.810], ["M9", 13.328, 100.810], ["M9", 13.328, 102.810], ["M9", 13.328, 104.810], ["M9", 13.328, 106.810], ["M9", 13.328, 108.810], ["M9", 13.328, 110.810], ["M9", 13.328, 112.810],
  ["M9", 48.272, 2.810], ["M9", 48.272, 4.810], ["M9", 48.272, 6.810], ["M9", 48.272, 8.810], ["M9", 48.272, 10.810], ["M9", 48.272, 12.810],
  ["M9", 48.272, 48.810], ["M9", 48.272, 50.810], ["M9", 48.272, 52.810], ["M9", 48.272, 54.810], ["M9", 48.272, 56.810], ["M9", 48.272, 58.810], ["M9", 48.272, 60.810], ["M9", 48.272, 62.810],
  ["M9", 48.272, 98.810], ["M9", 48.272, 100.810], ["M9", 48.272, 102.810], ["M9", 48.272, 104.810], ["M9", 48.272, 106.810], ["M9", 48.272, 108.810], ["M9", 48.272, 110.810], ["M9", 48.272, 112.810],
  ["M9", 50.960, 2.810], ["M9", 50.960, 4.810], ["M9", 50.960, 6.810], ["M9", 50.960, 8.810], ["M9", 50.960, 10.810], ["M9", 50.960, 12.810],
  ["M9", 50.960, 48.810], ["M9", 50.960, 50.810], ["M9", 50.960, 52.810], ["M9", 50.960, 54.810], ["M9", 50.960, 56.810], ["M9", 50.960, 58.810], ["M9", 50.960, 60.810], ["M9", 50.960, 62.810],
  ["M9", 50.960, 98.810], ["M9", 50.960, 100.810], ["M9", 50.960, 102.810], ["M9", 50.960, 104.810], ["M9", 50.960, 106.810], ["M9", 50.960, 108.810], ["M9", 50.960, 110.810], ["M9", 50.960, 112.810],
  ["M9", 53.648, 2.810], ["M9", 53.648, 4.810], ["M9", 53.648, 6.810], ["M9", 53.648, 8.810], ["M9", 53.648, 10.810], ["M9", 53.648, 12.810],
  ["M9", 53.648, 48.810], ["M9", 53.648, 50.810], ["M9", 53.648, 52.810], ["M9", 53.648, 54.810], ["M9", 53.648, 56.810], ["M9", 53.648, 58.810], ["M9", 53.648, 60.810], ["M9", 53.648, 62.810],
  ["M9", 53.648, 98.810], ["M9", 53.648, 100.810], ["M9", 53.648, 102.810], ["M9", 53.648, 104.810], ["M9", 53.648, 106.810], ["M9", 53.648, 108.810], ["M9", 53.648, 110.810], ["M9", 53.648, 112.810],
  ["M9", 56.336, 2.810], ["M9", 56.336, 4.810], ["M9", 56.336, 6.810], ["M9", 56.336, 8.810], ["M9", 56.336, 10.810], ["M9", 56.336, 12.810],
  ["M9", 56.336, 48.810], ["M9", 56.336, 50.810], ["M9", 56.336, 52.810], ["M9", 56.336, 54.810], ["M9", 56.336, 56.810], ["M9", 56.336, 58.810], ["M9", 56.336, 60.810], ["M9", 56.336, 62.810],
  ["M9", 56.336, 98.810], ["M9", 56.336, 100.810], ["M9", 56.336, 102.810], ["M9", 56.336, 104.810], ["M9", 56.336, 106.810], ["M9", 56.336, 108.810], ["M9", 56.336, 110.810], ["M9", 56.336, 112.810],
  ["M9", 59.024, 2.810], ["M9", 59.024, 4.810], ["M9", 59.024, 6.810], ["M9", 59.024, 8.810], ["M9", 59.024, 10.810], ["M9", 59.024, 12.810],
  ["M9", 59.024, 48.810], ["M9", 59.024, 50.810], ["M9", 59.024, 52.810], ["M9", 59.024, 54.810], ["M9", 59.024, 56.810], ["M9", 59.024, 58.810], ["M9", 59.024, 60.810], ["M9", 59.024, 62.810],
  ["M9", 59.024, 98.810], ["M9", 59.024, 100.810], ["M9", 59.024, 102.810], ["M9", 59.024, 104.810], ["M9", 59.024, 106.810], ["M9", 59.024, 108.810], ["M9", 59.024, 110.810], ["M9", 59.024, 112.810],
  ["M9", 61.712, 2.810], ["M9", 61.712, 4.810], ["M9", 61.712, 6.810], ["M9", 61.712, 8.810], ["M9", 61.712, 10.810], ["M9", 61.712, 12.810],
  ["M9", 61.712, 48.810], ["M9", 61.712, 50.810], ["M9", 61.712, 52.810], ["M9", 61.712, 54.810], ["M9", 61.712, 56.810], ["M9", 61.712, 58.810], ["M9", 61.712, 60.810], ["M9", 61.712, 62.810],
  ["M9", 61.712, 98.810], ["M9", 61.712, 100.810], ["M9", 61.712, 102.810], ["M9", 61.712, 104.810], ["M9", 61.712, 106.810], ["M9", 61.712, 108.810], ["M9", 61.712, 110.810], ["M9", 61.712, 112.810],
  ["M9", 99.344, 2.810], ["M9", 99.344, 4.810], ["M9", 99.344, 6.810], ["M9", 99.344, 8.810], ["M9", 99.344, 10.810], ["M9", 99.344, 12.810],
  ["M9", 99.344, 48.810], ["M9", 99.344, 50.810], ["M9", 99.344, 52.810], ["M9", 99.344, 54.810], ["M9", 99.344, 56.810], ["M9", 99.344, 58.810], ["M9", 99.344, 60.810], ["M9", 99.344, 62.810],
  ["M9", 99.344, 98.810], ["M9", 99.344, 100.810], ["M9", 99.344, 102.810], ["M9", 99.344, 104.810], ["M9", 99.344, 106.810], ["M9", 99.344, 108.810], ["M9", 99.344, 110.810], ["M9", 99.344, 112.810],
  ["M9", 102.032, 2.810], ["M9", 102.032, 4.810], ["M9", 102.032, 6.810], ["M9", 102.032, 8.810], ["M9", 102.032, 10.810], ["M9", 102.032, 12.810],
  ["M9", 102.032, 48.810], ["M9", 102.032, 50.810], ["M9", 102.032, 52.810], ["M9", 102.032, 54.810], ["M9", 102.032, 56.810], ["M9", 102.032, 58.810], ["M9", 102.032, 60.810], ["M9", 102.032, 62.810],
  ["M9", 102.032, 98.810], ["M9", 102.032, 100.810], ["M9", 102.032, 102.810], ["M9", 102.032, 104.810], ["M9", 102.032, 106.810], ["M9", 102.032, 108.810], ["M9", 102.032, 110.810], ["M9", 102.032, 112.810],
  ["M9", 104.720, 2.810], ["M9", 104.720, 4.810], ["M9", 104.720, 6.810], ["M9", 104.720, 8.810], ["M9", 104.720, 10.810], ["M9", 104.720, 12.810],
  ["M9", 104.720, 48.810], ["M9", 104.720, 50.810], ["M9", 104.720, 52.810], ["M9", 104.720, 54.810], ["M9", 104.720, 56.810], ["M9", 104.720, 58.810], ["M9", 104.720, 60.810], ["M9", 104.720, 62.810],
  ["M9", 104.720, 98.810], ["M9", 104.720, 100.810], ["M9", 104.720, 102.810], ["M9", 104.720, 104.810], ["M9", 104.720, 106.810], ["M9", 104.720, 108.810], ["M9", 104.720, 110.810], ["M9", 104.720, 112.810],
  ["M9", 107.408, 2.810], ["M9", 107.408, 4.810], ["M9", 107.408, 6.810], ["M9", 107.408, 8.810], ["M9", 107.408, 10.810], ["M9", 107.408, 12.810],
  ["M9", 107.408, 48.810], ["M9", 107.408, 50.810], ["M9", 107.408, 52.810], ["M9", 107.408, 54.810], ["M9", 107.408, 56.810], ["M9", 107.408, 58.810], ["M9", 107.408, 60.810], ["M9", 107.408, 62.810],
  ["M9", 107.408, 98.810], ["M9", 107.408, 100.810], ["M9", 107.408, 102.810], ["M9", 107.408, 104.810], ["M9", 107.408, 106.810], ["M9", 107.408, 108.810], ["M9", 107.408, 110.810], ["M9", 107.408, 112.810],
  ["M9", 110.096, 2.810], ["M9", 110.096, 4.810], ["M9", 110.096, 6.810], ["M9", 110.096, 8.810], ["M9", 110.096, 10.810], ["M9", 110.096, 12.810],
  ["M9", 110.096, 48.810], ["M9", 110.096, 50.810], ["M9", 110.096, 52.810], ["M9", 110.096, 54.810], ["M9", 110.096, 56.810], ["M9", 110.096, 58.810], ["M9", 110.096, 60.810], ["M9", 110.096, 62.810],
  ["M9", 110.096, 98.810], ["M9", 110.096, 100.810], ["M9", 110.096, 102.810], ["M9", 110.096, 104.810], ["M9", 110.096, 106.810], ["M9", 110.096, 108.810], ["M9", 110.096, 110.810], ["M9", 110.096, 112.810],
  ["M9", 112.784, 2.810], ["M9", 112.784, 4.810], ["M9", 112.784, 6.810], ["M9", 112.784, 8.810], ["M9", 112.784, 10.810], ["M9", 112.784, 12.810],
  ["M9", 112.784, 48.810], ["M9", 112.784, 50.810], ["M9", 112.784, 52.810], ["M9", 112.784, 54.810], ["M9", 112.784, 56.810], ["M9", 112.784, 58.810], ["M9", 112.784, 60.810], ["M9", 112.784, 62.810],
  ["M9", 112.784, 98.810], ["M9", 112.784, 100.810], ["M9", 112.784, 102.810], ["M9", 112.784, 104.810], ["M9", 112.784, 106.810], ["M9", 112.784, 108.810], ["M9", 112.784, 110.810], ["M9", 112.784, 112.810],
  ["M9", 150.416, 2.810], ["M9", 150.416, 4.810], ["M9", 150.416, 6.810], ["M9", 150.416, 8.810], ["M9", 150.416, 10.810], ["M9", 150.416, 12.810],
  ["M9", 150.416, 48.810], ["M9", 150.416, 50.810], ["M9", 150.416, 52.810], ["M9", 150.416, 54.810], ["M9", 150.416, 56.810], ["M9", 150.416, 58.810], ["M9", 150.416, 60.810], ["M9", 150.416, 62.810],
  ["M9", 150.416, 98.810], ["M9", 150.416, 100.810], ["M9", 150.416, 102.810], ["M9", 150.416, 104.810], ["M9", 150.416, 106.810], ["M9", 150.416, 108.810], ["M9", 150.416, 110.810], ["M9", 150.416, 112.810],
  ["M9", 153.104, 2.810], ["M9", 153.104, 4.810], ["M9", 153.104, 6.810], ["M9", 153.104, 8.810], ["M9", 153.104, 10.810], ["M9", 153.104, 12.810],
  ["M9", 153.104, 48.810], ["M9", 153.104, 50.810], ["M9", 153.104, 52.810], ["M9", 153.104, 54.810], ["M9", 153.104, 56.810], ["M9", 153.104, 58.810], ["M9", 153.104, 60.810], ["M9", 153.104, 62.810],
  ["M9", 153.104, 98.810], ["M9", 153.104, 100.810], ["M9", 153.104, 102.810], ["M9", 153.104, 104.810], ["M9", 153.104, 106.810], ["M9", 153.104, 108.810], ["M9", 153.104, 110.810], ["M9", 153.104, 112.810],
  ["M9", 155.792, 2.810], ["M9", 155.792, 4.810], ["M9", 155.792, 6.810], ["M9", 155.792, 8.810], ["M9", 155.792, 10.810], ["M9", 155.792, 12.810],
  ["M9", 155.792, 48.810], ["M9", 155.792, 50.810], ["M9", 155.792, 52.810], ["M9", 155.792, 54.810], ["M9", 155.792, 56.810], ["M9", 155.792, 58.810], ["M9", 155.792, 60.810], ["M9", 155.792, 62.810],
  ["M9", 155.792, 98.810], ["M9", 155.792, 100.810], ["M9", 155.792, 102.810], ["M9", 155.792, 104.810], ["M9", 155.792, 106.810], ["M9", 155.792, 108.810], ["M9", 155.792, 110.810], ["M9", 155.792, 112.810],
  ["M9", 158.480, 2.810], ["M9", 158.480, 4.810], ["M9", 158.480, 6.810], ["M9", 158.480, 8.810], ["M9", 158.480, 10.810], ["M9", 158.480, 12.810],
  ["M9", 158.480, 48.810], ["M9", 158.480, 50.810], ["M9", 158.480, 52.810], ["M9", 158.480, 54.810], ["M9", 158.480, 56.810], ["M9", 158.480, 58.810], ["M9", 158.480, 60.810], ["M9", 158.480, 62.810],
  ["M9", 158.480, 98.810], ["M9", 158.480, 100.810], ["M9", 158.480, 102.810], ["M9", 158.480, 104.810], ["M9", 158.480, 106.810], ["M9", 158.480, 108.810], ["M9", 158.480, 110.810], ["M9", 158.480, 112.810],
]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/rtl/models/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the lockup latch between the cfg_clk and core_clk parts of one scan chain"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite access gets an OKAY response (interface, section Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte address bits 1:0 are ignored, and the widest register field that a write sets is the 5-bit amount of FAIL_RELEASE, so only write data bits 4:0 and strobe bit 0 are read (interface, sections Registers and Fail log)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop synchronizer of its own domain"

# segment done against records held at the port
[[extra_bench]]
top = "tb_segdone"
files = ["build/eco/src/tests/segdone/tb_segdone.sv"]
plusargs = ["+seed=1"]

# the main bench runs at one lane (the design description sets RSD_LANES = 1); these at the other accepted sizes
[[extra_bench]]
top = "rsd_tb"
files = ["build/eco/src/tb/rsd_tb.sv"]
defines = ["RSD_LANES=2"]
plusargs = ["+test=decode +short=1", "+test=faillog"]

[[extra_bench]]
top = "rsd_tb"
files = ["build/eco/src/tb/rsd_tb.sv"]
defines = ["RSD_LANES=3"]
plusargs = ["+test=decode +short=1", "+test=faillog"]

# every port: a neighbour's flop through a BUFx4, and a BUFx4 input plus about 20 um of wire
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# interrupt, north (the specification's choice)
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.0]

# functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

# scan, south
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
