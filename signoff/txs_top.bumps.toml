# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Written by signoff/bumps.tcl from build/txs_top/3_pdn.odb. Each rail has its own 50 um bump array over the die, VSS offset
# by 25 um in x and y from VDD, and the two sites of each rail nearest the monitor at (505.1, 210.8) feed its own
# supply. Every bump feeds the M9 straps of its rail under its 16 um pad.

[power.sources]
VDD = [
  ["M9",  21.888,  17.280],
  ["M9",  21.888,  23.280],
  ["M9",  21.888,  29.280],
  ["M9",  71.888,  17.280],
  ["M9",  71.888,  23.280],
  ["M9",  71.888,  29.280],
  ["M9", 121.888,  17.280],
  ["M9", 121.888,  23.280],
  ["M9", 121.888,  29.280],
  ["M9", 171.888,  17.280],
  ["M9", 171.888,  23.280],
  ["M9", 171.888,  29.280],
  ["M9", 221.888,  17.280],
  ["M9", 221.888,  23.280],
  ["M9", 221.888,  29.280],
  ["M9", 271.888,  17.280],
  ["M9", 271.888,  23.280],
  ["M9", 271.888,  29.280],
  ["M9", 321.888,  17.280],
  ["M9", 321.888,  23.280],
  ["M9", 321.888,  29.280],
  ["M9", 371.888,  17.280],
  ["M9", 371.888,  23.280],
  ["M9", 371.888,  29.280],
  ["M9", 421.888,  17.280],
  ["M9", 421.888,  23.280],
  ["M9", 421.888,  29.280],
  ["M9", 471.888,  17.280],
  ["M9", 471.888,  23.280],
  ["M9", 471.888,  29.280],
  ["M9", 521.888,  17.280],
  ["M9", 521.888,  23.280],
  ["M9", 521.888,  29.280],
  ["M9", 571.888,  17.280],
  ["M9", 571.888,  23.280],
  ["M9", 571.888,  29.280],
  ["M9", 621.888,  17.280],
  ["M9", 621.888,  23.280],
  ["M9", 621.888,  29.280],
  ["M9", 671.888,  17.280],
  ["M9", 671.888,  23.280],
  ["M9", 671.888,  29.280],
  ["M9", 721.888,  17.280],
  ["M9", 721.888,  23.280],
  ["M9", 721.888,  29.280],
  ["M9", 771.888,  17.280],
  ["M9", 771.888,  23.280],
  ["M9", 771.888,  29.280],
  ["M9", 821.888,  17.280],
  ["M9", 821.888,  23.280],
  ["M9", 821.888,  29.280],
  ["M9", 871.888,  17.280],
  ["M9", 871.888,  23.280],
  ["M9", 871.888,  29.280],
  ["M9", 921.888,  17.280],
  ["M9", 921.888,  23.280],
  ["M9", 921.888,  29.280],
  ["M9", 971.888,  17.280],
  ["M9", 971.888,  23.280],
  ["M9", 971.888,  29.280],
  ["M9", 1021.888,  17.280],
  ["M9", 1021.888,  23.280],
  ["M9", 1021.888,  29.280],
  ["M9", 1071.888,  17.280],
  ["M9", 1071.888,  23.280],
  ["M9", 1071.888,  29.280],
  ["M9",  21.888,  67.280],
  ["M9",  21.888,  73.280],
  ["M9",  21.888,  79.280],
  ["M9",  71.888,  67.280],
  ["M9",  71.888,  73.280],
  ["M9",  71.888,  79.280],
  ["M9", 121.888,  67.280],
  ["M9", 121.888,  73.280],
  ["M9", 121.888,  79.280],
  ["M9", 171.888,  67.280],
  ["M9", 171.888,  73.280],
  ["M9", 171.888,  79.280],
  ["M9", 221.888,  67.280],
  ["M9", 221.888,  73.280],
  ["M9", 221.888,  79.280],
  ["M9", 271.888,  67.280],
  ["M9", 271.888,  73.280],
  ["M9", 271.888,  79.280],
  ["M9", 321.888,  67.280],
  ["M9", 321.888,  73.280],
  ["M9", 321.888,  79.280],
  ["M9", 371.888,  67.280],
  ["M9", 371.888,  73.280],
  ["M9", 371.888,  79.280],
  ["M9", 421.888,  67.280],
  ["M9", 421.888,  73.280],
  ["M9", 421.888,  79.280],
  ["M9", 471.888,  67.280],
  ["M9", 471.888,  73.280],
  ["M9", 471.888,  79.280],
  ["M9", 521.888,  67.280],
  ["M9", 521.888,  73.280],
  ["M9", 521.888,  79.280],
  ["M9", 571.888,  67.280],
  ["M9", 571.888,  73.280],
  ["M9", 571.888,  79.280],
  ["M9", 621.888,  67.280],
  ["M9", 621.888,  73.280],
  ["M9", 621.888,  79.280],
  ["M9", 671.888,  67.280],
  ["M9", 671.888,  73.280],
  ["M9", 671.888,  79.280],
  ["M9", 721.888,  67.280],
  ["M9", 721.888,  73.280],
  ["M9", 721.888,  79.280],
  ["M9", 771.888,  67.280],
  ["M9", 771.888,  73.280],
  ["M9", 771.888,  79.280],
  ["M9", 821.888,  67.280],
  ["M9", 821.888,  73.280],
  ["M9", 821.888,  79.280],
  ["M9", 871.888,  67.280],
  ["M9", 871.888,  73.280],
  ["M9", 871.888,  79.280],
  ["M9", 921.888,  67.280],
  ["M9", 921.888,  73.280],
  ["M9", 921.888,  79.280],
  ["M9", 971.888,  67.280],
  ["M9", 971.888,  73.280],
  ["M9", 971.888,  79.280],
  ["M9", 1021.888,  67.280],
  ["M9", 1021.888,  73.280],
  ["M9", 1021.888,  79.280],
  ["M9", 1071.888,  67.280],
  ["M9", 1071.888,  73.280],
  ["M9", 1071.888,  79.280],
  ["M9",  21.888, 117.280],
  ["M9",  21.888, 123.280],
  ["M9",  21.888, 129.280],
  ["M9",  71.888, 117.280],
  ["M9",  71.888, 123.280],
  ["M9",  71.888, 129.280],
  ["M9", 121.888, 117.280],
  ["M9", 121.888, 123.280],
  ["M9", 121.888, 129.280],
  ["M9", 171.888, 117.280],
  ["M9", 171.888, 123.280],
  ["M9", 171.888, 129.280],
  ["M9", 221.888, 117.280],
  ["M9", 221.888, 123.280],
  ["M9", 221.888, 129.280],
  ["M9", 271.888, 117.280],
  ["M9", 271.888, 123.280],
  ["M9", 271.888, 129.280],
  ["M9", 321.888, 117.280],
  ["M9", 321.888, 123.280],
  ["M9", 321.888, 129.280],
  ["M9", 371.888, 117.280],
  ["M9", 371.888, 123.280],
  ["M9", 371.888, 129.280],
  ["M9", 421.888, 117.280],
  ["M9", 421.888, 123.280],
  ["M9", 421.888, 129.280],
  ["M9", 471.888, 117.280],
  ["M9", 471.888, 123.280],
  ["M9", 471.888, 129.280],
  ["M9", 521.888, 117.280],
  ["M9", 521.888, 123.280],
  ["M9", 521.888, 129.280],
  ["M9", 571.888, 117.280],
  ["M9", 571.888, 123.280],
  ["M9", 571.888, 129.280],
  ["M9", 621.888, 117.280],
  ["M9", 621.888, 123.280],
  ["M9", 621.888, 129.280],
  ["M9", 671.888, 117.280],
  ["M9", 671.888, 123.280],
  ["M9", 671.888, 129.280],
  ["M9", 721.888, 117.280],
  ["M9", 721.888, 123.280],
  ["M9", 721.888, 129.280],
  ["M9", 771.888, 117.280],
  ["M9", 771.888, 123.280],
  ["M9", 771.888, 129.280],
  ["M9", 821.888, 117.280],
  ["M9", 821.888, 123.280],
  ["M9", 821.888, 129.280],
  ["M9", 871.888, 117.280],
  ["M9", 871.888, 123.280],
  ["M9", 871.888, 129.280],
  ["M9", 921.888, 117.280],
  ["M9", 921.888, 123.280],
  ["M9", 921.888, 129.280],
  ["M9", 971.888, 117.280],
  ["M9", 971.888, 123.280],
  ["M9", 971.888, 129.280],
  ["M9", 1021.888, 117.280],
  ["M9", 1021.888, 123.280],
  ["M9", 1021.888, 129.280],
  ["M9", 1071.888, 117.280],
  ["M9", 1071.888, 123.280],
  ["M9", 1071.888, 129.280],
  ["M9",  21.888, 167.280],
  ["M9",  21.888, 173.280],
  ["M9",  21.888, 179.280],
  ["M9",  71.888, 167.280],
  ["M9",  71.888, 173.280],
  ["M9",  71.888, 179.280],
  ["M9", 121.888, 167.280],
  ["M9", 121.888, 173.280],
  ["M9", 121.888, 179.280],
  ["M9", 171.888, 167.280],
  ["M9", 171.888, 173.280],
  ["M9", 171.888, 179.280],
  ["M9", 221.888, 167.280],
  ["M9", 221.888, 173.280],
  ["M9", 221.888, 179.280],
  ["M9", 271.888, 167.280],
  ["M9", 271.888, 173.280],
  ["M9", 271.888, 179.280],
  ["M9", 321.888, 167.280],
  ["M9", 321.888, 173.280],
  ["M9", 321.888, 179.280],
  ["M9", 371.888, 167.280],
  ["M9", 371.888, 173.280],
  ["M9", 371.888, 179.280],
  ["M9", 421.888, 167.280],
  ["M9", 421.888, 173.280],
  ["M9", 421.888, 179.280],
  ["M9", 471.888, 167.280],
  ["M9", 471.888, 173.280],
  ["M9", 471.888, 179.280],
  ["M9", 521.888, 167.280],
  ["M9", 521.888, 173.280],
  ["M9", 521.888, 179.280],
  ["M9", 571.888, 167.280],
  ["M9", 571.888, 173.280],
  ["M9", 571.888, 179.280],
  ["M9", 621.888, 167.280],
  ["M9", 621.888, 173.280],
  ["M9", 621.888, 179.280],
  ["M9", 671.888, 167.280],
  ["M9", 671.888, 173.280],
  ["M9", 671.888, 179.280],
  ["M9", 721.888, 167.280],
  ["M9", 721.888, 173.280],
  ["M9", 721.888, 179.280],
  ["M9", 771.888, 167.280],
  ["M9", 771.888, 173.280],
  ["M9", 771.888, 179.280],
  ["M9", 821.888, 167.280],
  ["M9", 821.888, 173.280],
  ["M9", 821.888, 179.280],
  ["M9", 871.888, 167.280],
  ["M9", 871.888, 173.280],
  ["M9", 871.888, 179.280],
  ["M9", 921.888, 167.280],
  ["M9", 921.888, 173.280],
  ["M9", 921.888, 179.280],
  ["M9", 971.888, 167.280],
  ["M9", 971.888, 173.280],
  ["M9", 971.888, 179.280],
  ["M9", 1021.888, 167.280],
  ["M9", 1021.888, 173.280],
  ["M9", 1021.888, 179.280],
  ["M9", 1071.888, 167.280],
  ["M9", 1071.888, 173.280],
  ["M9", 1071.888, 179.280],
  ["M9",  21.888, 217.280],
  ["M9",  21.888, 223.280],
  ["M9",  21.888, 229.280],
  ["M9",  71.888, 217.280],
  ["M9",  71.888, 223.280],
  ["M9",  71.888, 229.280],
  ["M9", 121.888, 217.280],
  ["M9", 121.888, 223.280],
  ["M9", 121.888, 229.280],
  ["M9", 171.888, 217.280],
  ["M9", 171.888, 223.280],
  ["M9", 171.888, 229.280],
  ["M9", 221.888, 217.280],
  ["M9", 221.888, 223.280],
  ["M9", 221.888, 229.280],
  ["M9", 271.888, 217.280],
  ["M9", 271.888, 223.280],
  ["M9", 271.888, 229.280],
  ["M9", 321.888, 217.280],
  ["M9", 321.888, 223.280],
  ["M9", 321.888, 229.280],
  ["M9", 371.888, 217.280],
  ["M9", 371.888, 223.280],
  ["M9", 371.888, 229.280],
  ["M9", 421.888, 217.280],
  ["M9", 421.888, 223.280],
  ["M9", 421.888, 229.280],
  ["M9", 571.888, 217.280],
  ["M9", 571.888, 223.280],
  ["M9", 571.888, 229.280],
  ["M9", 621.888, 217.280],
  ["M9", 621.888, 223.280],
  ["M9", 621.888, 229.280],
  ["M9", 671.888, 217.280],
  ["M9", 671.888, 223.280],
  ["M9", 671.888, 229.280],
  ["M9", 721.888, 217.280],
  ["M9", 721.888, 223.280],
  ["M9", 721.888, 229.280],
  ["M9", 771.888, 217.280],
  ["M9", 771.888, 223.280],
  ["M9", 771.888, 229.280],
  ["M9", 821.888, 217.280],
  ["M9", 821.888, 223.280],
  ["M9", 821.888, 229.280],
  ["M9", 871.888, 217.280],
  ["M9", 871.888, 223.280],
  ["M9", 871.888, 229.280],
  ["M9", 921.888, 217.280],
  ["M9", 921.888, 223.280],
  ["M9", 921.888, 229.280],
  ["M9", 971.888, 217.280],
  ["M9", 971.888, 223.280],
  ["M9", 971.888, 229.280],
  ["M9", 1021.888, 217.280],
  ["M9", 1021.888, 223.280],
  ["M9", 1021.888, 229.280],
  ["M9", 1071.888, 217.280],
  ["M9", 1071.888, 223.280],
  ["M9", 1071.888, 229.280],
  ["M9",  21.888, 267.280],
  ["M9",  21.888, 273.280],
  ["M9",  21.888, 279.280],
  ["M9",  71.888, 267.280],
  ["M9",  71.888, 273.280],
  ["M9",  71.888, 279.280],
  ["M9", 121.888, 267.280],
  ["M9", 121.888, 273.280],
  ["M9", 121.888, 279.280],
  ["M9", 171.888, 267.280],
  ["M9", 171.888, 273.280],
  ["M9", 171.888, 279.280],
  ["M9", 221.888, 267.280],
  ["M9", 221.888, 273.280],
  ["M9", 221.888, 279.280],
  ["M9", 271.888, 267.280],
  ["M9", 271.888, 273.280],
  ["M9", 271.888, 279.280],
  ["M9", 321.888, 267.280],
  ["M9", 321.888, 273.280],
  ["M9", 321.888, 279.280],
  ["M9", 371.888, 267.280],
  ["M9", 371.888, 273.280],
  ["M9", 371.888, 279.280],
  ["M9", 421.888, 267.280],
  ["M9", 421.888, 273.280],
  ["M9", 421.888, 279.280],
  ["M9", 471.888, 267.280],
  ["M9", 471.888, 273.280],
  ["M9", 471.888, 279.280],
  ["M9", 521.888, 267.280],
  ["M9", 521.888, 273.280],
  ["M9", 521.888, 279.280],
  ["M9", 571.888, 267.280],
  ["M9", 571.888, 273.280],
  ["M9", 571.888, 279.280],
  ["M9", 621.888, 267.280],
  ["M9", 621.888, 273.280],
  ["M9", 621.888, 279.280],
  ["M9", 671.888, 267.280],
  ["M9", 671.888, 273.280],
  ["M9", 671.888, 279.280],
  ["M9", 721.888, 267.280],
  ["M9", 721.888, 273.280],
  ["M9", 721.888, 279.280],
  ["M9", 771.888, 267.280],
  ["M9", 771.888, 273.280],
  ["M9", 771.888, 279.280],
  ["M9", 821.888, 267.280],
  ["M9", 821.888, 273.280],
  ["M9", 821.888, 279.280],
  ["M9", 871.888, 267.280],
  ["M9", 871.888, 273.280],
  ["M9", 871.888, 279.280],
  ["M9", 921.888, 267.280],
  ["M9", 921.888, 273.280],
  ["M9", 921.888, 279.280],
  ["M9", 971.888, 267.280],
  ["M9", 971.888, 273.280],
  ["M9", 971.888, 279.280],
  ["M9", 1021.888, 267.280],
  ["M9", 1021.888, 273.280],
  ["M9", 1021.888, 279.280],
  ["M9", 1071.888, 267.280],
  ["M9", 1071.888, 273.280],
  ["M9", 1071.888, 279.280],
  ["M9",  21.888, 317.280],
  ["M9",  21.888, 323.280],
  ["M9",  21.888, 329.280],
  ["M9",  71.888, 317.280],
  ["M9",  71.888, 323.280],
  ["M9",  71.888, 329.280],
  ["M9", 121.888, 317.280],
  ["M9", 121.888, 323.280],
  ["M9", 121.888, 329.280],
  ["M9", 171.888, 317.280],
  ["M9", 171.888, 323.280],
  ["M9", 171.888, 329.280],
  ["M9", 221.888, 317.280],
  ["M9", 221.888, 323.280],
  ["M9", 221.888, 329.280],
  ["M9", 271.888, 317.280],
  ["M9", 271.888, 323.280],
  ["M9", 271.888, 329.280],
  ["M9", 321.888, 317.280],
  ["M9", 321.888, 323.280],
  ["M9", 321.888, 329.280],
  ["M9", 371.888, 317.280],
  ["M9", 371.888, 323.280],
  ["M9", 371.888, 329.280],
  ["M9", 421.888, 317.280],
  ["M9", 421.888, 323.280],
  ["M9", 421.888, 329.280],
  ["M9", 471.888, 317.280],
  ["M9", 471.888, 323.280],
  ["M9", 471.888, 329.280],
  ["M9", 521.888, 317.280],
  ["M9", 521.888, 323.280],
  ["M9", 521.888, 329.280],
  ["M9", 571.888, 317.280],
  ["M9", 571.888, 323.280],
  ["M9", 571.888, 329.280],
  ["M9", 621.888, 317.280],
  ["M9", 621.888, 323.280],
  ["M9", 621.888, 329.280],
  ["M9", 671.888, 317.280],
  ["M9", 671.888, 323.280],
  ["M9", 671.888, 329.280],
  ["M9", 721.888, 317.280],
  ["M9", 721.888, 323.280],
  ["M9", 721.888, 329.280],
  ["M9", 771.888, 317.280],
  ["M9", 771.888, 323.280],
  ["M9", 771.888, 329.280],
  ["M9", 821.888, 317.280],
  ["M9", 821.888, 323.280],
  ["M9", 821.888, 329.280],
  ["M9", 871.888, 317.280],
  ["M9", 871.888, 323.280],
  ["M9", 871.888, 329.280],
  ["M9", 921.888, 317.280],
  ["M9", 921.888, 323.280],
  ["M9", 921.888, 329.280],
  ["M9", 971.888, 317.280],
  ["M9", 971.888, 323.280],
  ["M9", 971.888, 329.280],
  ["M9", 1021.888, 317.280],
  ["M9", 1021.888, 323.280],
  ["M9", 1021.888, 329.280],
  ["M9", 1071.888, 317.280],
  ["M9", 1071.888, 323.280],
  ["M9", 1071.888, 329.280],
  ["M9",  21.888, 367.280],
  ["M9",  21.888, 373.280],
  ["M9",  21.888, 379.280],
  ["M9",  71.888, 367.280],
  ["M9",  71.888, 373.280],
  ["M9",  71.888, 379.280],
  ["M9", 121.888, 367.280],
  ["M9", 121.888, 373.280],
  ["M9", 121.888, 379.280],
  ["M9", 171.888, 367.280],
  ["M9", 171.888, 373.280],
  ["M9", 171.888, 379.280],
  ["M9", 221.888, 367.280],
  ["M9", 221.888, 373.280],
  ["M9", 221.888, 379.280],
  ["M9", 271.888, 367.280],
  ["M9", 271.888, 373.280],
  ["M9", 271.888, 379.280],
  ["M9", 321.888, 367.280],
  ["M9", 321.888, 373.280],
  ["M9", 321.888, 379.280],
  ["M9", 371.888, 367.280],
  ["M9", 371.888, 373.280],
  ["M9", 371.888, 379.280],
  ["M9", 421.888, 367.280],
  ["M9", 421.888, 373.280],
  ["M9", 421.888, 379.280],
  ["M9", 471.888, 367.280],
  ["M9", 471.888, 373.280],
  ["M9", 471.888, 379.280],
  ["M9", 521.888, 367.280],
  ["M9", 521.888, 373.280],
  ["M9", 521.888, 379.280],
  ["M9", 571.888, 367.280],
  ["M9", 571.888, 373.280],
  ["M9", 571.888, 379.280],
  ["M9", 621.888, 367.280],
  ["M9", 621.888, 373.280],
  ["M9", 621.888, 379.280],
  ["M9", 671.888, 367.280],
  ["M9", 671.888, 373.280],
  ["M9", 671.888, 379.280],
  ["M9", 721.888, 367.280],
  ["M9", 721.888, 373.280],
  ["M9", 721.888, 379.280],
  ["M9", 771.888, 367.280],
  ["M9", 771.888, 373.280],
  ["M9", 771.888, 379.280],
  ["M9", 821.888, 367.280],
  ["M9", 821.888, 373.280],
  ["M9", 821.888, 379.280],
  ["M9", 871.888, 367.280],
  ["M9", 871.888, 373.280],
  ["M9", 871.888, 379.280],
  ["M9", 921.888, 367.280],
  ["M9", 921.888, 373.280],
  ["M9", 921.888, 379.280],
  ["M9", 971.888, 367.280],
  ["M9", 971.888, 373.280],
  ["M9", 971.888, 379.280],
  ["M9", 1021.888, 367.280],
  ["M9", 1021.888, 373.280],
  ["M9", 1021.888, 379.280],
  ["M9", 1071.888, 367.280],
  ["M9", 1071.888, 373.280],
  ["M9", 1071.888, 379.280],
]

