import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
vias = 0
cells = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        vias += instance.size()
    else:
        cells += instance.size()
print(f"top cell {top.name}, via instances {vias}, cell instances {cells}")
