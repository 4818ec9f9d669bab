# Metal gaps under each layer's smallest spacing, whatever the edge lengths
#
# The flow's deck judges M1 to M3 spacing only where the marker touches no
# edge of the wrong length class, and M4 to M9 spacing by projection, so a gap
# beside a short edge or at a corner can pass every one of its rules. Here
# every pair of edges is measured, Euclidean, against the least spacing that
# any rule of the layer allows.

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
