# The partition's GDS with every antenna diode taken out
import pya

layout = pya.Layout()
layout.read(input)
diode = layout.cell("sg13g2_antennanp")
if diode is None:
    raise RuntimeError("the layout has no sg13g2_antennanp cell")

removed = 0
for parent_index in list(diode.each_parent_cell()):
    parent = layout.cell(parent_index)
    for instance in list(parent.each_inst()):
        if instance.cell_index == diode.cell_index():
            instance.delete()
            removed += 1
if removed == 0:
    raise RuntimeError("no diode instance was found")
print(f"removed {removed} diodes")
layout.write(output)
