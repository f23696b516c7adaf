# Two releases of a GDS compared layer by layer. Only metal and via layers may differ,
# and with 'within' set, only inside the instances of that cell.
#   klayout -b -r eco_xor.drc -rd old_gds=OLD.gds -rd new_gds=NEW.gds -rd cell=TOP -rd within=CELL|'' \
#     -rd threads=N -rd label=NAME
old_source = layout($old_gds)
new_source = layout($new_gds)
[[old_source, $old_gds], [new_source, $new_gds]].each do |source, file|
  raise "eco xor: #{file} has no cell #{$cell}" unless source.layout.cell($cell)
end
old_source = old_source.cell($cell)
new_source = new_source.cell($cell)

deep
threads($threads.to_i)

# Metal1 to TopMetal2 and the vias between them, every datatype (drawing, pin, fill)
METAL_LAYERS = [8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134]

allowed = nil
if $within && !$within.empty?
  layout = new_source.layout
  top = layout.cell($cell)
  allowed = RBA::Region.new
  count = 0
  top.each_inst do |instance|
    next unless instance.cell.name == $within
    allowed.insert(instance.bbox)
    count += 1
  end
  raise "eco xor: no instance of #{$within} in #{$cell}" if count.zero?
  puts format("eco xor: %s: %d instances of %s bound the changes", $label, count, $within)
end

layers = (old_source.layout.layer_infos + new_source.layout.layer_infos).map { |info| [info.layer, info.datatype] }.uniq.sort
raise "eco xor: no layers" if layers.empty?
faults = 0
changed = 0
layers.each do |layer, datatype|
  difference = old_source.input(layer, datatype) ^ new_source.input(layer, datatype)
  count = difference.count
  next if count.zero?
  changed += 1
  kind = METAL_LAYERS.include?(layer) ? "metal" : "base"
  outside = allowed ? (difference.data - allowed).count : 0
  puts format("eco xor: %s: %d/%d %s, %d shapes, %.3f um2, %d shapes outside the allowed cells",
              $label, layer, datatype, kind, count, difference.area, outside)
  faults += 1 if kind == "base" || outside > 0
end
verdict = faults.zero? ? "PASS" : "FAIL"
puts format("ECO XOR %s: %s: %d of %d layers differ, %d of them below Metal1 or outside the allowed cells",
            verdict, $label, changed, layers.size, faults)
raise "eco xor: #{faults} faults" unless faults.zero?
