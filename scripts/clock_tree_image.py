import klayout.db as db
import klayout.lay as lay

# drawing order, from bottom to top: name, fill, frame, frame width in pixels, solid fill
styles = [
    ("lane", "#fdf1c8", "#d9b44a", 1, True),
    ("macro", "#dcdcdc", "#a8a8a8", 1, True),
    ("die", "#000000", "#404040", 2, False),
    ("leaf", "#8fb8de", "#8fb8de", 1, False),
    ("branch", "#d7301f", "#d7301f", 2, False),
    ("trunk", "#08306b", "#08306b", 4, False),
    ("buffer", "#636363", "#636363", 1, True),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index, 0) for index, (name, *_) in enumerate(styles)}

counts = {}
kind = {"wire": "routed", "line": "straight"}
buffers = []
for line in open(dump_file):
    record, *fields = line.split()
    if record in ("die", "macro", "lane"):
        top.shapes(layers[record]).insert(db.DBox(*map(float, fields)))
    elif record in kind:
        x0, y0, x1, y1 = map(float, fields[1:])
        top.shapes(layers[fields[0]]).insert(db.DEdge(x0, y0, x1, y1))
        counts[(kind[record], fields[0])] = counts.get((kind[record], fields[0]), 0) + 1
    elif record == "buffer":
        buffers.append((fields[0], float(fields[1]), float(fields[2])))
    elif record == "nets":
        nets, routed, straight = int(fields[0]), int(fields[2]), int(fields[4])
    else:
        raise ValueError(f"{dump_file}: unknown record {line.strip()}")

# buffer marks
# sized as a fraction of the die width, so they stay a few pixels wide at any outline size
for name, x, y in buffers:
    size = top.dbbox().width() / (300 if name == "trunk" else 1000)
    top.shapes(layers["buffer"]).insert(db.DBox(x - size, y - size, x + size, y + size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, (name, fill, frame, pixels, solid) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.name = name
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = pixels
    properties.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))

# log line
segments = ", ".join(f"{count} {name} {mode}" for (mode, name), count in sorted(counts.items()))
summary = f"clock image: {png_file}: {nets} clk_core nets, {routed} routed, {straight} as straight lines"
if nets > routed + straight:
    summary += f", {nets - routed - straight} without sinks"
if not routed:
    summary += ", no detailed wires in the database, so each driver is joined to its sinks by straight lines"
print(f"{summary}; {len(buffers)} buffer and gate marks; segments: {segments}")
