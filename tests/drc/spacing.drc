# ----------------------------------------------------------------
# spacing.drc  least metal spacing over the whole die, at every edge
# ----------------------------------------------------------------
#
# Sign-off's drc runs the flow's KLayout deck for the kit on sampled 10 um
# windows of a large die (76 of the slice's 378). That deck's M1 to M3
# spacing rules each leave out the markers that touch edges of some lengths
# (M1.S.1 those at an edge of 36 nm or less, M1.S.3 and M1.S.4-5 those at a
# longer edge), so a gap at a short edge beside a longer one, such as a
# wire's end or a 7 nm jog facing another wire, is measured by none of them.
# Its M4 to M9 spacing rules measure by projection, and so leave out a gap
# between edges that do not face each other. This deck measures every gap
# on the whole die: each metal's least spacing of the design rule manual,
# in any direction (euclidian), between edges of any length. Each spacing
# rule of the kit asks at least as much, so each marker here breaks one of
# them. The kit's wider bars at short edges (25 to 31 nm on M1 to M3, 20 nm
# corner to corner) are not measured here.
#
#   M1 to M3   18 nm  (M1.S.1, M2.S.1, M3.S.1: the least; the kit's deck
#                      asks 25 to 31 nm where an edge is 36 nm or shorter)
#   M4, M5     24 nm  (M4.S.1, M5.S.1: vertical; 40 nm horizontally)
#   M6, M7     32 nm  (M6.S.1, M7.S.1: vertical; 40 nm horizontally)
#   M8, M9     40 nm  (M8.S.1, M9.S.1: the least of their spacing rules)
#
# Sign-off runs it as an own deck (decks.own): $input is the GDS,
# $top_cell its top cell and $report the marker database. By hand:
#   klayout -b -r tests/drc/spacing.drc -rd input=X.gds -rd top_cell=T -rd report=X.lyrdb
# tests/drc/check_spacing.py runs it on a drawn bad case and a clean one.

source($input, $top_cell)
report("least metal spacing at every edge", $report)

deep
threads(4)
verbose(false)

# name, layer, least spacing
[
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24], ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40]
].each do |name, number, least|
  metal = input(number, 0)
  metal.space(least.nm, euclidian).output("#{name}.S.least",
    "#{name}.S.least : two #{name} edges of any length closer than #{least} nm, in any direction")
end
