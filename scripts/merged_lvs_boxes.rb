# Loaded ahead of the kit's LVS deck (klayout -rm). The deck purges both netlists after
# its RF MOS mapping, whatever its switches say, and the purge deletes an empty subcircuit
# with its pins, so a black box would drop out of the comparison with every net on its
# pins. Purging is done here as the library does it, but the circuits named in
# $black_boxes are left whole.
class RBA::Netlist
  def purge
    boxes = ($black_boxes || "").split
    circuits = []
    each_circuit_bottom_up { |circuit| circuits << circuit }
    circuits.each do |circuit|
      next if boxes.include?(circuit.name)
      circuit.purge_nets
      next if circuit.dont_purge || circuit.each_net.first
      references = []
      circuit.each_ref { |subcircuit| references << subcircuit }
      references.each { |subcircuit| subcircuit.circuit.remove_subcircuit(subcircuit) }
      remove(circuit)
    end
  end
end
