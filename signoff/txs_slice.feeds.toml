# ----------------------------------------------------------------
# txs_slice.feeds.toml  V7 feed points of the slice's supply pins
# ----------------------------------------------------------------

# Written by signoff/feeds.tcl from build/txs_top/3_pdn.odb. Each point is a V7 via where one of the
# top's M8 straps crosses one of the slice's M7 supply pins of the same net, in the slice's own coordinates.
# The top places 8 copies of the slice, some of them mirrored, and all are fed at these points.

[power.sources]
VDD = [
  ["M7",   9.180,   4.800],
  ["M7",   9.180,  15.600],
  ["M7",   9.180,  26.400],
  ["M7",   9.180,  37.200],
  ["M7",   9.180,  48.000],
  ["M7",   9.180,  58.800],
  ["M7",   9.180,  69.600],
  ["M7",   9.180,  80.400],
  ["M7",   9.180,  91.200],
  ["M7",   9.180, 102.000],
  ["M7",   9.180, 112.800],
  ["M7",   9.180, 123.600],
  ["M7",   9.180, 134.400],
  ["M7",  19.980,   4.800],
  ["M7",  19.980,  15.600],
  ["M7",  19.980,  26.400],
  ["M7",  19.980,  37.200],
  ["M7",  19.980,  48.000],
  ["M7",  19.980,  58.800],
  ["M7",  19.980,  69.600],
  ["M7",  19.980,  80.400],
  ["M7",  19.980,  91.200],
  ["M7",  19.980, 102.000],
  ["M7",  19.980, 112.800],
  ["M7",  19.980, 123.600],
  ["M7",  19.980, 134.400],
  ["M7",  30.780,   4.800],
  ["M7",  30.780,  15.600],
  ["M7",  30.780,  26.400],
  ["M7",  30.780,  37.200],
  ["M7",  30.780,  48.000],
  ["M7",  30.780,  58.800],
  ["M7",  30.780,  69.600],
  ["M7",  30.780,  80.400],
  ["M7",  30.780,  91.200],
  ["M7",  30.780, 102.000],
  ["M7",  30.780, 112.800],
  ["M7",  30.780, 123.600],
  ["M7",  30.780, 134.400],
  ["M7",  41.580,   4.800],
  ["M7",  41.580,  15.600],
  ["M7",  41.580,  26.400],
  ["M7",  41.580,  37.200],
  ["M7",  41.580,  48.000],
  ["M7",  41.580,  58.800],
  ["M7",  41.580,  69.600],
  ["M7",  41.580,  80.400],
  ["M7",  41.580,  91.200],
  ["M7",  41.580, 102.000],
  ["M7",  41.580, 112.800],
  ["M7",  41.580, 123.600],
  ["M7",  41.580, 134.400],
  ["M7",  52.380,   4.800],
  ["M7",  52.380,  15.600],
  ["M7",  52.380,  26.400],
  ["M7",  52.380,  37.200],
  ["M7",  52.380,  48.000],
  ["M7",  52.380,  58.800],
  ["M7",  52.380,  69.600],
  ["M7",  52.380,  80.400],
  ["M7",  52.380,  91.200],
  ["M7",  52.380, 102.000],
  ["M7",  52.380, 112.800],
  ["M7",  52.380, 123.600],
  ["M7",  52.380, 134.400],
  ["M7",  63.180,   4.800],
  ["M7",  63.180,  15.600],
  ["M7",  63.180,  26.400],
  ["M7",  63.180,  37.200],
  ["M7",  63.180,  48.000],
  ["M7",  63.180,  58.800],
  ["M7",  63.180,  69.600],
  ["M7",  63.180,  80.400],
  ["M7",  63.180,  91.200],
  ["M7",  63.180, 102.000],
  ["M7",  63.180, 112.800],
  ["M7",  63.180, 123.600],
  ["M7",  63.180, 134.400],
  ["M7",  73.980,   4.800],
  ["M7",  73.980,  15.600],
  ["M7",  73.980,  26.400],
  ["M7",  73.980,  37.200],
  ["M7",  73.980,  48.000],
  ["M7",  73.980,  58.800],
  ["M7",  73.980,  69.600],
  ["M7",  73.980,  80.400],
  ["M7",  73.980,  91.200],
  ["M7",  73.980, 102.000],
  ["M7",  73.980, 112.800],
  ["M7",  73.980, 123.600],
  ["M7",  73.980, 134.400],
  ["M7",  84.780,   4.800],
  ["M7",  84.780,  15.600],
  ["M7",  84.780,  26.400],
  ["M7",  84.780,  37.200],
  ["M7",  84.780,  48.000],
  ["M7",  84.780,  58.800],
  ["M7",  84.780,  69.600],
  ["M7",  84.780,  80.400],
  ["M7",  84.780,  91.200],
  ["M7",  84.780, 102.000],
  ["M7",  84.780, 112.800],
  ["M7",  84.780, 123.600],
  ["M7",  84.780, 134.400],
  ["M7",  95.580,   4.800],
  ["M7",  95.580,  15.600],
  ["M7",  95.580,  26.400],
  ["M7",  95.580,  37.200],
  ["M7",  95.580,  48.000],
  ["M7",  95.580,  58.800],
  ["M7",  95.580,  69.600],
  ["M7",  95.580,  80.400],
  ["M7",  95.580,  91.200],
  ["M7",  95.580, 102.000],
  ["M7",  95.580, 112.800],
  ["M7",  95.580, 123.600],
  ["M7",  95.580, 134.400],
  ["M7", 106.380,   4.800],
  ["M7", 106.380,  15.600],
  ["M7", 106.380,  26.400],
  ["M7", 106.380,  37.200],
  ["M7", 106.380,  48.000],
  ["M7", 106.380,  58.800],
  ["M7", 106.380,  69.600],
  ["M7", 106.380,  80.400],
  ["M7", 106.380,  91.200],
  ["M7", 106.380, 102.000],
  ["M7", 106.380, 112.800],
  ["M7", 106.380, 123.600],
  ["M7", 106.380, 134.400],
  ["M7", 117.180,   4.800],
  ["M7", 117.180,  15.600],
  ["M7", 117.180,  26.400],
  ["M7", 117.180,  37.200],
  ["M7", 117.180,  48.000],
  ["M7", 117.180,  58.800],
  ["M7", 117.180,  69.600],
  ["M7", 117.180,  80.400],
  ["M7", 117.180,  91.200],
  ["M7", 117.180, 102.000],
  ["M7", 117.180, 112.800],
  ["M7", 117.180, 123.600],
  ["M7", 117.180, 134.400],
  ["M7", 127.980,   4.800],
  ["M7", 127.980,  15.600],
  ["M7", 127.980,  26.400],
  ["M7", 127.980,  37.200],
  ["M7", 127.980,  48.000],
  ["M7", 127.980,  58.800],
  ["M7", 127.980,  69.600],
  ["M7", 127.980,  80.400],
  ["M7", 127.980,  91.200],
  ["M7", 127.980, 102.000],
  ["M7", 127.980, 112.800],
  ["M7", 127.980, 123.600],
  ["M7", 127.980, 134.400],
  ["M7", 138.780,   4.800],
  ["M7", 138.780,  15.600],
  ["M7", 138.780,  26.400],
  ["M7", 138.780,  37.200],
  ["M7", 138.780,  48.000],
  ["M7", 138.780,  58.800],
  ["M7", 138.780,  69.600],
  ["M7", 138.780,  80.400],
  ["M7", 138.780,  91.200],
  ["M7", 138.780, 102.000],
  ["M7", 138.780, 112.800],
  ["M7", 138.780, 123.600],
  ["M7", 138.780, 134.400],
  ["M7", 149.580,   4.800],
  ["M7", 149.580,  15.600],
  ["M7", 149.580,  26.400],
  ["M7", 149.580,  37.200],
  ["M7", 149.580,  48.000],
  ["M7", 149.580,  58.800],
  ["M7", 149.580,  69.600],
  ["M7", 149.580,  80.400],
  ["M7", 149.580,  91.200],
  ["M7", 149.580, 102.000],
  ["M7", 149.580, 112.800],
  ["M7", 149.580, 123.600],
  ["M7", 149.580, 134.400],
  ["M7", 160.380,   4.800],
  ["M7", 160.380,  15.600],
  ["M7", 160.380,  26.400],
  ["M7", 160.380,  37.200],
  ["M7", 160.380,  48.000],
  ["M7", 160.380,  58.800],
  ["M7", 160.380,  69.600],
  ["M7", 160.380,  80.400],
  ["M7", 160.380,  91.200],
  ["M7", 160.380, 102.000],
  ["M7", 160.380, 112.800],
  ["M7", 160.380, 123.600],
  ["M7", 160.380, 134.400],
  ["M7", 171.180,   4.800],
  ["M7", 171.180,  15.600],
  ["M7", 171.180,  26.400],
  ["M7", 171.180,  37.200],
  ["M7", 171.180,  48.000],
  ["M7", 171.180,  58.800],
  ["M7", 171.180,  69.600],
  ["M7", 171.180,  80.400],
  ["M7", 171.180,  91.200],
  ["M7", 171.180, 102.000],
  ["M7", 171.180, 112.800],
  ["M7", 171.180, 123.600],
  ["M7", 171.180, 134.400],
  ["M7", 181.980,   4.800],
  ["M7", 181.980,  15.600],
  ["M7", 181.980,  26.400],
  ["M7", 181.980,  37.200],
  ["M7", 181.980,  48.000],
  ["M7", 181.980,  58.800],
  ["M7", 181.980,  69.600],
  ["M7", 181.980,  80.400],
  ["M7", 181.980,  91.200],
  ["M7", 181.980, 102.000],
  ["M7", 181.980, 112.800],
  ["M7", 181.980, 123.600],
  ["M7", 181.980, 134.400],
  ["M7", 192.780,   4.800],
  ["M7", 192.780,  15.600],
  ["M7", 192.780,  26.400],
  ["M7", 192.780,  37.200],
  ["M7", 192.780,  48.000],
  ["M7", 192.780,  58.800],
  ["M7", 192.780,  69.600],
  ["M7", 192.780,  80.400],
  ["M7", 192.780,  91.200],
  ["M7", 192.780, 102.000],
  ["M7", 192.780, 112.800],
  ["M7", 192.780, 123.600],
  ["M7", 192.780, 134.400],
  ["M7", 203.580,   4.800],
  ["M7", 203.580,  15.600],
  ["M7", 203.580,  26.400],
  ["M7", 203.580,  37.200],
  ["M7", 203.580,  48.000],
  ["M7", 203.580,  58.800],
  ["M7", 203.580,  69.600],
  ["M7", 203.580,  80.400],
  ["M7", 203.580,  91.200],
  ["M7", 203.580, 102.000],
  ["M7", 203.580, 112.800],
  ["M7", 203.580, 123.600],
  ["M7", 203.580, 134.400],
  ["M7", 214.380,   4.800],
  ["M7", 214.380,  15.600],
  ["M7", 214.380,  26.400],
  ["M7", 214.380,  37.200],
  ["M7", 214.380,  48.000],
  ["M7", 214.380,  58.800],
  ["M7", 214.380,  69.600],
  ["M7", 214.380,  80.400],
  ["M7", 214.380,  91.200],
  ["M7", 214.380, 102.000],
  ["M7", 214.380, 112.800],
  ["M7", 214.380, 123.600],
  ["M7", 214.380, 134.400],
  ["M7", 225.180,   4.800],
  ["M7", 225.180,  15.600],
  ["M7", 225.180,  26.400],
  ["M7", 225.180,  37.200],
  ["M7", 225.180,  48.000],
  ["M7", 225.180,  58.800],
  ["M7", 225.180,  69.600],
  ["M7", 225.180,  80.400],
  ["M7", 225.180,  91.200],
  ["M7", 225.180, 102.000],
  ["M7", 225.180, 112.800],
  ["M7", 225.180, 123.600],
  ["M7", 225.180, 134.400],
  ["M7", 235.980,   4.800],
  ["M7", 235.980,  15.600],
  ["M7", 235.980,  26.400],
  ["M7", 235.980,  37.200],
  ["M7", 235.980,  48.000],
  ["M7", 235.980,  58.800],
  ["M7", 235.980,  69.600],
  ["M7", 235.980,  80.400],
  ["M7", 235.980,  91.200],
  ["M7", 235.980, 102.000],
  ["M7", 235.980, 112.800],
  ["M7", 235.980, 123.600],
  ["M7", 235.980, 134.400],
  ["M7", 246.780,   4.800],
  ["M7", 246.780,  15.600],
  ["M7", 246.780,  26.400],
  ["M7", 246.780,  37.200],
  ["M7", 246.780,  48.000],
  ["M7", 246.780,  58.800],
  ["M7", 246.780,  69.600],
  ["M7", 246.780,  80.400],
  ["M7", 246.780,  91.200],
  ["M7", 246.780, 102.000],
  ["M7", 246.780, 112.800],
  ["M7", 246.780, 123.600],
  ["M7", 246.780, 134.400],
  ["M7", 257.580,   4.800],
  ["M7", 257.580,  15.600],
  ["M7", 257.580,  26.400],
  ["M7", 257.580,  37.200],
  ["M7", 257.580,  48.000],
  ["M7", 257.580,  58.800],
  ["M7", 257.580,  69.600],
  ["M7", 257.580,  80.400],
  ["M7", 257.580,  91.200],
  ["M7", 257.580, 102.000],
  ["M7", 257.580, 112.800],
  ["M7", 257.580, 123.600],
  ["M7", 257.580, 134.400],
]

