# Metal gaps under each layer's smallest spacing, whatever the edge lengths
#
# The flow's deck drops M1 to M3 spacing markers that touch an edge of the
# other length class and measures M4 to M9 by projection, so gaps beside short
# edges and at corners can pass it.

source($input)
report("Metal gaps under the layer's smallest spacing", $report)
deep
threads(($threads || "8").to_i)

[
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40]
].each do |name, layer, gap|
  input(layer, 0).space(gap.nm, euclidian).output("#{name}.S.any", "#{name}: two edges closer than #{gap} nm")
end
