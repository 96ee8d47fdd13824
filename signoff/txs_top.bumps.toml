# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Written by signoff/bumps.tcl from build/txs_top/3_pdn.odb. Each rail has its own 50 um bump array over the die, VSS offset
# by 25 um in x and y from VDD, and the two sites of each rail nearest the monitor at (494.2, 202.9) feed its own
# supply. Every bump feeds the M9 straps of its rail under its 16 um pad.

[power.sources]
VDD = [
  ["M9",  10.980,   9.450],
  ["M9",  10.980,  15.450],
  ["M9",  10.980,  21.450],
  ["M9",  60.980,   9.450],
  ["M9",  60.980,  15.450],
  ["M9",  60.980,  21.450],
  ["M9", 110.980,   9.450],
  ["M9", 110.980,  15.450],
  ["M9", 110.980,  21.450],
  ["M9", 160.980,   9.450],
  ["M9", 160.980,  15.450],
  ["M9", 160.980,  21.450],
  ["M9", 210.980,   9.450],
  ["M9", 210.980,  15.450],
  ["M9", 210.980,  21.450],
  ["M9", 260.980,   9.450],
  ["M9", 260.980,  15.450],
  ["M9", 260.980,  21.450],
  ["M9", 310.980,   9.450],
  ["M9", 310.980,  15.450],
  ["M9", 310.980,  21.450],
  ["M9", 360.980,   9.450],
  ["M9", 360.980,  15.450],
  ["M9", 360.980,  21.450],
  ["M9", 410.980,   9.450],
  ["M9", 410.980,  15.450],
  ["M9", 410.980,  21.450],
  ["M9", 460.980,   9.450],
  ["M9", 460.980,  15.450],
  ["M9", 460.980,  21.450],
  ["M9", 510.980,   9.450],
  ["M9", 510.980,  15.450],
  ["M9", 510.980,  21.450],
  ["M9", 560.980,   9.450],
  ["M9", 560.980,  15.450],
  ["M9", 560.980,  21.450],
  ["M9", 610.980,   9.450],
  ["M9", 610.980,  15.450],
  ["M9", 610.980,  21.450],
  ["M9", 660.980,   9.450],
  ["M9", 660.980,  15.450],
  ["M9", 660.980,  21.450],
  ["M9", 710.980,   9.450],
  ["M9", 710.980,  15.450],
  ["M9", 710.980,  21.450],
  ["M9", 760.980,   9.450],
  ["M9", 760.980,  15.450],
  ["M9", 760.980,  21.450],
  ["M9", 810.980,   9.450],
  ["M9", 810.980,  15.450],
  ["M9", 810.980,  21.450],
  ["M9", 860.980,   9.450],
  ["M9", 860.980,  15.450],
  ["M9", 860.980,  21.450],
  ["M9", 910.980,   9.450],
  ["M9", 910.980,  15.450],
  ["M9", 910.980,  21.450],
  ["M9", 960.980,   9.450],
  ["M9", 960.980,  15.450],
  ["M9", 960.980,  21.450],
  ["M9", 1010.980,   9.450],
  ["M9", 1010.980,  15.450],
  ["M9", 1010.980,  21.450],
  ["M9", 1060.980,   9.450],
  ["M9", 1060.980,  15.450],
  ["M9", 1060.980,  21.450],
  ["M9",  10.980,  59.450],
  ["M9",  10.980,  65.450],
  ["M9",  10.980,  71.450],
  ["M9",  60.980,  59.450],
  ["M9",  60.980,  65.450],
  ["M9",  60.980,  71.450],
  ["M9", 110.980,  59.450],
  ["M9", 110.980,  65.450],
  ["M9", 110.980,  71.450],
  ["M9", 160.980,  59.450],
  ["M9", 160.980,  65.450],
  ["M9", 160.980,  71.450],
  ["M9", 210.980,  59.450],
  ["M9", 210.980,  65.450],
  ["M9", 210.980,  71.450],
  ["M9", 260.980,  59.450],
  ["M9", 260.980,  65.450],
  ["M9", 260.980,  71.450],
  ["M9", 310.980,  59.450],
  ["M9", 310.980,  65.450],
  ["M9", 310.980,  71.450],
  ["M9", 360.980,  59.450],
  ["M9", 360.980,  65.450],
  ["M9", 360.980,  71.450],
  ["M9", 410.980,  59.450],
  ["M9", 410.980,  65.450],
  ["M9", 410.980,  71.450],
  ["M9", 460.980,  59.450],
  ["M9", 460.980,  65.450],
  ["M9", 460.980,  71.450],
  ["M9", 510.980,  59.450],
  ["M9", 510.980,  65.450],
  ["M9", 510.980,  71.450],
  ["M9", 560.980,  59.450],
  ["M9", 560.980,  65.450],
  ["M9", 560.980,  71.450],
  ["M9", 610.980,  59.450],
  ["M9", 610.980,  65.450],
  ["M9", 610.980,  71.450],
  ["M9", 660.980,  59.450],
  ["M9", 660.980,  65.450],
  ["M9", 660.980,  71.450],
  ["M9", 710.980,  59.450],
  ["M9", 710.980,  65.450],
  ["M9", 710.980,  71.450],
  ["M9", 760.980,  59.450],
  ["M9", 760.980,  65.450],
  ["M9", 760.980,  71.450],
  ["M9", 810.980,  59.450],
  ["M9", 810.980,  65.450],
  ["M9", 810.980,  71.450],
  ["M9", 860.980,  59.450],
  ["M9", 860.980,  65.450],
  ["M9", 860.980,  71.450],
  ["M9", 910.980,  59.450],
  ["M9", 910.980,  65.450],
  ["M9", 910.980,  71.450],
  ["M9", 960.980,  59.450],
  ["M9", 960.980,  65.450],
  ["M9", 960.980,  71.450],
  ["M9", 1010.980,  59.450],
  ["M9", 1010.980,  65.450],
  ["M9", 1010.980,  71.450],
  ["M9", 1060.980,  59.450],
  ["M9", 1060.980,  65.450],
  ["M9", 1060.980,  71.450],
  ["M9",  10.980, 109.450],
  ["M9",  10.980, 115.450],
  ["M9",  10.980, 121.450],
  ["M9",  60.980, 109.450],
  ["M9",  60.980, 115.450],
  ["M9",  60.980, 121.450],
  ["M9", 110.980, 109.450],
  ["M9", 110.980, 115.450],
  ["M9", 110.980, 121.450],
  ["M9", 160.980, 109.450],
  ["M9", 160.980, 115.450],
  ["M9", 160.980, 121.450],
  ["M9", 210.980, 109.450],
  ["M9", 210.980, 115.450],
  ["M9", 210.980, 121.450],
  ["M9", 260.980, 109.450],
  ["M9", 260.980, 115.450],
  ["M9", 260.980, 121.450],
  ["M9", 310.980, 109.450],
  ["M9", 310.980, 115.450],
  ["M9", 310.980, 121.450],
  ["M9", 360.980, 109.450],
  ["M9", 360.980, 115.450],
  ["M9", 360.980, 121.450],
  ["M9", 410.980, 109.450],
  ["M9", 410.980, 115.450],
  ["M9", 410.980, 121.450],
  ["M9", 460.980, 109.450],
  ["M9", 460.980, 115.450],
  ["M9", 460.980, 121.450],
  ["M9", 510.980, 109.450],
  ["M9", 510.980, 115.450],
  ["M9", 510.980, 121.450],
  ["M9", 560.980, 109.450],
  ["M9", 560.980, 115.450],
  ["M9", 560.980, 121.450],
  ["M9", 610.980, 109.450],
  ["M9", 610.980, 115.450],
  ["M9", 610.980, 121.450],
  ["M9", 660.980, 109.450],
  ["M9", 660.980, 115.450],
  ["M9", 660.980, 121.450],
  ["M9", 710.980, 109.450],
  ["M9", 710.980, 115.450],
  ["M9", 710.980, 121.450],
  ["M9", 760.980, 109.450],
  ["M9", 760.980, 115.450],
  ["M9", 760.980, 121.450],
  ["M9", 810.980, 109.450],
  ["M9", 810.980, 115.450],
  ["M9", 810.980, 121.450],
  ["M9", 860.980, 109.450],
  ["M9", 860.980, 115.450],
  ["M9", 860.980, 121.450],
  ["M9", 910.980, 109.450],
  ["M9", 910.980, 115.450],
  ["M9", 910.980, 121.450],
  ["M9", 960.980, 109.450],
  ["M9", 960.980, 115.450],
  ["M9", 960.980, 121.450],
  ["M9", 1010.980, 109.450],
  ["M9", 1010.980, 115.450],
  ["M9", 1010.980, 121.450],
  ["M9", 1060.980, 109.450],
  ["M9", 1060.980, 115.450],
  ["M9", 1060.980, 121.450],
  ["M9",  10.980, 159.450],
  ["M9",  10.980, 165.450],
  ["M9",  10.980, 171.450],
  ["M9",  60.980, 159.450],
  ["M9",  60.980, 165.450],
  ["M9",  60.980, 171.450],
  ["M9", 110.980, 159.450],
  ["M9", 110.980, 165.450],
  ["M9", 110.980, 171.450],
  ["M9", 160.980, 159.450],
  ["M9", 160.980, 165.450],
  ["M9", 160.980, 171.450],
  ["M9", 210.980, 159.450],
  ["M9", 210.980, 165.450],
  ["M9", 210.980, 171.450],
  ["M9", 260.980, 159.450],
  ["M9", 260.980, 165.450],
  ["M9", 260.980, 171.450],
  ["M9", 310.980, 159.450],
  ["M9", 310.980, 165.450],
  ["M9", 310.980, 171.450],
  ["M9", 360.980, 159.450],
  ["M9", 360.980, 165.450],
  ["M9", 360.980, 171.450],
  ["M9", 410.980, 159.450],
  ["M9", 410.980, 165.450],
  ["M9", 410.980, 171.450],
  ["M9", 460.980, 159.450],
  ["M9", 460.980, 165.450],
  ["M9", 460.980, 171.450],
  ["M9", 510.980, 159.450],
  ["M9", 510.980, 165.450],
  ["M9", 510.980, 171.450],
  ["M9", 560.980, 159.450],
  ["M9", 560.980, 165.450],
  ["M9", 560.980, 171.450],
  ["M9", 610.980, 159.450],
  ["M9", 610.980, 165.450],
  ["M9", 610.980, 171.450],
  ["M9", 660.980, 159.450],
  ["M9", 660.980, 165.450],
  ["M9", 660.980, 171.450],
  ["M9", 710.980, 159.450],
  ["M9", 710.980, 165.450],
  ["M9", 710.980, 171.450],
  ["M9", 760.980, 159.450],
  ["M9", 760.980, 165.450],
  ["M9", 760.980, 171.450],
  ["M9", 810.980, 159.450],
  ["M9", 810.980, 165.450],
  ["M9", 810.980, 171.450],
  ["M9", 860.980, 159.450],
  ["M9", 860.980, 165.450],
  ["M9", 860.980, 171.450],
  ["M9", 910.980, 159.450],
  ["M9", 910.980, 165.450],
  ["M9", 910.980, 171.450],
  ["M9", 960.980, 159.450],
  ["M9", 960.980, 165.450],
  ["M9", 960.980, 171.450],
  ["M9", 1010.980, 159.450],
  ["M9", 1010.980, 165.450],
  ["M9", 1010.980, 171.450],
  ["M9", 1060.980, 159.450],
  ["M9", 1060.980, 165.450],
  ["M9", 1060.980, 171.450],
  ["M9",  10.980, 209.450],
  ["M9",  10.980, 215.450],
  ["M9",  10.980, 221.450],
  ["M9",  60.980, 209.450],
  ["M9",  60.980, 215.450],
  ["M9",  60.980, 221.450],
  ["M9", 110.980, 209.450],
  ["M9", 110.980, 215.450],
  ["M9", 110.980, 221.450],
  ["M9", 160.980, 209.450],
  ["M9", 160.980, 215.450],
  ["M9", 160.980, 221.450],
  ["M9", 210.980, 209.450],
  ["M9", 210.980, 215.450],
  ["M9", 210.980, 221.450],
  ["M9", 260.980, 209.450],
  ["M9", 260.980, 215.450],
  ["M9", 260.980, 221.450],
  ["M9", 310.980, 209.450],
  ["M9", 310.980, 215.450],
  ["M9", 310.980, 221.450],
  ["M9", 360.980, 209.450],
  ["M9", 360.980, 215.450],
  ["M9", 360.980, 221.450],
  ["M9", 410.980, 209.450],
  ["M9", 410.980, 215.450],
  ["M9", 410.980, 221.450],
  ["M9", 560.980, 209.450],
  ["M9", 560.980, 215.450],
  ["M9", 560.980, 221.450],
  ["M9", 610.980, 209.450],
  ["M9", 610.980, 215.450],
  ["M9", 610.980, 221.450],
  ["M9", 660.980, 209.450],
  ["M9", 660.980, 215.450],
  ["M9", 660.980, 221.450],
  ["M9", 710.980, 209.450],
  ["M9", 710.980, 215.450],
  ["M9", 710.980, 221.450],
  ["M9", 760.980, 209.450],
  ["M9", 760.980, 215.450],
  ["M9", 760.980, 221.450],
  ["M9", 810.980, 209.450],
  ["M9", 810.980, 215.450],
  ["M9", 810.980, 221.450],
  ["M9", 860.980, 209.450],
  ["M9", 860.980, 215.450],
  ["M9", 860.980, 221.450],
  ["M9", 910.980, 209.450],
  ["M9", 910.980, 215.450],
  ["M9", 910.980, 221.450],
  ["M9", 960.980, 209.450],
  ["M9", 960.980, 215.450],
  ["M9", 960.980, 221.450],
  ["M9", 1010.980, 209.450],
  ["M9", 1010.980, 215.450],
  ["M9", 1010.980, 221.450],
  ["M9", 1060.980, 209.450],
  ["M9", 1060.980, 215.450],
  ["M9", 1060.980, 221.450],
  ["M9",  10.980, 259.450],
  ["M9",  10.980, 265.450],
  ["M9",  10.980, 271.450],
  ["M9",  60.980, 259.450],
  ["M9",  60.980, 265.450],
  ["M9",  60.980, 271.450],
  ["M9", 110.980, 259.450],
  ["M9", 110.980, 265.450],
  ["M9", 110.980, 271.450],
  ["M9", 160.980, 259.450],
  ["M9", 160.980, 265.450],
  ["M9", 160.980, 271.450],
  ["M9", 210.980, 259.450],
  ["M9", 210.980, 265.450],
  ["M9", 210.980, 271.450],
  ["M9", 260.980, 259.450],
  ["M9", 260.980, 265.450],
  ["M9", 260.980, 271.450],
  ["M9", 310.980, 259.450],
  ["M9", 310.980, 265.450],
  ["M9", 310.980, 271.450],
  ["M9", 360.980, 259.450],
  ["M9", 360.980, 265.450],
  ["M9", 360.980, 271.450],
  ["M9", 410.980, 259.450],
  ["M9", 410.980, 265.450],
  ["M9", 410.980, 271.450],
  ["M9", 460.980, 259.450],
  ["M9", 460.980, 265.450],
  ["M9", 460.980, 271.450],
  ["M9", 510.980, 259.450],
  ["M9", 510.980, 265.450],
  ["M9", 510.980, 271.450],
  ["M9", 560.980, 259.450],
  ["M9", 560.980, 265.450],
  ["M9", 560.980, 271.450],
  ["M9", 610.980, 259.450],
  ["M9", 610.980, 265.450],
  ["M9", 610.980, 271.450],
  ["M9", 660.980, 259.450],
  ["M9", 660.980, 265.450],
  ["M9", 660.980, 271.450],
  ["M9", 710.980, 259.450],
  ["M9", 710.980, 265.450],
  ["M9", 710.980, 271.450],
  ["M9", 760.980, 259.450],
  ["M9", 760.980, 265.450],
  ["M9", 760.980, 271.450],
  ["M9", 810.980, 259.450],
  ["M9", 810.980, 265.450],
  ["M9", 810.980, 271.450],
  ["M9", 860.980, 259.450],
  ["M9", 860.980, 265.450],
  ["M9", 860.980, 271.450],
  ["M9", 910.980, 259.450],
  ["M9", 910.980, 265.450],
  ["M9", 910.980, 271.450],
  ["M9", 960.980, 259.450],
  ["M9", 960.980, 265.450],
  ["M9", 960.980, 271.450],
  ["M9", 1010.980, 259.450],
  ["M9", 1010.980, 265.450],
  ["M9", 1010.980, 271.450],
  ["M9", 1060.980, 259.450],
  ["M9", 1060.980, 265.450],
  ["M9", 1060.980, 271.450],
  ["M9",  10.980, 309.450],
  ["M9",  10.980, 315.450],
  ["M9",  10.980, 321.450],
  ["M9",  60.980, 309.450],
  ["M9",  60.980, 315.450],
  ["M9",  60.980, 321.450],
  ["M9", 110.980, 309.450],
  ["M9", 110.980, 315.450],
  ["M9", 110.980, 321.450],
  ["M9", 160.980, 309.450],
  ["M9", 160.980, 315.450],
  ["M9", 160.980, 321.450],
  ["M9", 210.980, 309.450],
  ["M9", 210.980, 315.450],
  ["M9", 210.980, 321.450],
  ["M9", 260.980, 309.450],
  ["M9", 260.980, 315.450],
  ["M9", 260.980, 321.450],
  ["M9", 310.980, 309.450],
  ["M9", 310.980, 315.450],
  ["M9", 310.980, 321.450],
  ["M9", 360.980, 309.450],
  ["M9", 360.980, 315.450],
  ["M9", 360.980, 321.450],
  ["M9", 410.980, 309.450],
  ["M9", 410.980, 315.450],
  ["M9", 410.980, 321.450],
  ["M9", 460.980, 309.450],
  ["M9", 460.980, 315.450],
  ["M9", 460.980, 321.450],
  ["M9", 510.980, 309.450],
  ["M9", 510.980, 315.450],
  ["M9", 510.980, 321.450],
  ["M9", 560.980, 309.450],
  ["M9", 560.980, 315.450],
  ["M9", 560.980, 321.450],
  ["M9", 610.980, 309.450],
  ["M9", 610.980, 315.450],
  ["M9", 610.980, 321.450],
  ["M9", 660.980, 309.450],
  ["M9", 660.980, 315.450],
  ["M9", 660.980, 321.450],
  ["M9", 710.980, 309.450],
  ["M9", 710.980, 315.450],
  ["M9", 710.980, 321.450],
  ["M9", 760.980, 309.450],
  ["M9", 760.980, 315.450],
  ["M9", 760.980, 321.450],
  ["M9", 810.980, 309.450],
  ["M9", 810.980, 315.450],
  ["M9", 810.980, 321.450],
  ["M9", 860.980, 309.450],
  ["M9", 860.980, 315.450],
  ["M9", 860.980, 321.450],
  ["M9", 910.980, 309.450],
  ["M9", 910.980, 315.450],
  ["M9", 910.980, 321.450],
  ["M9", 960.980, 309.450],
  ["M9", 960.980, 315.450],
  ["M9", 960.980, 321.450],
  ["M9", 1010.980, 309.450],
  ["M9", 1010.980, 315.450],
  ["M9", 1010.980, 321.450],
  ["M9", 1060.980, 309.450],
  ["M9", 1060.980, 315.450],
  ["M9", 1060.980, 321.450],
  ["M9",  10.980, 359.450],
  ["M9",  10.980, 365.450],
  ["M9",  10.980, 371.450],
  ["M9",  60.980, 359.450],
  ["M9",  60.980, 365.450],
  ["M9",  60.980, 371.450],
  ["M9", 110.980, 359.450],
  ["M9", 110.980, 365.450],
  ["M9", 110.980, 371.450],
  ["M9", 160.980, 359.450],
  ["M9", 160.980, 365.450],
  ["M9", 160.980, 371.450],
  ["M9", 210.980, 359.450],
  ["M9", 210.980, 365.450],
  ["M9", 210.980, 371.450],
  ["M9", 260.980, 359.450],
  ["M9", 260.980, 365.450],
  ["M9", 260.980, 371.450],
  ["M9", 310.980, 359.450],
  ["M9", 310.980, 365.450],
  ["M9", 310.980, 371.450],
  ["M9", 360.980, 359.450],
  ["M9", 360.980, 365.450],
  ["M9", 360.980, 371.450],
  ["M9", 410.980, 359.450],
  ["M9", 410.980, 365.450],
  ["M9", 410.980, 371.450],
  ["M9", 460.980, 359.450],
  ["M9", 460.980, 365.450],
  ["M9", 460.980, 371.450],
  ["M9", 510.980, 359.450],
  ["M9", 510.980, 365.450],
  ["M9", 510.980, 371.450],
  ["M9", 560.980, 359.450],
  ["M9", 560.980, 365.450],
  ["M9", 560.980, 371.450],
  ["M9", 610.980, 359.450],
  ["M9", 610.980, 365.450],
  ["M9", 610.980, 371.450],
  ["M9", 660.980, 359.450],
  ["M9", 660.980, 365.450],
  ["M9", 660.980, 371.450],
  ["M9", 710.980, 359.450],
  ["M9", 710.980, 365.450],
  ["M9", 710.980, 371.450],
  ["M9", 760.980, 359.450],
  ["M9", 760.980, 365.450],
  ["M9", 760.980, 371.450],
  ["M9", 810.980, 359.450],
  ["M9", 810.980, 365.450],
  ["M9", 810.980, 371.450],
  ["M9", 860.980, 359.450],
  ["M9", 860.980, 365.450],
  ["M9", 860.980, 371.450],
  ["M9", 910.980, 359.450],
  ["M9", 910.980, 365.450],
  ["M9", 910.980, 371.450],
  ["M9", 960.980, 359.450],
  ["M9", 960.980, 365.450],
  ["M9", 960.980, 371.450],
  ["M9", 1010.980, 359.450],
  ["M9", 1010.980, 365.450],
  ["M9", 1010.980, 371.450],
  ["M9", 1060.980, 359.450],
  ["M9", 1060.980, 365.450],
  ["M9", 1060.980, 371.450],
]

