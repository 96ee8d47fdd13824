# ----------------------------------------------------------------
# txs_top.bumps.toml  bump feed points of the top's supply grid
# ----------------------------------------------------------------

# Each rail has its own 50 um array over the 986 x 376 um die, VSS offset by 25 um in x and y, and the two sites
# of each rail nearest the monitor (centre 440, 188) belong to its own supply. A bump feeds the M9 strap of its
# rail that runs through its centre at three points under its 16 um pad. Rewrite this file with
# signoff/bumps.tcl whenever the die or the M9 straps move.

[power.sources]
VDD = [
  ["M9",   25.0,   19.0], ["M9",   25.0,   25.0], ["M9",   25.0,   31.0],
  ["M9",   75.0,   19.0], ["M9",   75.0,   25.0], ["M9",   75.0,   31.0],
  ["M9",  125.0,   19.0], ["M9",  125.0,   25.0], ["M9",  125.0,   31.0],
  ["M9",  175.0,   19.0], ["M9",  175.0,   25.0], ["M9",  175.0,   31.0],
  ["M9",  225.0,   19.0], ["M9",  225.0,   25.0], ["M9",  225.0,   31.0],
  ["M9",  275.0,   19.0], ["M9",  275.0,   25.0], ["M9",  275.0,   31.0],
  ["M9",  325.0,   19.0], ["M9",  325.0,   25.0], ["M9",  325.0,   31.0],
  ["M9",  375.0,   19.0], ["M9",  375.0,   25.0], ["M9",  375.0,   31.0],
  ["M9",  425.0,   19.0], ["M9",  425.0,   25.0], ["M9",  425.0,   31.0],
  ["M9",  475.0,   19.0], ["M9",  475.0,   25.0], ["M9",  475.0,   31.0],
  ["M9",  525.0,   19.0], ["M9",  525.0,   25.0], ["M9",  525.0,   31.0],
  ["M9",  575.0,   19.0], ["M9",  575.0,   25.0], ["M9",  575.0,   31.0],
  ["M9",  625.0,   19.0], ["M9",  625.0,   25.0], ["M9",  625.0,   31.0],
  ["M9",  675.0,   19.0], ["M9",  675.0,   25.0], ["M9",  675.0,   31.0],
  ["M9",  725.0,   19.0], ["M9",  725.0,   25.0], ["M9",  725.0,   31.0],
  ["M9",  775.0,   19.0], ["M9",  775.0,   25.0], ["M9",  775.0,   31.0],
  ["M9",  825.0,   19.0], ["M9",  825.0,   25.0], ["M9",  825.0,   31.0],
  ["M9",  875.0,   19.0], ["M9",  875.0,   25.0], ["M9",  875.0,   31.0],
  ["M9",  925.0,   19.0], ["M9",  925.0,   25.0], ["M9",  925.0,   31.0],
  ["M9",  975.0,   19.0], ["M9",  975.0,   25.0], ["M9",  975.0,   31.0],
  ["M9",   25.0,   69.0], ["M9",   25.0,   75.0], ["M9",   25.0,   81.0],
  ["M9",   75.0,   69.0], ["M9",   75.0,   75.0], ["M9",   75.0,   81.0],
  ["M9",  125.0,   69.0], ["M9",  125.0,   75.0], ["M9",  125.0,   81.0],
  ["M9",  175.0,   69.0], ["M9",  175.0,   75.0], ["M9",  175.0,   81.0],
  ["M9",  225.0,   69.0], ["M9",  225.0,   75.0], ["M9",  225.0,   81.0],
  ["M9",  275.0,   69.0], ["M9",  275.0,   75.0], ["M9",  275.0,   81.0],
  ["M9",  325.0,   69.0], ["M9",  325.0,   75.0], ["M9",  325.0,   81.0],
  ["M9",  375.0,   69.0], ["M9",  375.0,   75.0], ["M9",  375.0,   81.0],
  ["M9",  425.0,   69.0], ["M9",  425.0,   75.0], ["M9",  425.0,   81.0],
  ["M9",  475.0,   69.0], ["M9",  475.0,   75.0], ["M9",  475.0,   81.0],
  ["M9",  525.0,   69.0], ["M9",  525.0,   75.0], ["M9",  525.0,   81.0],
  ["M9",  575.0,   69.0], ["M9",  575.0,   75.0], ["M9",  575.0,   81.0],
  ["M9",  625.0,   69.0], ["M9",  625.0,   75.0], ["M9",  625.0,   81.0],
  ["M9",  675.0,   69.0], ["M9",  675.0,   75.0], ["M9",  675.0,   81.0],
  ["M9",  725.0,   69.0], ["M9",  725.0,   75.0], ["M9",  725.0,   81.0],
  ["M9",  775.0,   69.0], ["M9",  775.0,   75.0], ["M9",  775.0,   81.0],
  ["M9",  825.0,   69.0], ["M9",  825.0,   75.0], ["M9",  825.0,   81.0],
  ["M9",  875.0,   69.0], ["M9",  875.0,   75.0], ["M9",  875.0,   81.0],
  ["M9",  925.0,   69.0], ["M9",  925.0,   75.0], ["M9",  925.0,   81.0],
  ["M9",  975.0,   69.0], ["M9",  975.0,   75.0], ["M9",  975.0,   81.0],
  ["M9",   25.0,  119.0], ["M9",   25.0,  125.0], ["M9",   25.0,  131.0],
  ["M9",   75.0,  119.0], ["M9",   75.0,  125.0], ["M9",   75.0,  131.0],
  ["M9",  125.0,  119.0], ["M9",  125.0,  125.0], ["M9",  125.0,  131.0],
  ["M9",  175.0,  119.0], ["M9",  175.0,  125.0], ["M9",  175.0,  131.0],
  ["M9",  225.0,  119.0], ["M9",  225.0,  125.0], ["M9",  225.0,  131.0],
  ["M9",  275.0,  119.0], ["M9",  275.0,  125.0], ["M9",  275.0,  131.0],
  ["M9",  325.0,  119.0], ["M9",  325.0,  125.0], ["M9",  325.0,  131.0],
  ["M9",  375.0,  119.0], ["M9",  375.0,  125.0], ["M9",  375.0,  131.0],
  ["M9",  425.0,  119.0], ["M9",  425.0,  125.0], ["M9",  425.0,  131.0],
  ["M9",  475.0,  119.0], ["M9",  475.0,  125.0], ["M9",  475.0,  131.0],
  ["M9",  525.0,  119.0], ["M9",  525.0,  125.0], ["M9",  525.0,  131.0],
  ["M9",  575.0,  119.0], ["M9",  575.0,  125.0], ["M9",  575.0,  131.0],
  ["M9",  625.0,  119.0], ["M9",  625.0,  125.0], ["M9",  625.0,  131.0],
  ["M9",  675.0,  119.0], ["M9",  675.0,  125.0], ["M9",  675.0,  131.0],
  ["M9",  725.0,  119.0], ["M9",  725.0,  125.0], ["M9",  725.0,  131.0],
  ["M9",  775.0,  119.0], ["M9",  775.0,  125.0], ["M9",  775.0,  131.0],
  ["M9",  825.0,  119.0], ["M9",  825.0,  125.0], ["M9",  825.0,  131.0],
  ["M9",  875.0,  119.0], ["M9",  875.0,  125.0], ["M9",  875.0,  131.0],
  ["M9",  925.0,  119.0], ["M9",  925.0,  125.0], ["M9",  925.0,  131.0],
  ["M9",  975.0,  119.0], ["M9",  975.0,  125.0], ["M9",  975.0,  131.0],
  ["M9",   25.0,  169.0], ["M9",   25.0,  175.0], ["M9",   25.0,  181.0],
  ["M9",   75.0,  169.0], ["M9",   75.0,  175.0], ["M9",   75.0,  181.0],
  ["M9",  125.0,  169.0], ["M9",  125.0,  175.0], ["M9",  125.0,  181.0],
  ["M9",  175.0,  169.0], ["M9",  175.0,  175.0], ["M9",  175.0,  181.0],
  ["M9",  225.0,  169.0], ["M9",  225.0,  175.0], ["M9",  225.0,  181.0],
  ["M9",  275.0,  169.0], ["M9",  275.0,  175.0], ["M9",  275.0,  181.0],
  ["M9",  325.0,  169.0], ["M9",  325.0,  175.0], ["M9",  325.0,  181.0],
  ["M9",  375.0,  169.0], ["M9",  375.0,  175.0], ["M9",  375.0,  181.0],
  ["M9",  525.0,  169.0], ["M9",  525.0,  175.0], ["M9",  525.0,  181.0],
  ["M9",  575.0,  169.0], ["M9",  575.0,  175.0], ["M9",  575.0,  181.0],
  ["M9",  625.0,  169.0], ["M9",  625.0,  175.0], ["M9",  625.0,  181.0],
  ["M9",  675.0,  169.0], ["M9",  675.0,  175.0], ["M9",  675.0,  181.0],
  ["M9",  725.0,  169.0], ["M9",  725.0,  175.0], ["M9",  725.0,  181.0],
  ["M9",  775.0,  169.0], ["M9",  775.0,  175.0], ["M9",  775.0,  181.0],
  ["M9",  825.0,  169.0], ["M9",  825.0,  175.0], ["M9",  825.0,  181.0],
  ["M9",  875.0,  169.0], ["M9",  875.0,  175.0], ["M9",  875.0,  181.0],
  ["M9",  925.0,  169.0], ["M9",  925.0,  175.0], ["M9",  925.0,  181.0],
  ["M9",  975.0,  169.0], ["M9",  975.0,  175.0], ["M9",  975.0,  181.0],
  ["M9",   25.0,  219.0], ["M9",   25.0,  225.0], ["M9",   25.0,  231.0],
  ["M9",   75.0,  219.0], ["M9",   75.0,  225.0], ["M9",   75.0,  231.0],
  ["M9",  125.0,  219.0], ["M9",  125.0,  225.0], ["M9",  125.0,  231.0],
  ["M9",  175.0,  219.0], ["M9",  175.0,  225.0], ["M9",  175.0,  231.0],
  ["M9",  225.0,  219.0], ["M9",  225.0,  225.0], ["M9",  225.0,  231.0],
  ["M9",  275.0,  219.0], ["M9",  275.0,  225.0], ["M9",  275.0,  231.0],
  ["M9",  325.0,  219.0], ["M9",  325.0,  225.0], ["M9",  325.0,  231.0],
  ["M9",  375.0,  219.0], ["M9",  375.0,  225.0], ["M9",  375.0,  231.0],
  ["M9",  425.0,  219.0], ["M9",  425.0,  225.0], ["M9",  425.0,  231.0],
  ["M9",  475.0,  219.0], ["M9",  475.0,  225.0], ["M9",  475.0,  231.0],
  ["M9",  525.0,  219.0], ["M9",  525.0,  225.0], ["M9",  525.0,  231.0],
  ["M9",  575.0,  219.0], ["M9",  575.0,  225.0], ["M9",  575.0,  231.0],
  ["M9",  625.0,  219.0], ["M9",  625.0,  225.0], ["M9",  625.0,  231.0],
  ["M9",  675.0,  219.0], ["M9",  675.0,  225.0], ["M9",  675.0,  231.0],
  ["M9",  725.0,  219.0], ["M9",  725.0,  225.0], ["M9",  725.0,  231.0],
  ["M9",  775.0,  219.0], ["M9",  775.0,  225.0], ["M9",  775.0,  231.0],
  ["M9",  825.0,  219.0], ["M9",  825.0,  225.0], ["M9",  825.0,  231.0],
  ["M9",  875.0,  219.0], ["M9",  875.0,  225.0], ["M9",  875.0,  231.0],
  ["M9",  925.0,  219.0], ["M9",  925.0,  225.0], ["M9",  925.0,  231.0],
  ["M9",  975.0,  219.0], ["M9",  975.0,  225.0], ["M9",  975.0,  231.0],
  ["M9",   25.0,  269.0], ["M9",   25.0,  275.0], ["M9",   25.0,  281.0],
  ["M9",   75.0,  269.0], ["M9",   75.0,  275.0], ["M9",   75.0,  281.0],
  ["M9",  125.0,  269.0], ["M9",  125.0,  275.0], ["M9",  125.0,  281.0],
  ["M9",  175.0,  269.0], ["M9",  175.0,  275.0], ["M9",  175.0,  281.0],
  ["M9",  225.0,  269.0], ["M9",  225.0,  275.0], ["M9",  225.0,  281.0],
  ["M9",  275.0,  269.0], ["M9",  275.0,  275.0], ["M9",  275.0,  281.0],
  ["M9",  325.0,  269.0], ["M9",  325.0,  275.0], ["M9",  325.0,  281.0],
  ["M9",  375.0,  269.0], ["M9",  375.0,  275.0], ["M9",  375.0,  281.0],
  ["M9",  425.0,  269.0], ["M9",  425.0,  275.0], ["M9",  425.0,  281.0],
  ["M9",  475.0,  269.0], ["M9",  475.0,  275.0], ["M9",  475.0,  281.0],
  ["M9",  525.0,  269.0], ["M9",  525.0,  275.0], ["M9",  525.0,  281.0],
  ["M9",  575.0,  269.0], ["M9",  575.0,  275.0], ["M9",  575.0,  281.0],
  ["M9",  625.0,  269.0], ["M9",  625.0,  275.0], ["M9",  625.0,  281.0],
  ["M9",  675.0,  269.0], ["M9",  675.0,  275.0], ["M9",  675.0,  281.0],
  ["M9",  725.0,  269.0], ["M9",  725.0,  275.0], ["M9",  725.0,  281.0],
  ["M9",  775.0,  269.0], ["M9",  775.0,  275.0], ["M9",  775.0,  281.0],
  ["M9",  825.0,  269.0], ["M9",  825.0,  275.0], ["M9",  825.0,  281.0],
  ["M9",  875.0,  269.0], ["M9",  875.0,  275.0], ["M9",  875.0,  281.0],
  ["M9",  925.0,  269.0], ["M9",  925.0,  275.0], ["M9",  925.0,  281.0],
  ["M9",  975.0,  269.0], ["M9",  975.0,  275.0], ["M9",  975.0,  281.0],
  ["M9",   25.0,  319.0], ["M9",   25.0,  325.0], ["M9",   25.0,  331.0],
  ["M9",   75.0,  319.0], ["M9",   75.0,  325.0], ["M9",   75.0,  331.0],
  ["M9",  125.0,  319.0], ["M9",  125.0,  325.0], ["M9",  125.0,  331.0],
  ["M9",  175.0,  319.0], ["M9",  175.0,  325.0], ["M9",  175.0,  331.0],
  ["M9",  225.0,  319.0], ["M9",  225.0,  325.0], ["M9",  225.0,  331.0],
  ["M9",  275.0,  319.0], ["M9",  275.0,  325.0], ["M9",  275.0,  331.0],
  ["M9",  325.0,  319.0], ["M9",  325.0,  325.0], ["M9",  325.0,  331.0],
  ["M9",  375.0,  319.0], ["M9",  375.0,  325.0], ["M9",  375.0,  331.0],
  ["M9",  425.0,  319.0], ["M9",  425.0,  325.0], ["M9",  425.0,  331.0],
  ["M9",  475.0,  319.0], ["M9",  475.0,  325.0], ["M9",  475.0,  331.0],
  ["M9",  525.0,  319.0], ["M9",  525.0,  325.0], ["M9",  525.0,  331.0],
  ["M9",  575.0,  319.0], ["M9",  575.0,  325.0], ["M9",  575.0,  331.0],
  ["M9",  625.0,  319.0], ["M9",  625.0,  325.0], ["M9",  625.0,  331.0],
  ["M9",  675.0,  319.0], ["M9",  675.0,  325.0], ["M9",  675.0,  331.0],
  ["M9",  725.0,  319.0], ["M9",  725.0,  325.0], ["M9",  725.0,  331.0],
  ["M9",  775.0,  319.0], ["M9",  775.0,  325.0], ["M9",  775.0,  331.0],
  ["M9",  825.0,  319.0], ["M9",  825.0,  325.0], ["M9",  825.0,  331.0],
  ["M9",  875.0,  319.0], ["M9",  875.0,  325.0], ["M9",  875.0,  331.0],
  ["M9",  925.0,  319.0], ["M9",  925.0,  325.0], ["M9",  925.0,  331.0],
  ["M9",  975.0,  319.0], ["M9",  975.0,  325.0], ["M9",  975.0,  331.0],
]

