# Spacing at the short edges of M1, M2 and M3
#
# ASAP7 Design Rule Manual, section 3.12, Table 3.12.1: the spacing between two M1 polygons'
# edges depends on the two edges' lengths, and section 3.12 applies the same rules to M2 and M3.
#   S.2  tip to side: one edge <= 36 nm, the other > 36 nm          25 nm
#   S.3  tip to tip:  both edges >= 24 nm and <= 36 nm               27 nm
#   S.4  tip to tip:  both edges < 24 nm                             31 nm
#   S.5  tip to tip:  one edge >= 24 nm and <= 36 nm, the other < 24 31 nm
# The flow's deck checks these rules on the merged shapes and then drops every marker that
# touches an edge of the wrong length class, so a tip beside a long side (S.2) or a narrow tip
# against a wider one (S.5) is never reported. Here each edge is classed by its own length and
# the gaps between facing edges are measured between the classes, in the projection metric, as
# tip-to-tip and tip-to-side gaps are. S.1 (both edges long) and S.6 (corner to corner) are left
# to the flow's deck.
#
# Run by the sign-off command as an own deck ($input, $top_cell, $report), or alone:
#   klayout -b -r signoff/rules/short_edges.drc -rd input=GDS -rd top_cell=TOP -rd report=FILE.lyrdb

source($input, $top_cell)
report("Spacing at short edges of M1 to M3", $report)
deep
threads(4)

[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  metal = input(number, 0)
  edges = metal.edges
  narrow = edges.with_length(0, 24.nm)                 # < 24 nm
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)     # 24 to 36 nm
  short = edges.with_length(0, 36.nm + 1.dbu)          # <= 36 nm
  long = edges.with_length(36.nm + 1.dbu, nil)         # > 36 nm
  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: tip to side, one edge <= 36 nm and the other > 36 nm: 25 nm")
  middle.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: tip to tip, both edges 24 to 36 nm: 27 nm")
  narrow.space(31.nm, projection).output("#{name}.S.4", "#{name}.S.4: tip to tip, both edges < 24 nm: 31 nm")
  middle.separation(narrow, 31.nm, projection).output("#{name}.S.5", "#{name}.S.5: tip to tip, one edge 24 to 36 nm and the other < 24 nm: 31 nm")
end
