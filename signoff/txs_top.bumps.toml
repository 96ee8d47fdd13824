# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Written by signoff/bumps.tcl from build/txs_top/3_pdn.odb. Each rail has its own 50 um bump array over the die, VSS offset
# by 25 um in x and y from VDD, and the two sites of each rail nearest the monitor at (505.1, 205.4) feed its own
# supply. Every bump feeds the M9 straps of its rail under its 16 um pad.

[power.sources]
VDD = [
  ["M9",  21.888,  11.880],
  ["M9",  21.888,  17.880],
  ["M9",  21.888,  23.880],
  ["M9",  71.888,  11.880],
  ["M9",  71.888,  17.880],
  ["M9",  71.888,  23.880],
  ["M9", 121.888,  11.880],
  ["M9", 121.888,  17.880],
  ["M9", 121.888,  23.880],
  ["M9", 171.888,  11.880],
  ["M9", 171.888,  17.880],
  ["M9", 171.888,  23.880],
  ["M9", 221.888,  11.880],
  ["M9", 221.888,  17.880],
  ["M9", 221.888,  23.880],
  ["M9", 271.888,  11.880],
  ["M9", 271.888,  17.880],
  ["M9", 271.888,  23.880],
  ["M9", 321.888,  11.880],
  ["M9", 321.888,  17.880],
  ["M9", 321.888,  23.880],
  ["M9", 371.888,  11.880],
  ["M9", 371.888,  17.880],
  ["M9", 371.888,  23.880],
  ["M9", 421.888,  11.880],
  ["M9", 421.888,  17.880],
  ["M9", 421.888,  23.880],
  ["M9", 471.888,  11.880],
  ["M9", 471.888,  17.880],
  ["M9", 471.888,  23.880],
  ["M9", 521.888,  11.880],
  ["M9", 521.888,  17.880],
  ["M9", 521.888,  23.880],
  ["M9", 571.888,  11.880],
  ["M9", 571.888,  17.880],
  ["M9", 571.888,  23.880],
  ["M9", 621.888,  11.880],
  ["M9", 621.888,  17.880],
  ["M9", 621.888,  23.880],
  ["M9", 671.888,  11.880],
  ["M9", 671.888,  17.880],
  ["M9", 671.888,  23.880],
  ["M9", 721.888,  11.880],
  ["M9", 721.888,  17.880],
  ["M9", 721.888,  23.880],
  ["M9", 771.888,  11.880],
  ["M9", 771.888,  17.880],
  ["M9", 771.888,  23.880],
  ["M9", 821.888,  11.880],
  ["M9", 821.888,  17.880],
  ["M9", 821.888,  23.880],
  ["M9", 871.888,  11.880],
  ["M9", 871.888,  17.880],
  ["M9", 871.888,  23.880],
  ["M9", 921.888,  11.880],
  ["M9", 921.888,  17.880],
  ["M9", 921.888,  23.880],
  ["M9", 971.888,  11.880],
  ["M9", 971.888,  17.880],
  ["M9", 971.888,  23.880],
  ["M9", 1021.888,  11.880],
  ["M9", 1021.888,  17.880],
  ["M9", 1021.888,  23.880],
  ["M9", 1071.888,  11.880],
  ["M9", 1071.888,  17.880],
  ["M9", 1071.888,  23.880],
  ["M9",  21.888,  61.880],
  ["M9",  21.888,  67.880],
  ["M9",  21.888,  73.880],
  ["M9",  71.888,  61.880],
  ["M9",  71.888,  67.880],
  ["M9",  71.888,  73.880],
  ["M9", 121.888,  61.880],
  ["M9", 121.888,  67.880],
  ["M9", 121.888,  73.880],
  ["M9", 171.888,  61.880],
  ["M9", 171.888,  67.880],
  ["M9", 171.888,  73.880],
  ["M9", 221.888,  61.880],
  ["M9", 221.888,  67.880],
  ["M9", 221.888,  73.880],
  ["M9", 271.888,  61.880],
  ["M9", 271.888,  67.880],
  ["M9", 271.888,  73.880],
  ["M9", 321.888,  61.880],
  ["M9", 321.888,  67.880],
  ["M9", 321.888,  73.880],
  ["M9", 371.888,  61.880],
  ["M9", 371.888,  67.880],
  ["M9", 371.888,  73.880],
  ["M9", 421.888,  61.880],
  ["M9", 421.888,  67.880],
  ["M9", 421.888,  73.880],
  ["M9", 471.888,  61.880],
  ["M9", 471.888,  67.880],
  ["M9", 471.888,  73.880],
  ["M9", 521.888,  61.880],
  ["M9", 521.888,  67.880],
  ["M9", 521.888,  73.880],
  ["M9", 571.888,  61.880],
  ["M9", 571.888,  67.880],
  ["M9", 571.888,  73.880],
  ["M9", 621.888,  61.880],
  ["M9", 621.888,  67.880],
  ["M9", 621.888,  73.880],
  ["M9", 671.888,  61.880],
  ["M9", 671.888,  67.880],
  ["M9", 671.888,  73.880],
  ["M9", 721.888,  61.880],
  ["M9", 721.888,  67.880],
  ["M9", 721.888,  73.880],
  ["M9", 771.888,  61.880],
  ["M9", 771.888,  67.880],
  ["M9", 771.888,  73.880],
  ["M9", 821.888,  61.880],
  ["M9", 821.888,  67.880],
  ["M9", 821.888,  73.880],
  ["M9", 871.888,  61.880],
  ["M9", 871.888,  67.880],
  ["M9", 871.888,  73.880],
  ["M9", 921.888,  61.880],
  ["M9", 921.888,  67.880],
  ["M9", 921.888,  73.880],
  ["M9", 971.888,  61.880],
  ["M9", 971.888,  67.880],
  ["M9", 971.888,  73.880],
  ["M9", 1021.888,  61.880],
  ["M9", 1021.888,  67.880],
  ["M9", 1021.888,  73.880],
  ["M9", 1071.888,  61.880],
  ["M9", 1071.888,  67.880],
  ["M9", 1071.888,  73.880],
  ["M9",  21.888, 111.880],
  ["M9",  21.888, 117.880],
  ["M9",  21.888, 123.880],
  ["M9",  71.888, 111.880],
  ["M9",  71.888, 117.880],
  ["M9",  71.888, 123.880],
  ["M9", 121.888, 111.880],
  ["M9", 121.888, 117.880],
  ["M9", 121.888, 123.880],
  ["M9", 171.888, 111.880],
  ["M9", 171.888, 117.880],
  ["M9", 171.888, 123.880],
  ["M9", 221.888, 111.880],
  ["M9", 221.888, 117.880],
  ["M9", 221.888, 123.880],
  ["M9", 271.888, 111.880],
  ["M9", 271.888, 117.880],
  ["M9", 271.888, 123.880],
  ["M9", 321.888, 111.880],
  ["M9", 321.888, 117.880],
  ["M9", 321.888, 123.880],
  ["M9", 371.888, 111.880],
  ["M9", 371.888, 117.880],
  ["M9", 371.888, 123.880],
  ["M9", 421.888, 111.880],
  ["M9", 421.888, 117.880],
  ["M9", 421.888, 123.880],
  ["M9", 471.888, 111.880],
  ["M9", 471.888, 117.880],
  ["M9", 471.888, 123.880],
  ["M9", 521.888, 111.880],
  ["M9", 521.888, 117.880],
  ["M9", 521.888, 123.880],
  ["M9", 571.888, 111.880],
  ["M9", 571.888, 117.880],
  ["M9", 571.888, 123.880],
  ["M9", 621.888, 111.880],
  ["M9", 621.888, 117.880],
  ["M9", 621.888, 123.880],
  ["M9", 671.888, 111.880],
  ["M9", 671.888, 117.880],
  ["M9", 671.888, 123.880],
  ["M9", 721.888, 111.880],
  ["M9", 721.888, 117.880],
  ["M9", 721.888, 123.880],
  ["M9", 771.888, 111.880],
  ["M9", 771.888, 117.880],
  ["M9", 771.888, 123.880],
  ["M9", 821.888, 111.880],
  ["M9", 821.888, 117.880],
  ["M9", 821.888, 123.880],
  ["M9", 871.888, 111.880],
  ["M9", 871.888, 117.880],
  ["M9", 871.888, 123.880],
  ["M9", 921.888, 111.880],
  ["M9", 921.888, 117.880],
  ["M9", 921.888, 123.880],
  ["M9", 971.888, 111.880],
  ["M9", 971.888, 117.880],
  ["M9", 971.888, 123.880],
  ["M9", 1021.888, 111.880],
  ["M9", 1021.888, 117.880],
  ["M9", 1021.888, 123.880],
  ["M9", 1071.888, 111.880],
  ["M9", 1071.888, 117.880],
  ["M9", 1071.888, 123.880],
  ["M9",  21.888, 161.880],
  ["M9",  21.888, 167.880],
  ["M9",  21.888, 173.880],
  ["M9",  71.888, 161.880],
  ["M9",  71.888, 167.880],
  ["M9",  71.888, 173.880],
  ["M9", 121.888, 161.880],
  ["M9", 121.888, 167.880],
  ["M9", 121.888, 173.880],
  ["M9", 171.888, 161.880],
  ["M9", 171.888, 167.880],
  ["M9", 171.888, 173.880],
  ["M9", 221.888, 161.880],
  ["M9", 221.888, 167.880],
  ["M9", 221.888, 173.880],
  ["M9", 271.888, 161.880],
  ["M9", 271.888, 167.880],
  ["M9", 271.888, 173.880],
  ["M9", 321.888, 161.880],
  ["M9", 321.888, 167.880],
  ["M9", 321.888, 173.880],
  ["M9", 371.888, 161.880],
  ["M9", 371.888, 167.880],
  ["M9", 371.888, 173.880],
  ["M9", 421.888, 161.880],
  ["M9", 421.888, 167.880],
  ["M9", 421.888, 173.880],
  ["M9", 471.888, 161.880],
  ["M9", 471.888, 167.880],
  ["M9", 471.888, 173.880],
  ["M9", 521.888, 161.880],
  ["M9", 521.888, 167.880],
  ["M9", 521.888, 173.880],
  ["M9", 571.888, 161.880],
  ["M9", 571.888, 167.880],
  ["M9", 571.888, 173.880],
  ["M9", 621.888, 161.880],
  ["M9", 621.888, 167.880],
  ["M9", 621.888, 173.880],
  ["M9", 671.888, 161.880],
  ["M9", 671.888, 167.880],
  ["M9", 671.888, 173.880],
  ["M9", 721.888, 161.880],
  ["M9", 721.888, 167.880],
  ["M9", 721.888, 173.880],
  ["M9", 771.888, 161.880],
  ["M9", 771.888, 167.880],
  ["M9", 771.888, 173.880],
  ["M9", 821.888, 161.880],
  ["M9", 821.888, 167.880],
  ["M9", 821.888, 173.880],
  ["M9", 871.888, 161.880],
  ["M9", 871.888, 167.880],
  ["M9", 871.888, 173.880],
  ["M9", 921.888, 161.880],
  ["M9", 921.888, 167.880],
  ["M9", 921.888, 173.880],
  ["M9", 971.888, 161.880],
  ["M9", 971.888, 167.880],
  ["M9", 971.888, 173.880],
  ["M9", 1021.888, 161.880],
  ["M9", 1021.888, 167.880],
  ["M9", 1021.888, 173.880],
  ["M9", 1071.888, 161.880],
  ["M9", 1071.888, 167.880],
  ["M9", 1071.888, 173.880],
  ["M9",  21.888, 211.880],
  ["M9",  21.888, 217.880],
  ["M9",  21.888, 223.880],
  ["M9",  71.888, 211.880],
  ["M9",  71.888, 217.880],
  ["M9",  71.888, 223.880],
  ["M9", 121.888, 211.880],
  ["M9", 121.888, 217.880],
  ["M9", 121.888, 223.880],
  ["M9", 171.888, 211.880],
  ["M9", 171.888, 217.880],
  ["M9", 171.888, 223.880],
  ["M9", 221.888, 211.880],
  ["M9", 221.888, 217.880],
  ["M9", 221.888, 223.880],
  ["M9", 271.888, 211.880],
  ["M9", 271.888, 217.880],
  ["M9", 271.888, 223.880],
  ["M9", 321.888, 211.880],
  ["M9", 321.888, 217.880],
  ["M9", 321.888, 223.880],
  ["M9", 371.888, 211.880],
  ["M9", 371.888, 217.880],
  ["M9", 371.888, 223.880],
  ["M9", 421.888, 211.880],
  ["M9", 421.888, 217.880],
  ["M9", 421.888, 223.880],
  ["M9", 571.888, 211.880],
  ["M9", 571.888, 217.880],
  ["M9", 571.888, 223.880],
  ["M9", 621.888, 211.880],
  ["M9", 621.888, 217.880],
  ["M9", 621.888, 223.880],
  ["M9", 671.888, 211.880],
  ["M9", 671.888, 217.880],
  ["M9", 671.888, 223.880],
  ["M9", 721.888, 211.880],
  ["M9", 721.888, 217.880],
  ["M9", 721.888, 223.880],
  ["M9", 771.888, 211.880],
  ["M9", 771.888, 217.880],
  ["M9", 771.888, 223.880],
  ["M9", 821.888, 211.880],
  ["M9", 821.888, 217.880],
  ["M9", 821.888, 223.880],
  ["M9", 871.888, 211.880],
  ["M9", 871.888, 217.880],
  ["M9", 871.888, 223.880],
  ["M9", 921.888, 211.880],
  ["M9", 921.888, 217.880],
  ["M9", 921.888, 223.880],
  ["M9", 971.888, 211.880],
  ["M9", 971.888, 217.880],
  ["M9", 971.888, 223.880],
  ["M9", 1021.888, 211.880],
  ["M9", 1021.888, 217.880],
  ["M9", 1021.888, 223.880],
  ["M9", 1071.888, 211.880],
  ["M9", 1071.888, 217.880],
  ["M9", 1071.888, 223.880],
  ["M9",  21.888, 261.880],
  ["M9",  21.888, 267.880],
  ["M9",  21.888, 273.880],
  ["M9",  71.888, 261.880],
  ["M9",  71.888, 267.880],
  ["M9",  71.888, 273.880],
  ["M9", 121.888, 261.880],
  ["M9", 121.888, 267.880],
  ["M9", 121.888, 273.880],
  ["M9", 171.888, 261.880],
  ["M9", 171.888, 267.880],
  ["M9", 171.888, 273.880],
  ["M9", 221.888, 261.880],
  ["M9", 221.888, 267.880],
  ["M9", 221.888, 273.880],
  ["M9", 271.888, 261.880],
  ["M9", 271.888, 267.880],
  ["M9", 271.888, 273.880],
  ["M9", 321.888, 261.880],
  ["M9", 321.888, 267.880],
  ["M9", 321.888, 273.880],
  ["M9", 371.888, 261.880],
  ["M9", 371.888, 267.880],
  ["M9", 371.888, 273.880],
  ["M9", 421.888, 261.880],
  ["M9", 421.888, 267.880],
  ["M9", 421.888, 273.880],
  ["M9", 471.888, 261.880],
  ["M9", 471.888, 267.880],
  ["M9", 471.888, 273.880],
  ["M9", 521.888, 261.880],
  ["M9", 521.888, 267.880],
  ["M9", 521.888, 273.880],
  ["M9", 571.888, 261.880],
  ["M9", 571.888, 267.880],
  ["M9", 571.888, 273.880],
  ["M9", 621.888, 261.880],
  ["M9", 621.888, 267.880],
  ["M9", 621.888, 273.880],
  ["M9", 671.888, 261.880],
  ["M9", 671.888, 267.880],
  ["M9", 671.888, 273.880],
  ["M9", 721.888, 261.880],
  ["M9", 721.888, 267.880],
  ["M9", 721.888, 273.880],
  ["M9", 771.888, 261.880],
  ["M9", 771.888, 267.880],
  ["M9", 771.888, 273.880],
  ["M9", 821.888, 261.880],
  ["M9", 821.888, 267.880],
  ["M9", 821.888, 273.880],
  ["M9", 871.888, 261.880],
  ["M9", 871.888, 267.880],
  ["M9", 871.888, 273.880],
  ["M9", 921.888, 261.880],
  ["M9", 921.888, 267.880],
  ["M9", 921.888, 273.880],
  ["M9", 971.888, 261.880],
  ["M9", 971.888, 267.880],
  ["M9", 971.888, 273.880],
  ["M9", 1021.888, 261.880],
  ["M9", 1021.888, 267.880],
  ["M9", 1021.888, 273.880],
  ["M9", 1071.888, 261.880],
  ["M9", 1071.888, 267.880],
  ["M9", 1071.888, 273.880],
  ["M9",  21.888, 311.880],
  ["M9",  21.888, 317.880],
  ["M9",  21.888, 323.880],
  ["M9",  71.888, 311.880],
  ["M9",  71.888, 317.880],
  ["M9",  71.888, 323.880],
  ["M9", 121.888, 311.880],
  ["M9", 121.888, 317.880],
  ["M9", 121.888, 323.880],
  ["M9", 171.888, 311.880],
  ["M9", 171.888, 317.880],
  ["M9", 171.888, 323.880],
  ["M9", 221.888, 311.880],
  ["M9", 221.888, 317.880],
  ["M9", 221.888, 323.880],
  ["M9", 271.888, 311.880],
  ["M9", 271.888, 317.880],
  ["M9", 271.888, 323.880],
  ["M9", 321.888, 311.880],
  ["M9", 321.888, 317.880],
  ["M9", 321.888, 323.880],
  ["M9", 371.888, 311.880],
  ["M9", 371.888, 317.880],
  ["M9", 371.888, 323.880],
  ["M9", 421.888, 311.880],
  ["M9", 421.888, 317.880],
  ["M9", 421.888, 323.880],
  ["M9", 471.888, 311.880],
  ["M9", 471.888, 317.880],
  ["M9", 471.888, 323.880],
  ["M9", 521.888, 311.880],
  ["M9", 521.888, 317.880],
  ["M9", 521.888, 323.880],
  ["M9", 571.888, 311.880],
  ["M9", 571.888, 317.880],
  ["M9", 571.888, 323.880],
  ["M9", 621.888, 311.880],
  ["M9", 621.888, 317.880],
  ["M9", 621.888, 323.880],
  ["M9", 671.888, 311.880],
  ["M9", 671.888, 317.880],
  ["M9", 671.888, 323.880],
  ["M9", 721.888, 311.880],
  ["M9", 721.888, 317.880],
  ["M9", 721.888, 323.880],
  ["M9", 771.888, 311.880],
  ["M9", 771.888, 317.880],
  ["M9", 771.888, 323.880],
  ["M9", 821.888, 311.880],
  ["M9", 821.888, 317.880],
  ["M9", 821.888, 323.880],
  ["M9", 871.888, 311.880],
  ["M9", 871.888, 317.880],
  ["M9", 871.888, 323.880],
  ["M9", 921.888, 311.880],
  ["M9", 921.888, 317.880],
  ["M9", 921.888, 323.880],
  ["M9", 971.888, 311.880],
  ["M9", 971.888, 317.880],
  ["M9", 971.888, 323.880],
  ["M9", 1021.888, 311.880],
  ["M9", 1021.888, 317.880],
  ["M9", 1021.888, 323.880],
  ["M9", 1071.888, 311.880],
  ["M9", 1071.888, 317.880],
  ["M9", 1071.888, 323.880],
  ["M9",  21.888, 361.880],
  ["M9",  21.888, 367.880],
  ["M9",  21.888, 373.880],
  ["M9",  71.888, 361.880],
  ["M9",  71.888, 367.880],
  ["M9",  71.888, 373.880],
  ["M9", 121.888, 361.880],
  ["M9", 121.888, 367.880],
  ["M9", 121.888, 373.880],
  ["M9", 171.888, 361.880],
  ["M9", 171.888, 367.880],
  ["M9", 171.888, 373.880],
  ["M9", 221.888, 361.880],
  ["M9", 221.888, 367.880],
  ["M9", 221.888, 373.880],
  ["M9", 271.888, 361.880],
  ["M9", 271.888, 367.880],
  ["M9", 271.888, 373.880],
  ["M9", 321.888, 361.880],
  ["M9", 321.888, 367.880],
  ["M9", 321.888, 373.880],
  ["M9", 371.888, 361.880],
  ["M9", 371.888, 367.880],
  ["M9", 371.888, 373.880],
  ["M9", 421.888, 361.880],
  ["M9", 421.888, 367.880],
  ["M9", 421.888, 373.880],
  ["M9", 471.888, 361.880],
  ["M9", 471.888, 367.880],
  ["M9", 471.888, 373.880],
  ["M9", 521.888, 361.880],
  ["M9", 521.888, 367.880],
  ["M9", 521.888, 373.880],
  ["M9", 571.888, 361.880],
  ["M9", 571.888, 367.880],
  ["M9", 571.888, 373.880],
  ["M9", 621.888, 361.880],
  ["M9", 621.888, 367.880],
  ["M9", 621.888, 373.880],
  ["M9", 671.888, 361.880],
  ["M9", 671.888, 367.880],
  ["M9", 671.888, 373.880],
  ["M9", 721.888, 361.880],
  ["M9", 721.888, 367.880],
  ["M9", 721.888, 373.880],
  ["M9", 771.888, 361.880],
  ["M9", 771.888, 367.880],
  ["M9", 771.888, 373.880],
  ["M9", 821.888, 361.880],
  ["M9", 821.888, 367.880],
  ["M9", 821.888, 373.880],
  ["M9", 871.888, 361.880],
  ["M9", 871.888, 367.880],
  ["M9", 871.888, 373.880],
  ["M9", 921.888, 361.880],
  ["M9", 921.888, 367.880],
  ["M9", 921.888, 373.880],
  ["M9", 971.888, 361.880],
  ["M9", 971.888, 367.880],
  ["M9", 971.888, 373.880],
  ["M9", 1021.888, 361.880],
  ["M9", 1021.888, 367.880],
  ["M9", 1021.888, 373.880],
  ["M9", 1071.888, 361.880],
  ["M9", 1071.888, 367.880],
  ["M9", 1071.888, 373.880],
]

