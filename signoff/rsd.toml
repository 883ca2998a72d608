# Sign-off configuration of the block rsd
include = "signoff/rsd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/rsd/1_synth.v"
def = "build/rsd/6_final.def"
gds = "build/rsd/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsd_shift.sdc"]

# supply feed: the top's flip-chip bumps (specification, section Power grid and routing)
# The points are written by make bumps (flow/bumps.py on build/rsd/6_final.def) into this file and the late change's,
# and make check-bumps fails when either differs from the routed straps.
[power]
sources.VDD = [
  ["M9", 22.736, 24.270], ["M9", 22.736, 26.270], ["M9", 22.736, 28.270], ["M9", 22.736, 30.270], ["M9", 22.736, 32.270], ["M9", 22.736, 34.270], ["M9", 22.736, 36.270], ["M9", 22.736, 38.270],
  ["M9", 22.736, 74.270], ["M9", 22.736, 76.270], ["M9", 22.736, 78.270], ["M9", 22.736, 80.270], ["M9", 22.736, 82.270], ["M9", 22.736, 84.270], ["M9", 22.736, 86.270], ["M9", 22.736, 88.270],
  ["M9", 22.736, 124.270], ["M9", 22.736, 126.270], ["M9", 22.736, 128.270], ["M9", 22.736, 130.270], ["M9", 22.736, 132.270], ["M9", 22.736, 134.270], ["M9", 22.736, 136.270], ["M9", 22.736, 138.270],
  ["M9", 25.424, 24.270], ["M9", 25.424, 26.270], ["M9", 25.424, 28.270], ["M9", 25.424, 30.270], ["M9", 25.424, 32.270], ["M9", 25.424, 34.270], ["M9", 25.424, 36.270], ["M9", 25.424, 38.270],
  ["M9", 25.424, 74.270], ["M9", 25.424, 76.270], ["M9", 25.424, 78.270], ["M9", 25.424, 80.270], ["M9", 25.424, 82.270], ["M9", 25.424, 84.270], ["M9", 25.424, 86.270], ["M9", 25.424, 88.270],
  ["M9", 25.424, 124.270], ["M9", 25.424, 126.270], ["M9", 25.424, 128.270], ["M9", 25.424, 130.270], ["M9", 25.424, 132.270], ["M9", 25.424, 134.270], ["M9", 25.424, 136.270], ["M9", 25.424, 138.270],
  ["M9", 28.112, 24.270], ["M9", 28.112, 26.270], ["M9", 28.112, 28.270], ["M9", 28.112, 30.270], ["M9", 28.112, 32.270], ["M9", 28.112, 34.270], ["M9", 28.112, 36.270], ["M9", 28.112, 38.270],
  ["M9", 28.112, 74.270], ["M9", 28.112, 76.270], ["M9", 28.112, 78.270], ["M9", 28.112, 80.270], ["M9", 28.112, 82.270], ["M9", 28.112, 84.270], ["M9", 28.112, 86.270], ["M9", 28.112, 88.270],
  ["M9", 28.112, 124.270], ["M9", 28.112, 126.270], ["M9", 28.112, 128.270], ["M9", 28.112, 130.270], ["M9", 28.112, 132.270], ["M9", 28.112, 134.270], ["M9", 28.112, 136.270], ["M9", 28.112, 138.270],
  ["M9", 30.800, 24.270], ["M9", 30.800, 26.270], ["M9", 30.800, 28.270], ["M9", 30.800, 30.270], ["M9", 30.800, 32.270], ["M9", 30.800, 34.270], ["M9", 30.800, 36.270], ["M9", 30.800, 38.270],
  ["M9", 30.800, 74.270], ["M9", 30.800, 76.270], ["M9", 30.800, 78.270], ["M9", 30.800, 80.270], ["M9", 30.800, 82.270], ["M9", 30.800, 84.270], ["M9", 30.800, 86.270], ["M9", 30.800, 88.270],
  ["M9", 30.800, 124.270], ["M9", 30.800, 126.270], ["M9", 30.800, 128.270], ["M9", 30.800, 130.270], ["M9", 30.800, 132.270], ["M9", 30.800, 134.270], ["M9", 30.800, 136.270], ["M9", 30.800, 138.270],
  ["M9", 33.488, 24.270], ["M9", 33.488, 26.270], ["M9", 33.488, 28.270], ["M9", 33.488, 30.270], ["M9", 33.488, 32.270], ["M9", 33.488, 34.270], ["M9", 33.488, 36.270], ["M9", 33.488, 38.270],
  ["M9", 33.488, 74.270], ["M9", 33.488, 76.270], ["M9", 33.488, 78.270], ["M9", 33.488, 80.270], ["M9", 33.488, 82.270], ["M9", 33.488, 84.270], ["M9", 33.488, 86.270], ["M9", 33.488, 88.270],
  ["M9", 33.488, 124.270], ["M9", 33.488, 126.270], ["M9", 33.488, 128.270], ["M9", 33.488, 130.270], ["M9", 33.488, 132.270], ["M9", 33.488, 134.270], ["M9", 33.488, 136.270], ["M9", 33.488, 138.270],
  ["M9", 36.176, 24.270], ["M9", 36.176, 26.270], ["M9", 36.176, 28.270], ["M9", 36.176, 30.270], ["M9", 36.176, 32.270], ["M9", 36.176, 34.270], ["M9", 36.176, 36.270], ["M9", 36.176, 38.270],
  ["M9", 36.176, 74.270], ["M9", 36.176, 76.270], ["M9", 36.176, 78.270], ["M9", 36.176, 80.270], ["M9", 36.176, 82.270], ["M9", 36.176, 84.270], ["M9", 36.176, 86.270], ["M9", 36.176, 88.270],
  ["M9", 36.176, 124.270], ["M9", 36.176, 126.270], ["M9", 36.176, 128.270], ["M9", 36.176, 130.270], ["M9", 36.176, 132.270], ["M9", 36.176, 134.270], ["M9", 36.176, 136.270], ["M9", 36.176, 138.270],
  ["M9", 73.808, 24.270], ["M9", 73.808, 26.270], ["M9", 73.808, 28.270], ["M9", 73.808, 30.270], ["M9", 73.808, 32.270], ["M9", 73.808, 34.270], ["M9", 73.808, 36.270], ["M9", 73.808, 38.270],
  ["M9", 73.808, 74.270], ["M9", 73.808, 76.270], ["M9", 73.808, 78.270], ["M9", 73.808, 80.270], ["M9", 73.808, 82.270], ["M9", 73.808, 84.270], ["M9", 73.808, 86.270], ["M9", 73.808, 88.270],
  ["M9", 73.808, 124.270], ["M9", 73.808, 126.270], ["M9", 73.808, 128.270], ["M9", 73.808, 130.270], ["M9", 73.808, 132.270], ["M9", 73.808, 134.270], ["M9", 73.808, 136.270], ["M9", 73.808, 138.270],
  ["M9", 76.496, 24.270], ["M9", 76.496, 26.270], ["M9", 76.496, 28.270], ["M9", 76.496, 30.270], ["M9", 76.496, 32.270], ["M9", 76.496, 34.270], ["M9", 76.496, 36.270], ["M9", 76.496, 38.270],
  ["M9", 76.496, 74.270], ["M9", 76.496, 76.270], ["M9", 76.496, 78.270], ["M9", 76.496, 80.270], ["M9", 76.496, 82.270], ["M9", 76.496, 84.270], ["M9", 76.496, 86.270], ["M9", 76.496, 88.270],
  ["M9", 76.496, 124.270], ["M9", 76.496, 126.270], ["M9", 76.496, 128.270], ["M9", 76.496, 130.270], ["M9", 76.496, 132.270], ["M9", 76.496, 134.270], ["M9", 76.496, 136.270], ["M9", 76.496, 138.270],
  ["M9", 79.184, 24.270], ["M9", 79.184, 26.270], ["M9", 79.184, 28.270], ["M9", 79.184, 30.270], ["M9", 79.184, 32.270], ["M9", 79.184, 34.270], ["M9", 79.184, 36.270], ["M9", 79.184, 38.270],
  ["M9", 79.184, 74.270], ["M9", 79.184, 76.270], ["M9", 79.184, 78.270], ["M9", 79.184, 80.270], ["M9", 79.184, 82.270], ["M9", 79.184, 84.270], ["M9", 79.184, 86.270], ["M9", 79.184, 88.270],
  ["M9", 79.184, 124.270], ["M9", 79.184, 126.270], ["M9", 79.184, 128.270], ["M9", 79.184, 130.270], ["M9", 79.184, 132.270], ["M9", 79.184, 134.270], ["M9", 79.184, 136.270], ["M9", 79.184, 138.270],
  ["M9", 81.872, 24.270], ["M9", 81.872, 26.270], ["M9", 81.872, 28.270], ["M9", 81.872, 30.270], ["M9", 81.872, 32.270], ["M9", 81.872, 34.270], ["M9", 81.872, 36.270], ["M9", 81.872, 38.270],
  ["M9", 81.872, 74.270], ["M9", 81.872, 76.270], ["M9", 81.872, 78.270], ["M9", 81.872, 80.270], ["M9", 81.872, 82.270], ["M9", 81.872, 84.270], ["M9", 81.872, 86.270], ["M9", 81.872, 88.270],
  ["M9", 81.872, 124.270], ["M9", 81.872, 126.270], ["M9", 81.872, 128.270], ["M9", 81.872, 130.270], ["M9", 81.872, 132.270], ["M9", 81.872, 134.270], ["M9", 81.872, 136.270], ["M9", 81.872, 138.270],
  ["M9", 84.560, 24.270], ["M9", 84.560, 26.270], ["M9", 84.560, 28.270], ["M9", 84.560, 30.270], ["M9", 84.560, 32.270], ["M9", 84.560, 34.270], ["M9", 84.560, 36.270], ["M9", 84.560, 38.270],
  ["M9", 84.560, 74.270], ["M9", 84.560, 76.270], ["M9", 84.560, 78.270], ["M9", 84.560, 80.270], ["M9", 84.560, 82.270], ["M9", 84.560, 84.270], ["M9", 84.560, 86.270], ["M9", 84.560, 88.270],
  ["M9", 84.560, 124.270], ["M9", 84.560, 126.270], ["M9", 84.560, 128.270], ["M9", 84.560, 130.270], ["M9", 84.560, 132.270], ["M9", 84.560, 134.270], ["M9", 84.560, 136.270], ["M9", 84.560, 138.270],
  ["M9", 87.248, 24.270], ["M9", 87.248, 26.270], ["M9", 87.248, 28.270], ["M9", 87.248, 30.270], ["M9", 87.248, 32.270], ["M9", 87.248, 34.270], ["M9", 87.248, 36.270], ["M9", 87.248, 38.270],
  ["M9", 87.248, 74.270], ["M9", 87.248, 76.270], ["M9", 87.248, 78.270], ["M9", 87.248, 80.270], ["M9", 87.248, 82.270], ["M9", 87.248, 84.270], ["M9", 87.248, 86.270], ["M9", 87.248, 88.270],
  ["M9", 87.248, 124.270], ["M9", 87.248, 126.270], ["M9", 87.248, 128.270], ["M9", 87.248, 130.270], ["M9", 87.248, 132.270], ["M9", 87.248, 134.270], ["M9", 87.248, 136.270], ["M9", 87.248, 138.270],
  ["M9", 124.880, 24.270], ["M9", 124.880, 26.270], ["M9", 124.880, 28.270], ["M9", 124.880, 30.270], ["M9", 124.880, 32.270], ["M9", 124.880, 34.270], ["M9", 124.880, 36.270], ["M9", 124.880, 38.270],
  ["M9", 124.880, 74.270], ["M9", 124.880, 76.270], ["M9", 124.880, 78.270], ["M9", 124.880, 80.270], ["M9", 124.880, 82.270], ["M9", 124.880, 84.270], ["M9", 124.880, 86.270], ["M9", 124.880, 88.270],
  ["M9", 124.880, 124.270], ["M9", 124.880, 126.270], ["M9", 124.880, 128.270], ["M9", 124.880, 130.270], ["M9", 124.880, 132.270], ["M9", 124.880, 134.270], ["M9", 124.880, 136.270], ["M9", 124.880, 138.270],
  ["M9", 127.568, 24.270], ["M9", 127.568, 26.270], ["M9", 127.568, 28.270], ["M9", 127.568, 30.270], ["M9", 127.568, 32.270], ["M9", 127.568, 34.270], ["M9", 127.568, 36.270], ["M9", 127.568, 38.270],
  ["M9", 127.568, 74.270], ["M9", 127.568, 76.270], ["M9", 127.568, 78.270], ["M9", 127.568, 80.270], ["M9", 127.568, 82.270], ["M9", 127.568, 84.270], ["M9", 127.568, 86.270], ["M9", 127.568, 88.270],
  ["M9", 127.568, 124.270], ["M9", 127.568, 126.270], ["M9", 127.568, 128.270], ["M9", 127.568, 130.270], ["M9", 127.568, 132.270], ["M9", 127.568, 134.270], ["M9", 127.568, 136.270], ["M9", 127.568, 138.270],
  ["M9", 130.256, 24.270], ["M9", 130.256, 26.270], ["M9", 130.256, 28.270], ["M9", 130.256, 30.270], ["M9", 130.256, 32.270], ["M9", 130.256, 34.270], ["M9", 130.256, 36.270], ["M9", 130.256, 38.270],
  ["M9", 130.256, 74.270], ["M9", 130.256, 76.270], ["M9", 130.256, 78.270], ["M9", 130.256, 80.270], ["M9", 130.256, 82.270], ["M9", 130.256, 84.270], ["M9", 130.256, 86.270], ["M9", 130.256, 88.270],
  ["M9", 130.256, 124.270], ["M9", 130.256, 126.270], ["M9", 130.256, 128.270], ["M9", 130.256, 130.270], ["M9", 130.256, 132.270], ["M9", 130.256, 134.270], ["M9", 130.256, 136.270], ["M9", 130.256, 138.270],
  ["M9", 132.944, 24.270], ["M9", 132.944, 26.270], ["M9", 132.944, 28.270], ["M9", 132.944, 30.270], ["M9", 132.944, 32.270], ["M9", 132.944, 34.270], ["M9", 132.944, 36.270], ["M9", 132.944, 38.270],
  ["M9", 132.944, 74.270], ["M9", 132.944, 76.270], ["M9", 132.944, 78.270], ["M9", 132.944, 80.270], ["M9", 132.944, 82.270], ["M9", 132.944, 84.270], ["M9", 132.944, 86.270], ["M9", 132.944, 88.270],
  ["M9", 132.944, 124.270], ["M9", 132.944, 126.270], ["M9", 132.944, 128.270], ["M9", 132.944, 130.270], ["M9", 132.944, 132.270], ["M9", 132.944, 134.270], ["M9", 132.944, 136.270], ["M9", 132.944, 138.270],
  ["M9", 135.632, 24.270], ["M9", 135.632, 26.270], ["M9", 135.632, 28.270], ["M9", 135.632, 30.270], ["M9", 135.632, 32.270], ["M9", 135.632, 34.270], ["M9", 135.632, 36.270], ["M9", 135.632, 38.270],
  ["M9", 135.632, 74.270], ["M9", 135.632, 76.270], ["M9", 135.632, 78.270], ["M9", 135.632, 80.270], ["M9", 135.632, 82.270], ["M9", 135.632, 84.270], ["M9", 135.632, 86.270], ["M9", 135.632, 88.270],
  ["M9", 135.632, 124.270], ["M9", 135.632, 126.270], ["M9", 135.632, 128.270], ["M9", 135.632, 130.270], ["M9", 135.632, 132.270], ["M9", 135.632, 134.270], ["M9", 135.632, 136.270], ["M9", 135.632, 138.270],
  ["M9", 138.320, 24.270], ["M9", 138.320, 26.270], ["M9", 138.320, 28.270], ["M9", 138.320, 30.270], ["M9", 138.320, 32.270], ["M9", 138.320, 34.270], ["M9", 138.320, 36.270], ["M9", 138.320, 38.270],
  ["M9", 138.320, 74.270], ["M9", 138.320, 76.270], ["M9", 138.320, 78.270], ["M9", 138.320, 80.270], ["M9", 138.320, 82.270], ["M9", 138.320, 84.270], ["M9", 138.320, 86.270], ["M9", 138.320, 88.270],
  ["M9", 138.320, 124.270], ["M9", 138.320, 126.270], ["M9", 138.320, 128.270], ["M9", 138.320, 130.270], ["M9", 138.320, 132.270], ["M9", 138.320, 134.270], ["M9", 138.320, 136.270], ["M9", 138.320, 138.270],
  ["M9", 173.264, 24.270], ["M9", 173.264, 26.270], ["M9", 173.264, 28.270], ["M9", 173.264, 30.270], ["M9", 173.264, 32.270], ["M9", 173.264, 34.270], ["M9", 173.264, 36.270], ["M9", 173.264, 38.270],
  ["M9", 173.264, 74.270], ["M9", 173.264, 76.270], ["M9", 173.264, 78.270], ["M9", 173.264, 80.270], ["M9", 173.264, 82.270], ["M9", 173.264, 84.270], ["M9", 173.264, 86.270], ["M9", 173.264, 88.270],
  ["M9", 173.264, 124.270], ["M9", 173.264, 126.270], ["M9", 173.264, 128.270], ["M9", 173.264, 130.270], ["M9", 173.264, 132.270], ["M9", 173.264, 134.270], ["M9", 173.264, 136.270], ["M9", 173.264, 138.270],
  ["M9", 175.952, 24.270], ["M9", 175.952, 26.270], ["M9", 175.952, 28.270], ["M9", 175.952, 30.270], ["M9", 175.952, 32.270], ["M9", 175.952, 34.270], ["M9", 175.952, 36.270], ["M9", 175.952, 38.270],
  ["M9", 175.952, 74.270], ["M9", 175.952, 76.270], ["M9", 175.952, 78.270], ["M9", 175.952, 80.270], ["M9", 175.952, 82.270], ["M9", 175.952, 84.270], ["M9", 175.952, 86.270], ["M9", 175.952, 88.270],
  ["M9", 175.952, 124.270], ["M9", 175.952, 126.270], ["M9", 175.952, 128.270], ["M9", 175.952, 130.270], ["M9", 175.952, 132.270], ["M9", 175.952, 134.270], ["M9", 175.952, 136.270], ["M9", 175.952, 138.270],
  ["M9", 178.640, 24.270], ["M9", 178.640, 26.270], ["M9", 178.640, 28.270], ["M9", 178.640, 30.270], ["M9", 178.640, 32.270], ["M9", 178.640, 34.270], ["M9", 178.640, 36.270], ["M9", 178.640, 38.270],
  ["M9", 178.640, 74.270], ["M9", 178.640, 76.270], ["M9", 178.640, 78.270], ["M9", 178.640, 80.270], ["M9", 178.640, 82.270], ["M9", 178.640, 84.270], ["M9", 178.640, 86.270], ["M9", 178.640, 88.270],
  ["M9", 178.640, 124.270], ["M9", 178.640, 126.270], ["M9", 178.640, 128.270], ["M9", 178.640, 130.270], ["M9", 178.640, 132.270], ["M9", 178.640, 134.270], ["M9", 178.640, 136.270], ["M9", 178.640, 138.270],
  ["M9", 181.328, 24.270], ["M9", 181.328, 26.270], ["M9", 181.328, 28.270], ["M9", 181.328, 30.270], ["M9", 181.328, 32.270], ["M9", 181.328, 34.270], ["M9", 181.328, 36.270], ["M9", 181.328, 38.270],
  ["M9", 181.328, 74.270], ["M9", 181.328, 76.270], ["M9", 181.328, 78.270], ["M9", 181.328, 80.270], ["M9", 181.328, 82.270], ["M9", 181.328, 84.270], ["M9", 181.328, 86.270], ["M9", 181.328, 88.270],
  ["M9", 181.328, 124.270], ["M9", 181.328, 126.270], ["M9", 181.328, 128.270], ["M9", 181.328, 130.270], ["M9", 181.328, 132.270], ["M9", 181.328, 134.270], ["M9", 181.328, 136.270], ["M9", 181.328, 138.270],
  ["M9", 184.016, 24.270], ["M9", 184.016, 26.270], ["M9", 184.016, 28.270], ["M9", 184.016, 30.270], ["M9", 184.016, 32.270], ["M9", 184.016, 34.270], ["M9", 184.016, 36.270], ["M9", 184.016, 38.270],
  ["M9", 184.016, 74.270], ["M9", 184.016, 76.270], ["M9", 184.016, 78.270], ["M9", 184.016, 80.270], ["M9", 184.016, 82.270], ["M9", 184.016, 84.270], ["M9", 184.016, 86.270], ["M9", 184.016, 88.270],
  ["M9", 184.016, 124.270], ["M9", 184.016, 126.270], ["M9", 184.016, 128.270], ["M9", 184.016, 130.270], ["M9", 184.016, 132.270], ["M9", 184.016, 134.270], ["M9", 184.016, 136.270], ["M9", 184.016, 138.270],
  ["M9", 186.704, 24.270], ["M9", 186.704, 26.270], ["M9", 186.704, 28.270], ["M9", 186.704, 30.270], ["M9", 186.704, 32.270], ["M9", 186.704, 34.270], ["M9", 186.704, 36.270], ["M9", 186.704, 38.270],
  ["M9", 186.704, 74.270], ["M9", 186.704, 76.270], ["M9", 186.704, 78.270], ["M9", 186.704, 80.270], ["M9", 186.704, 82.270], ["M9", 186.704, 84.270], ["M9", 186.704, 86.270], ["M9", 186.704, 88.270],
  ["M9", 186.704, 124.270], ["M9", 186.704, 126.270], ["M9", 186.704, 128.270], ["M9", 186.704, 130.270], ["M9", 186.704, 132.270], ["M9", 186.704, 134.270], ["M9", 186.704, 136.270], ["M9", 186.704, 138.270],
]
sources.VSS = [
  ["M9", 5.264, 1.270], ["M9", 5.264, 3.270], ["M9", 5.264, 5.270], ["M9", 5.264, 7.270], ["M9", 5.264, 9.270], ["M9", 5.264, 11.270], ["M9", 5.264, 13.270],
  ["M9", 5.264, 49.270], ["M9", 5.264, 51.270], ["M9", 5.264, 53.270], ["M9", 5.264, 55.270], ["M9", 5.264, 57.270], ["M9", 5.264, 59.270], ["M9", 5.264, 61.270], ["M9", 5.264, 63.270],
  ["M9", 5.264, 99.270], ["M9", 5.264, 101.270], ["M9", 5.264, 103.270], ["M9", 5.264, 105.270], ["M9", 5.264, 107.270], ["M9", 5.264, 109.270], ["M9", 5.264, 111.270], ["M9", 5.264, 113.270],
  ["M9", 5.264, 149.270], ["M9", 5.264, 151.270], ["M9", 5.264, 153.270], ["M9", 5.264, 155.270], ["M9", 5.264, 157.270], ["M9", 5.264, 159.270], ["M9", 5.264, 161.270],
  ["M9", 7.952, 1.270], ["M9", 7.952, 3.270], ["M9", 7.952, 5.270], ["M9", 7.952, 7.270], ["M9", 7.952, 9.270], ["M9", 7.952, 11.270], ["M9", 7.952, 13.270],
  ["M9", 7.952, 49.270], ["M9", 7.952, 51.270], ["M9", 7.952, 53.270], ["M9", 7.952, 55.270], ["M9", 7.952, 57.270], ["M9", 7.952, 59.270], ["M9", 7.952, 61.270], ["M9", 7.952, 63.270],
  ["M9", 7.952, 99.270], ["M9", 7.952, 101.270], ["M9", 7.952, 103.270], ["M9", 7.952, 105.270], ["M9", 7.952, 107.270], ["M9", 7.952, 109.270], ["M9", 7.952, 111.270], ["M9", 7.952, 113.270],
  ["M9", 7.952, 149.270], ["M9", 7.952, 151.270], ["M9", 7.952, 153.270], ["M9", 7.952, 155.270], ["M9", 7.952, 157.270], ["M9", 7.952, 159.270], ["M9", 7.952, 161.270],
  ["M9", 10.640, 1.270], ["M9", 10.640, 3.270], ["M9", 10.640, 5.270], ["M9", 10.640, 7.270], ["M9", 10.640, 9.270], ["M9", 10.640, 11.270], ["M9", 10.640, 13.270],
  ["M9", 10.640, 49.270], ["M9", 10.640, 51.270], ["M9", 10.640, 53.270], ["M9", 10.640, 55.270], ["M9", 10.640, 57.270], ["M9", 10.640, 59.270], ["M9", 10.640, 61.270], ["M9", 10.640, 63.270],
  ["M9", 10.640, 99.270], ["M9", 10.640, 101.270], ["M9", 10.640, 103.270], ["M9", 10.640, 105.270], ["M9", 10.640, 107.270], ["M9", 10.640, 109.270], ["M9", 10.640, 111.270], ["M9", 10.640, 113.270],
  ["M9", 10.640, 149.270], ["M9", 10.640, 151.270], ["M9", 10.640, 153.270], ["M9", 10.640, 155.270], ["M9", 10.640, 157.270], ["M9", 10.640, 159.270], ["M9", 10.640, 161.270],
  ["M9", 13.328, 1.270], ["M9", 13.328, 3.270], ["M9", 13.328, 5.270], ["M9", 13.328, 7.270], ["M9", 13.328, 9.270], ["M9", 13.328, 11.270], ["M9", 13.328, 13.270],
  ["M9", 13.328, 49.270], ["M9", 13.328, 51.270], ["M9", 13.328, 53.270], ["M9", 13.328, 55.270], ["M9", 13.328, 57.270], ["M9", 13.328, 59.270], ["M9", 13.328, 61.270], ["M9", 13.328, 63.270],
  ["M9", 13.328, 99.270], ["M9", 13.328, 101.270], ["M9", 13.328, 103.270], ["M9", 13.328, 105.270], ["M9", 13.328, 107.270], ["M9", 13.328, 109.270], ["M9", 13.328, 111.270], ["M9", 13.328, 113.270],
  ["M9", 13.328, 149.270], ["M9", 13.328, 151.270], ["M9", 13.328, 153.270], ["M9", 13.328, 155.270], ["M9", 13.328, 157.270], ["M9", 13.328, 159.270], ["M9", 13.328, 161.270],
  ["M9", 48.272, 1.270], ["M9", 48.272, 3.270], ["M9", 48.272, 5.270], ["M9", 48.272, 7.270], ["M9", 48.272, 9.270], ["M9", 48.272, 11.270], ["M9", 48.272, 13.270],
  ["M9", 48.272, 49.270], ["M9", 48.272, 51.270], ["M9", 48.272, 53.270], ["M9", 48.272, 55.270], ["M9", 48.272, 57.270], ["M9", 48.272, 59.270], ["M9", 48.272, 61.270], ["M9", 48.272, 63.270],
  ["M9", 48.272, 99.270], ["M9", 48.272, 101.270], ["M9", 48.272, 103.270], ["M9", 48.272, 105.270], ["M9", 48.272, 107.270], ["M9", 48.272, 109.270], ["M9", 48.272, 111.270], ["M9", 48.272, 113.270],
  ["M9", 48.272, 149.270], ["M9", 48.272, 151.270], ["M9", 48.272, 153.270], ["M9", 48.272, 155.270], ["M9", 48.272, 157.270], ["M9", 48.272, 159.270], ["M9", 48.272, 161.270],
  ["M9", 50.960, 1.270], ["M9", 50.960, 3.270], ["M9", 50.960, 5.270], ["M9", 50.960, 7.270], ["M9", 50.960, 9.270], ["M9", 50.960, 11.270], ["M9", 50.960, 13.270],
  ["M9", 50.960, 49.270], ["M9", 50.960, 51.270], ["M9", 50.960, 53.270], ["M9", 50.960, 55.270], ["M9", 50.960, 57.270], ["M9", 50.960, 59.270], ["M9", 50.960, 61.270], ["M9", 50.960, 63.270],
  ["M9", 50.960, 99.270], ["M9", 50.960, 101.270], ["M9", 50.960, 103.270], ["M9", 50.960, 105.270], ["M9", 50.960, 107.270], ["M9", 50.960, 109.270], ["M9", 50.960, 111.270], ["M9", 50.960, 113.270],
  ["M9", 50.960, 149.270], ["M9", 50.960, 151.270], ["M9", 50.960, 153.270], ["M9", 50.960, 155.270], ["M9", 50.960, 157.270], ["M9", 50.960, 159.270], ["M9", 50.960, 161.270],
  ["M9", 53.648, 1.270], ["M9", 53.648, 3.270], ["M9", 53.648, 5.270], ["M9", 53.648, 7.270], ["M9", 53.648, 9.270], ["M9", 53.648, 11.270], ["M9", 53.648, 13.270],
  ["M9", 53.648, 49.270], ["M9", 53.648, 51.270], ["M9", 53.648, 53.270], ["M9", 53.648, 55.270], ["M9", 53.648, 57.270], ["M9", 53.648, 59.270], ["M9", 53.648, 61.270], ["M9", 53.648, 63.270],
  ["M9", 53.648, 99.270], ["M9", 53.648, 101.270], ["M9", 53.648, 103.270], ["M9", 53.648, 105.270], ["M9", 53.648, 107.270], ["M9", 53.648, 109.270], ["M9", 53.648, 111.270], ["M9", 53.648, 113.270],
  ["M9", 53.648, 149.270], ["M9", 53.648, 151.270], ["M9", 53.648, 153.270], ["M9", 53.648, 155.270], ["M9", 53.648, 157.270], ["M9", 53.648, 159.270], ["M9", 53.648, 161.270],
  ["M9", 56.336, 1.270], ["M9", 56.336, 3.270], ["M9", 56.336, 5.270], ["M9", 56.336, 7.270], ["M9", 56.336, 9.270], ["M9", 56.336, 11.270], ["M9", 56.336, 13.270],
  ["M9", 56.336, 49.270], ["M9", 56.336, 51.270], ["M9", 56.336, 53.270], ["M9", 56.336, 55.270], ["M9", 56.336, 57.270], ["M9", 56.336, 59.270], ["M9", 56.336, 61.270], ["M9", 56.336, 63.270],
  ["M9", 56.336, 99.270], ["M9", 56.336, 101.270], ["M9", 56.336, 103.270], ["M9", 56.336, 105.270], ["M9", 56.336, 107.270], ["M9", 56.336, 109.270], ["M9", 56.336, 111.270], ["M9", 56.336, 113.270],
  ["M9", 56.336, 149.270], ["M9", 56.336, 151.270], ["M9", 56.336, 153.270], ["M9", 56.336, 155.270], ["M9", 56.336, 157.270], ["M9", 56.336, 159.270], ["M9", 56.336, 161.270],
  ["M9", 59.024, 1.270], ["M9", 59.024, 3.270], ["M9", 59.024, 5.270], ["M9", 59.024, 7.270], ["M9", 59.024, 9.270], ["M9", 59.024, 11.270], ["M9", 59.024, 13.270],
  ["M9", 59.024, 49.270], ["M9", 59.024, 51.270], ["M9", 59.024, 53.270], ["M9", 59.024, 55.270], ["M9", 59.024, 57.270], ["M9", 59.024, 59.270], ["M9", 59.024, 61.270], ["M9", 59.024, 63.270],
  ["M9", 59.024, 99.270], ["M9", 59.024, 101.270], ["M9", 59.024, 103.270], ["M9", 59.024, 105.270], ["M9", 59.024, 107.270], ["M9", 59.024, 109.270], ["M9", 59.024, 111.270], ["M9", 59.024, 113.270],
  ["M9", 59.024, 149.270], ["M9", 59.024, 151.270], ["M9", 59.024, 153.270], ["M9", 59.024, 155.270], ["M9", 59.024, 157.270], ["M9", 59.024, 159.270], ["M9", 59.024, 161.270],
  ["M9", 61.712, 1.270], ["M9", 61.712, 3.270], ["M9", 61.712, 5.270], ["M9", 61.712, 7.270], ["M9", 61.712, 9.270], ["M9", 61.712, 11.270], ["M9", 61.712, 13.270],
  ["M9", 61.712, 49.270], ["M9", 61.712, 51.270], ["M9", 61.712, 53.270], ["M9", 61.712, 55.270], ["M9", 61.712, 57.270], ["M9", 61.712, 59.270], ["M9", 61.712, 61.270], ["M9", 61.712, 63.270],
  ["M9", 61.712, 99.270], ["M9", 61.712, 101.270], ["M9", 61.712, 103.270], ["M9", 61.712, 105.270], ["M9", 61.712, 107.270], ["M9", 61.712, 109.270], ["M9", 61.712, 111.270], ["M9", 61.712, 113.270],
  ["M9", 61.712, 149.270], ["M9", 61.712, 151.270], ["M9", 61.712, 153.270], ["M9", 61.712, 155.270], ["M9", 61.712, 157.270], ["M9", 61.712, 159.270], ["M9", 61.712, 161.270],
  ["M9", 99.344, 1.270], ["M9", 99.344, 3.270], ["M9", 99.344, 5.270], ["M9", 99.344, 7.270], ["M9", 99.344, 9.270], ["M9", 99.344, 11.270], ["M9", 99.344, 13.270],
  ["M9", 99.344, 49.270], ["M9", 99.344, 51.270], ["M9", 99.344, 53.270], ["M9", 99.344, 55.270], ["M9", 99.344, 57.270], ["M9", 99.344, 59.270], ["M9", 99.344, 61.270], ["M9", 99.344, 63.270],
  ["M9", 99.344, 99.270], ["M9", 99.344, 101.270], ["M9", 99.344, 103.270], ["M9", 99.344, 105.270], ["M9", 99.344, 107.270], ["M9", 99.344, 109.270], ["M9", 99.344, 111.270], ["M9", 99.344, 113.270],
  ["M9", 99.344, 149.270], ["M9", 99.344, 151.270], ["M9", 99.344, 153.270], ["M9", 99.344, 155.270], ["M9", 99.344, 157.270], ["M9", 99.344, 159.270], ["M9", 99.344, 161.270],
  ["M9", 102.032, 1.270], ["M9", 102.032, 3.270], ["M9", 102.032, 5.270], ["M9", 102.032, 7.270], ["M9", 102.032, 9.270], ["M9", 102.032, 11.270], ["M9", 102.032, 13.270],
  ["M9", 102.032, 49.270], ["M9", 102.032, 51.270], ["M9", 102.032, 53.270], ["M9", 102.032, 55.270], ["M9", 102.032, 57.270], ["M9", 102.032, 59.270], ["M9", 102.032, 61.270], ["M9", 102.032, 63.270],
  ["M9", 102.032, 99.270], ["M9", 102.032, 101.270], ["M9", 102.032, 103.270], ["M9", 102.032, 105.270], ["M9", 102.032, 107.270], ["M9", 102.032, 109.270], ["M9", 102.032, 111.270], ["M9", 102.032, 113.270],
  ["M9", 102.032, 149.270], ["M9", 102.032, 151.270], ["M9", 102.032, 153.270], ["M9", 102.032, 155.270], ["M9", 102.032, 157.270], ["M9", 102.032, 159.270], ["M9", 102.032, 161.270],
  ["M9", 104.720, 1.270], ["M9", 104.720, 3.270], ["M9", 104.720, 5.270], ["M9", 104.720, 7.270], ["M9", 104.720, 9.270], ["M9", 104.720, 11.270], ["M9", 104.720, 13.270],
  ["M9", 104.720, 49.270], ["M9", 104.720, 51.270], ["M9", 104.720, 53.270], ["M9", 104.720, 55.270], ["M9", 104.720, 57.270], ["M9", 104.720, 59.270], ["M9", 104.720, 61.270], ["M9", 104.720, 63.270],
  ["M9", 104.720, 99.270], ["M9", 104.720, 101.270], ["M9", 104.720, 103.270], ["M9", 104.720, 105.270], ["M9", 104.720, 107.270], ["M9", 104.720, 109.270], ["M9", 104.720, 111.270], ["M9", 104.720, 113.270],
  ["M9", 104.720, 149.270], ["M9", 104.720, 151.270], ["M9", 104.720, 153.270], ["M9", 104.720, 155.270], ["M9", 104.720, 157.270], ["M9", 104.720, 159.270], ["M9", 104.720, 161.270],
  ["M9", 107.408, 1.270], ["M9", 107.408, 3.270], ["M9", 107.408, 5.270], ["M9", 107.408, 7.270], ["M9", 107.408, 9.270], ["M9", 107.408, 11.270], ["M9", 107.408, 13.270],
  ["M9", 107.408, 49.270], ["M9", 107.408, 51.270], ["M9", 107.408, 53.270], ["M9", 107.408, 55.270], ["M9", 107.408, 57.270], ["M9", 107.408, 59.270], ["M9", 107.408, 61.270], ["M9", 107.408, 63.270],
  ["M9", 107.408, 99.270], ["M9", 107.408, 101.270], ["M9", 107.408, 103.270], ["M9", 107.408, 105.270], ["M9", 107.408, 107.270], ["M9", 107.408, 109.270], ["M9", 107.408, 111.270], ["M9", 107.408, 113.270],
  ["M9", 107.408, 149.270], ["M9", 107.408, 151.270], ["M9", 107.408, 153.270], ["M9", 107.408, 155.270], ["M9", 107.408, 157.270], ["M9", 107.408, 159.270], ["M9", 107.408, 161.270],
  ["M9", 110.096, 1.270], ["M9", 110.096, 3.270], ["M9", 110.096, 5.270], ["M9", 110.096, 7.270], ["M9", 110.096, 9.270], ["M9", 110.096, 11.270], ["M9", 110.096, 13.270],
  ["M9", 110.096, 49.270], ["M9", 110.096, 51.270], ["M9", 110.096, 53.270], ["M9", 110.096, 55.270], ["M9", 110.096, 57.270], ["M9", 110.096, 59.270], ["M9", 110.096, 61.270], ["M9", 110.096, 63.270],
  ["M9", 110.096, 99.270], ["M9", 110.096, 101.270], ["M9", 110.096, 103.270], ["M9", 110.096, 105.270], ["M9", 110.096, 107.270], ["M9", 110.096, 109.270], ["M9", 110.096, 111.270], ["M9", 110.096, 113.270],
  ["M9", 110.096, 149.270], ["M9", 110.096, 151.270], ["M9", 110.096, 153.270], ["M9", 110.096, 155.270], ["M9", 110.096, 157.270], ["M9", 110.096, 159.270], ["M9", 110.096, 161.270],
  ["M9", 112.784, 1.270], ["M9", 112.784, 3.270], ["M9", 112.784, 5.270], ["M9", 112.784, 7.270], ["M9", 112.784, 9.270], ["M9", 112.784, 11.270], ["M9", 112.784, 13.270],
  ["M9", 112.784, 49.270], ["M9", 112.784, 51.270], ["M9", 112.784, 53.270], ["M9", 112.784, 55.270], ["M9", 112.784, 57.270], ["M9", 112.784, 59.270], ["M9", 112.784, 61.270], ["M9", 112.784, 63.270],
  ["M9", 112.784, 99.270], ["M9", 112.784, 101.270], ["M9", 112.784, 103.270], ["M9", 112.784, 105.270], ["M9", 112.784, 107.270], ["M9", 112.784, 109.270], ["M9", 112.784, 111.270], ["M9", 112.784, 113.270],
  ["M9", 112.784, 149.270], ["M9", 112.784, 151.270], ["M9", 112.784, 153.270], ["M9", 112.784, 155.270], ["M9", 112.784, 157.270], ["M9", 112.784, 159.270], ["M9", 112.784, 161.270],
  ["M9", 150.416, 1.270], ["M9", 150.416, 3.270], ["M9", 150.416, 5.270], ["M9", 150.416, 7.270], ["M9", 150.416, 9.270], ["M9", 150.416, 11.270], ["M9", 150.416, 13.270],
  ["M9", 150.416, 49.270], ["M9", 150.416, 51.270], ["M9", 150.416, 53.270], ["M9", 150.416, 55.270], ["M9", 150.416, 57.270], ["M9", 150.416, 59.270], ["M9", 150.416, 61.270], ["M9", 150.416, 63.270],
  ["M9", 150.416, 99.270], ["M9", 150.416, 101.270], ["M9", 150.416, 103.270], ["M9", 150.416, 105.270], ["M9", 150.416, 107.270], ["M9", 150.416, 109.270], ["M9", 150.416, 111.270], ["M9", 150.416, 113.270],
  ["M9", 150.416, 149.270], ["M9", 150.416, 151.270], ["M9", 150.416, 153.270], ["M9", 150.416, 155.270], ["M9", 150.416, 157.270], ["M9", 150.416, 159.270], ["M9", 150.416, 161.270],
  ["M9", 153.104, 1.270], ["M9", 153.104, 3.270], ["M9", 153.104, 5.270], ["M9", 153.104, 7.270], ["M9", 153.104, 9.270], ["M9", 153.104, 11.270], ["M9", 153.104, 13.270],
  ["M9", 153.104, 49.270], ["M9", 153.104, 51.270], ["M9", 153.104, 53.270], ["M9", 153.104, 55.270], ["M9", 153.104, 57.270], ["M9", 153.104, 59.270], ["M9", 153.104, 61.270], ["M9", 153.104, 63.270],
  ["M9", 153.104, 99.270], ["M9", 153.104, 101.270], ["M9", 153.104, 103.270], ["M9", 153.104, 105.270], ["M9", 153.104, 107.270], ["M9", 153.104, 109.270], ["M9", 153.104, 111.270], ["M9", 153.104, 113.270],
  ["M9", 153.104, 149.270], ["M9", 153.104, 151.270], ["M9", 153.104, 153.270], ["M9", 153.104, 155.270], ["M9", 153.104, 157.270], ["M9", 153.104, 159.270], ["M9", 153.104, 161.270],
  ["M9", 155.792, 1.270], ["M9", 155.792, 3.270], ["M9", 155.792, 5.270], ["M9", 155.792, 7.270], ["M9", 155.792, 9.270], ["M9", 155.792, 11.270], ["M9", 155.792, 13.270],
  ["M9", 155.792, 49.270], ["M9", 155.792, 51.270], ["M9", 155.792, 53.270], ["M9", 155.792, 55.270], ["M9", 155.792, 57.270], ["M9", 155.792, 59.270], ["M9", 155.792, 61.270], ["M9", 155.792, 63.270],
  ["M9", 155.792, 99.270], ["M9", 155.792, 101.270], ["M9", 155.792, 103.270], ["M9", 155.792, 105.270], ["M9", 155.792, 107.270], ["M9", 155.792, 109.270], ["M9", 155.792, 111.270], ["M9", 155.792, 113.270],
  ["M9", 155.792, 149.270], ["M9", 155.792, 151.270], ["M9", 155.792, 153.270], ["M9", 155.792, 155.270], ["M9", 155.792, 157.270], ["M9", 155.792, 159.270], ["M9", 155.792, 161.270],
  ["M9", 158.480, 1.270], ["M9", 158.480, 3.270], ["M9", 158.480, 5.270], ["M9", 158.480, 7.270], ["M9", 158.480, 9.270], ["M9", 158.480, 11.270], ["M9", 158.480, 13.270],
  ["M9", 158.480, 49.270], ["M9", 158.480, 51.270], ["M9", 158.480, 53.270], ["M9", 158.480, 55.270], ["M9", 158.480, 57.270], ["M9", 158.480, 59.270], ["M9", 158.480, 61.270], ["M9", 158.480, 63.270],
  ["M9", 158.480, 99.270], ["M9", 158.480, 101.270], ["M9", 158.480, 103.270], ["M9", 158.480, 105.270], ["M9", 158.480, 107.270], ["M9", 158.480, 109.270], ["M9", 158.480, 111.270], ["M9", 158.480, 113.270],
  ["M9", 158.480, 149.270], ["M9", 158.480, 151.270], ["M9", 158.480, 153.270], ["M9", 158.480, 155.270], ["M9", 158.480, 157.270], ["M9", 158.480, 159.270], ["M9", 158.480, 161.270],
  ["M9", 161.168, 1.270], ["M9", 161.168, 3.270], ["M9", 161.168, 5.270], ["M9", 161.168, 7.270], ["M9", 161.168, 9.270], ["M9", 161.168, 11.270], ["M9", 161.168, 13.270],
  ["M9", 161.168, 49.270], ["M9", 161.168, 51.270], ["M9", 161.168, 53.270], ["M9", 161.168, 55.270], ["M9", 161.168, 57.270], ["M9", 161.168, 59.270], ["M9", 161.168, 61.270], ["M9", 161.168, 63.270],
  ["M9", 161.168, 99.270], ["M9", 161.168, 101.270], ["M9", 161.168, 103.270], ["M9", 161.168, 105.270], ["M9", 161.168, 107.270], ["M9", 161.168, 109.270], ["M9", 161.168, 111.270], ["M9", 161.168, 113.270],
  ["M9", 161.168, 149.270], ["M9", 161.168, 151.270], ["M9", 161.168, 153.270], ["M9", 161.168, 155.270], ["M9", 161.168, 157.270], ["M9", 161.168, 159.270], ["M9", 161.168, 161.270],
  ["M9", 198.800, 1.270], ["M9", 198.800, 3.270], ["M9", 198.800, 5.270], ["M9", 198.800, 7.270], ["M9", 198.800, 9.270], ["M9", 198.800, 11.270], ["M9", 198.800, 13.270],
  ["M9", 198.800, 49.270], ["M9", 198.800, 51.270], ["M9", 198.800, 53.270], ["M9", 198.800, 55.270], ["M9", 198.800, 57.270], ["M9", 198.800, 59.270], ["M9", 198.800, 61.270], ["M9", 198.800, 63.270],
  ["M9", 198.800, 99.270], ["M9", 198.800, 101.270], ["M9", 198.800, 103.270], ["M9", 198.800, 105.270], ["M9", 198.800, 107.270], ["M9", 198.800, 109.270], ["M9", 198.800, 111.270], ["M9", 198.800, 113.270],
  ["M9", 198.800, 149.270], ["M9", 198.800, 151.270], ["M9", 198.800, 153.270], ["M9", 198.800, 155.270], ["M9", 198.800, 157.270], ["M9", 198.800, 159.270], ["M9", 198.800, 161.270],
  ["M9", 201.488, 1.270], ["M9", 201.488, 3.270], ["M9", 201.488, 5.270], ["M9", 201.488, 7.270], ["M9", 201.488, 9.270], ["M9", 201.488, 11.270], ["M9", 201.488, 13.270],
  ["M9", 201.488, 49.270], ["M9", 201.488, 51.270], ["M9", 201.488, 53.270], ["M9", 201.488, 55.270], ["M9", 201.488, 57.270], ["M9", 201.488, 59.270], ["M9", 201.488, 61.270], ["M9", 201.488, 63.270],
  ["M9", 201.488, 99.270], ["M9", 201.488, 101.270], ["M9", 201.488, 103.270], ["M9", 201.488, 105.270], ["M9", 201.488, 107.270], ["M9", 201.488, 109.270], ["M9", 201.488, 111.270], ["M9", 201.488, 113.270],
  ["M9", 201.488, 149.270], ["M9", 201.488, 151.270], ["M9", 201.488, 153.270], ["M9", 201.488, 155.270], ["M9", 201.488, 157.270], ["M9", 201.488, 159.270], ["M9", 201.488, 161.270],
  ["M9", 204.176, 1.270], ["M9", 204.176, 3.270], ["M9", 204.176, 5.270], ["M9", 204.176, 7.270], ["M9", 204.176, 9.270], ["M9", 204.176, 11.270], ["M9", 204.176, 13.270],
  ["M9", 204.176, 49.270], ["M9", 204.176, 51.270], ["M9", 204.176, 53.270], ["M9", 204.176, 55.270], ["M9", 204.176, 57.270], ["M9", 204.176, 59.270], ["M9", 204.176, 61.270], ["M9", 204.176, 63.270],
  ["M9", 204.176, 99.270], ["M9", 204.176, 101.270], ["M9", 204.176, 103.270], ["M9", 204.176, 105.270], ["M9", 204.176, 107.270], ["M9", 204.176, 109.270], ["M9", 204.176, 111.270], ["M9", 204.176, 113.270],
  ["M9", 204.176, 149.270], ["M9", 204.176, 151.270], ["M9", 204.176, 153.270], ["M9", 204.176, 155.270], ["M9", 204.176, 157.270], ["M9", 204.176, 159.270], ["M9", 204.176, 161.270],
  ["M9", 206.864, 1.270], ["M9", 206.864, 3.270], ["M9", 206.864, 5.270], ["M9", 206.864, 7.270], ["M9", 206.864, 9.270], ["M9", 206.864, 11.270], ["M9", 206.864, 13.270],
  ["M9", 206.864, 49.270], ["M9", 206.864, 51.270], ["M9", 206.864, 53.270], ["M9", 206.864, 55.270], ["M9", 206.864, 57.270], ["M9", 206.864, 59.270], ["M9", 206.864, 61.270], ["M9", 206.864, 63.270],
  ["M9", 206.864, 99.270], ["M9", 206.864, 101.270], ["M9", 206.864, 103.270], ["M9", 206.864, 105.270], ["M9", 206.864, 107.270], ["M9", 206.864, 109.270], ["M9", 206.864, 111.270], ["M9", 206.864, 113.270],
  ["M9", 206.864, 149.270], ["M9", 206.864, 151.270], ["M9", 206.864, 153.270], ["M9", 206.864, 155.270], ["M9", 206.864, 157.270], ["M9", 206.864, 159.270], ["M9", 206.864, 161.270],
  ["M9", 209.552, 1.270], ["M9", 209.552, 3.270], ["M9", 209.552, 5.270], ["M9", 209.552, 7.270], ["M9", 209.552, 9.270], ["M9", 209.552, 11.270], ["M9", 209.552, 13.270],
  ["M9", 209.552, 49.270], ["M9", 209.552, 51.270], ["M9", 209.552, 53.270], ["M9", 209.552, 55.270], ["M9", 209.552, 57.270], ["M9", 209.552, 59.270], ["M9", 209.552, 61.270], ["M9", 209.552, 63.270],
  ["M9", 209.552, 99.270], ["M9", 209.552, 101.270], ["M9", 209.552, 103.270], ["M9", 209.552, 105.270], ["M9", 209.552, 107.270], ["M9", 209.552, 109.270], ["M9", 209.552, 111.270], ["M9", 209.552, 113.270],
  ["M9", 209.552, 149.270], ["M9", 209.552, 151.270], ["M9", 209.552, 153.270], ["M9", 209.552, 155.270], ["M9", 209.552, 157.270], ["M9", 209.552, 159.270], ["M9", 209.552, 161.270],
]

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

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
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "byte address bits 1:0 are ignored, the writable registers hold bits 2:0 only, so only write data bits 2:0 and strobe bit 0 are read (interface, section Registers)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by the two-flop synchronizer of its own domain"

# segment done against records held at the port
[[extra_bench]]
top = "tb_segdone"
files = ["tests/segdone/tb_segdone.sv"]
plusargs = ["+seed=1"]

# solver lanes at the other accepted sizes
[[extra_bench]]
top = "rsd_tb"
files = ["tb/rsd_tb.sv"]
defines = ["RSD_LANES=1"]
plusargs = ["+test=decode +short=1"]

[[extra_bench]]
top = "rsd_tb"
files = ["tb/rsd_tb.sv"]
defines = ["RSD_LANES=2"]
plusargs = ["+test=decode +short=1"]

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
