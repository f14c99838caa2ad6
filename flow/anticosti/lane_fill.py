import pya


def setting(name, default=None):
    value = globals().get(name)
    return default if value is None else value


input_path = setting("input")
lane_path = setting("lane")
output_path = setting("output")
if not input_path or not lane_path or not output_path:
    raise RuntimeError("lane_fill.py needs -rd input=CHIP.gds -rd lane=LANE.gds -rd output=OUT.gds")
cell_name = setting("cell", "corr_lane")

chip = pya.Layout()
chip.read(input_path)
lane = pya.Layout()
lane.read(lane_path)
target = chip.cell(cell_name)
source = lane.cell(cell_name)
if target is None or source is None:
    raise RuntimeError(f"no cell {cell_name} in {input_path if target is None else lane_path}")


def contents(layout, cell, fill):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count and (info.datatype == 22) == fill:
            shapes[(info.layer, info.datatype)] = count
    return shapes


# same routed lane
# Only the fill of the lane's top cell is replaced, so the chip must hold the lane that the
# fill was drawn for: the same shapes on every other layer, instances and outline.
routed = [(contents(layout, cell, False), cell.child_instances(), cell.bbox())
          for layout, cell in ((chip, target), (lane, source))]
if routed[0] != routed[1]:
    raise RuntimeError(f"{cell_name} in {input_path} is not the lane of {lane_path}")

# fill
old_fill = contents(chip, target, True)
for index in chip.layer_indexes():
    if chip.get_info(index).datatype == 22:
        target.shapes(index).clear()
new_fill = contents(lane, source, True)
for index in lane.layer_indexes():
    if lane.get_info(index).datatype == 22:
        target.shapes(chip.layer(lane.get_info(index))).insert(pya.Region(source.shapes(index)))

for number, datatype in sorted(set(old_fill) | set(new_fill)):
    print(f"lane_fill: {cell_name} {number}/{datatype}: {old_fill.get((number, datatype), 0)} "
          f"fill shapes replaced by {new_fill.get((number, datatype), 0)}")
chip.write(output_path)
print(f"lane_fill: wrote {output_path}")