VSS = [
  ["M9",  35.980,  34.450],
  ["M9",  35.980,  40.450],
  ["M9",  35.980,  46.450],
  ["M9",  85.980,  34.450],
  ["M9",  85.980,  40.450],
  ["M9",  85.980,  46.450],
  ["M9", 135.980,  34.450],
  ["M9", 135.980,  40.450],
  ["M9", 135.980,  46.450],
  ["M9", 185.980,  34.450],
  ["M9", 185.980,  40.450],
  ["M9", 185.980,  46.450],
  ["M9", 235.980,  34.450],
  ["M9", 235.980,  40.450],
  ["M9", 235.980,  46.450],
  ["M9", 285.980,  34.450],
  ["M9", 285.980,  40.450],
  ["M9", 285.980,  46.450],
  ["M9", 335.980,  34.450],
  ["M9", 335.980,  40.450],
  ["M9", 335.980,  46.450],
  ["M9", 385.980,  34.450],
  ["M9", 385.980,  40.450],
  ["M9", 385.980,  46.450],
  ["M9", 435.980,  34.450],
  ["M9", 435.980,  40.450],
  ["M9", 435.980,  46.450],
  ["M9", 485.980,  34.450],
  ["M9", 485.980,  40.450],
  ["M9", 485.980,  46.450],
  ["M9", 535.980,  34.450],
  ["M9", 535.980,  40.450],
  ["M9", 535.980,  46.450],
  ["M9", 585.980,  34.450],
  ["M9", 585.980,  40.450],
  ["M9", 585.980,  46.450],
  ["M9", 635.980,  34.450],
  ["M9", 635.980,  40.450],
  ["M9", 635.980,  46.450],
  ["M9", 685.980,  34.450],
  ["M9", 685.980,  40.450],
  ["M9", 685.980,  46.450],
  ["M9", 735.980,  34.450],
  ["M9", 735.980,  40.450],
  ["M9", 735.980,  46.450],
  ["M9", 785.980,  34.450],
  ["M9", 785.980,  40.450],
  ["M9", 785.980,  46.450],
  ["M9", 835.980,  34.450],
  ["M9", 835.980,  40.450],
  ["M9", 835.980,  46.450],
  ["M9", 885.980,  34.450],
  ["M9", 885.980,  40.450],
  ["M9", 885.980,  46.450],
  ["M9", 935.980,  34.450],
  ["M9", 935.980,  40.450],
  ["M9", 935.980,  46.450],
  ["M9", 985.980,  34.450],
  ["M9", 985.980,  40.450],
  ["M9", 985.980,  46.450],
  ["M9", 1035.980,  34.450],
  ["M9", 1035.980,  40.450],
  ["M9", 1035.980,  46.450],
  ["M9", 1085.980,  34.450],
  ["M9", 1085.980,  40.450],
  ["M9", 1085.980,  46.450],
  ["M9",  35.980,  84.450],
  ["M9",  35.980,  90.450],
  ["M9",  35.980,  96.450],
  ["M9",  85.980,  84.450],
  ["M9",  85.980,  90.450],
  ["M9",  85.980,  96.450],
  ["M9", 135.980,  84.450],
  ["M9", 135.980,  90.450],
  ["M9", 135.980,  96.450],
  ["M9", 185.980,  84.450],
  ["M9", 185.980,  90.450],
  ["M9", 185.980,  96.450],
  ["M9", 235.980,  84.450],
  ["M9", 235.980,  90.450],
  ["M9", 235.980,  96.450],
  ["M9", 285.980,  84.450],
  ["M9", 285.980,  90.450],
  ["M9", 285.980,  96.450],
  ["M9", 335.980,  84.450],
  ["M9", 335.980,  90.450],
  ["M9", 335.980,  96.450],
  ["M9", 385.980,  84.450],
  ["M9", 385.980,  90.450],
  ["M9", 385.980,  96.450],
  ["M9", 435.980,  84.450],
  ["M9", 435.980,  90.450],
  ["M9", 435.980,  96.450],
  ["M9", 485.980,  84.450],
  ["M9", 485.980,  90.450],
  ["M9", 485.980,  96.450],
  ["M9", 535.980,  84.450],
  ["M9", 535.980,  90.450],
  ["M9", 535.980,  96.450],
  ["M9", 585.980,  84.450],
  ["M9", 585.980,  90.450],
  ["M9", 585.980,  96.450],
  ["M9", 635.980,  84.450],
  ["M9", 635.980,  90.450],
  ["M9", 635.980,  96.450],
  ["M9", 685.980,  84.450],
  ["M9", 685.980,  90.450],
  ["M9", 685.980,  96.450],
  ["M9", 735.980,  84.450],
  ["M9", 735.980,  90.450],
  ["M9", 735.980,  96.450],
  ["M9", 785.980,  84.450],
  ["M9", 785.980,  90.450],
  ["M9", 785.980,  96.450],
  ["M9", 835.980,  84.450],
  ["M9", 835.980,  90.450],
  ["M9", 835.980,  96.450],
  ["M9", 885.980,  84.450],
  ["M9", 885.980,  90.450],
  ["M9", 885.980,  96.450],
  ["M9", 935.980,  84.450],
  ["M9", 935.980,  90.450],
  ["M9", 935.980,  96.450],
  ["M9", 985.980,  84.450],
  ["M9", 985.980,  90.450],
  ["M9", 985.980,  96.450],
  ["M9", 1035.980,  84.450],
  ["M9", 1035.980,  90.450],
  ["M9", 1035.980,  96.450],
  ["M9", 1085.980,  84.450],
  ["M9", 1085.980,  90.450],
  ["M9", 1085.980,  96.450],
  ["M9",  35.980, 134.450],
  ["M9",  35.980, 140.450],
  ["M9",  35.980, 146.450],
  ["M9",  85.980, 134.450],
  ["M9",  85.980, 140.450],
  ["M9",  85.980, 146.450],
  ["M9", 135.980, 134.450],
  ["M9", 135.980, 140.450],
  ["M9", 135.980, 146.450],
  ["M9", 185.980, 134.450],
  ["M9", 185.980, 140.450],
  ["M9", 185.980, 146.450],
  ["M9", 235.980, 134.450],
  ["M9", 235.980, 140.450],
  ["M9", 235.980, 146.450],
  ["M9", 285.980, 134.450],
  ["M9", 285.980, 140.450],
  ["M9", 285.980, 146.450],
  ["M9", 335.980, 134.450],
  ["M9", 335.980, 140.450],
  ["M9", 335.980, 146.450],
  ["M9", 385.980, 134.450],
  ["M9", 385.980, 140.450],
  ["M9", 385.980, 146.450],
  ["M9", 435.980, 134.450],
  ["M9", 435.980, 140.450],
  ["M9", 435.980, 146.450],
  ["M9", 485.980, 134.450],
  ["M9", 485.980, 140.450],
  ["M9", 485.980, 146.450],
  ["M9", 535.980, 134.450],
  ["M9", 535.980, 140.450],
  ["M9", 535.980, 146.450],
  ["M9", 585.980, 134.450],
  ["M9", 585.980, 140.450],
  ["M9", 585.980, 146.450],
  ["M9", 635.980, 134.450],
  ["M9", 635.980, 140.450],
  ["M9", 635.980, 146.450],
  ["M9", 685.980, 134.450],
  ["M9", 685.980, 140.450],
  ["M9", 685.980, 146.450],
  ["M9", 735.980, 134.450],
  ["M9", 735.980, 140.450],
  ["M9", 735.980, 146.450],
  ["M9", 785.980, 134.450],
  ["M9", 785.980, 140.450],
  ["M9", 785.980, 146.450],
  ["M9", 835.980, 134.450],
  ["M9", 835.980, 140.450],
  ["M9", 835.980, 146.450],
  ["M9", 885.980, 134.450],
  ["M9", 885.980, 140.450],
  ["M9", 885.980, 146.450],
  ["M9", 935.980, 134.450],
  ["M9", 935.980, 140.450],
  ["M9", 935.980, 146.450],
  ["M9", 985.980, 134.450],
  ["M9", 985.980, 140.450],
  ["M9", 985.980, 146.450],
  ["M9", 1035.980, 134.450],
  ["M9", 1035.980, 140.450],
  ["M9", 1035.980, 146.450],
  ["M9", 1085.980, 134.450],
  ["M9", 1085.980, 140.450],
  ["M9", 1085.980, 146.450],
  ["M9",  35.980, 184.450],
  ["M9",  35.980, 190.450],
  ["M9",  35.980, 196.450],
  ["M9",  85.980, 184.450],
  ["M9",  85.980, 190.450],
  ["M9",  85.980, 196.450],
  ["M9", 135.980, 184.450],
  ["M9", 135.980, 190.450],
  ["M9", 135.980, 196.450],
  ["M9", 185.980, 184.450],
  ["M9", 185.980, 190.450],
  ["M9", 185.980, 196.450],
  ["M9", 235.980, 184.450],
  ["M9", 235.980, 190.450],
  ["M9", 235.980, 196.450],
  ["M9", 285.980, 184.450],
  ["M9", 285.980, 190.450],
  ["M9", 285.980, 196.450],
  ["M9", 335.980, 184.450],
  ["M9", 335.980, 190.450],
  ["M9", 335.980, 196.450],
  ["M9", 385.980, 184.450],
  ["M9", 385.980, 190.450],
  ["M9", 385.980, 196.450],
  ["M9", 435.980, 184.450],
  ["M9", 435.980, 190.450],
  ["M9", 435.980, 196.450],
  ["M9", 535.980, 184.450],
  ["M9", 535.980, 190.450],
  ["M9", 535.980, 196.450],
  ["M9", 585.980, 184.450],
  ["M9", 585.980, 190.450],
  ["M9", 585.980, 196.450],
  ["M9", 635.980, 184.450],
  ["M9", 635.980, 190.450],
  ["M9", 635.980, 196.450],
  ["M9", 685.980, 184.450],
  ["M9", 685.980, 190.450],
  ["M9", 685.980, 196.450],
  ["M9", 735.980, 184.450],
  ["M9", 735.980, 190.450],
  ["M9", 735.980, 196.450],
  ["M9", 785.980, 184.450],
  ["M9", 785.980, 190.450],
  ["M9", 785.980, 196.450],
  ["M9", 835.980, 184.450],
  ["M9", 835.980, 190.450],
  ["M9", 835.980, 196.450],
  ["M9", 885.980, 184.450],
  ["M9", 885.980, 190.450],
  ["M9", 885.980, 196.450],
  ["M9", 935.980, 184.450],
  ["M9", 935.980, 190.450],
  ["M9", 935.980, 196.450],
  ["M9", 985.980, 184.450],
  ["M9", 985.980, 190.450],
  ["M9", 985.980, 196.450],
  ["M9", 1035.980, 184.450],
  ["M9", 1035.980, 190.450],
  ["M9", 1035.980, 196.450],
  ["M9", 1085.980, 184.450],
  ["M9", 1085.980, 190.450],
  ["M9", 1085.980, 196.450],
  ["M9",  35.980, 234.450],
  ["M9",  35.980, 240.450],
  ["M9",  35.980, 246.450],
  ["M9",  85.980, 234.450],
  ["M9",  85.980, 240.450],
  ["M9",  85.980, 246.450],
  ["M9", 135.980, 234.450],
  ["M9", 135.980, 240.450],
  ["M9", 135.980, 246.450],
  ["M9", 185.980, 234.450],
  ["M9", 185.980, 240.450],
  ["M9", 185.980, 246.450],
  ["M9", 235.980, 234.450],
  ["M9", 235.980, 240.450],
  ["M9", 235.980, 246.450],
  ["M9", 285.980, 234.450],
  ["M9", 285.980, 240.450],
  ["M9", 285.980, 246.450],
  ["M9", 335.980, 234.450],
  ["M9", 335.980, 240.450],
  ["M9", 335.980, 246.450],
  ["M9", 385.980, 234.450],
  ["M9", 385.980, 240.450],
  ["M9", 385.980, 246.450],
  ["M9", 435.980, 234.450],
  ["M9", 435.980, 240.450],
  ["M9", 435.980, 246.450],
  ["M9", 535.980, 234.450],
  ["M9", 535.980, 240.450],
  ["M9", 535.980, 246.450],
  ["M9", 585.980, 234.450],
  ["M9", 585.980, 240.450],
  ["M9", 585.980, 246.450],
  ["M9", 635.980, 234.450],
  ["M9", 635.980, 240.450],
  ["M9", 635.980, 246.450],
  ["M9", 685.980, 234.450],
  ["M9", 685.980, 240.450],
  ["M9", 685.980, 246.450],
  ["M9", 735.980, 234.450],
  ["M9", 735.980, 240.450],
  ["M9", 735.980, 246.450],
  ["M9", 785.980, 234.450],
  ["M9", 785.980, 240.450],
  ["M9", 785.980, 246.450],
  ["M9", 835.980, 234.450],
  ["M9", 835.980, 240.450],
  ["M9", 835.980, 246.450],
  ["M9", 885.980, 234.450],
  ["M9", 885.980, 240.450],
  ["M9", 885.980, 246.450],
  ["M9", 935.980, 234.450],
  ["M9", 935.980, 240.450],
  ["M9", 935.980, 246.450],
  ["M9", 985.980, 234.450],
  ["M9", 985.980, 240.450],
  ["M9", 985.980, 246.450],
  ["M9", 1035.980, 234.450],
  ["M9", 1035.980, 240.450],
  ["M9", 1035.980, 246.450],
  ["M9", 1085.980, 234.450],
  ["M9", 1085.980, 240.450],
  ["M9", 1085.980, 246.450],
  ["M9",  35.980, 284.450],
  ["M9",  35.980, 290.450],
  ["M9",  35.980, 296.450],
  ["M9",  85.980, 284.450],
  ["M9",  85.980, 290.450],
  ["M9",  85.980, 296.450],
  ["M9", 135.980, 284.450],
  ["M9", 135.980, 290.450],
  ["M9", 135.980, 296.450],
  ["M9", 185.980, 284.450],
  ["M9", 185.980, 290.450],
  ["M9", 185.980, 296.450],
  ["M9", 235.980, 284.450],
  ["M9", 235.980, 290.450],
  ["M9", 235.980, 296.450],
  ["M9", 285.980, 284.450],
  ["M9", 285.980, 290.450],
  ["M9", 285.980, 296.450],
  ["M9", 335.980, 284.450],
  ["M9", 335.980, 290.450],
  ["M9", 335.980, 296.450],
  ["M9", 385.980, 284.450],
  ["M9", 385.980, 290.450],
  ["M9", 385.980, 296.450],
  ["M9", 435.980, 284.450],
  ["M9", 435.980, 290.450],
  ["M9", 435.980, 296.450],
  ["M9", 485.980, 284.450],
  ["M9", 485.980, 290.450],
  ["M9", 485.980, 296.450],
  ["M9", 535.980, 284.450],
  ["M9", 535.980, 290.450],
  ["M9", 535.980, 296.450],
  ["M9", 585.980, 284.450],
  ["M9", 585.980, 290.450],
  ["M9", 585.980, 296.450],
  ["M9", 635.980, 284.450],
  ["M9", 635.980, 290.450],
  ["M9", 635.980, 296.450],
  ["M9", 685.980, 284.450],
  ["M9", 685.980, 290.450],
  ["M9", 685.980, 296.450],
  ["M9", 735.980, 284.450],
  ["M9", 735.980, 290.450],
  ["M9", 735.980, 296.450],
  ["M9", 785.980, 284.450],
  ["M9", 785.980, 290.450],
  ["M9", 785.980, 296.450],
  ["M9", 835.980, 284.450],
  ["M9", 835.980, 290.450],
  ["M9", 835.980, 296.450],
  ["M9", 885.980, 284.450],
  ["M9", 885.980, 290.450],
  ["M9", 885.980, 296.450],
  ["M9", 935.980, 284.450],
  ["M9", 935.980, 290.450],
  ["M9", 935.980, 296.450],
  ["M9", 985.980, 284.450],
  ["M9", 985.980, 290.450],
  ["M9", 985.980, 296.450],
  ["M9", 1035.980, 284.450],
  ["M9", 1035.980, 290.450],
  ["M9", 1035.980, 296.450],
  ["M9", 1085.980, 284.450],
  ["M9", 1085.980, 290.450],
  ["M9", 1085.980, 296.450],
  ["M9",  35.980, 334.450],
  ["M9",  35.980, 340.450],
  ["M9",  35.980, 346.450],
  ["M9",  85.980, 334.450],
  ["M9",  85.980, 340.450],
  ["M9",  85.980, 346.450],
  ["M9", 135.980, 334.450],
  ["M9", 135.980, 340.450],
  ["M9", 135.980, 346.450],
  ["M9", 185.980, 334.450],
  ["M9", 185.980, 340.450],
  ["M9", 185.980, 346.450],
  ["M9", 235.980, 334.450],
  ["M9", 235.980, 340.450],
  ["M9", 235.980, 346.450],
  ["M9", 285.980, 334.450],
  ["M9", 285.980, 340.450],
  ["M9", 285.980, 346.450],
  ["M9", 335.980, 334.450],
  ["M9", 335.980, 340.450],
  ["M9", 335.980, 346.450],
  ["M9", 385.980, 334.450],
  ["M9", 385.980, 340.450],
  ["M9", 385.980, 346.450],
  ["M9", 435.980, 334.450],
  ["M9", 435.980, 340.450],
  ["M9", 435.980, 346.450],
  ["M9", 485.980, 334.450],
  ["M9", 485.980, 340.450],
  ["M9", 485.980, 346.450],
  ["M9", 535.980, 334.450],
  ["M9", 535.980, 340.450],
  ["M9", 535.980, 346.450],
  ["M9", 585.980, 334.450],
  ["M9", 585.980, 340.450],
  ["M9", 585.980, 346.450],
  ["M9", 635.980, 334.450],
  ["M9", 635.980, 340.450],
  ["M9", 635.980, 346.450],
  ["M9", 685.980, 334.450],
  ["M9", 685.980, 340.450],
  ["M9", 685.980, 346.450],
  ["M9", 735.980, 334.450],
  ["M9", 735.980, 340.450],
  ["M9", 735.980, 346.450],
  ["M9", 785.980, 334.450],
  ["M9", 785.980, 340.450],
  ["M9", 785.980, 346.450],
  ["M9", 835.980, 334.450],
  ["M9", 835.980, 340.450],
  ["M9", 835.980, 346.450],
  ["M9", 885.980, 334.450],
  ["M9", 885.980, 340.450],
  ["M9", 885.980, 346.450],
  ["M9", 935.980, 334.450],
  ["M9", 935.980, 340.450],
  ["M9", 935.980, 346.450],
  ["M9", 985.980, 334.450],
  ["M9", 985.980, 340.450],
  ["M9", 985.980, 346.450],
  ["M9", 1035.980, 334.450],
  ["M9", 1035.980, 340.450],
  ["M9", 1035.980, 346.450],
  ["M9", 1085.980, 334.450],
  ["M9", 1085.980, 340.450],
  ["M9", 1085.980, 346.450],
  ["M9",  35.980, 384.450],
  ["M9",  35.980, 390.450],
  ["M9",  35.980, 396.450],
  ["M9",  85.980, 384.450],
  ["M9",  85.980, 390.450],
  ["M9",  85.980, 396.450],
  ["M9", 135.980, 384.450],
  ["M9", 135.980, 390.450],
  ["M9", 135.980, 396.450],
  ["M9", 185.980, 384.450],
  ["M9", 185.980, 390.450],
  ["M9", 185.980, 396.450],
  ["M9", 235.980, 384.450],
  ["M9", 235.980, 390.450],
  ["M9", 235.980, 396.450],
  ["M9", 285.980, 384.450],
  ["M9", 285.980, 390.450],
  ["M9", 285.980, 396.450],
  ["M9", 335.980, 384.450],
  ["M9", 335.980, 390.450],
  ["M9", 335.980, 396.450],
  ["M9", 385.980, 384.450],
  ["M9", 385.980, 390.450],
  ["M9", 385.980, 396.450],
  ["M9", 435.980, 384.450],
  ["M9", 435.980, 390.450],
  ["M9", 435.980, 396.450],
  ["M9", 485.980, 384.450],
  ["M9", 485.980, 390.450],
  ["M9", 485.980, 396.450],
  ["M9", 535.980, 384.450],
  ["M9", 535.980, 390.450],
  ["M9", 535.980, 396.450],
  ["M9", 585.980, 384.450],
  ["M9", 585.980, 390.450],
  ["M9", 585.980, 396.450],
  ["M9", 635.980, 384.450],
  ["M9", 635.980, 390.450],
  ["M9", 635.980, 396.450],
  ["M9", 685.980, 384.450],
  ["M9", 685.980, 390.450],
  ["M9", 685.980, 396.450],
  ["M9", 735.980, 384.450],
  ["M9", 735.980, 390.450],
  ["M9", 735.980, 396.450],
  ["M9", 785.980, 384.450],
  ["M9", 785.980, 390.450],
  ["M9", 785.980, 396.450],
  ["M9", 835.980, 384.450],
  ["M9", 835.980, 390.450],
  ["M9", 835.980, 396.450],
  ["M9", 885.980, 384.450],
  ["M9", 885.980, 390.450],
  ["M9", 885.980, 396.450],
  ["M9", 935.980, 384.450],
  ["M9", 935.980, 390.450],
  ["M9", 935.980, 396.450],
  ["M9", 985.980, 384.450],
  ["M9", 985.980, 390.450],
  ["M9", 985.980, 396.450],
  ["M9", 1035.980, 384.450],
  ["M9", 1035.980, 390.450],
  ["M9", 1035.980, 396.450],
  ["M9", 1085.980, 384.450],
  ["M9", 1085.980, 390.450],
  ["M9", 1085.980, 396.450],
]