VSS = [
  ["M9",  46.888,  36.880],
  ["M9",  46.888,  42.880],
  ["M9",  46.888,  48.880],
  ["M9",  96.888,  36.880],
  ["M9",  96.888,  42.880],
  ["M9",  96.888,  48.880],
  ["M9", 146.888,  36.880],
  ["M9", 146.888,  42.880],
  ["M9", 146.888,  48.880],
  ["M9", 196.888,  36.880],
  ["M9", 196.888,  42.880],
  ["M9", 196.888,  48.880],
  ["M9", 246.888,  36.880],
  ["M9", 246.888,  42.880],
  ["M9", 246.888,  48.880],
  ["M9", 296.888,  36.880],
  ["M9", 296.888,  42.880],
  ["M9", 296.888,  48.880],
  ["M9", 346.888,  36.880],
  ["M9", 346.888,  42.880],
  ["M9", 346.888,  48.880],
  ["M9", 396.888,  36.880],
  ["M9", 396.888,  42.880],
  ["M9", 396.888,  48.880],
  ["M9", 446.888,  36.880],
  ["M9", 446.888,  42.880],
  ["M9", 446.888,  48.880],
  ["M9", 496.888,  36.880],
  ["M9", 496.888,  42.880],
  ["M9", 496.888,  48.880],
  ["M9", 546.888,  36.880],
  ["M9", 546.888,  42.880],
  ["M9", 546.888,  48.880],
  ["M9", 596.888,  36.880],
  ["M9", 596.888,  42.880],
  ["M9", 596.888,  48.880],
  ["M9", 646.888,  36.880],
  ["M9", 646.888,  42.880],
  ["M9", 646.888,  48.880],
  ["M9", 696.888,  36.880],
  ["M9", 696.888,  42.880],
  ["M9", 696.888,  48.880],
  ["M9", 746.888,  36.880],
  ["M9", 746.888,  42.880],
  ["M9", 746.888,  48.880],
  ["M9", 796.888,  36.880],
  ["M9", 796.888,  42.880],
  ["M9", 796.888,  48.880],
  ["M9", 846.888,  36.880],
  ["M9", 846.888,  42.880],
  ["M9", 846.888,  48.880],
  ["M9", 896.888,  36.880],
  ["M9", 896.888,  42.880],
  ["M9", 896.888,  48.880],
  ["M9", 946.888,  36.880],
  ["M9", 946.888,  42.880],
  ["M9", 946.888,  48.880],
  ["M9", 996.888,  36.880],
  ["M9", 996.888,  42.880],
  ["M9", 996.888,  48.880],
  ["M9", 1046.888,  36.880],
  ["M9", 1046.888,  42.880],
  ["M9", 1046.888,  48.880],
  ["M9", 1096.888,  36.880],
  ["M9", 1096.888,  42.880],
  ["M9", 1096.888,  48.880],
  ["M9",  46.888,  86.880],
  ["M9",  46.888,  92.880],
  ["M9",  46.888,  98.880],
  ["M9",  96.888,  86.880],
  ["M9",  96.888,  92.880],
  ["M9",  96.888,  98.880],
  ["M9", 146.888,  86.880],
  ["M9", 146.888,  92.880],
  ["M9", 146.888,  98.880],
  ["M9", 196.888,  86.880],
  ["M9", 196.888,  92.880],
  ["M9", 196.888,  98.880],
  ["M9", 246.888,  86.880],
  ["M9", 246.888,  92.880],
  ["M9", 246.888,  98.880],
  ["M9", 296.888,  86.880],
  ["M9", 296.888,  92.880],
  ["M9", 296.888,  98.880],
  ["M9", 346.888,  86.880],
  ["M9", 346.888,  92.880],
  ["M9", 346.888,  98.880],
  ["M9", 396.888,  86.880],
  ["M9", 396.888,  92.880],
  ["M9", 396.888,  98.880],
  ["M9", 446.888,  86.880],
  ["M9", 446.888,  92.880],
  ["M9", 446.888,  98.880],
  ["M9", 496.888,  86.880],
  ["M9", 496.888,  92.880],
  ["M9", 496.888,  98.880],
  ["M9", 546.888,  86.880],
  ["M9", 546.888,  92.880],
  ["M9", 546.888,  98.880],
  ["M9", 596.888,  86.880],
  ["M9", 596.888,  92.880],
  ["M9", 596.888,  98.880],
  ["M9", 646.888,  86.880],
  ["M9", 646.888,  92.880],
  ["M9", 646.888,  98.880],
  ["M9", 696.888,  86.880],
  ["M9", 696.888,  92.880],
  ["M9", 696.888,  98.880],
  ["M9", 746.888,  86.880],
  ["M9", 746.888,  92.880],
  ["M9", 746.888,  98.880],
  ["M9", 796.888,  86.880],
  ["M9", 796.888,  92.880],
  ["M9", 796.888,  98.880],
  ["M9", 846.888,  86.880],
  ["M9", 846.888,  92.880],
  ["M9", 846.888,  98.880],
  ["M9", 896.888,  86.880],
  ["M9", 896.888,  92.880],
  ["M9", 896.888,  98.880],
  ["M9", 946.888,  86.880],
  ["M9", 946.888,  92.880],
  ["M9", 946.888,  98.880],
  ["M9", 996.888,  86.880],
  ["M9", 996.888,  92.880],
  ["M9", 996.888,  98.880],
  ["M9", 1046.888,  86.880],
  ["M9", 1046.888,  92.880],
  ["M9", 1046.888,  98.880],
  ["M9", 1096.888,  86.880],
  ["M9", 1096.888,  92.880],
  ["M9", 1096.888,  98.880],
  ["M9",  46.888, 136.880],
  ["M9",  46.888, 142.880],
  ["M9",  46.888, 148.880],
  ["M9",  96.888, 136.880],
  ["M9",  96.888, 142.880],
  ["M9",  96.888, 148.880],
  ["M9", 146.888, 136.880],
  ["M9", 146.888, 142.880],
  ["M9", 146.888, 148.880],
  ["M9", 196.888, 136.880],
  ["M9", 196.888, 142.880],
  ["M9", 196.888, 148.880],
  ["M9", 246.888, 136.880],
  ["M9", 246.888, 142.880],
  ["M9", 246.888, 148.880],
  ["M9", 296.888, 136.880],
  ["M9", 296.888, 142.880],
  ["M9", 296.888, 148.880],
  ["M9", 346.888, 136.880],
  ["M9", 346.888, 142.880],
  ["M9", 346.888, 148.880],
  ["M9", 396.888, 136.880],
  ["M9", 396.888, 142.880],
  ["M9", 396.888, 148.880],
  ["M9", 446.888, 136.880],
  ["M9", 446.888, 142.880],
  ["M9", 446.888, 148.880],
  ["M9", 496.888, 136.880],
  ["M9", 496.888, 142.880],
  ["M9", 496.888, 148.880],
  ["M9", 546.888, 136.880],
  ["M9", 546.888, 142.880],
  ["M9", 546.888, 148.880],
  ["M9", 596.888, 136.880],
  ["M9", 596.888, 142.880],
  ["M9", 596.888, 148.880],
  ["M9", 646.888, 136.880],
  ["M9", 646.888, 142.880],
  ["M9", 646.888, 148.880],
  ["M9", 696.888, 136.880],
  ["M9", 696.888, 142.880],
  ["M9", 696.888, 148.880],
  ["M9", 746.888, 136.880],
  ["M9", 746.888, 142.880],
  ["M9", 746.888, 148.880],
  ["M9", 796.888, 136.880],
  ["M9", 796.888, 142.880],
  ["M9", 796.888, 148.880],
  ["M9", 846.888, 136.880],
  ["M9", 846.888, 142.880],
  ["M9", 846.888, 148.880],
  ["M9", 896.888, 136.880],
  ["M9", 896.888, 142.880],
  ["M9", 896.888, 148.880],
  ["M9", 946.888, 136.880],
  ["M9", 946.888, 142.880],
  ["M9", 946.888, 148.880],
  ["M9", 996.888, 136.880],
  ["M9", 996.888, 142.880],
  ["M9", 996.888, 148.880],
  ["M9", 1046.888, 136.880],
  ["M9", 1046.888, 142.880],
  ["M9", 1046.888, 148.880],
  ["M9", 1096.888, 136.880],
  ["M9", 1096.888, 142.880],
  ["M9", 1096.888, 148.880],
  ["M9",  46.888, 186.880],
  ["M9",  46.888, 192.880],
  ["M9",  46.888, 198.880],
  ["M9",  96.888, 186.880],
  ["M9",  96.888, 192.880],
  ["M9",  96.888, 198.880],
  ["M9", 146.888, 186.880],
  ["M9", 146.888, 192.880],
  ["M9", 146.888, 198.880],
  ["M9", 196.888, 186.880],
  ["M9", 196.888, 192.880],
  ["M9", 196.888, 198.880],
  ["M9", 246.888, 186.880],
  ["M9", 246.888, 192.880],
  ["M9", 246.888, 198.880],
  ["M9", 296.888, 186.880],
  ["M9", 296.888, 192.880],
  ["M9", 296.888, 198.880],
  ["M9", 346.888, 186.880],
  ["M9", 346.888, 192.880],
  ["M9", 346.888, 198.880],
  ["M9", 396.888, 186.880],
  ["M9", 396.888, 192.880],
  ["M9", 396.888, 198.880],
  ["M9", 446.888, 186.880],
  ["M9", 446.888, 192.880],
  ["M9", 446.888, 198.880],
  ["M9", 546.888, 186.880],
  ["M9", 546.888, 192.880],
  ["M9", 546.888, 198.880],
  ["M9", 596.888, 186.880],
  ["M9", 596.888, 192.880],
  ["M9", 596.888, 198.880],
  ["M9", 646.888, 186.880],
  ["M9", 646.888, 192.880],
  ["M9", 646.888, 198.880],
  ["M9", 696.888, 186.880],
  ["M9", 696.888, 192.880],
  ["M9", 696.888, 198.880],
  ["M9", 746.888, 186.880],
  ["M9", 746.888, 192.880],
  ["M9", 746.888, 198.880],
  ["M9", 796.888, 186.880],
  ["M9", 796.888, 192.880],
  ["M9", 796.888, 198.880],
  ["M9", 846.888, 186.880],
  ["M9", 846.888, 192.880],
  ["M9", 846.888, 198.880],
  ["M9", 896.888, 186.880],
  ["M9", 896.888, 192.880],
  ["M9", 896.888, 198.880],
  ["M9", 946.888, 186.880],
  ["M9", 946.888, 192.880],
  ["M9", 946.888, 198.880],
  ["M9", 996.888, 186.880],
  ["M9", 996.888, 192.880],
  ["M9", 996.888, 198.880],
  ["M9", 1046.888, 186.880],
  ["M9", 1046.888, 192.880],
  ["M9", 1046.888, 198.880],
  ["M9", 1096.888, 186.880],
  ["M9", 1096.888, 192.880],
  ["M9", 1096.888, 198.880],
  ["M9",  46.888, 236.880],
  ["M9",  46.888, 242.880],
  ["M9",  46.888, 248.880],
  ["M9",  96.888, 236.880],
  ["M9",  96.888, 242.880],
  ["M9",  96.888, 248.880],
  ["M9", 146.888, 236.880],
  ["M9", 146.888, 242.880],
  ["M9", 146.888, 248.880],
  ["M9", 196.888, 236.880],
  ["M9", 196.888, 242.880],
  ["M9", 196.888, 248.880],
  ["M9", 246.888, 236.880],
  ["M9", 246.888, 242.880],
  ["M9", 246.888, 248.880],
  ["M9", 296.888, 236.880],
  ["M9", 296.888, 242.880],
  ["M9", 296.888, 248.880],
  ["M9", 346.888, 236.880],
  ["M9", 346.888, 242.880],
  ["M9", 346.888, 248.880],
  ["M9", 396.888, 236.880],
  ["M9", 396.888, 242.880],
  ["M9", 396.888, 248.880],
  ["M9", 446.888, 236.880],
  ["M9", 446.888, 242.880],
  ["M9", 446.888, 248.880],
  ["M9", 546.888, 236.880],
  ["M9", 546.888, 242.880],
  ["M9", 546.888, 248.880],
  ["M9", 596.888, 236.880],
  ["M9", 596.888, 242.880],
  ["M9", 596.888, 248.880],
  ["M9", 646.888, 236.880],
  ["M9", 646.888, 242.880],
  ["M9", 646.888, 248.880],
  ["M9", 696.888, 236.880],
  ["M9", 696.888, 242.880],
  ["M9", 696.888, 248.880],
  ["M9", 746.888, 236.880],
  ["M9", 746.888, 242.880],
  ["M9", 746.888, 248.880],
  ["M9", 796.888, 236.880],
  ["M9", 796.888, 242.880],
  ["M9", 796.888, 248.880],
  ["M9", 846.888, 236.880],
  ["M9", 846.888, 242.880],
  ["M9", 846.888, 248.880],
  ["M9", 896.888, 236.880],
  ["M9", 896.888, 242.880],
  ["M9", 896.888, 248.880],
  ["M9", 946.888, 236.880],
  ["M9", 946.888, 242.880],
  ["M9", 946.888, 248.880],
  ["M9", 996.888, 236.880],
  ["M9", 996.888, 242.880],
  ["M9", 996.888, 248.880],
  ["M9", 1046.888, 236.880],
  ["M9", 1046.888, 242.880],
  ["M9", 1046.888, 248.880],
  ["M9", 1096.888, 236.880],
  ["M9", 1096.888, 242.880],
  ["M9", 1096.888, 248.880],
  ["M9",  46.888, 286.880],
  ["M9",  46.888, 292.880],
  ["M9",  46.888, 298.880],
  ["M9",  96.888, 286.880],
  ["M9",  96.888, 292.880],
  ["M9",  96.888, 298.880],
  ["M9", 146.888, 286.880],
  ["M9", 146.888, 292.880],
  ["M9", 146.888, 298.880],
  ["M9", 196.888, 286.880],
  ["M9", 196.888, 292.880],
  ["M9", 196.888, 298.880],
  ["M9", 246.888, 286.880],
  ["M9", 246.888, 292.880],
  ["M9", 246.888, 298.880],
  ["M9", 296.888, 286.880],
  ["M9", 296.888, 292.880],
  ["M9", 296.888, 298.880],
  ["M9", 346.888, 286.880],
  ["M9", 346.888, 292.880],
  ["M9", 346.888, 298.880],
  ["M9", 396.888, 286.880],
  ["M9", 396.888, 292.880],
  ["M9", 396.888, 298.880],
  ["M9", 446.888, 286.880],
  ["M9", 446.888, 292.880],
  ["M9", 446.888, 298.880],
  ["M9", 496.888, 286.880],
  ["M9", 496.888, 292.880],
  ["M9", 496.888, 298.880],
  ["M9", 546.888, 286.880],
  ["M9", 546.888, 292.880],
  ["M9", 546.888, 298.880],
  ["M9", 596.888, 286.880],
  ["M9", 596.888, 292.880],
  ["M9", 596.888, 298.880],
  ["M9", 646.888, 286.880],
  ["M9", 646.888, 292.880],
  ["M9", 646.888, 298.880],
  ["M9", 696.888, 286.880],
  ["M9", 696.888, 292.880],
  ["M9", 696.888, 298.880],
  ["M9", 746.888, 286.880],
  ["M9", 746.888, 292.880],
  ["M9", 746.888, 298.880],
  ["M9", 796.888, 286.880],
  ["M9", 796.888, 292.880],
  ["M9", 796.888, 298.880],
  ["M9", 846.888, 286.880],
  ["M9", 846.888, 292.880],
  ["M9", 846.888, 298.880],
  ["M9", 896.888, 286.880],
  ["M9", 896.888, 292.880],
  ["M9", 896.888, 298.880],
  ["M9", 946.888, 286.880],
  ["M9", 946.888, 292.880],
  ["M9", 946.888, 298.880],
  ["M9", 996.888, 286.880],
  ["M9", 996.888, 292.880],
  ["M9", 996.888, 298.880],
  ["M9", 1046.888, 286.880],
  ["M9", 1046.888, 292.880],
  ["M9", 1046.888, 298.880],
  ["M9", 1096.888, 286.880],
  ["M9", 1096.888, 292.880],
  ["M9", 1096.888, 298.880],
  ["M9",  46.888, 336.880],
  ["M9",  46.888, 342.880],
  ["M9",  46.888, 348.880],
  ["M9",  96.888, 336.880],
  ["M9",  96.888, 342.880],
  ["M9",  96.888, 348.880],
  ["M9", 146.888, 336.880],
  ["M9", 146.888, 342.880],
  ["M9", 146.888, 348.880],
  ["M9", 196.888, 336.880],
  ["M9", 196.888, 342.880],
  ["M9", 196.888, 348.880],
  ["M9", 246.888, 336.880],
  ["M9", 246.888, 342.880],
  ["M9", 246.888, 348.880],
  ["M9", 296.888, 336.880],
  ["M9", 296.888, 342.880],
  ["M9", 296.888, 348.880],
  ["M9", 346.888, 336.880],
  ["M9", 346.888, 342.880],
  ["M9", 346.888, 348.880],
  ["M9", 396.888, 336.880],
  ["M9", 396.888, 342.880],
  ["M9", 396.888, 348.880],
  ["M9", 446.888, 336.880],
  ["M9", 446.888, 342.880],
  ["M9", 446.888, 348.880],
  ["M9", 496.888, 336.880],
  ["M9", 496.888, 342.880],
  ["M9", 496.888, 348.880],
  ["M9", 546.888, 336.880],
  ["M9", 546.888, 342.880],
  ["M9", 546.888, 348.880],
  ["M9", 596.888, 336.880],
  ["M9", 596.888, 342.880],
  ["M9", 596.888, 348.880],
  ["M9", 646.888, 336.880],
  ["M9", 646.888, 342.880],
  ["M9", 646.888, 348.880],
  ["M9", 696.888, 336.880],
  ["M9", 696.888, 342.880],
  ["M9", 696.888, 348.880],
  ["M9", 746.888, 336.880],
  ["M9", 746.888, 342.880],
  ["M9", 746.888, 348.880],
  ["M9", 796.888, 336.880],
  ["M9", 796.888, 342.880],
  ["M9", 796.888, 348.880],
  ["M9", 846.888, 336.880],
  ["M9", 846.888, 342.880],
  ["M9", 846.888, 348.880],
  ["M9", 896.888, 336.880],
  ["M9", 896.888, 342.880],
  ["M9", 896.888, 348.880],
  ["M9", 946.888, 336.880],
  ["M9", 946.888, 342.880],
  ["M9", 946.888, 348.880],
  ["M9", 996.888, 336.880],
  ["M9", 996.888, 342.880],
  ["M9", 996.888, 348.880],
  ["M9", 1046.888, 336.880],
  ["M9", 1046.888, 342.880],
  ["M9", 1046.888, 348.880],
  ["M9", 1096.888, 336.880],
  ["M9", 1096.888, 342.880],
  ["M9", 1096.888, 348.880],
  ["M9",  46.888, 386.880],
  ["M9",  46.888, 392.880],
  ["M9",  46.888, 398.880],
  ["M9",  96.888, 386.880],
  ["M9",  96.888, 392.880],
  ["M9",  96.888, 398.880],
  ["M9", 146.888, 386.880],
  ["M9", 146.888, 392.880],
  ["M9", 146.888, 398.880],
  ["M9", 196.888, 386.880],
  ["M9", 196.888, 392.880],
  ["M9", 196.888, 398.880],
  ["M9", 246.888, 386.880],
  ["M9", 246.888, 392.880],
  ["M9", 246.888, 398.880],
  ["M9", 296.888, 386.880],
  ["M9", 296.888, 392.880],
  ["M9", 296.888, 398.880],
  ["M9", 346.888, 386.880],
  ["M9", 346.888, 392.880],
  ["M9", 346.888, 398.880],
  ["M9", 396.888, 386.880],
  ["M9", 396.888, 392.880],
  ["M9", 396.888, 398.880],
  ["M9", 446.888, 386.880],
  ["M9", 446.888, 392.880],
  ["M9", 446.888, 398.880],
  ["M9", 496.888, 386.880],
  ["M9", 496.888, 392.880],
  ["M9", 496.888, 398.880],
  ["M9", 546.888, 386.880],
  ["M9", 546.888, 392.880],
  ["M9", 546.888, 398.880],
  ["M9", 596.888, 386.880],
  ["M9", 596.888, 392.880],
  ["M9", 596.888, 398.880],
  ["M9", 646.888, 386.880],
  ["M9", 646.888, 392.880],
  ["M9", 646.888, 398.880],
  ["M9", 696.888, 386.880],
  ["M9", 696.888, 392.880],
  ["M9", 696.888, 398.880],
  ["M9", 746.888, 386.880],
  ["M9", 746.888, 392.880],
  ["M9", 746.888, 398.880],
  ["M9", 796.888, 386.880],
  ["M9", 796.888, 392.880],
  ["M9", 796.888, 398.880],
  ["M9", 846.888, 386.880],
  ["M9", 846.888, 392.880],
  ["M9", 846.888, 398.880],
  ["M9", 896.888, 386.880],
  ["M9", 896.888, 392.880],
  ["M9", 896.888, 398.880],
  ["M9", 946.888, 386.880],
  ["M9", 946.888, 392.880],
  ["M9", 946.888, 398.880],
  ["M9", 996.888, 386.880],
  ["M9", 996.888, 392.880],
  ["M9", 996.888, 398.880],
  ["M9", 1046.888, 386.880],
  ["M9", 1046.888, 392.880],
  ["M9", 1046.888, 398.880],
  ["M9", 1096.888, 386.880],
  ["M9", 1096.888, 392.880],
  ["M9", 1096.888, 398.880],
]