VSS = [
  ["M9",  46.888,  42.280],
  ["M9",  46.888,  48.280],
  ["M9",  46.888,  54.280],
  ["M9",  96.888,  42.280],
  ["M9",  96.888,  48.280],
  ["M9",  96.888,  54.280],
  ["M9", 146.888,  42.280],
  ["M9", 146.888,  48.280],
  ["M9", 146.888,  54.280],
  ["M9", 196.888,  42.280],
  ["M9", 196.888,  48.280],
  ["M9", 196.888,  54.280],
  ["M9", 246.888,  42.280],
  ["M9", 246.888,  48.280],
  ["M9", 246.888,  54.280],
  ["M9", 296.888,  42.280],
  ["M9", 296.888,  48.280],
  ["M9", 296.888,  54.280],
  ["M9", 346.888,  42.280],
  ["M9", 346.888,  48.280],
  ["M9", 346.888,  54.280],
  ["M9", 396.888,  42.280],
  ["M9", 396.888,  48.280],
  ["M9", 396.888,  54.280],
  ["M9", 446.888,  42.280],
  ["M9", 446.888,  48.280],
  ["M9", 446.888,  54.280],
  ["M9", 496.888,  42.280],
  ["M9", 496.888,  48.280],
  ["M9", 496.888,  54.280],
  ["M9", 546.888,  42.280],
  ["M9", 546.888,  48.280],
  ["M9", 546.888,  54.280],
  ["M9", 596.888,  42.280],
  ["M9", 596.888,  48.280],
  ["M9", 596.888,  54.280],
  ["M9", 646.888,  42.280],
  ["M9", 646.888,  48.280],
  ["M9", 646.888,  54.280],
  ["M9", 696.888,  42.280],
  ["M9", 696.888,  48.280],
  ["M9", 696.888,  54.280],
  ["M9", 746.888,  42.280],
  ["M9", 746.888,  48.280],
  ["M9", 746.888,  54.280],
  ["M9", 796.888,  42.280],
  ["M9", 796.888,  48.280],
  ["M9", 796.888,  54.280],
  ["M9", 846.888,  42.280],
  ["M9", 846.888,  48.280],
  ["M9", 846.888,  54.280],
  ["M9", 896.888,  42.280],
  ["M9", 896.888,  48.280],
  ["M9", 896.888,  54.280],
  ["M9", 946.888,  42.280],
  ["M9", 946.888,  48.280],
  ["M9", 946.888,  54.280],
  ["M9", 996.888,  42.280],
  ["M9", 996.888,  48.280],
  ["M9", 996.888,  54.280],
  ["M9", 1046.888,  42.280],
  ["M9", 1046.888,  48.280],
  ["M9", 1046.888,  54.280],
  ["M9", 1096.888,  42.280],
  ["M9", 1096.888,  48.280],
  ["M9", 1096.888,  54.280],
  ["M9",  46.888,  92.280],
  ["M9",  46.888,  98.280],
  ["M9",  46.888, 104.280],
  ["M9",  96.888,  92.280],
  ["M9",  96.888,  98.280],
  ["M9",  96.888, 104.280],
  ["M9", 146.888,  92.280],
  ["M9", 146.888,  98.280],
  ["M9", 146.888, 104.280],
  ["M9", 196.888,  92.280],
  ["M9", 196.888,  98.280],
  ["M9", 196.888, 104.280],
  ["M9", 246.888,  92.280],
  ["M9", 246.888,  98.280],
  ["M9", 246.888, 104.280],
  ["M9", 296.888,  92.280],
  ["M9", 296.888,  98.280],
  ["M9", 296.888, 104.280],
  ["M9", 346.888,  92.280],
  ["M9", 346.888,  98.280],
  ["M9", 346.888, 104.280],
  ["M9", 396.888,  92.280],
  ["M9", 396.888,  98.280],
  ["M9", 396.888, 104.280],
  ["M9", 446.888,  92.280],
  ["M9", 446.888,  98.280],
  ["M9", 446.888, 104.280],
  ["M9", 496.888,  92.280],
  ["M9", 496.888,  98.280],
  ["M9", 496.888, 104.280],
  ["M9", 546.888,  92.280],
  ["M9", 546.888,  98.280],
  ["M9", 546.888, 104.280],
  ["M9", 596.888,  92.280],
  ["M9", 596.888,  98.280],
  ["M9", 596.888, 104.280],
  ["M9", 646.888,  92.280],
  ["M9", 646.888,  98.280],
  ["M9", 646.888, 104.280],
  ["M9", 696.888,  92.280],
  ["M9", 696.888,  98.280],
  ["M9", 696.888, 104.280],
  ["M9", 746.888,  92.280],
  ["M9", 746.888,  98.280],
  ["M9", 746.888, 104.280],
  ["M9", 796.888,  92.280],
  ["M9", 796.888,  98.280],
  ["M9", 796.888, 104.280],
  ["M9", 846.888,  92.280],
  ["M9", 846.888,  98.280],
  ["M9", 846.888, 104.280],
  ["M9", 896.888,  92.280],
  ["M9", 896.888,  98.280],
  ["M9", 896.888, 104.280],
  ["M9", 946.888,  92.280],
  ["M9", 946.888,  98.280],
  ["M9", 946.888, 104.280],
  ["M9", 996.888,  92.280],
  ["M9", 996.888,  98.280],
  ["M9", 996.888, 104.280],
  ["M9", 1046.888,  92.280],
  ["M9", 1046.888,  98.280],
  ["M9", 1046.888, 104.280],
  ["M9", 1096.888,  92.280],
  ["M9", 1096.888,  98.280],
  ["M9", 1096.888, 104.280],
  ["M9",  46.888, 142.280],
  ["M9",  46.888, 148.280],
  ["M9",  46.888, 154.280],
  ["M9",  96.888, 142.280],
  ["M9",  96.888, 148.280],
  ["M9",  96.888, 154.280],
  ["M9", 146.888, 142.280],
  ["M9", 146.888, 148.280],
  ["M9", 146.888, 154.280],
  ["M9", 196.888, 142.280],
  ["M9", 196.888, 148.280],
  ["M9", 196.888, 154.280],
  ["M9", 246.888, 142.280],
  ["M9", 246.888, 148.280],
  ["M9", 246.888, 154.280],
  ["M9", 296.888, 142.280],
  ["M9", 296.888, 148.280],
  ["M9", 296.888, 154.280],
  ["M9", 346.888, 142.280],
  ["M9", 346.888, 148.280],
  ["M9", 346.888, 154.280],
  ["M9", 396.888, 142.280],
  ["M9", 396.888, 148.280],
  ["M9", 396.888, 154.280],
  ["M9", 446.888, 142.280],
  ["M9", 446.888, 148.280],
  ["M9", 446.888, 154.280],
  ["M9", 496.888, 142.280],
  ["M9", 496.888, 148.280],
  ["M9", 496.888, 154.280],
  ["M9", 546.888, 142.280],
  ["M9", 546.888, 148.280],
  ["M9", 546.888, 154.280],
  ["M9", 596.888, 142.280],
  ["M9", 596.888, 148.280],
  ["M9", 596.888, 154.280],
  ["M9", 646.888, 142.280],
  ["M9", 646.888, 148.280],
  ["M9", 646.888, 154.280],
  ["M9", 696.888, 142.280],
  ["M9", 696.888, 148.280],
  ["M9", 696.888, 154.280],
  ["M9", 746.888, 142.280],
  ["M9", 746.888, 148.280],
  ["M9", 746.888, 154.280],
  ["M9", 796.888, 142.280],
  ["M9", 796.888, 148.280],
  ["M9", 796.888, 154.280],
  ["M9", 846.888, 142.280],
  ["M9", 846.888, 148.280],
  ["M9", 846.888, 154.280],
  ["M9", 896.888, 142.280],
  ["M9", 896.888, 148.280],
  ["M9", 896.888, 154.280],
  ["M9", 946.888, 142.280],
  ["M9", 946.888, 148.280],
  ["M9", 946.888, 154.280],
  ["M9", 996.888, 142.280],
  ["M9", 996.888, 148.280],
  ["M9", 996.888, 154.280],
  ["M9", 1046.888, 142.280],
  ["M9", 1046.888, 148.280],
  ["M9", 1046.888, 154.280],
  ["M9", 1096.888, 142.280],
  ["M9", 1096.888, 148.280],
  ["M9", 1096.888, 154.280],
  ["M9",  46.888, 192.280],
  ["M9",  46.888, 198.280],
  ["M9",  46.888, 204.280],
  ["M9",  96.888, 192.280],
  ["M9",  96.888, 198.280],
  ["M9",  96.888, 204.280],
  ["M9", 146.888, 192.280],
  ["M9", 146.888, 198.280],
  ["M9", 146.888, 204.280],
  ["M9", 196.888, 192.280],
  ["M9", 196.888, 198.280],
  ["M9", 196.888, 204.280],
  ["M9", 246.888, 192.280],
  ["M9", 246.888, 198.280],
  ["M9", 246.888, 204.280],
  ["M9", 296.888, 192.280],
  ["M9", 296.888, 198.280],
  ["M9", 296.888, 204.280],
  ["M9", 346.888, 192.280],
  ["M9", 346.888, 198.280],
  ["M9", 346.888, 204.280],
  ["M9", 396.888, 192.280],
  ["M9", 396.888, 198.280],
  ["M9", 396.888, 204.280],
  ["M9", 446.888, 192.280],
  ["M9", 446.888, 198.280],
  ["M9", 446.888, 204.280],
  ["M9", 546.888, 192.280],
  ["M9", 546.888, 198.280],
  ["M9", 546.888, 204.280],
  ["M9", 596.888, 192.280],
  ["M9", 596.888, 198.280],
  ["M9", 596.888, 204.280],
  ["M9", 646.888, 192.280],
  ["M9", 646.888, 198.280],
  ["M9", 646.888, 204.280],
  ["M9", 696.888, 192.280],
  ["M9", 696.888, 198.280],
  ["M9", 696.888, 204.280],
  ["M9", 746.888, 192.280],
  ["M9", 746.888, 198.280],
  ["M9", 746.888, 204.280],
  ["M9", 796.888, 192.280],
  ["M9", 796.888, 198.280],
  ["M9", 796.888, 204.280],
  ["M9", 846.888, 192.280],
  ["M9", 846.888, 198.280],
  ["M9", 846.888, 204.280],
  ["M9", 896.888, 192.280],
  ["M9", 896.888, 198.280],
  ["M9", 896.888, 204.280],
  ["M9", 946.888, 192.280],
  ["M9", 946.888, 198.280],
  ["M9", 946.888, 204.280],
  ["M9", 996.888, 192.280],
  ["M9", 996.888, 198.280],
  ["M9", 996.888, 204.280],
  ["M9", 1046.888, 192.280],
  ["M9", 1046.888, 198.280],
  ["M9", 1046.888, 204.280],
  ["M9", 1096.888, 192.280],
  ["M9", 1096.888, 198.280],
  ["M9", 1096.888, 204.280],
  ["M9",  46.888, 242.280],
  ["M9",  46.888, 248.280],
  ["M9",  46.888, 254.280],
  ["M9",  96.888, 242.280],
  ["M9",  96.888, 248.280],
  ["M9",  96.888, 254.280],
  ["M9", 146.888, 242.280],
  ["M9", 146.888, 248.280],
  ["M9", 146.888, 254.280],
  ["M9", 196.888, 242.280],
  ["M9", 196.888, 248.280],
  ["M9", 196.888, 254.280],
  ["M9", 246.888, 242.280],
  ["M9", 246.888, 248.280],
  ["M9", 246.888, 254.280],
  ["M9", 296.888, 242.280],
  ["M9", 296.888, 248.280],
  ["M9", 296.888, 254.280],
  ["M9", 346.888, 242.280],
  ["M9", 346.888, 248.280],
  ["M9", 346.888, 254.280],
  ["M9", 396.888, 242.280],
  ["M9", 396.888, 248.280],
  ["M9", 396.888, 254.280],
  ["M9", 446.888, 242.280],
  ["M9", 446.888, 248.280],
  ["M9", 446.888, 254.280],
  ["M9", 546.888, 242.280],
  ["M9", 546.888, 248.280],
  ["M9", 546.888, 254.280],
  ["M9", 596.888, 242.280],
  ["M9", 596.888, 248.280],
  ["M9", 596.888, 254.280],
  ["M9", 646.888, 242.280],
  ["M9", 646.888, 248.280],
  ["M9", 646.888, 254.280],
  ["M9", 696.888, 242.280],
  ["M9", 696.888, 248.280],
  ["M9", 696.888, 254.280],
  ["M9", 746.888, 242.280],
  ["M9", 746.888, 248.280],
  ["M9", 746.888, 254.280],
  ["M9", 796.888, 242.280],
  ["M9", 796.888, 248.280],
  ["M9", 796.888, 254.280],
  ["M9", 846.888, 242.280],
  ["M9", 846.888, 248.280],
  ["M9", 846.888, 254.280],
  ["M9", 896.888, 242.280],
  ["M9", 896.888, 248.280],
  ["M9", 896.888, 254.280],
  ["M9", 946.888, 242.280],
  ["M9", 946.888, 248.280],
  ["M9", 946.888, 254.280],
  ["M9", 996.888, 242.280],
  ["M9", 996.888, 248.280],
  ["M9", 996.888, 254.280],
  ["M9", 1046.888, 242.280],
  ["M9", 1046.888, 248.280],
  ["M9", 1046.888, 254.280],
  ["M9", 1096.888, 242.280],
  ["M9", 1096.888, 248.280],
  ["M9", 1096.888, 254.280],
  ["M9",  46.888, 292.280],
  ["M9",  46.888, 298.280],
  ["M9",  46.888, 304.280],
  ["M9",  96.888, 292.280],
  ["M9",  96.888, 298.280],
  ["M9",  96.888, 304.280],
  ["M9", 146.888, 292.280],
  ["M9", 146.888, 298.280],
  ["M9", 146.888, 304.280],
  ["M9", 196.888, 292.280],
  ["M9", 196.888, 298.280],
  ["M9", 196.888, 304.280],
  ["M9", 246.888, 292.280],
  ["M9", 246.888, 298.280],
  ["M9", 246.888, 304.280],
  ["M9", 296.888, 292.280],
  ["M9", 296.888, 298.280],
  ["M9", 296.888, 304.280],
  ["M9", 346.888, 292.280],
  ["M9", 346.888, 298.280],
  ["M9", 346.888, 304.280],
  ["M9", 396.888, 292.280],
  ["M9", 396.888, 298.280],
  ["M9", 396.888, 304.280],
  ["M9", 446.888, 292.280],
  ["M9", 446.888, 298.280],
  ["M9", 446.888, 304.280],
  ["M9", 496.888, 292.280],
  ["M9", 496.888, 298.280],
  ["M9", 496.888, 304.280],
  ["M9", 546.888, 292.280],
  ["M9", 546.888, 298.280],
  ["M9", 546.888, 304.280],
  ["M9", 596.888, 292.280],
  ["M9", 596.888, 298.280],
  ["M9", 596.888, 304.280],
  ["M9", 646.888, 292.280],
  ["M9", 646.888, 298.280],
  ["M9", 646.888, 304.280],
  ["M9", 696.888, 292.280],
  ["M9", 696.888, 298.280],
  ["M9", 696.888, 304.280],
  ["M9", 746.888, 292.280],
  ["M9", 746.888, 298.280],
  ["M9", 746.888, 304.280],
  ["M9", 796.888, 292.280],
  ["M9", 796.888, 298.280],
  ["M9", 796.888, 304.280],
  ["M9", 846.888, 292.280],
  ["M9", 846.888, 298.280],
  ["M9", 846.888, 304.280],
  ["M9", 896.888, 292.280],
  ["M9", 896.888, 298.280],
  ["M9", 896.888, 304.280],
  ["M9", 946.888, 292.280],
  ["M9", 946.888, 298.280],
  ["M9", 946.888, 304.280],
  ["M9", 996.888, 292.280],
  ["M9", 996.888, 298.280],
  ["M9", 996.888, 304.280],
  ["M9", 1046.888, 292.280],
  ["M9", 1046.888, 298.280],
  ["M9", 1046.888, 304.280],
  ["M9", 1096.888, 292.280],
  ["M9", 1096.888, 298.280],
  ["M9", 1096.888, 304.280],
  ["M9",  46.888, 342.280],
  ["M9",  46.888, 348.280],
  ["M9",  46.888, 354.280],
  ["M9",  96.888, 342.280],
  ["M9",  96.888, 348.280],
  ["M9",  96.888, 354.280],
  ["M9", 146.888, 342.280],
  ["M9", 146.888, 348.280],
  ["M9", 146.888, 354.280],
  ["M9", 196.888, 342.280],
  ["M9", 196.888, 348.280],
  ["M9", 196.888, 354.280],
  ["M9", 246.888, 342.280],
  ["M9", 246.888, 348.280],
  ["M9", 246.888, 354.280],
  ["M9", 296.888, 342.280],
  ["M9", 296.888, 348.280],
  ["M9", 296.888, 354.280],
  ["M9", 346.888, 342.280],
  ["M9", 346.888, 348.280],
  ["M9", 346.888, 354.280],
  ["M9", 396.888, 342.280],
  ["M9", 396.888, 348.280],
  ["M9", 396.888, 354.280],
  ["M9", 446.888, 342.280],
  ["M9", 446.888, 348.280],
  ["M9", 446.888, 354.280],
  ["M9", 496.888, 342.280],
  ["M9", 496.888, 348.280],
  ["M9", 496.888, 354.280],
  ["M9", 546.888, 342.280],
  ["M9", 546.888, 348.280],
  ["M9", 546.888, 354.280],
  ["M9", 596.888, 342.280],
  ["M9", 596.888, 348.280],
  ["M9", 596.888, 354.280],
  ["M9", 646.888, 342.280],
  ["M9", 646.888, 348.280],
  ["M9", 646.888, 354.280],
  ["M9", 696.888, 342.280],
  ["M9", 696.888, 348.280],
  ["M9", 696.888, 354.280],
  ["M9", 746.888, 342.280],
  ["M9", 746.888, 348.280],
  ["M9", 746.888, 354.280],
  ["M9", 796.888, 342.280],
  ["M9", 796.888, 348.280],
  ["M9", 796.888, 354.280],
  ["M9", 846.888, 342.280],
  ["M9", 846.888, 348.280],
  ["M9", 846.888, 354.280],
  ["M9", 896.888, 342.280],
  ["M9", 896.888, 348.280],
  ["M9", 896.888, 354.280],
  ["M9", 946.888, 342.280],
  ["M9", 946.888, 348.280],
  ["M9", 946.888, 354.280],
  ["M9", 996.888, 342.280],
  ["M9", 996.888, 348.280],
  ["M9", 996.888, 354.280],
  ["M9", 1046.888, 342.280],
  ["M9", 1046.888, 348.280],
  ["M9", 1046.888, 354.280],
  ["M9", 1096.888, 342.280],
  ["M9", 1096.888, 348.280],
  ["M9", 1096.888, 354.280],
  ["M9",  46.888, 392.280],
  ["M9",  46.888, 398.280],
  ["M9",  46.888, 404.280],
  ["M9",  96.888, 392.280],
  ["M9",  96.888, 398.280],
  ["M9",  96.888, 404.280],
  ["M9", 146.888, 392.280],
  ["M9", 146.888, 398.280],
  ["M9", 146.888, 404.280],
  ["M9", 196.888, 392.280],
  ["M9", 196.888, 398.280],
  ["M9", 196.888, 404.280],
  ["M9", 246.888, 392.280],
  ["M9", 246.888, 398.280],
  ["M9", 246.888, 404.280],
  ["M9", 296.888, 392.280],
  ["M9", 296.888, 398.280],
  ["M9", 296.888, 404.280],
  ["M9", 346.888, 392.280],
  ["M9", 346.888, 398.280],
  ["M9", 346.888, 404.280],
  ["M9", 396.888, 392.280],
  ["M9", 396.888, 398.280],
  ["M9", 396.888, 404.280],
  ["M9", 446.888, 392.280],
  ["M9", 446.888, 398.280],
  ["M9", 446.888, 404.280],
  ["M9", 496.888, 392.280],
  ["M9", 496.888, 398.280],
  ["M9", 496.888, 404.280],
  ["M9", 546.888, 392.280],
  ["M9", 546.888, 398.280],
  ["M9", 546.888, 404.280],
  ["M9", 596.888, 392.280],
  ["M9", 596.888, 398.280],
  ["M9", 596.888, 404.280],
  ["M9", 646.888, 392.280],
  ["M9", 646.888, 398.280],
  ["M9", 646.888, 404.280],
  ["M9", 696.888, 392.280],
  ["M9", 696.888, 398.280],
  ["M9", 696.888, 404.280],
  ["M9", 746.888, 392.280],
  ["M9", 746.888, 398.280],
  ["M9", 746.888, 404.280],
  ["M9", 796.888, 392.280],
  ["M9", 796.888, 398.280],
  ["M9", 796.888, 404.280],
  ["M9", 846.888, 392.280],
  ["M9", 846.888, 398.280],
  ["M9", 846.888, 404.280],
  ["M9", 896.888, 392.280],
  ["M9", 896.888, 398.280],
  ["M9", 896.888, 404.280],
  ["M9", 946.888, 392.280],
  ["M9", 946.888, 398.280],
  ["M9", 946.888, 404.280],
  ["M9", 996.888, 392.280],
  ["M9", 996.888, 398.280],
  ["M9", 996.888, 404.280],
  ["M9", 1046.888, 392.280],
  ["M9", 1046.888, 398.280],
  ["M9", 1046.888, 404.280],
  ["M9", 1096.888, 392.280],
  ["M9", 1096.888, 398.280],
  ["M9", 1096.888, 404.280],
]

