# ----------------------------------------------------------------------------
# picture.py : routed mra by clock domain, with macros and trunks
# ----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

# Colours, drawn in this order. Trunk wires are drawn 3 pixels wide and macros go over them, to
# keep the names clear.
#   kind          layer  fill       frame      width
styles = {
    "logic none":    (1, "#d9d9d9", "#d9d9d9", 0),
    "logic fab":     (2, "#9ecae1", "#9ecae1", 0),
    "logic rx":      (3, "#fdd0a2", "#fdd0a2", 0),
    "logic reg":     (4, "#bcbddc", "#bcbddc", 0),
    "register none": (5, "#969696", "#969696", 0),
    "register fab":  (6, "#4292c6", "#4292c6", 0),
    "register rx":   (7, "#f16913", "#f16913", 0),
    "register reg":  (8, "#807dba", "#807dba", 0),
    "band":          (10, None,     "#252525", 2),
    "die":           (12, None,     "#252525", 1),
    "wire none":     (20, "#252525", "#252525", 3),
    "wire fab":      (21, "#08306b", "#08306b", 3),
    "wire rx":       (22, "#a50f15", "#a50f15", 3),
    "wire reg":      (23, "#3f007d", "#3f007d", 3),
    "macro":         (11, "#ffffff", "#252525", 1),
    "text":          (30, None,     "#000000", 1),
}

# Against an earlier database, the cells are drawn pale, and the changed cells and wires over them.
# A changed cell is drawn as a 1.6 um square around its centre, to stay visible at this scale.
eco = os.environ.get("PICTURE_MODE", "domains") == "eco"
if eco:
    for kind in [kind for kind in styles if kind.startswith(("logic", "register"))]:
        pale = "#e3e3e3" if kind.startswith("logic") else "#c8c8c8"
        styles[kind] = (styles[kind][0], pale, pale, 0)
    for kind in ("wire none", "wire fab", "wire rx", "wire reg"):
        styles[kind] = (styles[kind][0], "#a8a8a8", "#a8a8a8", 1)
    styles.update({
        "rerouted": (24, "#2171b5", "#2171b5", 1),
        "removed":  (25, None,      "#000000", 2),
        "added":    (26, "#e31a1c", "#e31a1c", 0),
    })
    styles["macro"] = styles.pop("macro")
    styles["text"] = styles.pop("text")
marker = 0.8

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mra_picture")
layers = {kind: layout.layer(style[0], 0) for kind, style in styles.items()}

def add_box(kind, x0, y0, x1, y1):
    top.shapes(layers[kind]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))

def add_text(words, x, y, size, vertical=False, centred=True):
    rotation = db.DTrans.R90 if vertical else db.DTrans.R0
    text = db.DText(words, db.DTrans(rotation, db.DVector(x, y)), size, -1)
    text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)

# Picture data
die = None
changes = {}
with open(os.environ["PICTURE_DATA"]) as data:
    for line in data:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
            add_box("die", *die)
        elif fields[0] == "band":
            add_box("band", *fields[1:5])
        elif fields[0] == "macro":
            x0, y0, x1, y1 = (float(value) for value in fields[2:6])
            add_box("macro", x0, y0, x1, y1)
            short = fields[1].split(".")[1].removeprefix("u_").replace("_", " ")
            add_text(short, (x0 + x1) / 2, (y0 + y1) / 2, 4.0, vertical=True)
        elif fields[0] in ("logic", "register"):
            add_box(f"{fields[0]} {fields[1]}", *fields[2:6])
        elif fields[0] == "wire":
            add_box(f"wire {fields[1]}", *fields[3:7])
        elif fields[0] == "rerouted" and eco:
            add_box("rerouted", *fields[2:6])
        elif fields[0] in ("added", "removed") and eco:
            x0, y0, x1, y1 = (float(value) for value in fields[1:5])
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            add_box(fields[0], x - marker, y - marker, x + marker, y + marker)
        elif fields[0] == "changes":
            changes[" ".join(fields[1:-1])] = int(fields[-1])
        elif fields[0] not in ("trunk", "rerouted", "added", "removed"):
            raise SystemExit("picture: unknown line in picture data: " + line.strip())
if die is None:
    raise SystemExit("picture: no die line in " + os.environ["PICTURE_DATA"])

# Legend below the die. A character of the stroke font is about 0.95 of the text size wide, and each
# text starts with a space to keep its origin mark against the swatch.
legend = [
    (["register fab", "logic fab"], "fab_clk"),
    (["register rx", "logic rx"], "rx_clk"),
    (["register reg", "logic reg"], "reg_clk"),
    (["logic none"], "other logic"),
    (["wire fab", "wire rx", "wire reg"], "clock trunks"),
    (["band"], "north port band"),
]
if eco:
    if not changes:
        raise SystemExit("picture: no changes line in " + os.environ["PICTURE_DATA"])
    legend = [
        (["logic fab"], "kept cells"),
        (["added"], f"{changes['added']} added cells"),
        (["removed"], f"{changes['removed']} removed cells"),
        (["rerouted"], f"{changes['rerouted nets'] + changes['new nets']} rerouted or new nets"),
    ]
x = die[0] + 2
y = die[1] - 5
for kinds, words in legend:
    for kind in kinds:
        add_box(kind, x, y - 1.5, x + 3, y + 1.5)
        x += 4
    add_text(" " + words, x - 1, y, 3.0, centred=False)
    x += 2.85 * len(words) + 6

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
view.show_layout(layout, False)
view.max_hier()

view.clear_layers()
for kind, (number, fill, frame, width) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int((fill or frame)[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

width = int(os.environ.get("PICTURE_WIDTH", "1000"))
height = int(os.environ.get("PICTURE_HEIGHT", "440"))
span = die[2] - die[0] + 4
centre = db.DPoint((die[0] + die[2]) / 2, (die[1] + die[3]) / 2 - 4)
view.zoom_box(db.DBox(centre.x - span / 2, centre.y - span * height / width / 2,
                      centre.x + span / 2, centre.y + span * height / width / 2))
view.save_image(os.environ["PICTURE_PNG"], width, height)
