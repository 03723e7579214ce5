# ----------------------------------------------------------------------
# supply_rules.drc
# M8 and M9 rules of the kit's deck over the whole die
# ----------------------------------------------------------------------

source($input, $top_cell || "ime")
report("M8 and M9 rules", $report)
deep
threads(($threads || 4).to_i)

markers = 0
found = lambda do |name, text, result|
  markers += result.count
  puts "#{name} #{result.count}"
  result.output(name, text)
end

[["M8", input(80, 0)], ["M9", input(90, 0)]].each do |name, metal|
  long = metal.edges.with_length(80.nm..100.mm)

  # Width
  found.call("#{name}.W.1", "width 40 nm", metal.width(40.nm))
  found.call("#{name}.W.2", "width 60 nm by edges under 400 nm",
             metal.width(60.nm, projection).edges.with_length(0..400.nm))
  found.call("#{name}.W.3", "width 80 nm by edges of 400 to 1200 nm",
             metal.width(80.nm, projection).edges.with_length(400.nm..1200.nm))
  found.call("#{name}.W.4", "width 120 nm by edges of 1200 to 1800 nm",
             metal.width(120.nm, projection).edges.with_length(1200.nm..1800.nm))
  found.call("#{name}.W.5", "width at most 2 um", metal.sized(-1.um).sized(-1.um))

  # Spacing
  found.call("#{name}.S.1", "space 40 nm", metal.space(40.nm, projection).edges.with_length(80.nm..100.mm))
  found.call("#{name}.S.2", "space 43 nm", metal.space(43.nm, projection).polygons.not_interacting(long))
  found.call("#{name}.S.3", "space 46 nm", metal.space(46.nm, projection).edges.with_length(0..80.nm))
  [[4, 60, 60, 80], [5, 80, 80, 120], [6, 120, 120, 500], [7, 500, 500, 1000]].each do |rule, space, from, to|
    found.call("#{name}.S.#{rule}", "space #{space} nm",
               metal.space(space.nm, projection).polygons.interacting(metal.edges.with_length(from.nm..to.nm)))
  end
  found.call("#{name}.S.8", "space 1 um beside an edge of 1 um or more",
             metal.space(1.um, projection).polygons.interacting(metal.edges.with_length(1.um..100.mm)))

  # Area and edges
  found.call("#{name}.A.1", "area 0.00752 um2", metal.with_area(0..0.007520))
  found.call("#{name}.L.1", "edge 40 nm", metal.edges.without_length(40.nm..100.mm))
end

# Markers go to the report and the log without an error exit, because
# sign-off reads a script that fails as one that could not run.
puts "markers #{markers}"
