# The partition cell inside the top's GDS against the partition's own GDS, layer by layer.
#   klayout -b -r partition_xor.drc -rd top_gds=TOP.gds -rd partition_gds=PART.gds -rd cell=NAME -rd threads=N
inside = layout($top_gds)
alone = layout($partition_gds)
[[inside, $top_gds], [alone, $partition_gds]].each do |source, file|
  raise "partition xor: #{file} has no cell #{$cell}" unless source.layout.cell($cell)
end
inside = inside.cell($cell)
alone = alone.cell($cell)

deep
threads($threads.to_i)

# Every layer of either file, so that a layer that only one of them holds counts too.
layers = (inside.layout.layer_infos + alone.layout.layer_infos).map { |info| [info.layer, info.datatype] }.uniq.sort
raise "partition xor: no layers" if layers.empty?
differing = 0
layers.each do |layer, datatype|
  difference = inside.input(layer, datatype) ^ alone.input(layer, datatype)
  count = difference.count
  area = difference.area
  puts format("partition xor: %d/%d %d shapes, %.6f um2", layer, datatype, count, area)
  differing += 1 if count > 0
end
puts format("PARTITION XOR %s: %d of %d layers differ", differing.zero? ? "PASS" : "FAIL", differing, layers.size)
raise "partition xor: #{differing} layers differ" unless differing.zero?