VSS = [
  ["M7",   3.780,   0.200],
  ["M7",   3.780,  10.200],
  ["M7",   3.780,  21.000],
  ["M7",   3.780,  31.800],
  ["M7",   3.780,  42.600],
  ["M7",   3.780,  53.400],
  ["M7",   3.780,  64.200],
  ["M7",   3.780,  75.000],
  ["M7",   3.780,  85.800],
  ["M7",   3.780,  96.600],
  ["M7",   3.780, 107.400],
  ["M7",   3.780, 118.200],
  ["M7",   3.780, 129.000],
  ["M7",  14.580,   0.200],
  ["M7",  14.580,  10.200],
  ["M7",  14.580,  21.000],
  ["M7",  14.580,  31.800],
  ["M7",  14.580,  42.600],
  ["M7",  14.580,  53.400],
  ["M7",  14.580,  64.200],
  ["M7",  14.580,  75.000],
  ["M7",  14.580,  85.800],
  ["M7",  14.580,  96.600],
  ["M7",  14.580, 107.400],
  ["M7",  14.580, 118.200],
  ["M7",  14.580, 129.000],
  ["M7",  25.380,   0.200],
  ["M7",  25.380,  10.200],
  ["M7",  25.380,  21.000],
  ["M7",  25.380,  31.800],
  ["M7",  25.380,  42.600],
  ["M7",  25.380,  53.400],
  ["M7",  25.380,  64.200],
  ["M7",  25.380,  75.000],
  ["M7",  25.380,  85.800],
  ["M7",  25.380,  96.600],
  ["M7",  25.380, 107.400],
  ["M7",  25.380, 118.200],
  ["M7",  25.380, 129.000],
  ["M7",  36.180,   0.200],
  ["M7",  36.180,  10.200],
  ["M7",  36.180,  21.000],
  ["M7",  36.180,  31.800],
  ["M7",  36.180,  42.600],
  ["M7",  36.180,  53.400],
  ["M7",  36.180,  64.200],
  ["M7",  36.180,  75.000],
  ["M7",  36.180,  85.800],
  ["M7",  36.180,  96.600],
  ["M7",  36.180, 107.400],
  ["M7",  36.180, 118.200],
  ["M7",  36.180, 129.000],
  ["M7",  46.980,   0.200],
  ["M7",  46.980,  10.200],
  ["M7",  46.980,  21.000],
  ["M7",  46.980,  31.800],
  ["M7",  46.980,  42.600],
  ["M7",  46.980,  53.400],
  ["M7",  46.980,  64.200],
  ["M7",  46.980,  75.000],
  ["M7",  46.980,  85.800],
  ["M7",  46.980,  96.600],
  ["M7",  46.980, 107.400],
  ["M7",  46.980, 118.200],
  ["M7",  46.980, 129.000],
  ["M7",  57.780,   0.200],
  ["M7",  57.780,  10.200],
  ["M7",  57.780,  21.000],
  ["M7",  57.780,  31.800],
  ["M7",  57.780,  42.600],
  ["M7",  57.780,  53.400],
  ["M7",  57.780,  64.200],
  ["M7",  57.780,  75.000],
  ["M7",  57.780,  85.800],
  ["M7",  57.780,  96.600],
  ["M7",  57.780, 107.400],
  ["M7",  57.780, 118.200],
  ["M7",  57.780, 129.000],
  ["M7",  68.580,   0.200],
  ["M7",  68.580,  10.200],
  ["M7",  68.580,  21.000],
  ["M7",  68.580,  31.800],
  ["M7",  68.580,  42.600],
  ["M7",  68.580,  53.400],
  ["M7",  68.580,  64.200],
  ["M7",  68.580,  75.000],
  ["M7",  68.580,  85.800],
  ["M7",  68.580,  96.600],
  ["M7",  68.580, 107.400],
  ["M7",  68.580, 118.200],
  ["M7",  68.580, 129.000],
  ["M7",  79.380,   0.200],
  ["M7",  79.380,  10.200],
  ["M7",  79.380,  21.000],
  ["M7",  79.380,  31.800],
  ["M7",  79.380,  42.600],
  ["M7",  79.380,  53.400],
  ["M7",  79.380,  64.200],
  ["M7",  79.380,  75.000],
  ["M7",  79.380,  85.800],
  ["M7",  79.380,  96.600],
  ["M7",  79.380, 107.400],
  ["M7",  79.380, 118.200],
  ["M7",  79.380, 129.000],
  ["M7",  90.180,   0.200],
  ["M7",  90.180,  10.200],
  ["M7",  90.180,  21.000],
  ["M7",  90.180,  31.800],
  ["M7",  90.180,  42.600],
  ["M7",  90.180,  53.400],
  ["M7",  90.180,  64.200],
  ["M7",  90.180,  75.000],
  ["M7",  90.180,  85.800],
  ["M7",  90.180,  96.600],
  ["M7",  90.180, 107.400],
  ["M7",  90.180, 118.200],
  ["M7",  90.180, 129.000],
  ["M7", 100.980,   0.200],
  ["M7", 100.980,  10.200],
  ["M7", 100.980,  21.000],
  ["M7", 100.980,  31.800],
  ["M7", 100.980,  42.600],
  ["M7", 100.980,  53.400],
  ["M7", 100.980,  64.200],
  ["M7", 100.980,  75.000],
  ["M7", 100.980,  85.800],
  ["M7", 100.980,  96.600],
  ["M7", 100.980, 107.400],
  ["M7", 100.980, 118.200],
  ["M7", 100.980, 129.000],
  ["M7", 111.780,   0.200],
  ["M7", 111.780,  10.200],
  ["M7", 111.780,  21.000],
  ["M7", 111.780,  31.800],
  ["M7", 111.780,  42.600],
  ["M7", 111.780,  53.400],
  ["M7", 111.780,  64.200],
  ["M7", 111.780,  75.000],
  ["M7", 111.780,  85.800],
  ["M7", 111.780,  96.600],
  ["M7", 111.780, 107.400],
  ["M7", 111.780, 118.200],
  ["M7", 111.780, 129.000],
  ["M7", 122.580,   0.200],
  ["M7", 122.580,  10.200],
  ["M7", 122.580,  21.000],
  ["M7", 122.580,  31.800],
  ["M7", 122.580,  42.600],
  ["M7", 122.580,  53.400],
  ["M7", 122.580,  64.200],
  ["M7", 122.580,  75.000],
  ["M7", 122.580,  85.800],
  ["M7", 122.580,  96.600],
  ["M7", 122.580, 107.400],
  ["M7", 122.580, 118.200],
  ["M7", 122.580, 129.000],
  ["M7", 133.380,   0.200],
  ["M7", 133.380,  10.200],
  ["M7", 133.380,  21.000],
  ["M7", 133.380,  31.800],
  ["M7", 133.380,  42.600],
  ["M7", 133.380,  53.400],
  ["M7", 133.380,  64.200],
  ["M7", 133.380,  75.000],
  ["M7", 133.380,  85.800],
  ["M7", 133.380,  96.600],
  ["M7", 133.380, 107.400],
  ["M7", 133.380, 118.200],
  ["M7", 133.380, 129.000],
  ["M7", 144.180,   0.200],
  ["M7", 144.180,  10.200],
  ["M7", 144.180,  21.000],
  ["M7", 144.180,  31.800],
  ["M7", 144.180,  42.600],
  ["M7", 144.180,  53.400],
  ["M7", 144.180,  64.200],
  ["M7", 144.180,  75.000],
  ["M7", 144.180,  85.800],
  ["M7", 144.180,  96.600],
  ["M7", 144.180, 107.400],
  ["M7", 144.180, 118.200],
  ["M7", 144.180, 129.000],
  ["M7", 154.980,   0.200],
  ["M7", 154.980,  10.200],
  ["M7", 154.980,  21.000],
  ["M7", 154.980,  31.800],
  ["M7", 154.980,  42.600],
  ["M7", 154.980,  53.400],
  ["M7", 154.980,  64.200],
  ["M7", 154.980,  75.000],
  ["M7", 154.980,  85.800],
  ["M7", 154.980,  96.600],
  ["M7", 154.980, 107.400],
  ["M7", 154.980, 118.200],
  ["M7", 154.980, 129.000],
  ["M7", 165.780,   0.200],
  ["M7", 165.780,  10.200],
  ["M7", 165.780,  21.000],
  ["M7", 165.780,  31.800],
  ["M7", 165.780,  42.600],
  ["M7", 165.780,  53.400],
  ["M7", 165.780,  64.200],
  ["M7", 165.780,  75.000],
  ["M7", 165.780,  85.800],
  ["M7", 165.780,  96.600],
  ["M7", 165.780, 107.400],
  ["M7", 165.780, 118.200],
  ["M7", 165.780, 129.000],
  ["M7", 176.580,   0.200],
  ["M7", 176.580,  10.200],
  ["M7", 176.580,  21.000],
  ["M7", 176.580,  31.800],
  ["M7", 176.580,  42.600],
  ["M7", 176.580,  53.400],
  ["M7", 176.580,  64.200],
  ["M7", 176.580,  75.000],
  ["M7", 176.580,  85.800],
  ["M7", 176.580,  96.600],
  ["M7", 176.580, 107.400],
  ["M7", 176.580, 118.200],
  ["M7", 176.580, 129.000],
  ["M7", 187.380,   0.200],
  ["M7", 187.380,  10.200],
  ["M7", 187.380,  21.000],
  ["M7", 187.380,  31.800],
  ["M7", 187.380,  42.600],
  ["M7", 187.380,  53.400],
  ["M7", 187.380,  64.200],
  ["M7", 187.380,  75.000],
  ["M7", 187.380,  85.800],
  ["M7", 187.380,  96.600],
  ["M7", 187.380, 107.400],
  ["M7", 187.380, 118.200],
  ["M7", 187.380, 129.000],
  ["M7", 198.180,   0.200],
  ["M7", 198.180,  10.200],
  ["M7", 198.180,  21.000],
  ["M7", 198.180,  31.800],
  ["M7", 198.180,  42.600],
  ["M7", 198.180,  53.400],
  ["M7", 198.180,  64.200],
  ["M7", 198.180,  75.000],
  ["M7", 198.180,  85.800],
  ["M7", 198.180,  96.600],
  ["M7", 198.180, 107.400],
  ["M7", 198.180, 118.200],
  ["M7", 198.180, 129.000],
  ["M7", 208.980,   0.200],
  ["M7", 208.980,  10.200],
  ["M7", 208.980,  21.000],
  ["M7", 208.980,  31.800],
  ["M7", 208.980,  42.600],
  ["M7", 208.980,  53.400],
  ["M7", 208.980,  64.200],
  ["M7", 208.980,  75.000],
  ["M7", 208.980,  85.800],
  ["M7", 208.980,  96.600],
  ["M7", 208.980, 107.400],
  ["M7", 208.980, 118.200],
  ["M7", 208.980, 129.000],
  ["M7", 219.780,   0.200],
  ["M7", 219.780,  10.200],
  ["M7", 219.780,  21.000],
  ["M7", 219.780,  31.800],
  ["M7", 219.780,  42.600],
  ["M7", 219.780,  53.400],
  ["M7", 219.780,  64.200],
  ["M7", 219.780,  75.000],
  ["M7", 219.780,  85.800],
  ["M7", 219.780,  96.600],
  ["M7", 219.780, 107.400],
  ["M7", 219.780, 118.200],
  ["M7", 219.780, 129.000],
  ["M7", 230.580,   0.200],
  ["M7", 230.580,  10.200],
  ["M7", 230.580,  21.000],
  ["M7", 230.580,  31.800],
  ["M7", 230.580,  42.600],
  ["M7", 230.580,  53.400],
  ["M7", 230.580,  64.200],
  ["M7", 230.580,  75.000],
  ["M7", 230.580,  85.800],
  ["M7", 230.580,  96.600],
  ["M7", 230.580, 107.400],
  ["M7", 230.580, 118.200],
  ["M7", 230.580, 129.000],
  ["M7", 241.380,   0.200],
  ["M7", 241.380,  10.200],
  ["M7", 241.380,  21.000],
  ["M7", 241.380,  31.800],
  ["M7", 241.380,  42.600],
  ["M7", 241.380,  53.400],
  ["M7", 241.380,  64.200],
  ["M7", 241.380,  75.000],
  ["M7", 241.380,  85.800],
  ["M7", 241.380,  96.600],
  ["M7", 241.380, 107.400],
  ["M7", 241.380, 118.200],
  ["M7", 241.380, 129.000],
  ["M7", 252.180,   0.200],
  ["M7", 252.180,  10.200],
  ["M7", 252.180,  21.000],
  ["M7", 252.180,  31.800],
  ["M7", 252.180,  42.600],
  ["M7", 252.180,  53.400],
  ["M7", 252.180,  64.200],
  ["M7", 252.180,  75.000],
  ["M7", 252.180,  85.800],
  ["M7", 252.180,  96.600],
  ["M7", 252.180, 107.400],
  ["M7", 252.180, 118.200],
  ["M7", 252.180, 129.000],
  ["M7", 262.980,   0.200],
  ["M7", 262.980,  10.200],
  ["M7", 262.980,  21.000],
  ["M7", 262.980,  31.800],
  ["M7", 262.980,  42.600],
  ["M7", 262.980,  53.400],
  ["M7", 262.980,  64.200],
  ["M7", 262.980,  75.000],
  ["M7", 262.980,  85.800],
  ["M7", 262.980,  96.600],
  ["M7", 262.980, 107.400],
  ["M7", 262.980, 118.200],
  ["M7", 262.980, 129.000],
]

