# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Written by signoff/bumps.tcl from build/txs_top/3_pdn.odb. Each rail has its own 50 um bump array over the die, VSS offset
# by 25 um in x and y from VDD, and the two sites of each rail nearest the monitor at (505.1, 217.3) feed its own
# supply. Every bump feeds the M9 straps of its rail under its 16 um pad.

[power.sources]
VDD = [
  ["M9",  21.888,  23.760],
  ["M9",  21.888,  29.760],
  ["M9",  21.888,  35.760],
  ["M9",  71.888,  23.760],
  ["M9",  71.888,  29.760],
  ["M9",  71.888,  35.760],
  ["M9", 121.888,  23.760],
  ["M9", 121.888,  29.760],
  ["M9", 121.888,  35.760],
  ["M9", 171.888,  23.760],
  ["M9", 171.888,  29.760],
  ["M9", 171.888,  35.760],
  ["M9", 221.888,  23.760],
  ["M9", 221.888,  29.760],
  ["M9", 221.888,  35.760],
  ["M9", 271.888,  23.760],
  ["M9", 271.888,  29.760],
  ["M9", 271.888,  35.760],
  ["M9", 321.888,  23.760],
  ["M9", 321.888,  29.760],
  ["M9", 321.888,  35.760],
  ["M9", 371.888,  23.760],
  ["M9", 371.888,  29.760],
  ["M9", 371.888,  35.760],
  ["M9", 421.888,  23.760],
  ["M9", 421.888,  29.760],
  ["M9", 421.888,  35.760],
  ["M9", 471.888,  23.760],
  ["M9", 471.888,  29.760],
  ["M9", 471.888,  35.760],
  ["M9", 521.888,  23.760],
  ["M9", 521.888,  29.760],
  ["M9", 521.888,  35.760],
  ["M9", 571.888,  23.760],
  ["M9", 571.888,  29.760],
  ["M9", 571.888,  35.760],
  ["M9", 621.888,  23.760],
  ["M9", 621.888,  29.760],
  ["M9", 621.888,  35.760],
  ["M9", 671.888,  23.760],
  ["M9", 671.888,  29.760],
  ["M9", 671.888,  35.760],
  ["M9", 721.888,  23.760],
  ["M9", 721.888,  29.760],
  ["M9", 721.888,  35.760],
  ["M9", 771.888,  23.760],
  ["M9", 771.888,  29.760],
  ["M9", 771.888,  35.760],
  ["M9", 821.888,  23.760],
  ["M9", 821.888,  29.760],
  ["M9", 821.888,  35.760],
  ["M9", 871.888,  23.760],
  ["M9", 871.888,  29.760],
  ["M9", 871.888,  35.760],
  ["M9", 921.888,  23.760],
  ["M9", 921.888,  29.760],
  ["M9", 921.888,  35.760],
  ["M9", 971.888,  23.760],
  ["M9", 971.888,  29.760],
  ["M9", 971.888,  35.760],
  ["M9", 1021.888,  23.760],
  ["M9", 1021.888,  29.760],
  ["M9", 1021.888,  35.760],
  ["M9", 1071.888,  23.760],
  ["M9", 1071.888,  29.760],
  ["M9", 1071.888,  35.760],
  ["M9",  21.888,  73.760],
  ["M9",  21.888,  79.760],
  ["M9",  21.888,  85.760],
  ["M9",  71.888,  73.760],
  ["M9",  71.888,  79.760],
  ["M9",  71.888,  85.760],
  ["M9", 121.888,  73.760],
  ["M9", 121.888,  79.760],
  ["M9", 121.888,  85.760],
  ["M9", 171.888,  73.760],
  ["M9", 171.888,  79.760],
  ["M9", 171.888,  85.760],
  ["M9", 221.888,  73.760],
  ["M9", 221.888,  79.760],
  ["M9", 221.888,  85.760],
  ["M9", 271.888,  73.760],
  ["M9", 271.888,  79.760],
  ["M9", 271.888,  85.760],
  ["M9", 321.888,  73.760],
  ["M9", 321.888,  79.760],
  ["M9", 321.888,  85.760],
  ["M9", 371.888,  73.760],
  ["M9", 371.888,  79.760],
  ["M9", 371.888,  85.760],
  ["M9", 421.888,  73.760],
  ["M9", 421.888,  79.760],
  ["M9", 421.888,  85.760],
  ["M9", 471.888,  73.760],
  ["M9", 471.888,  79.760],
  ["M9", 471.888,  85.760],
  ["M9", 521.888,  73.760],
  ["M9", 521.888,  79.760],
  ["M9", 521.888,  85.760],
  ["M9", 571.888,  73.760],
  ["M9", 571.888,  79.760],
  ["M9", 571.888,  85.760],
  ["M9", 621.888,  73.760],
  ["M9", 621.888,  79.760],
  ["M9", 621.888,  85.760],
  ["M9", 671.888,  73.760],
  ["M9", 671.888,  79.760],
  ["M9", 671.888,  85.760],
  ["M9", 721.888,  73.760],
  ["M9", 721.888,  79.760],
  ["M9", 721.888,  85.760],
  ["M9", 771.888,  73.760],
  ["M9", 771.888,  79.760],
  ["M9", 771.888,  85.760],
  ["M9", 821.888,  73.760],
  ["M9", 821.888,  79.760],
  ["M9", 821.888,  85.760],
  ["M9", 871.888,  73.760],
  ["M9", 871.888,  79.760],
  ["M9", 871.888,  85.760],
  ["M9", 921.888,  73.760],
  ["M9", 921.888,  79.760],
  ["M9", 921.888,  85.760],
  ["M9", 971.888,  73.760],
  ["M9", 971.888,  79.760],
  ["M9", 971.888,  85.760],
  ["M9", 1021.888,  73.760],
  ["M9", 1021.888,  79.760],
  ["M9", 1021.888,  85.760],
  ["M9", 1071.888,  73.760],
  ["M9", 1071.888,  79.760],
  ["M9", 1071.888,  85.760],
  ["M9",  21.888, 123.760],
  ["M9",  21.888, 129.760],
  ["M9",  21.888, 135.760],
  ["M9",  71.888, 123.760],
  ["M9",  71.888, 129.760],
  ["M9",  71.888, 135.760],
  ["M9", 121.888, 123.760],
  ["M9", 121.888, 129.760],
  ["M9", 121.888, 135.760],
  ["M9", 171.888, 123.760],
  ["M9", 171.888, 129.760],
  ["M9", 171.888, 135.760],
  ["M9", 221.888, 123.760],
  ["M9", 221.888, 129.760],
  ["M9", 221.888, 135.760],
  ["M9", 271.888, 123.760],
  ["M9", 271.888, 129.760],
  ["M9", 271.888, 135.760],
  ["M9", 321.888, 123.760],
  ["M9", 321.888, 129.760],
  ["M9", 321.888, 135.760],
  ["M9", 371.888, 123.760],
  ["M9", 371.888, 129.760],
  ["M9", 371.888, 135.760],
  ["M9", 421.888, 123.760],
  ["M9", 421.888, 129.760],
  ["M9", 421.888, 135.760],
  ["M9", 471.888, 123.760],
  ["M9", 471.888, 129.760],
  ["M9", 471.888, 135.760],
  ["M9", 521.888, 123.760],
  ["M9", 521.888, 129.760],
  ["M9", 521.888, 135.760],
  ["M9", 571.888, 123.760],
  ["M9", 571.888, 129.760],
  ["M9", 571.888, 135.760],
  ["M9", 621.888, 123.760],
  ["M9", 621.888, 129.760],
  ["M9", 621.888, 135.760],
  ["M9", 671.888, 123.760],
  ["M9", 671.888, 129.760],
  ["M9", 671.888, 135.760],
  ["M9", 721.888, 123.760],
  ["M9", 721.888, 129.760],
  ["M9", 721.888, 135.760],
  ["M9", 771.888, 123.760],
  ["M9", 771.888, 129.760],
  ["M9", 771.888, 135.760],
  ["M9", 821.888, 123.760],
  ["M9", 821.888, 129.760],
  ["M9", 821.888, 135.760],
  ["M9", 871.888, 123.760],
  ["M9", 871.888, 129.760],
  ["M9", 871.888, 135.760],
  ["M9", 921.888, 123.760],
  ["M9", 921.888, 129.760],
  ["M9", 921.888, 135.760],
  ["M9", 971.888, 123.760],
  ["M9", 971.888, 129.760],
  ["M9", 971.888, 135.760],
  ["M9", 1021.888, 123.760],
  ["M9", 1021.888, 129.760],
  ["M9", 1021.888, 135.760],
  ["M9", 1071.888, 123.760],
  ["M9", 1071.888, 129.760],
  ["M9", 1071.888, 135.760],
  ["M9",  21.888, 173.760],
  ["M9",  21.888, 179.760],
  ["M9",  21.888, 185.760],
  ["M9",  71.888, 173.760],
  ["M9",  71.888, 179.760],
  ["M9",  71.888, 185.760],
  ["M9", 121.888, 173.760],
  ["M9", 121.888, 179.760],
  ["M9", 121.888, 185.760],
  ["M9", 171.888, 173.760],
  ["M9", 171.888, 179.760],
  ["M9", 171.888, 185.760],
  ["M9", 221.888, 173.760],
  ["M9", 221.888, 179.760],
  ["M9", 221.888, 185.760],
  ["M9", 271.888, 173.760],
  ["M9", 271.888, 179.760],
  ["M9", 271.888, 185.760],
  ["M9", 321.888, 173.760],
  ["M9", 321.888, 179.760],
  ["M9", 321.888, 185.760],
  ["M9", 371.888, 173.760],
  ["M9", 371.888, 179.760],
  ["M9", 371.888, 185.760],
  ["M9", 421.888, 173.760],
  ["M9", 421.888, 179.760],
  ["M9", 421.888, 185.760],
  ["M9", 471.888, 173.760],
  ["M9", 471.888, 179.760],
  ["M9", 471.888, 185.760],
  ["M9", 521.888, 173.760],
  ["M9", 521.888, 179.760],
  ["M9", 521.888, 185.760],
  ["M9", 571.888, 173.760],
  ["M9", 571.888, 179.760],
  ["M9", 571.888, 185.760],
  ["M9", 621.888, 173.760],
  ["M9", 621.888, 179.760],
  ["M9", 621.888, 185.760],
  ["M9", 671.888, 173.760],
  ["M9", 671.888, 179.760],
  ["M9", 671.888, 185.760],
  ["M9", 721.888, 173.760],
  ["M9", 721.888, 179.760],
  ["M9", 721.888, 185.760],
  ["M9", 771.888, 173.760],
  ["M9", 771.888, 179.760],
  ["M9", 771.888, 185.760],
  ["M9", 821.888, 173.760],
  ["M9", 821.888, 179.760],
  ["M9", 821.888, 185.760],
  ["M9", 871.888, 173.760],
  ["M9", 871.888, 179.760],
  ["M9", 871.888, 185.760],
  ["M9", 921.888, 173.760],
  ["M9", 921.888, 179.760],
  ["M9", 921.888, 185.760],
  ["M9", 971.888, 173.760],
  ["M9", 971.888, 179.760],
  ["M9", 971.888, 185.760],
  ["M9", 1021.888, 173.760],
  ["M9", 1021.888, 179.760],
  ["M9", 1021.888, 185.760],
  ["M9", 1071.888, 173.760],
  ["M9", 1071.888, 179.760],
  ["M9", 1071.888, 185.760],
  ["M9",  21.888, 223.760],
  ["M9",  21.888, 229.760],
  ["M9",  21.888, 235.760],
  ["M9",  71.888, 223.760],
  ["M9",  71.888, 229.760],
  ["M9",  71.888, 235.760],
  ["M9", 121.888, 223.760],
  ["M9", 121.888, 229.760],
  ["M9", 121.888, 235.760],
  ["M9", 171.888, 223.760],
  ["M9", 171.888, 229.760],
  ["M9", 171.888, 235.760],
  ["M9", 221.888, 223.760],
  ["M9", 221.888, 229.760],
  ["M9", 221.888, 235.760],
  ["M9", 271.888, 223.760],
  ["M9", 271.888, 229.760],
  ["M9", 271.888, 235.760],
  ["M9", 321.888, 223.760],
  ["M9", 321.888, 229.760],
  ["M9", 321.888, 235.760],
  ["M9", 371.888, 223.760],
  ["M9", 371.888, 229.760],
  ["M9", 371.888, 235.760],
  ["M9", 421.888, 223.760],
  ["M9", 421.888, 229.760],
  ["M9", 421.888, 235.760],
  ["M9", 571.888, 223.760],
  ["M9", 571.888, 229.760],
  ["M9", 571.888, 235.760],
  ["M9", 621.888, 223.760],
  ["M9", 621.888, 229.760],
  ["M9", 621.888, 235.760],
  ["M9", 671.888, 223.760],
  ["M9", 671.888, 229.760],
  ["M9", 671.888, 235.760],
  ["M9", 721.888, 223.760],
  ["M9", 721.888, 229.760],
  ["M9", 721.888, 235.760],
  ["M9", 771.888, 223.760],
  ["M9", 771.888, 229.760],
  ["M9", 771.888, 235.760],
  ["M9", 821.888, 223.760],
  ["M9", 821.888, 229.760],
  ["M9", 821.888, 235.760],
  ["M9", 871.888, 223.760],
  ["M9", 871.888, 229.760],
  ["M9", 871.888, 235.760],
  ["M9", 921.888, 223.760],
  ["M9", 921.888, 229.760],
  ["M9", 921.888, 235.760],
  ["M9", 971.888, 223.760],
  ["M9", 971.888, 229.760],
  ["M9", 971.888, 235.760],
  ["M9", 1021.888, 223.760],
  ["M9", 1021.888, 229.760],
  ["M9", 1021.888, 235.760],
  ["M9", 1071.888, 223.760],
  ["M9", 1071.888, 229.760],
  ["M9", 1071.888, 235.760],
  ["M9",  21.888, 273.760],
  ["M9",  21.888, 279.760],
  ["M9",  21.888, 285.760],
  ["M9",  71.888, 273.760],
  ["M9",  71.888, 279.760],
  ["M9",  71.888, 285.760],
  ["M9", 121.888, 273.760],
  ["M9", 121.888, 279.760],
  ["M9", 121.888, 285.760],
  ["M9", 171.888, 273.760],
  ["M9", 171.888, 279.760],
  ["M9", 171.888, 285.760],
  ["M9", 221.888, 273.760],
  ["M9", 221.888, 279.760],
  ["M9", 221.888, 285.760],
  ["M9", 271.888, 273.760],
  ["M9", 271.888, 279.760],
  ["M9", 271.888, 285.760],
  ["M9", 321.888, 273.760],
  ["M9", 321.888, 279.760],
  ["M9", 321.888, 285.760],
  ["M9", 371.888, 273.760],
  ["M9", 371.888, 279.760],
  ["M9", 371.888, 285.760],
  ["M9", 421.888, 273.760],
  ["M9", 421.888, 279.760],
  ["M9", 421.888, 285.760],
  ["M9", 471.888, 273.760],
  ["M9", 471.888, 279.760],
  ["M9", 471.888, 285.760],
  ["M9", 521.888, 273.760],
  ["M9", 521.888, 279.760],
  ["M9", 521.888, 285.760],
  ["M9", 571.888, 273.760],
  ["M9", 571.888, 279.760],
  ["M9", 571.888, 285.760],
  ["M9", 621.888, 273.760],
  ["M9", 621.888, 279.760],
  ["M9", 621.888, 285.760],
  ["M9", 671.888, 273.760],
  ["M9", 671.888, 279.760],
  ["M9", 671.888, 285.760],
  ["M9", 721.888, 273.760],
  ["M9", 721.888, 279.760],
  ["M9", 721.888, 285.760],
  ["M9", 771.888, 273.760],
  ["M9", 771.888, 279.760],
  ["M9", 771.888, 285.760],
  ["M9", 821.888, 273.760],
  ["M9", 821.888, 279.760],
  ["M9", 821.888, 285.760],
  ["M9", 871.888, 273.760],
  ["M9", 871.888, 279.760],
  ["M9", 871.888, 285.760],
  ["M9", 921.888, 273.760],
  ["M9", 921.888, 279.760],
  ["M9", 921.888, 285.760],
  ["M9", 971.888, 273.760],
  ["M9", 971.888, 279.760],
  ["M9", 971.888, 285.760],
  ["M9", 1021.888, 273.760],
  ["M9", 1021.888, 279.760],
  ["M9", 1021.888, 285.760],
  ["M9", 1071.888, 273.760],
  ["M9", 1071.888, 279.760],
  ["M9", 1071.888, 285.760],
  ["M9",  21.888, 323.760],
  ["M9",  21.888, 329.760],
  ["M9",  21.888, 335.760],
  ["M9",  71.888, 323.760],
  ["M9",  71.888, 329.760],
  ["M9",  71.888, 335.760],
  ["M9", 121.888, 323.760],
  ["M9", 121.888, 329.760],
  ["M9", 121.888, 335.760],
  ["M9", 171.888, 323.760],
  ["M9", 171.888, 329.760],
  ["M9", 171.888, 335.760],
  ["M9", 221.888, 323.760],
  ["M9", 221.888, 329.760],
  ["M9", 221.888, 335.760],
  ["M9", 271.888, 323.760],
  ["M9", 271.888, 329.760],
  ["M9", 271.888, 335.760],
  ["M9", 321.888, 323.760],
  ["M9", 321.888, 329.760],
  ["M9", 321.888, 335.760],
  ["M9", 371.888, 323.760],
  ["M9", 371.888, 329.760],
  ["M9", 371.888, 335.760],
  ["M9", 421.888, 323.760],
  ["M9", 421.888, 329.760],
  ["M9", 421.888, 335.760],
  ["M9", 471.888, 323.760],
  ["M9", 471.888, 329.760],
  ["M9", 471.888, 335.760],
  ["M9", 521.888, 323.760],
  ["M9", 521.888, 329.760],
  ["M9", 521.888, 335.760],
  ["M9", 571.888, 323.760],
  ["M9", 571.888, 329.760],
  ["M9", 571.888, 335.760],
  ["M9", 621.888, 323.760],
  ["M9", 621.888, 329.760],
  ["M9", 621.888, 335.760],
  ["M9", 671.888, 323.760],
  ["M9", 671.888, 329.760],
  ["M9", 671.888, 335.760],
  ["M9", 721.888, 323.760],
  ["M9", 721.888, 329.760],
  ["M9", 721.888, 335.760],
  ["M9", 771.888, 323.760],
  ["M9", 771.888, 329.760],
  ["M9", 771.888, 335.760],
  ["M9", 821.888, 323.760],
  ["M9", 821.888, 329.760],
  ["M9", 821.888, 335.760],
  ["M9", 871.888, 323.760],
  ["M9", 871.888, 329.760],
  ["M9", 871.888, 335.760],
  ["M9", 921.888, 323.760],
  ["M9", 921.888, 329.760],
  ["M9", 921.888, 335.760],
  ["M9", 971.888, 323.760],
  ["M9", 971.888, 329.760],
  ["M9", 971.888, 335.760],
  ["M9", 1021.888, 323.760],
  ["M9", 1021.888, 329.760],
  ["M9", 1021.888, 335.760],
  ["M9", 1071.888, 323.760],
  ["M9", 1071.888, 329.760],
  ["M9", 1071.888, 335.760],
  ["M9",  21.888, 373.760],
  ["M9",  21.888, 379.760],
  ["M9",  21.888, 385.760],
  ["M9",  71.888, 373.760],
  ["M9",  71.888, 379.760],
  ["M9",  71.888, 385.760],
  ["M9", 121.888, 373.760],
  ["M9", 121.888, 379.760],
  ["M9", 121.888, 385.760],
  ["M9", 171.888, 373.760],
  ["M9", 171.888, 379.760],
  ["M9", 171.888, 385.760],
  ["M9", 221.888, 373.760],
  ["M9", 221.888, 379.760],
  ["M9", 221.888, 385.760],
  ["M9", 271.888, 373.760],
  ["M9", 271.888, 379.760],
  ["M9", 271.888, 385.760],
  ["M9", 321.888, 373.760],
  ["M9", 321.888, 379.760],
  ["M9", 321.888, 385.760],
  ["M9", 371.888, 373.760],
  ["M9", 371.888, 379.760],
  ["M9", 371.888, 385.760],
  ["M9", 421.888, 373.760],
  ["M9", 421.888, 379.760],
  ["M9", 421.888, 385.760],
  ["M9", 471.888, 373.760],
  ["M9", 471.888, 379.760],
  ["M9", 471.888, 385.760],
  ["M9", 521.888, 373.760],
  ["M9", 521.888, 379.760],
  ["M9", 521.888, 385.760],
  ["M9", 571.888, 373.760],
  ["M9", 571.888, 379.760],
  ["M9", 571.888, 385.760],
  ["M9", 621.888, 373.760],
  ["M9", 621.888, 379.760],
  ["M9", 621.888, 385.760],
  ["M9", 671.888, 373.760],
  ["M9", 671.888, 379.760],
  ["M9", 671.888, 385.760],
  ["M9", 721.888, 373.760],
  ["M9", 721.888, 379.760],
  ["M9", 721.888, 385.760],
  ["M9", 771.888, 373.760],
  ["M9", 771.888, 379.760],
  ["M9", 771.888, 385.760],
  ["M9", 821.888, 373.760],
  ["M9", 821.888, 379.760],
  ["M9", 821.888, 385.760],
  ["M9", 871.888, 373.760],
  ["M9", 871.888, 379.760],
  ["M9", 871.888, 385.760],
  ["M9", 921.888, 373.760],
  ["M9", 921.888, 379.760],
  ["M9", 921.888, 385.760],
  ["M9", 971.888, 373.760],
  ["M9", 971.888, 379.760],
  ["M9", 971.888, 385.760],
  ["M9", 1021.888, 373.760],
  ["M9", 1021.888, 379.760],
  ["M9", 1021.888, 385.760],
  ["M9", 1071.888, 373.760],
  ["M9", 1071.888, 379.760],
  ["M9", 1071.888, 385.760],
]

