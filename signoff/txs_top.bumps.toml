# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Written by signoff/bumps.tcl from build/txs_top/3_pdn.odb. Each rail has its own 50 um bump array over the die, VDD offset
# by 25 um in x and y, and the two sites of each rail nearest the monitor at (494.2, 202.9) feed its own
# supply. Every bump feeds the M9 straps of its rail under its 16 um pad.

[power.sources]
VDD = [
  ["M9",  50.000,  44.000],
  ["M9",  50.000,  50.000],
  ["M9",  50.000,  56.000],
  ["M9", 100.000,  44.000],
  ["M9", 100.000,  50.000],
  ["M9", 100.000,  56.000],
  ["M9", 150.000,  44.000],
  ["M9", 150.000,  50.000],
  ["M9", 150.000,  56.000],
  ["M9", 200.000,  44.000],
  ["M9", 200.000,  50.000],
  ["M9", 200.000,  56.000],
  ["M9", 250.000,  44.000],
  ["M9", 250.000,  50.000],
  ["M9", 250.000,  56.000],
  ["M9", 300.000,  44.000],
  ["M9", 300.000,  50.000],
  ["M9", 300.000,  56.000],
  ["M9", 350.000,  44.000],
  ["M9", 350.000,  50.000],
  ["M9", 350.000,  56.000],
  ["M9", 400.000,  44.000],
  ["M9", 400.000,  50.000],
  ["M9", 400.000,  56.000],
  ["M9", 450.000,  44.000],
  ["M9", 450.000,  50.000],
  ["M9", 450.000,  56.000],
  ["M9", 500.000,  44.000],
  ["M9", 500.000,  50.000],
  ["M9", 500.000,  56.000],
  ["M9", 550.000,  44.000],
  ["M9", 550.000,  50.000],
  ["M9", 550.000,  56.000],
  ["M9", 600.000,  44.000],
  ["M9", 600.000,  50.000],
  ["M9", 600.000,  56.000],
  ["M9", 650.000,  44.000],
  ["M9", 650.000,  50.000],
  ["M9", 650.000,  56.000],
  ["M9", 700.000,  44.000],
  ["M9", 700.000,  50.000],
  ["M9", 700.000,  56.000],
  ["M9", 750.000,  44.000],
  ["M9", 750.000,  50.000],
  ["M9", 750.000,  56.000],
  ["M9", 800.000,  44.000],
  ["M9", 800.000,  50.000],
  ["M9", 800.000,  56.000],
  ["M9", 850.000,  44.000],
  ["M9", 850.000,  50.000],
  ["M9", 850.000,  56.000],
  ["M9", 900.000,  44.000],
  ["M9", 900.000,  50.000],
  ["M9", 900.000,  56.000],
  ["M9", 950.000,  44.000],
  ["M9", 950.000,  50.000],
  ["M9", 950.000,  56.000],
  ["M9", 1000.000,  44.000],
  ["M9", 1000.000,  50.000],
  ["M9", 1000.000,  56.000],
  ["M9", 1050.000,  44.000],
  ["M9", 1050.000,  50.000],
  ["M9", 1050.000,  56.000],
  ["M9",  50.000,  94.000],
  ["M9",  50.000, 100.000],
  ["M9",  50.000, 106.000],
  ["M9", 100.000,  94.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 106.000],
  ["M9", 150.000,  94.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 106.000],
  ["M9", 200.000,  94.000],
  ["M9", 200.000, 100.000],
  ["M9", 200.000, 106.000],
  ["M9", 250.000,  94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 300.000,  94.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 106.000],
  ["M9", 350.000,  94.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 106.000],
  ["M9", 400.000,  94.000],
  ["M9", 400.000, 100.000],
  ["M9", 400.000, 106.000],
  ["M9", 450.000,  94.000],
  ["M9", 450.000, 100.000],
  ["M9", 450.000, 106.000],
  ["M9", 500.000,  94.000],
  ["M9", 500.000, 100.000],
  ["M9", 500.000, 106.000],
  ["M9", 550.000,  94.000],
  ["M9", 550.000, 100.000],
  ["M9", 550.000, 106.000],
  ["M9", 600.000,  94.000],
  ["M9", 600.000, 100.000],
  ["M9", 600.000, 106.000],
  ["M9", 650.000,  94.000],
  ["M9", 650.000, 100.000],
  ["M9", 650.000, 106.000],
  ["M9", 700.000,  94.000],
  ["M9", 700.000, 100.000],
  ["M9", 700.000, 106.000],
  ["M9", 750.000,  94.000],
  ["M9", 750.000, 100.000],
  ["M9", 750.000, 106.000],
  ["M9", 800.000,  94.000],
  ["M9", 800.000, 100.000],
  ["M9", 800.000, 106.000],
  ["M9", 850.000,  94.000],
  ["M9", 850.000, 100.000],
  ["M9", 850.000, 106.000],
  ["M9", 900.000,  94.000],
  ["M9", 900.000, 100.000],
  ["M9", 900.000, 106.000],
  ["M9", 950.000,  94.000],
  ["M9", 950.000, 100.000],
  ["M9", 950.000, 106.000],
  ["M9", 1000.000,  94.000],
  ["M9", 1000.000, 100.000],
  ["M9", 1000.000, 106.000],
  ["M9", 1050.000,  94.000],
  ["M9", 1050.000, 100.000],
  ["M9", 1050.000, 106.000],
  ["M9",  50.000, 144.000],
  ["M9",  50.000, 150.000],
  ["M9",  50.000, 156.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 156.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 156.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 150.000],
  ["M9", 200.000, 156.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 150.000],
  ["M9", 300.000, 156.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 156.000],
  ["M9", 400.000, 144.000],
  ["M9", 400.000, 150.000],
  ["M9", 400.000, 156.000],
  ["M9", 450.000, 144.000],
  ["M9", 450.000, 150.000],
  ["M9", 450.000, 156.000],
  ["M9", 500.000, 144.000],
  ["M9", 500.000, 150.000],
  ["M9", 500.000, 156.000],
  ["M9", 550.000, 144.000],
  ["M9", 550.000, 150.000],
  ["M9", 550.000, 156.000],
  ["M9", 600.000, 144.000],
  ["M9", 600.000, 150.000],
  ["M9", 600.000, 156.000],
  ["M9", 650.000, 144.000],
  ["M9", 650.000, 150.000],
  ["M9", 650.000, 156.000],
  ["M9", 700.000, 144.000],
  ["M9", 700.000, 150.000],
  ["M9", 700.000, 156.000],
  ["M9", 750.000, 144.000],
  ["M9", 750.000, 150.000],
  ["M9", 750.000, 156.000],
  ["M9", 800.000, 144.000],
  ["M9", 800.000, 150.000],
  ["M9", 800.000, 156.000],
  ["M9", 850.000, 144.000],
  ["M9", 850.000, 150.000],
  ["M9", 850.000, 156.000],
  ["M9", 900.000, 144.000],
  ["M9", 900.000, 150.000],
  ["M9", 900.000, 156.000],
  ["M9", 950.000, 144.000],
  ["M9", 950.000, 150.000],
  ["M9", 950.000, 156.000],
  ["M9", 1000.000, 144.000],
  ["M9", 1000.000, 150.000],
  ["M9", 1000.000, 156.000],
  ["M9", 1050.000, 144.000],
  ["M9", 1050.000, 150.000],
  ["M9", 1050.000, 156.000],
  ["M9",  50.000, 194.000],
  ["M9",  50.000, 200.000],
  ["M9",  50.000, 206.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 206.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 200.000],
  ["M9", 150.000, 206.000],
  ["M9", 200.000, 194.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 206.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 300.000, 194.000],
  ["M9", 300.000, 200.000],
  ["M9", 300.000, 206.000],
  ["M9", 350.000, 194.000],
  ["M9", 350.000, 200.000],
  ["M9", 350.000, 206.000],
  ["M9", 400.000, 194.000],
  ["M9", 400.000, 200.000],
  ["M9", 400.000, 206.000],
  ["M9", 550.000, 194.000],
  ["M9", 550.000, 200.000],
  ["M9", 550.000, 206.000],
  ["M9", 600.000, 194.000],
  ["M9", 600.000, 200.000],
  ["M9", 600.000, 206.000],
  ["M9", 650.000, 194.000],
  ["M9", 650.000, 200.000],
  ["M9", 650.000, 206.000],
  ["M9", 700.000, 194.000],
  ["M9", 700.000, 200.000],
  ["M9", 700.000, 206.000],
  ["M9", 750.000, 194.000],
  ["M9", 750.000, 200.000],
  ["M9", 750.000, 206.000],
  ["M9", 800.000, 194.000],
  ["M9", 800.000, 200.000],
  ["M9", 800.000, 206.000],
  ["M9", 850.000, 194.000],
  ["M9", 850.000, 200.000],
  ["M9", 850.000, 206.000],
  ["M9", 900.000, 194.000],
  ["M9", 900.000, 200.000],
  ["M9", 900.000, 206.000],
  ["M9", 950.000, 194.000],
  ["M9", 950.000, 200.000],
  ["M9", 950.000, 206.000],
  ["M9", 1000.000, 194.000],
  ["M9", 1000.000, 200.000],
  ["M9", 1000.000, 206.000],
  ["M9", 1050.000, 194.000],
  ["M9", 1050.000, 200.000],
  ["M9", 1050.000, 206.000],
  ["M9",  50.000, 244.000],
  ["M9",  50.000, 250.000],
  ["M9",  50.000, 256.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 250.000],
  ["M9", 100.000, 256.000],
  ["M9", 150.000, 244.000],
  ["M9", 150.000, 250.000],
  ["M9", 150.000, 256.000],
  ["M9", 200.000, 244.000],
  ["M9", 200.000, 250.000],
  ["M9", 200.000, 256.000],
  ["M9", 250.000, 244.000],
  ["M9", 250.000, 250.000],
  ["M9", 250.000, 256.000],
  ["M9", 300.000, 244.000],
  ["M9", 300.000, 250.000],
  ["M9", 300.000, 256.000],
  ["M9", 350.000, 244.000],
  ["M9", 350.000, 250.000],
  ["M9", 350.000, 256.000],
  ["M9", 400.000, 244.000],
  ["M9", 400.000, 250.000],
  ["M9", 400.000, 256.000],
  ["M9", 450.000, 244.000],
  ["M9", 450.000, 250.000],
  ["M9", 450.000, 256.000],
  ["M9", 500.000, 244.000],
  ["M9", 500.000, 250.000],
  ["M9", 500.000, 256.000],
  ["M9", 550.000, 244.000],
  ["M9", 550.000, 250.000],
  ["M9", 550.000, 256.000],
  ["M9", 600.000, 244.000],
  ["M9", 600.000, 250.000],
  ["M9", 600.000, 256.000],
  ["M9", 650.000, 244.000],
  ["M9", 650.000, 250.000],
  ["M9", 650.000, 256.000],
  ["M9", 700.000, 244.000],
  ["M9", 700.000, 250.000],
  ["M9", 700.000, 256.000],
  ["M9", 750.000, 244.000],
  ["M9", 750.000, 250.000],
  ["M9", 750.000, 256.000],
  ["M9", 800.000, 244.000],
  ["M9", 800.000, 250.000],
  ["M9", 800.000, 256.000],
  ["M9", 850.000, 244.000],
  ["M9", 850.000, 250.000],
  ["M9", 850.000, 256.000],
  ["M9", 900.000, 244.000],
  ["M9", 900.000, 250.000],
  ["M9", 900.000, 256.000],
  ["M9", 950.000, 244.000],
  ["M9", 950.000, 250.000],
  ["M9", 950.000, 256.000],
  ["M9", 1000.000, 244.000],
  ["M9", 1000.000, 250.000],
  ["M9", 1000.000, 256.000],
  ["M9", 1050.000, 244.000],
  ["M9", 1050.000, 250.000],
  ["M9", 1050.000, 256.000],
  ["M9",  50.000, 294.000],
  ["M9",  50.000, 300.000],
  ["M9",  50.000, 306.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 300.000],
  ["M9", 100.000, 306.000],
  ["M9", 150.000, 294.000],
  ["M9", 150.000, 300.000],
  ["M9", 150.000, 306.000],
  ["M9", 200.000, 294.000],
  ["M9", 200.000, 300.000],
  ["M9", 200.000, 306.000],
  ["M9", 250.000, 294.000],
  ["M9", 250.000, 300.000],
  ["M9", 250.000, 306.000],
  ["M9", 300.000, 294.000],
  ["M9", 300.000, 300.000],
  ["M9", 300.000, 306.000],
  ["M9", 350.000, 294.000],
  ["M9", 350.000, 300.000],
  ["M9", 350.000, 306.000],
  ["M9", 400.000, 294.000],
  ["M9", 400.000, 300.000],
  ["M9", 400.000, 306.000],
  ["M9", 450.000, 294.000],
  ["M9", 450.000, 300.000],
  ["M9", 450.000, 306.000],
  ["M9", 500.000, 294.000],
  ["M9", 500.000, 300.000],
  ["M9", 500.000, 306.000],
  ["M9", 550.000, 294.000],
  ["M9", 550.000, 300.000],
  ["M9", 550.000, 306.000],
  ["M9", 600.000, 294.000],
  ["M9", 600.000, 300.000],
  ["M9", 600.000, 306.000],
  ["M9", 650.000, 294.000],
  ["M9", 650.000, 300.000],
  ["M9", 650.000, 306.000],
  ["M9", 700.000, 294.000],
  ["M9", 700.000, 300.000],
  ["M9", 700.000, 306.000],
  ["M9", 750.000, 294.000],
  ["M9", 750.000, 300.000],
  ["M9", 750.000, 306.000],
  ["M9", 800.000, 294.000],
  ["M9", 800.000, 300.000],
  ["M9", 800.000, 306.000],
  ["M9", 850.000, 294.000],
  ["M9", 850.000, 300.000],
  ["M9", 850.000, 306.000],
  ["M9", 900.000, 294.000],
  ["M9", 900.000, 300.000],
  ["M9", 900.000, 306.000],
  ["M9", 950.000, 294.000],
  ["M9", 950.000, 300.000],
  ["M9", 950.000, 306.000],
  ["M9", 1000.000, 294.000],
  ["M9", 1000.000, 300.000],
  ["M9", 1000.000, 306.000],
  ["M9", 1050.000, 294.000],
  ["M9", 1050.000, 300.000],
  ["M9", 1050.000, 306.000],
  ["M9",  50.000, 344.000],
  ["M9",  50.000, 350.000],
  ["M9",  50.000, 356.000],
  ["M9", 100.000, 344.000],
  ["M9", 100.000, 350.000],
  ["M9", 100.000, 356.000],
  ["M9", 150.000, 344.000],
  ["M9", 150.000, 350.000],
  ["M9", 150.000, 356.000],
  ["M9", 200.000, 344.000],
  ["M9", 200.000, 350.000],
  ["M9", 200.000, 356.000],
  ["M9", 250.000, 344.000],
  ["M9", 250.000, 350.000],
  ["M9", 250.000, 356.000],
  ["M9", 300.000, 344.000],
  ["M9", 300.000, 350.000],
  ["M9", 300.000, 356.000],
  ["M9", 350.000, 344.000],
  ["M9", 350.000, 350.000],
  ["M9", 350.000, 356.000],
  ["M9", 400.000, 344.000],
  ["M9", 400.000, 350.000],
  ["M9", 400.000, 356.000],
  ["M9", 450.000, 344.000],
  ["M9", 450.000, 350.000],
  ["M9", 450.000, 356.000],
  ["M9", 500.000, 344.000],
  ["M9", 500.000, 350.000],
  ["M9", 500.000, 356.000],
  ["M9", 550.000, 344.000],
  ["M9", 550.000, 350.000],
  ["M9", 550.000, 356.000],
  ["M9", 600.000, 344.000],
  ["M9", 600.000, 350.000],
  ["M9", 600.000, 356.000],
  ["M9", 650.000, 344.000],
  ["M9", 650.000, 350.000],
  ["M9", 650.000, 356.000],
  ["M9", 700.000, 344.000],
  ["M9", 700.000, 350.000],
  ["M9", 700.000, 356.000],
  ["M9", 750.000, 344.000],
  ["M9", 750.000, 350.000],
  ["M9", 750.000, 356.000],
  ["M9", 800.000, 344.000],
  ["M9", 800.000, 350.000],
  ["M9", 800.000, 356.000],
  ["M9", 850.000, 344.000],
  ["M9", 850.000, 350.000],
  ["M9", 850.000, 356.000],
  ["M9", 900.000, 344.000],
  ["M9", 900.000, 350.000],
  ["M9", 900.000, 356.000],
  ["M9", 950.000, 344.000],
  ["M9", 950.000, 350.000],
  ["M9", 950.000, 356.000],
  ["M9", 1000.000, 344.000],
  ["M9", 1000.000, 350.000],
  ["M9", 1000.000, 356.000],
  ["M9", 1050.000, 344.000],
  ["M9", 1050.000, 350.000],
  ["M9", 1050.000, 356.000],
]