VSS = [
  ["M9",   50.0,   44.0], ["M9",   50.0,   50.0], ["M9",   50.0,   56.0],
  ["M9",  100.0,   44.0], ["M9",  100.0,   50.0], ["M9",  100.0,   56.0],
  ["M9",  150.0,   44.0], ["M9",  150.0,   50.0], ["M9",  150.0,   56.0],
  ["M9",  200.0,   44.0], ["M9",  200.0,   50.0], ["M9",  200.0,   56.0],
  ["M9",  250.0,   44.0], ["M9",  250.0,   50.0], ["M9",  250.0,   56.0],
  ["M9",  300.0,   44.0], ["M9",  300.0,   50.0], ["M9",  300.0,   56.0],
  ["M9",  350.0,   44.0], ["M9",  350.0,   50.0], ["M9",  350.0,   56.0],
  ["M9",  400.0,   44.0], ["M9",  400.0,   50.0], ["M9",  400.0,   56.0],
  ["M9",  450.0,   44.0], ["M9",  450.0,   50.0], ["M9",  450.0,   56.0],
  ["M9",  500.0,   44.0], ["M9",  500.0,   50.0], ["M9",  500.0,   56.0],
  ["M9",  550.0,   44.0], ["M9",  550.0,   50.0], ["M9",  550.0,   56.0],
  ["M9",  600.0,   44.0], ["M9",  600.0,   50.0], ["M9",  600.0,   56.0],
  ["M9",  650.0,   44.0], ["M9",  650.0,   50.0], ["M9",  650.0,   56.0],
  ["M9",  700.0,   44.0], ["M9",  700.0,   50.0], ["M9",  700.0,   56.0],
  ["M9",  750.0,   44.0], ["M9",  750.0,   50.0], ["M9",  750.0,   56.0],
  ["M9",  800.0,   44.0], ["M9",  800.0,   50.0], ["M9",  800.0,   56.0],
  ["M9",  850.0,   44.0], ["M9",  850.0,   50.0], ["M9",  850.0,   56.0],
  ["M9",  900.0,   44.0], ["M9",  900.0,   50.0], ["M9",  900.0,   56.0],
  ["M9",  950.0,   44.0], ["M9",  950.0,   50.0], ["M9",  950.0,   56.0],
  ["M9",   50.0,   94.0], ["M9",   50.0,  100.0], ["M9",   50.0,  106.0],
  ["M9",  100.0,   94.0], ["M9",  100.0,  100.0], ["M9",  100.0,  106.0],
  ["M9",  150.0,   94.0], ["M9",  150.0,  100.0], ["M9",  150.0,  106.0],
  ["M9",  200.0,   94.0], ["M9",  200.0,  100.0], ["M9",  200.0,  106.0],
  ["M9",  250.0,   94.0], ["M9",  250.0,  100.0], ["M9",  250.0,  106.0],
  ["M9",  300.0,   94.0], ["M9",  300.0,  100.0], ["M9",  300.0,  106.0],
  ["M9",  350.0,   94.0], ["M9",  350.0,  100.0], ["M9",  350.0,  106.0],
  ["M9",  400.0,   94.0], ["M9",  400.0,  100.0], ["M9",  400.0,  106.0],
  ["M9",  450.0,   94.0], ["M9",  450.0,  100.0], ["M9",  450.0,  106.0],
  ["M9",  500.0,   94.0], ["M9",  500.0,  100.0], ["M9",  500.0,  106.0],
  ["M9",  550.0,   94.0], ["M9",  550.0,  100.0], ["M9",  550.0,  106.0],
  ["M9",  600.0,   94.0], ["M9",  600.0,  100.0], ["M9",  600.0,  106.0],
  ["M9",  650.0,   94.0], ["M9",  650.0,  100.0], ["M9",  650.0,  106.0],
  ["M9",  700.0,   94.0], ["M9",  700.0,  100.0], ["M9",  700.0,  106.0],
  ["M9",  750.0,   94.0], ["M9",  750.0,  100.0], ["M9",  750.0,  106.0],
  ["M9",  800.0,   94.0], ["M9",  800.0,  100.0], ["M9",  800.0,  106.0],
  ["M9",  850.0,   94.0], ["M9",  850.0,  100.0], ["M9",  850.0,  106.0],
  ["M9",  900.0,   94.0], ["M9",  900.0,  100.0], ["M9",  900.0,  106.0],
  ["M9",  950.0,   94.0], ["M9",  950.0,  100.0], ["M9",  950.0,  106.0],
  ["M9",   50.0,  144.0], ["M9",   50.0,  150.0], ["M9",   50.0,  156.0],
  ["M9",  100.0,  144.0], ["M9",  100.0,  150.0], ["M9",  100.0,  156.0],
  ["M9",  150.0,  144.0], ["M9",  150.0,  150.0], ["M9",  150.0,  156.0],
  ["M9",  200.0,  144.0], ["M9",  200.0,  150.0], ["M9",  200.0,  156.0],
  ["M9",  250.0,  144.0], ["M9",  250.0,  150.0], ["M9",  250.0,  156.0],
  ["M9",  300.0,  144.0], ["M9",  300.0,  150.0], ["M9",  300.0,  156.0],
  ["M9",  350.0,  144.0], ["M9",  350.0,  150.0], ["M9",  350.0,  156.0],
  ["M9",  400.0,  144.0], ["M9",  400.0,  150.0], ["M9",  400.0,  156.0],
  ["M9",  500.0,  144.0], ["M9",  500.0,  150.0], ["M9",  500.0,  156.0],
  ["M9",  550.0,  144.0], ["M9",  550.0,  150.0], ["M9",  550.0,  156.0],
  ["M9",  600.0,  144.0], ["M9",  600.0,  150.0], ["M9",  600.0,  156.0],
  ["M9",  650.0,  144.0], ["M9",  650.0,  150.0], ["M9",  650.0,  156.0],
  ["M9",  700.0,  144.0], ["M9",  700.0,  150.0], ["M9",  700.0,  156.0],
  ["M9",  750.0,  144.0], ["M9",  750.0,  150.0], ["M9",  750.0,  156.0],
  ["M9",  800.0,  144.0], ["M9",  800.0,  150.0], ["M9",  800.0,  156.0],
  ["M9",  850.0,  144.0], ["M9",  850.0,  150.0], ["M9",  850.0,  156.0],
  ["M9",  900.0,  144.0], ["M9",  900.0,  150.0], ["M9",  900.0,  156.0],
  ["M9",  950.0,  144.0], ["M9",  950.0,  150.0], ["M9",  950.0,  156.0],
  ["M9",   50.0,  194.0], ["M9",   50.0,  200.0], ["M9",   50.0,  206.0],
  ["M9",  100.0,  194.0], ["M9",  100.0,  200.0], ["M9",  100.0,  206.0],
  ["M9",  150.0,  194.0], ["M9",  150.0,  200.0], ["M9",  150.0,  206.0],
  ["M9",  200.0,  194.0], ["M9",  200.0,  200.0], ["M9",  200.0,  206.0],
  ["M9",  250.0,  194.0], ["M9",  250.0,  200.0], ["M9",  250.0,  206.0],
  ["M9",  300.0,  194.0], ["M9",  300.0,  200.0], ["M9",  300.0,  206.0],
  ["M9",  350.0,  194.0], ["M9",  350.0,  200.0], ["M9",  350.0,  206.0],
  ["M9",  400.0,  194.0], ["M9",  400.0,  200.0], ["M9",  400.0,  206.0],
  ["M9",  500.0,  194.0], ["M9",  500.0,  200.0], ["M9",  500.0,  206.0],
  ["M9",  550.0,  194.0], ["M9",  550.0,  200.0], ["M9",  550.0,  206.0],
  ["M9",  600.0,  194.0], ["M9",  600.0,  200.0], ["M9",  600.0,  206.0],
  ["M9",  650.0,  194.0], ["M9",  650.0,  200.0], ["M9",  650.0,  206.0],
  ["M9",  700.0,  194.0], ["M9",  700.0,  200.0], ["M9",  700.0,  206.0],
  ["M9",  750.0,  194.0], ["M9",  750.0,  200.0], ["M9",  750.0,  206.0],
  ["M9",  800.0,  194.0], ["M9",  800.0,  200.0], ["M9",  800.0,  206.0],
  ["M9",  850.0,  194.0], ["M9",  850.0,  200.0], ["M9",  850.0,  206.0],
  ["M9",  900.0,  194.0], ["M9",  900.0,  200.0], ["M9",  900.0,  206.0],
  ["M9",  950.0,  194.0], ["M9",  950.0,  200.0], ["M9",  950.0,  206.0],
  ["M9",   50.0,  244.0], ["M9",   50.0,  250.0], ["M9",   50.0,  256.0],
  ["M9",  100.0,  244.0], ["M9",  100.0,  250.0], ["M9",  100.0,  256.0],
  ["M9",  150.0,  244.0], ["M9",  150.0,  250.0], ["M9",  150.0,  256.0],
  ["M9",  200.0,  244.0], ["M9",  200.0,  250.0], ["M9",  200.0,  256.0],
  ["M9",  250.0,  244.0], ["M9",  250.0,  250.0], ["M9",  250.0,  256.0],
  ["M9",  300.0,  244.0], ["M9",  300.0,  250.0], ["M9",  300.0,  256.0],
  ["M9",  350.0,  244.0], ["M9",  350.0,  250.0], ["M9",  350.0,  256.0],
  ["M9",  400.0,  244.0], ["M9",  400.0,  250.0], ["M9",  400.0,  256.0],
  ["M9",  450.0,  244.0], ["M9",  450.0,  250.0], ["M9",  450.0,  256.0],
  ["M9",  500.0,  244.0], ["M9",  500.0,  250.0], ["M9",  500.0,  256.0],
  ["M9",  550.0,  244.0], ["M9",  550.0,  250.0], ["M9",  550.0,  256.0],
  ["M9",  600.0,  244.0], ["M9",  600.0,  250.0], ["M9",  600.0,  256.0],
  ["M9",  650.0,  244.0], ["M9",  650.0,  250.0], ["M9",  650.0,  256.0],
  ["M9",  700.0,  244.0], ["M9",  700.0,  250.0], ["M9",  700.0,  256.0],
  ["M9",  750.0,  244.0], ["M9",  750.0,  250.0], ["M9",  750.0,  256.0],
  ["M9",  800.0,  244.0], ["M9",  800.0,  250.0], ["M9",  800.0,  256.0],
  ["M9",  850.0,  244.0], ["M9",  850.0,  250.0], ["M9",  850.0,  256.0],
  ["M9",  900.0,  244.0], ["M9",  900.0,  250.0], ["M9",  900.0,  256.0],
  ["M9",  950.0,  244.0], ["M9",  950.0,  250.0], ["M9",  950.0,  256.0],
  ["M9",   50.0,  294.0], ["M9",   50.0,  300.0], ["M9",   50.0,  306.0],
  ["M9",  100.0,  294.0], ["M9",  100.0,  300.0], ["M9",  100.0,  306.0],
  ["M9",  150.0,  294.0], ["M9",  150.0,  300.0], ["M9",  150.0,  306.0],
  ["M9",  200.0,  294.0], ["M9",  200.0,  300.0], ["M9",  200.0,  306.0],
  ["M9",  250.0,  294.0], ["M9",  250.0,  300.0], ["M9",  250.0,  306.0],
  ["M9",  300.0,  294.0], ["M9",  300.0,  300.0], ["M9",  300.0,  306.0],
  ["M9",  350.0,  294.0], ["M9",  350.0,  300.0], ["M9",  350.0,  306.0],
  ["M9",  400.0,  294.0], ["M9",  400.0,  300.0], ["M9",  400.0,  306.0],
  ["M9",  450.0,  294.0], ["M9",  450.0,  300.0], ["M9",  450.0,  306.0],
  ["M9",  500.0,  294.0], ["M9",  500.0,  300.0], ["M9",  500.0,  306.0],
  ["M9",  550.0,  294.0], ["M9",  550.0,  300.0], ["M9",  550.0,  306.0],
  ["M9",  600.0,  294.0], ["M9",  600.0,  300.0], ["M9",  600.0,  306.0],
  ["M9",  650.0,  294.0], ["M9",  650.0,  300.0], ["M9",  650.0,  306.0],
  ["M9",  700.0,  294.0], ["M9",  700.0,  300.0], ["M9",  700.0,  306.0],
  ["M9",  750.0,  294.0], ["M9",  750.0,  300.0], ["M9",  750.0,  306.0],
  ["M9",  800.0,  294.0], ["M9",  800.0,  300.0], ["M9",  800.0,  306.0],
  ["M9",  850.0,  294.0], ["M9",  850.0,  300.0], ["M9",  850.0,  306.0],
  ["M9",  900.0,  294.0], ["M9",  900.0,  300.0], ["M9",  900.0,  306.0],
  ["M9",  950.0,  294.0], ["M9",  950.0,  300.0], ["M9",  950.0,  306.0],
  ["M9",   50.0,  344.0], ["M9",   50.0,  350.0], ["M9",   50.0,  356.0],
  ["M9",  100.0,  344.0], ["M9",  100.0,  350.0], ["M9",  100.0,  356.0],
  ["M9",  150.0,  344.0], ["M9",  150.0,  350.0], ["M9",  150.0,  356.0],
  ["M9",  200.0,  344.0], ["M9",  200.0,  350.0], ["M9",  200.0,  356.0],
  ["M9",  250.0,  344.0], ["M9",  250.0,  350.0], ["M9",  250.0,  356.0],
  ["M9",  300.0,  344.0], ["M9",  300.0,  350.0], ["M9",  300.0,  356.0],
  ["M9",  350.0,  344.0], ["M9",  350.0,  350.0], ["M9",  350.0,  356.0],
  ["M9",  400.0,  344.0], ["M9",  400.0,  350.0], ["M9",  400.0,  356.0],
  ["M9",  450.0,  344.0], ["M9",  450.0,  350.0], ["M9",  450.0,  356.0],
  ["M9",  500.0,  344.0], ["M9",  500.0,  350.0], ["M9",  500.0,  356.0],
  ["M9",  550.0,  344.0], ["M9",  550.0,  350.0], ["M9",  550.0,  356.0],
  ["M9",  600.0,  344.0], ["M9",  600.0,  350.0], ["M9",  600.0,  356.0],
  ["M9",  650.0,  344.0], ["M9",  650.0,  350.0], ["M9",  650.0,  356.0],
  ["M9",  700.0,  344.0], ["M9",  700.0,  350.0], ["M9",  700.0,  356.0],
  ["M9",  750.0,  344.0], ["M9",  750.0,  350.0], ["M9",  750.0,  356.0],
  ["M9",  800.0,  344.0], ["M9",  800.0,  350.0], ["M9",  800.0,  356.0],
  ["M9",  850.0,  344.0], ["M9",  850.0,  350.0], ["M9",  850.0,  356.0],
  ["M9",  900.0,  344.0], ["M9",  900.0,  350.0], ["M9",  900.0,  356.0],
  ["M9",  950.0,  344.0], ["M9",  950.0,  350.0], ["M9",  950.0,  356.0],
]