VSS = [
  ["M9",  46.888,  48.760],
  ["M9",  46.888,  54.760],
  ["M9",  46.888,  60.760],
  ["M9",  96.888,  48.760],
  ["M9",  96.888,  54.760],
  ["M9",  96.888,  60.760],
  ["M9", 146.888,  48.760],
  ["M9", 146.888,  54.760],
  ["M9", 146.888,  60.760],
  ["M9", 196.888,  48.760],
  ["M9", 196.888,  54.760],
  ["M9", 196.888,  60.760],
  ["M9", 246.888,  48.760],
  ["M9", 246.888,  54.760],
  ["M9", 246.888,  60.760],
  ["M9", 296.888,  48.760],
  ["M9", 296.888,  54.760],
  ["M9", 296.888,  60.760],
  ["M9", 346.888,  48.760],
  ["M9", 346.888,  54.760],
  ["M9", 346.888,  60.760],
  ["M9", 396.888,  48.760],
  ["M9", 396.888,  54.760],
  ["M9", 396.888,  60.760],
  ["M9", 446.888,  48.760],
  ["M9", 446.888,  54.760],
  ["M9", 446.888,  60.760],
  ["M9", 496.888,  48.760],
  ["M9", 496.888,  54.760],
  ["M9", 496.888,  60.760],
  ["M9", 546.888,  48.760],
  ["M9", 546.888,  54.760],
  ["M9", 546.888,  60.760],
  ["M9", 596.888,  48.760],
  ["M9", 596.888,  54.760],
  ["M9", 596.888,  60.760],
  ["M9", 646.888,  48.760],
  ["M9", 646.888,  54.760],
  ["M9", 646.888,  60.760],
  ["M9", 696.888,  48.760],
  ["M9", 696.888,  54.760],
  ["M9", 696.888,  60.760],
  ["M9", 746.888,  48.760],
  ["M9", 746.888,  54.760],
  ["M9", 746.888,  60.760],
  ["M9", 796.888,  48.760],
  ["M9", 796.888,  54.760],
  ["M9", 796.888,  60.760],
  ["M9", 846.888,  48.760],
  ["M9", 846.888,  54.760],
  ["M9", 846.888,  60.760],
  ["M9", 896.888,  48.760],
  ["M9", 896.888,  54.760],
  ["M9", 896.888,  60.760],
  ["M9", 946.888,  48.760],
  ["M9", 946.888,  54.760],
  ["M9", 946.888,  60.760],
  ["M9", 996.888,  48.760],
  ["M9", 996.888,  54.760],
  ["M9", 996.888,  60.760],
  ["M9", 1046.888,  48.760],
  ["M9", 1046.888,  54.760],
  ["M9", 1046.888,  60.760],
  ["M9", 1096.888,  48.760],
  ["M9", 1096.888,  54.760],
  ["M9", 1096.888,  60.760],
  ["M9",  46.888,  98.760],
  ["M9",  46.888, 104.760],
  ["M9",  46.888, 110.760],
  ["M9",  96.888,  98.760],
  ["M9",  96.888, 104.760],
  ["M9",  96.888, 110.760],
  ["M9", 146.888,  98.760],
  ["M9", 146.888, 104.760],
  ["M9", 146.888, 110.760],
  ["M9", 196.888,  98.760],
  ["M9", 196.888, 104.760],
  ["M9", 196.888, 110.760],
  ["M9", 246.888,  98.760],
  ["M9", 246.888, 104.760],
  ["M9", 246.888, 110.760],
  ["M9", 296.888,  98.760],
  ["M9", 296.888, 104.760],
  ["M9", 296.888, 110.760],
  ["M9", 346.888,  98.760],
  ["M9", 346.888, 104.760],
  ["M9", 346.888, 110.760],
  ["M9", 396.888,  98.760],
  ["M9", 396.888, 104.760],
  ["M9", 396.888, 110.760],
  ["M9", 446.888,  98.760],
  ["M9", 446.888, 104.760],
  ["M9", 446.888, 110.760],
  ["M9", 496.888,  98.760],
  ["M9", 496.888, 104.760],
  ["M9", 496.888, 110.760],
  ["M9", 546.888,  98.760],
  ["M9", 546.888, 104.760],
  ["M9", 546.888, 110.760],
  ["M9", 596.888,  98.760],
  ["M9", 596.888, 104.760],
  ["M9", 596.888, 110.760],
  ["M9", 646.888,  98.760],
  ["M9", 646.888, 104.760],
  ["M9", 646.888, 110.760],
  ["M9", 696.888,  98.760],
  ["M9", 696.888, 104.760],
  ["M9", 696.888, 110.760],
  ["M9", 746.888,  98.760],
  ["M9", 746.888, 104.760],
  ["M9", 746.888, 110.760],
  ["M9", 796.888,  98.760],
  ["M9", 796.888, 104.760],
  ["M9", 796.888, 110.760],
  ["M9", 846.888,  98.760],
  ["M9", 846.888, 104.760],
  ["M9", 846.888, 110.760],
  ["M9", 896.888,  98.760],
  ["M9", 896.888, 104.760],
  ["M9", 896.888, 110.760],
  ["M9", 946.888,  98.760],
  ["M9", 946.888, 104.760],
  ["M9", 946.888, 110.760],
  ["M9", 996.888,  98.760],
  ["M9", 996.888, 104.760],
  ["M9", 996.888, 110.760],
  ["M9", 1046.888,  98.760],
  ["M9", 1046.888, 104.760],
  ["M9", 1046.888, 110.760],
  ["M9", 1096.888,  98.760],
  ["M9", 1096.888, 104.760],
  ["M9", 1096.888, 110.760],
  ["M9",  46.888, 148.760],
  ["M9",  46.888, 154.760],
  ["M9",  46.888, 160.760],
  ["M9",  96.888, 148.760],
  ["M9",  96.888, 154.760],
  ["M9",  96.888, 160.760],
  ["M9", 146.888, 148.760],
  ["M9", 146.888, 154.760],
  ["M9", 146.888, 160.760],
  ["M9", 196.888, 148.760],
  ["M9", 196.888, 154.760],
  ["M9", 196.888, 160.760],
  ["M9", 246.888, 148.760],
  ["M9", 246.888, 154.760],
  ["M9", 246.888, 160.760],
  ["M9", 296.888, 148.760],
  ["M9", 296.888, 154.760],
  ["M9", 296.888, 160.760],
  ["M9", 346.888, 148.760],
  ["M9", 346.888, 154.760],
  ["M9", 346.888, 160.760],
  ["M9", 396.888, 148.760],
  ["M9", 396.888, 154.760],
  ["M9", 396.888, 160.760],
  ["M9", 446.888, 148.760],
  ["M9", 446.888, 154.760],
  ["M9", 446.888, 160.760],
  ["M9", 496.888, 148.760],
  ["M9", 496.888, 154.760],
  ["M9", 496.888, 160.760],
  ["M9", 546.888, 148.760],
  ["M9", 546.888, 154.760],
  ["M9", 546.888, 160.760],
  ["M9", 596.888, 148.760],
  ["M9", 596.888, 154.760],
  ["M9", 596.888, 160.760],
  ["M9", 646.888, 148.760],
  ["M9", 646.888, 154.760],
  ["M9", 646.888, 160.760],
  ["M9", 696.888, 148.760],
  ["M9", 696.888, 154.760],
  ["M9", 696.888, 160.760],
  ["M9", 746.888, 148.760],
  ["M9", 746.888, 154.760],
  ["M9", 746.888, 160.760],
  ["M9", 796.888, 148.760],
  ["M9", 796.888, 154.760],
  ["M9", 796.888, 160.760],
  ["M9", 846.888, 148.760],
  ["M9", 846.888, 154.760],
  ["M9", 846.888, 160.760],
  ["M9", 896.888, 148.760],
  ["M9", 896.888, 154.760],
  ["M9", 896.888, 160.760],
  ["M9", 946.888, 148.760],
  ["M9", 946.888, 154.760],
  ["M9", 946.888, 160.760],
  ["M9", 996.888, 148.760],
  ["M9", 996.888, 154.760],
  ["M9", 996.888, 160.760],
  ["M9", 1046.888, 148.760],
  ["M9", 1046.888, 154.760],
  ["M9", 1046.888, 160.760],
  ["M9", 1096.888, 148.760],
  ["M9", 1096.888, 154.760],
  ["M9", 1096.888, 160.760],
  ["M9",  46.888, 198.760],
  ["M9",  46.888, 204.760],
  ["M9",  46.888, 210.760],
  ["M9",  96.888, 198.760],
  ["M9",  96.888, 204.760],
  ["M9",  96.888, 210.760],
  ["M9", 146.888, 198.760],
  ["M9", 146.888, 204.760],
  ["M9", 146.888, 210.760],
  ["M9", 196.888, 198.760],
  ["M9", 196.888, 204.760],
  ["M9", 196.888, 210.760],
  ["M9", 246.888, 198.760],
  ["M9", 246.888, 204.760],
  ["M9", 246.888, 210.760],
  ["M9", 296.888, 198.760],
  ["M9", 296.888, 204.760],
  ["M9", 296.888, 210.760],
  ["M9", 346.888, 198.760],
  ["M9", 346.888, 204.760],
  ["M9", 346.888, 210.760],
  ["M9", 396.888, 198.760],
  ["M9", 396.888, 204.760],
  ["M9", 396.888, 210.760],
  ["M9", 446.888, 198.760],
  ["M9", 446.888, 204.760],
  ["M9", 446.888, 210.760],
  ["M9", 546.888, 198.760],
  ["M9", 546.888, 204.760],
  ["M9", 546.888, 210.760],
  ["M9", 596.888, 198.760],
  ["M9", 596.888, 204.760],
  ["M9", 596.888, 210.760],
  ["M9", 646.888, 198.760],
  ["M9", 646.888, 204.760],
  ["M9", 646.888, 210.760],
  ["M9", 696.888, 198.760],
  ["M9", 696.888, 204.760],
  ["M9", 696.888, 210.760],
  ["M9", 746.888, 198.760],
  ["M9", 746.888, 204.760],
  ["M9", 746.888, 210.760],
  ["M9", 796.888, 198.760],
  ["M9", 796.888, 204.760],
  ["M9", 796.888, 210.760],
  ["M9", 846.888, 198.760],
  ["M9", 846.888, 204.760],
  ["M9", 846.888, 210.760],
  ["M9", 896.888, 198.760],
  ["M9", 896.888, 204.760],
  ["M9", 896.888, 210.760],
  ["M9", 946.888, 198.760],
  ["M9", 946.888, 204.760],
  ["M9", 946.888, 210.760],
  ["M9", 996.888, 198.760],
  ["M9", 996.888, 204.760],
  ["M9", 996.888, 210.760],
  ["M9", 1046.888, 198.760],
  ["M9", 1046.888, 204.760],
  ["M9", 1046.888, 210.760],
  ["M9", 1096.888, 198.760],
  ["M9", 1096.888, 204.760],
  ["M9", 1096.888, 210.760],
  ["M9",  46.888, 248.760],
  ["M9",  46.888, 254.760],
  ["M9",  46.888, 260.760],
  ["M9",  96.888, 248.760],
  ["M9",  96.888, 254.760],
  ["M9",  96.888, 260.760],
  ["M9", 146.888, 248.760],
  ["M9", 146.888, 254.760],
  ["M9", 146.888, 260.760],
  ["M9", 196.888, 248.760],
  ["M9", 196.888, 254.760],
  ["M9", 196.888, 260.760],
  ["M9", 246.888, 248.760],
  ["M9", 246.888, 254.760],
  ["M9", 246.888, 260.760],
  ["M9", 296.888, 248.760],
  ["M9", 296.888, 254.760],
  ["M9", 296.888, 260.760],
  ["M9", 346.888, 248.760],
  ["M9", 346.888, 254.760],
  ["M9", 346.888, 260.760],
  ["M9", 396.888, 248.760],
  ["M9", 396.888, 254.760],
  ["M9", 396.888, 260.760],
  ["M9", 446.888, 248.760],
  ["M9", 446.888, 254.760],
  ["M9", 446.888, 260.760],
  ["M9", 546.888, 248.760],
  ["M9", 546.888, 254.760],
  ["M9", 546.888, 260.760],
  ["M9", 596.888, 248.760],
  ["M9", 596.888, 254.760],
  ["M9", 596.888, 260.760],
  ["M9", 646.888, 248.760],
  ["M9", 646.888, 254.760],
  ["M9", 646.888, 260.760],
  ["M9", 696.888, 248.760],
  ["M9", 696.888, 254.760],
  ["M9", 696.888, 260.760],
  ["M9", 746.888, 248.760],
  ["M9", 746.888, 254.760],
  ["M9", 746.888, 260.760],
  ["M9", 796.888, 248.760],
  ["M9", 796.888, 254.760],
  ["M9", 796.888, 260.760],
  ["M9", 846.888, 248.760],
  ["M9", 846.888, 254.760],
  ["M9", 846.888, 260.760],
  ["M9", 896.888, 248.760],
  ["M9", 896.888, 254.760],
  ["M9", 896.888, 260.760],
  ["M9", 946.888, 248.760],
  ["M9", 946.888, 254.760],
  ["M9", 946.888, 260.760],
  ["M9", 996.888, 248.760],
  ["M9", 996.888, 254.760],
  ["M9", 996.888, 260.760],
  ["M9", 1046.888, 248.760],
  ["M9", 1046.888, 254.760],
  ["M9", 1046.888, 260.760],
  ["M9", 1096.888, 248.760],
  ["M9", 1096.888, 254.760],
  ["M9", 1096.888, 260.760],
  ["M9",  46.888, 298.760],
  ["M9",  46.888, 304.760],
  ["M9",  46.888, 310.760],
  ["M9",  96.888, 298.760],
  ["M9",  96.888, 304.760],
  ["M9",  96.888, 310.760],
  ["M9", 146.888, 298.760],
  ["M9", 146.888, 304.760],
  ["M9", 146.888, 310.760],
  ["M9", 196.888, 298.760],
  ["M9", 196.888, 304.760],
  ["M9", 196.888, 310.760],
  ["M9", 246.888, 298.760],
  ["M9", 246.888, 304.760],
  ["M9", 246.888, 310.760],
  ["M9", 296.888, 298.760],
  ["M9", 296.888, 304.760],
  ["M9", 296.888, 310.760],
  ["M9", 346.888, 298.760],
  ["M9", 346.888, 304.760],
  ["M9", 346.888, 310.760],
  ["M9", 396.888, 298.760],
  ["M9", 396.888, 304.760],
  ["M9", 396.888, 310.760],
  ["M9", 446.888, 298.760],
  ["M9", 446.888, 304.760],
  ["M9", 446.888, 310.760],
  ["M9", 496.888, 298.760],
  ["M9", 496.888, 304.760],
  ["M9", 496.888, 310.760],
  ["M9", 546.888, 298.760],
  ["M9", 546.888, 304.760],
  ["M9", 546.888, 310.760],
  ["M9", 596.888, 298.760],
  ["M9", 596.888, 304.760],
  ["M9", 596.888, 310.760],
  ["M9", 646.888, 298.760],
  ["M9", 646.888, 304.760],
  ["M9", 646.888, 310.760],
  ["M9", 696.888, 298.760],
  ["M9", 696.888, 304.760],
  ["M9", 696.888, 310.760],
  ["M9", 746.888, 298.760],
  ["M9", 746.888, 304.760],
  ["M9", 746.888, 310.760],
  ["M9", 796.888, 298.760],
  ["M9", 796.888, 304.760],
  ["M9", 796.888, 310.760],
  ["M9", 846.888, 298.760],
  ["M9", 846.888, 304.760],
  ["M9", 846.888, 310.760],
  ["M9", 896.888, 298.760],
  ["M9", 896.888, 304.760],
  ["M9", 896.888, 310.760],
  ["M9", 946.888, 298.760],
  ["M9", 946.888, 304.760],
  ["M9", 946.888, 310.760],
  ["M9", 996.888, 298.760],
  ["M9", 996.888, 304.760],
  ["M9", 996.888, 310.760],
  ["M9", 1046.888, 298.760],
  ["M9", 1046.888, 304.760],
  ["M9", 1046.888, 310.760],
  ["M9", 1096.888, 298.760],
  ["M9", 1096.888, 304.760],
  ["M9", 1096.888, 310.760],
  ["M9",  46.888, 348.760],
  ["M9",  46.888, 354.760],
  ["M9",  46.888, 360.760],
  ["M9",  96.888, 348.760],
  ["M9",  96.888, 354.760],
  ["M9",  96.888, 360.760],
  ["M9", 146.888, 348.760],
  ["M9", 146.888, 354.760],
  ["M9", 146.888, 360.760],
  ["M9", 196.888, 348.760],
  ["M9", 196.888, 354.760],
  ["M9", 196.888, 360.760],
  ["M9", 246.888, 348.760],
  ["M9", 246.888, 354.760],
  ["M9", 246.888, 360.760],
  ["M9", 296.888, 348.760],
  ["M9", 296.888, 354.760],
  ["M9", 296.888, 360.760],
  ["M9", 346.888, 348.760],
  ["M9", 346.888, 354.760],
  ["M9", 346.888, 360.760],
  ["M9", 396.888, 348.760],
  ["M9", 396.888, 354.760],
  ["M9", 396.888, 360.760],
  ["M9", 446.888, 348.760],
  ["M9", 446.888, 354.760],
  ["M9", 446.888, 360.760],
  ["M9", 496.888, 348.760],
  ["M9", 496.888, 354.760],
  ["M9", 496.888, 360.760],
  ["M9", 546.888, 348.760],
  ["M9", 546.888, 354.760],
  ["M9", 546.888, 360.760],
  ["M9", 596.888, 348.760],
  ["M9", 596.888, 354.760],
  ["M9", 596.888, 360.760],
  ["M9", 646.888, 348.760],
  ["M9", 646.888, 354.760],
  ["M9", 646.888, 360.760],
  ["M9", 696.888, 348.760],
  ["M9", 696.888, 354.760],
  ["M9", 696.888, 360.760],
  ["M9", 746.888, 348.760],
  ["M9", 746.888, 354.760],
  ["M9", 746.888, 360.760],
  ["M9", 796.888, 348.760],
  ["M9", 796.888, 354.760],
  ["M9", 796.888, 360.760],
  ["M9", 846.888, 348.760],
  ["M9", 846.888, 354.760],
  ["M9", 846.888, 360.760],
  ["M9", 896.888, 348.760],
  ["M9", 896.888, 354.760],
  ["M9", 896.888, 360.760],
  ["M9", 946.888, 348.760],
  ["M9", 946.888, 354.760],
  ["M9", 946.888, 360.760],
  ["M9", 996.888, 348.760],
  ["M9", 996.888, 354.760],
  ["M9", 996.888, 360.760],
  ["M9", 1046.888, 348.760],
  ["M9", 1046.888, 354.760],
  ["M9", 1046.888, 360.760],
  ["M9", 1096.888, 348.760],
  ["M9", 1096.888, 354.760],
  ["M9", 1096.888, 360.760],
  ["M9",  46.888, 398.760],
  ["M9",  46.888, 404.760],
  ["M9",  46.888, 410.760],
  ["M9",  96.888, 398.760],
  ["M9",  96.888, 404.760],
  ["M9",  96.888, 410.760],
  ["M9", 146.888, 398.760],
  ["M9", 146.888, 404.760],
  ["M9", 146.888, 410.760],
  ["M9", 196.888, 398.760],
  ["M9", 196.888, 404.760],
  ["M9", 196.888, 410.760],
  ["M9", 246.888, 398.760],
  ["M9", 246.888, 404.760],
  ["M9", 246.888, 410.760],
  ["M9", 296.888, 398.760],
  ["M9", 296.888, 404.760],
  ["M9", 296.888, 410.760],
  ["M9", 346.888, 398.760],
  ["M9", 346.888, 404.760],
  ["M9", 346.888, 410.760],
  ["M9", 396.888, 398.760],
  ["M9", 396.888, 404.760],
  ["M9", 396.888, 410.760],
  ["M9", 446.888, 398.760],
  ["M9", 446.888, 404.760],
  ["M9", 446.888, 410.760],
  ["M9", 496.888, 398.760],
  ["M9", 496.888, 404.760],
  ["M9", 496.888, 410.760],
  ["M9", 546.888, 398.760],
  ["M9", 546.888, 404.760],
  ["M9", 546.888, 410.760],
  ["M9", 596.888, 398.760],
  ["M9", 596.888, 404.760],
  ["M9", 596.888, 410.760],
  ["M9", 646.888, 398.760],
  ["M9", 646.888, 404.760],
  ["M9", 646.888, 410.760],
  ["M9", 696.888, 398.760],
  ["M9", 696.888, 404.760],
  ["M9", 696.888, 410.760],
  ["M9", 746.888, 398.760],
  ["M9", 746.888, 404.760],
  ["M9", 746.888, 410.760],
  ["M9", 796.888, 398.760],
  ["M9", 796.888, 404.760],
  ["M9", 796.888, 410.760],
  ["M9", 846.888, 398.760],
  ["M9", 846.888, 404.760],
  ["M9", 846.888, 410.760],
  ["M9", 896.888, 398.760],
  ["M9", 896.888, 404.760],
  ["M9", 896.888, 410.760],
  ["M9", 946.888, 398.760],
  ["M9", 946.888, 404.760],
  ["M9", 946.888, 410.760],
  ["M9", 996.888, 398.760],
  ["M9", 996.888, 404.760],
  ["M9", 996.888, 410.760],
  ["M9", 1046.888, 398.760],
  ["M9", 1046.888, 404.760],
  ["M9", 1046.888, 410.760],
  ["M9", 1096.888, 398.760],
  ["M9", 1096.888, 404.760],
  ["M9", 1096.888, 410.760],
]