VSS = [
  ["M9",  25.000,  19.000],
  ["M9",  25.000,  25.000],
  ["M9",  25.000,  31.000],
  ["M9",  75.000,  19.000],
  ["M9",  75.000,  25.000],
  ["M9",  75.000,  31.000],
  ["M9", 125.000,  19.000],
  ["M9", 125.000,  25.000],
  ["M9", 125.000,  31.000],
  ["M9", 175.000,  19.000],
  ["M9", 175.000,  25.000],
  ["M9", 175.000,  31.000],
  ["M9", 225.000,  19.000],
  ["M9", 225.000,  25.000],
  ["M9", 225.000,  31.000],
  ["M9", 275.000,  19.000],
  ["M9", 275.000,  25.000],
  ["M9", 275.000,  31.000],
  ["M9", 325.000,  19.000],
  ["M9", 325.000,  25.000],
  ["M9", 325.000,  31.000],
  ["M9", 375.000,  19.000],
  ["M9", 375.000,  25.000],
  ["M9", 375.000,  31.000],
  ["M9", 425.000,  19.000],
  ["M9", 425.000,  25.000],
  ["M9", 425.000,  31.000],
  ["M9", 475.000,  19.000],
  ["M9", 475.000,  25.000],
  ["M9", 475.000,  31.000],
  ["M9", 525.000,  19.000],
  ["M9", 525.000,  25.000],
  ["M9", 525.000,  31.000],
  ["M9", 575.000,  19.000],
  ["M9", 575.000,  25.000],
  ["M9", 575.000,  31.000],
  ["M9", 625.000,  19.000],
  ["M9", 625.000,  25.000],
  ["M9", 625.000,  31.000],
  ["M9", 675.000,  19.000],
  ["M9", 675.000,  25.000],
  ["M9", 675.000,  31.000],
  ["M9", 725.000,  19.000],
  ["M9", 725.000,  25.000],
  ["M9", 725.000,  31.000],
  ["M9", 775.000,  19.000],
  ["M9", 775.000,  25.000],
  ["M9", 775.000,  31.000],
  ["M9", 825.000,  19.000],
  ["M9", 825.000,  25.000],
  ["M9", 825.000,  31.000],
  ["M9", 875.000,  19.000],
  ["M9", 875.000,  25.000],
  ["M9", 875.000,  31.000],
  ["M9", 925.000,  19.000],
  ["M9", 925.000,  25.000],
  ["M9", 925.000,  31.000],
  ["M9", 975.000,  19.000],
  ["M9", 975.000,  25.000],
  ["M9", 975.000,  31.000],
  ["M9", 1025.000,  19.000],
  ["M9", 1025.000,  25.000],
  ["M9", 1025.000,  31.000],
  ["M9", 1075.000,  19.000],
  ["M9", 1075.000,  25.000],
  ["M9", 1075.000,  31.000],
  ["M9",  25.000,  69.000],
  ["M9",  25.000,  75.000],
  ["M9",  25.000,  81.000],
  ["M9",  75.000,  69.000],
  ["M9",  75.000,  75.000],
  ["M9",  75.000,  81.000],
  ["M9", 125.000,  69.000],
  ["M9", 125.000,  75.000],
  ["M9", 125.000,  81.000],
  ["M9", 175.000,  69.000],
  ["M9", 175.000,  75.000],
  ["M9", 175.000,  81.000],
  ["M9", 225.000,  69.000],
  ["M9", 225.000,  75.000],
  ["M9", 225.000,  81.000],
  ["M9", 275.000,  69.000],
  ["M9", 275.000,  75.000],
  ["M9", 275.000,  81.000],
  ["M9", 325.000,  69.000],
  ["M9", 325.000,  75.000],
  ["M9", 325.000,  81.000],
  ["M9", 375.000,  69.000],
  ["M9", 375.000,  75.000],
  ["M9", 375.000,  81.000],
  ["M9", 425.000,  69.000],
  ["M9", 425.000,  75.000],
  ["M9", 425.000,  81.000],
  ["M9", 475.000,  69.000],
  ["M9", 475.000,  75.000],
  ["M9", 475.000,  81.000],
  ["M9", 525.000,  69.000],
  ["M9", 525.000,  75.000],
  ["M9", 525.000,  81.000],
  ["M9", 575.000,  69.000],
  ["M9", 575.000,  75.000],
  ["M9", 575.000,  81.000],
  ["M9", 625.000,  69.000],
  ["M9", 625.000,  75.000],
  ["M9", 625.000,  81.000],
  ["M9", 675.000,  69.000],
  ["M9", 675.000,  75.000],
  ["M9", 675.000,  81.000],
  ["M9", 725.000,  69.000],
  ["M9", 725.000,  75.000],
  ["M9", 725.000,  81.000],
  ["M9", 775.000,  69.000],
  ["M9", 775.000,  75.000],
  ["M9", 775.000,  81.000],
  ["M9", 825.000,  69.000],
  ["M9", 825.000,  75.000],
  ["M9", 825.000,  81.000],
  ["M9", 875.000,  69.000],
  ["M9", 875.000,  75.000],
  ["M9", 875.000,  81.000],
  ["M9", 925.000,  69.000],
  ["M9", 925.000,  75.000],
  ["M9", 925.000,  81.000],
  ["M9", 975.000,  69.000],
  ["M9", 975.000,  75.000],
  ["M9", 975.000,  81.000],
  ["M9", 1025.000,  69.000],
  ["M9", 1025.000,  75.000],
  ["M9", 1025.000,  81.000],
  ["M9", 1075.000,  69.000],
  ["M9", 1075.000,  75.000],
  ["M9", 1075.000,  81.000],
  ["M9",  25.000, 119.000],
  ["M9",  25.000, 125.000],
  ["M9",  25.000, 131.000],
  ["M9",  75.000, 119.000],
  ["M9",  75.000, 125.000],
  ["M9",  75.000, 131.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 131.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 131.000],
  ["M9", 225.000, 119.000],
  ["M9", 225.000, 125.000],
  ["M9", 225.000, 131.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 125.000],
  ["M9", 275.000, 131.000],
  ["M9", 325.000, 119.000],
  ["M9", 325.000, 125.000],
  ["M9", 325.000, 131.000],
  ["M9", 375.000, 119.000],
  ["M9", 375.000, 125.000],
  ["M9", 375.000, 131.000],
  ["M9", 425.000, 119.000],
  ["M9", 425.000, 125.000],
  ["M9", 425.000, 131.000],
  ["M9", 475.000, 119.000],
  ["M9", 475.000, 125.000],
  ["M9", 475.000, 131.000],
  ["M9", 525.000, 119.000],
  ["M9", 525.000, 125.000],
  ["M9", 525.000, 131.000],
  ["M9", 575.000, 119.000],
  ["M9", 575.000, 125.000],
  ["M9", 575.000, 131.000],
  ["M9", 625.000, 119.000],
  ["M9", 625.000, 125.000],
  ["M9", 625.000, 131.000],
  ["M9", 675.000, 119.000],
  ["M9", 675.000, 125.000],
  ["M9", 675.000, 131.000],
  ["M9", 725.000, 119.000],
  ["M9", 725.000, 125.000],
  ["M9", 725.000, 131.000],
  ["M9", 775.000, 119.000],
  ["M9", 775.000, 125.000],
  ["M9", 775.000, 131.000],
  ["M9", 825.000, 119.000],
  ["M9", 825.000, 125.000],
  ["M9", 825.000, 131.000],
  ["M9", 875.000, 119.000],
  ["M9", 875.000, 125.000],
  ["M9", 875.000, 131.000],
  ["M9", 925.000, 119.000],
  ["M9", 925.000, 125.000],
  ["M9", 925.000, 131.000],
  ["M9", 975.000, 119.000],
  ["M9", 975.000, 125.000],
  ["M9", 975.000, 131.000],
  ["M9", 1025.000, 119.000],
  ["M9", 1025.000, 125.000],
  ["M9", 1025.000, 131.000],
  ["M9", 1075.000, 119.000],
  ["M9", 1075.000, 125.000],
  ["M9", 1075.000, 131.000],
  ["M9",  25.000, 169.000],
  ["M9",  25.000, 175.000],
  ["M9",  25.000, 181.000],
  ["M9",  75.000, 169.000],
  ["M9",  75.000, 175.000],
  ["M9",  75.000, 181.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 181.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 175.000],
  ["M9", 175.000, 181.000],
  ["M9", 225.000, 169.000],
  ["M9", 225.000, 175.000],
  ["M9", 225.000, 181.000],
  ["M9", 275.000, 169.000],
  ["M9", 275.000, 175.000],
  ["M9", 275.000, 181.000],
  ["M9", 325.000, 169.000],
  ["M9", 325.000, 175.000],
  ["M9", 325.000, 181.000],
  ["M9", 375.000, 169.000],
  ["M9", 375.000, 175.000],
  ["M9", 375.000, 181.000],
  ["M9", 425.000, 169.000],
  ["M9", 425.000, 175.000],
  ["M9", 425.000, 181.000],
  ["M9", 525.000, 169.000],
  ["M9", 525.000, 175.000],
  ["M9", 525.000, 181.000],
  ["M9", 575.000, 169.000],
  ["M9", 575.000, 175.000],
  ["M9", 575.000, 181.000],
  ["M9", 625.000, 169.000],
  ["M9", 625.000, 175.000],
  ["M9", 625.000, 181.000],
  ["M9", 675.000, 169.000],
  ["M9", 675.000, 175.000],
  ["M9", 675.000, 181.000],
  ["M9", 725.000, 169.000],
  ["M9", 725.000, 175.000],
  ["M9", 725.000, 181.000],
  ["M9", 775.000, 169.000],
  ["M9", 775.000, 175.000],
  ["M9", 775.000, 181.000],
  ["M9", 825.000, 169.000],
  ["M9", 825.000, 175.000],
  ["M9", 825.000, 181.000],
  ["M9", 875.000, 169.000],
  ["M9", 875.000, 175.000],
  ["M9", 875.000, 181.000],
  ["M9", 925.000, 169.000],
  ["M9", 925.000, 175.000],
  ["M9", 925.000, 181.000],
  ["M9", 975.000, 169.000],
  ["M9", 975.000, 175.000],
  ["M9", 975.000, 181.000],
  ["M9", 1025.000, 169.000],
  ["M9", 1025.000, 175.000],
  ["M9", 1025.000, 181.000],
  ["M9", 1075.000, 169.000],
  ["M9", 1075.000, 175.000],
  ["M9", 1075.000, 181.000],
  ["M9",  25.000, 219.000],
  ["M9",  25.000, 225.000],
  ["M9",  25.000, 231.000],
  ["M9",  75.000, 219.000],
  ["M9",  75.000, 225.000],
  ["M9",  75.000, 231.000],
  ["M9", 125.000, 219.000],
  ["M9", 125.000, 225.000],
  ["M9", 125.000, 231.000],
  ["M9", 175.000, 219.000],
  ["M9", 175.000, 225.000],
  ["M9", 175.000, 231.000],
  ["M9", 225.000, 219.000],
  ["M9", 225.000, 225.000],
  ["M9", 225.000, 231.000],
  ["M9", 275.000, 219.000],
  ["M9", 275.000, 225.000],
  ["M9", 275.000, 231.000],
  ["M9", 325.000, 219.000],
  ["M9", 325.000, 225.000],
  ["M9", 325.000, 231.000],
  ["M9", 375.000, 219.000],
  ["M9", 375.000, 225.000],
  ["M9", 375.000, 231.000],
  ["M9", 425.000, 219.000],
  ["M9", 425.000, 225.000],
  ["M9", 425.000, 231.000],
  ["M9", 525.000, 219.000],
  ["M9", 525.000, 225.000],
  ["M9", 525.000, 231.000],
  ["M9", 575.000, 219.000],
  ["M9", 575.000, 225.000],
  ["M9", 575.000, 231.000],
  ["M9", 625.000, 219.000],
  ["M9", 625.000, 225.000],
  ["M9", 625.000, 231.000],
  ["M9", 675.000, 219.000],
  ["M9", 675.000, 225.000],
  ["M9", 675.000, 231.000],
  ["M9", 725.000, 219.000],
  ["M9", 725.000, 225.000],
  ["M9", 725.000, 231.000],
  ["M9", 775.000, 219.000],
  ["M9", 775.000, 225.000],
  ["M9", 775.000, 231.000],
  ["M9", 825.000, 219.000],
  ["M9", 825.000, 225.000],
  ["M9", 825.000, 231.000],
  ["M9", 875.000, 219.000],
  ["M9", 875.000, 225.000],
  ["M9", 875.000, 231.000],
  ["M9", 925.000, 219.000],
  ["M9", 925.000, 225.000],
  ["M9", 925.000, 231.000],
  ["M9", 975.000, 219.000],
  ["M9", 975.000, 225.000],
  ["M9", 975.000, 231.000],
  ["M9", 1025.000, 219.000],
  ["M9", 1025.000, 225.000],
  ["M9", 1025.000, 231.000],
  ["M9", 1075.000, 219.000],
  ["M9", 1075.000, 225.000],
  ["M9", 1075.000, 231.000],
  ["M9",  25.000, 269.000],
  ["M9",  25.000, 275.000],
  ["M9",  25.000, 281.000],
  ["M9",  75.000, 269.000],
  ["M9",  75.000, 275.000],
  ["M9",  75.000, 281.000],
  ["M9", 125.000, 269.000],
  ["M9", 125.000, 275.000],
  ["M9", 125.000, 281.000],
  ["M9", 175.000, 269.000],
  ["M9", 175.000, 275.000],
  ["M9", 175.000, 281.000],
  ["M9", 225.000, 269.000],
  ["M9", 225.000, 275.000],
  ["M9", 225.000, 281.000],
  ["M9", 275.000, 269.000],
  ["M9", 275.000, 275.000],
  ["M9", 275.000, 281.000],
  ["M9", 325.000, 269.000],
  ["M9", 325.000, 275.000],
  ["M9", 325.000, 281.000],
  ["M9", 375.000, 269.000],
  ["M9", 375.000, 275.000],
  ["M9", 375.000, 281.000],
  ["M9", 425.000, 269.000],
  ["M9", 425.000, 275.000],
  ["M9", 425.000, 281.000],
  ["M9", 475.000, 269.000],
  ["M9", 475.000, 275.000],
  ["M9", 475.000, 281.000],
  ["M9", 525.000, 269.000],
  ["M9", 525.000, 275.000],
  ["M9", 525.000, 281.000],
  ["M9", 575.000, 269.000],
  ["M9", 575.000, 275.000],
  ["M9", 575.000, 281.000],
  ["M9", 625.000, 269.000],
  ["M9", 625.000, 275.000],
  ["M9", 625.000, 281.000],
  ["M9", 675.000, 269.000],
  ["M9", 675.000, 275.000],
  ["M9", 675.000, 281.000],
  ["M9", 725.000, 269.000],
  ["M9", 725.000, 275.000],
  ["M9", 725.000, 281.000],
  ["M9", 775.000, 269.000],
  ["M9", 775.000, 275.000],
  ["M9", 775.000, 281.000],
  ["M9", 825.000, 269.000],
  ["M9", 825.000, 275.000],
  ["M9", 825.000, 281.000],
  ["M9", 875.000, 269.000],
  ["M9", 875.000, 275.000],
  ["M9", 875.000, 281.000],
  ["M9", 925.000, 269.000],
  ["M9", 925.000, 275.000],
  ["M9", 925.000, 281.000],
  ["M9", 975.000, 269.000],
  ["M9", 975.000, 275.000],
  ["M9", 975.000, 281.000],
  ["M9", 1025.000, 269.000],
  ["M9", 1025.000, 275.000],
  ["M9", 1025.000, 281.000],
  ["M9", 1075.000, 269.000],
  ["M9", 1075.000, 275.000],
  ["M9", 1075.000, 281.000],
  ["M9",  25.000, 319.000],
  ["M9",  25.000, 325.000],
  ["M9",  25.000, 331.000],
  ["M9",  75.000, 319.000],
  ["M9",  75.000, 325.000],
  ["M9",  75.000, 331.000],
  ["M9", 125.000, 319.000],
  ["M9", 125.000, 325.000],
  ["M9", 125.000, 331.000],
  ["M9", 175.000, 319.000],
  ["M9", 175.000, 325.000],
  ["M9", 175.000, 331.000],
  ["M9", 225.000, 319.000],
  ["M9", 225.000, 325.000],
  ["M9", 225.000, 331.000],
  ["M9", 275.000, 319.000],
  ["M9", 275.000, 325.000],
  ["M9", 275.000, 331.000],
  ["M9", 325.000, 319.000],
  ["M9", 325.000, 325.000],
  ["M9", 325.000, 331.000],
  ["M9", 375.000, 319.000],
  ["M9", 375.000, 325.000],
  ["M9", 375.000, 331.000],
  ["M9", 425.000, 319.000],
  ["M9", 425.000, 325.000],
  ["M9", 425.000, 331.000],
  ["M9", 475.000, 319.000],
  ["M9", 475.000, 325.000],
  ["M9", 475.000, 331.000],
  ["M9", 525.000, 319.000],
  ["M9", 525.000, 325.000],
  ["M9", 525.000, 331.000],
  ["M9", 575.000, 319.000],
  ["M9", 575.000, 325.000],
  ["M9", 575.000, 331.000],
  ["M9", 625.000, 319.000],
  ["M9", 625.000, 325.000],
  ["M9", 625.000, 331.000],
  ["M9", 675.000, 319.000],
  ["M9", 675.000, 325.000],
  ["M9", 675.000, 331.000],
  ["M9", 725.000, 319.000],
  ["M9", 725.000, 325.000],
  ["M9", 725.000, 331.000],
  ["M9", 775.000, 319.000],
  ["M9", 775.000, 325.000],
  ["M9", 775.000, 331.000],
  ["M9", 825.000, 319.000],
  ["M9", 825.000, 325.000],
  ["M9", 825.000, 331.000],
  ["M9", 875.000, 319.000],
  ["M9", 875.000, 325.000],
  ["M9", 875.000, 331.000],
  ["M9", 925.000, 319.000],
  ["M9", 925.000, 325.000],
  ["M9", 925.000, 331.000],
  ["M9", 975.000, 319.000],
  ["M9", 975.000, 325.000],
  ["M9", 975.000, 331.000],
  ["M9", 1025.000, 319.000],
  ["M9", 1025.000, 325.000],
  ["M9", 1025.000, 331.000],
  ["M9", 1075.000, 319.000],
  ["M9", 1075.000, 325.000],
  ["M9", 1075.000, 331.000],
  ["M9",  25.000, 369.000],
  ["M9",  25.000, 375.000],
  ["M9",  25.000, 381.000],
  ["M9",  75.000, 369.000],
  ["M9",  75.000, 375.000],
  ["M9",  75.000, 381.000],
  ["M9", 125.000, 369.000],
  ["M9", 125.000, 375.000],
  ["M9", 125.000, 381.000],
  ["M9", 175.000, 369.000],
  ["M9", 175.000, 375.000],
  ["M9", 175.000, 381.000],
  ["M9", 225.000, 369.000],
  ["M9", 225.000, 375.000],
  ["M9", 225.000, 381.000],
  ["M9", 275.000, 369.000],
  ["M9", 275.000, 375.000],
  ["M9", 275.000, 381.000],
  ["M9", 325.000, 369.000],
  ["M9", 325.000, 375.000],
  ["M9", 325.000, 381.000],
  ["M9", 375.000, 369.000],
  ["M9", 375.000, 375.000],
  ["M9", 375.000, 381.000],
  ["M9", 425.000, 369.000],
  ["M9", 425.000, 375.000],
  ["M9", 425.000, 381.000],
  ["M9", 475.000, 369.000],
  ["M9", 475.000, 375.000],
  ["M9", 475.000, 381.000],
  ["M9", 525.000, 369.000],
  ["M9", 525.000, 375.000],
  ["M9", 525.000, 381.000],
  ["M9", 575.000, 369.000],
  ["M9", 575.000, 375.000],
  ["M9", 575.000, 381.000],
  ["M9", 625.000, 369.000],
  ["M9", 625.000, 375.000],
  ["M9", 625.000, 381.000],
  ["M9", 675.000, 369.000],
  ["M9", 675.000, 375.000],
  ["M9", 675.000, 381.000],
  ["M9", 725.000, 369.000],
  ["M9", 725.000, 375.000],
  ["M9", 725.000, 381.000],
  ["M9", 775.000, 369.000],
  ["M9", 775.000, 375.000],
  ["M9", 775.000, 381.000],
  ["M9", 825.000, 369.000],
  ["M9", 825.000, 375.000],
  ["M9", 825.000, 381.000],
  ["M9", 875.000, 369.000],
  ["M9", 875.000, 375.000],
  ["M9", 875.000, 381.000],
  ["M9", 925.000, 369.000],
  ["M9", 925.000, 375.000],
  ["M9", 925.000, 381.000],
  ["M9", 975.000, 369.000],
  ["M9", 975.000, 375.000],
  ["M9", 975.000, 381.000],
  ["M9", 1025.000, 369.000],
  ["M9", 1025.000, 375.000],
  ["M9", 1025.000, 381.000],
  ["M9", 1075.000, 369.000],
  ["M9", 1075.000, 375.000],
  ["M9", 1075.000, 381.000],
]

