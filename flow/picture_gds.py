import os
import re
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
detail = os.environ.get("PICTURE_DETAIL", "").split()
scale_bar = float(os.environ.get("PICTURE_SCALE_BAR", "100"))

source = db.Layout()
source.read(gds)
top = source.top_cell()
boundary = source.find_layer(189, 4)
die = top.dbbox(boundary) if boundary is not None else top.dbbox()
scale = die.width() / width

# picture layers: name, fill, frame, pattern (0 solid, 1 hollow), frame width
styles = [
    ("partition cells", 0xd3d6db, 0xd3d6db, 0, 0),
    ("partition registers", 0xa4abb6, 0xa4abb6, 0, 0),
    ("cells", 0x6aa6dc, 0x6aa6dc, 0, 0),
    ("registers", 0x1f4e8c, 0x1f4e8c, 0, 0),
    ("SRAMs", 0xf2c14e, 0x9a6c00, 0, 1),
    ("SRAM pin edges", 0x9a6c00, 0x9a6c00, 0, 0),
    ("outlines", 0x000000, 0x000000, 1, 2),
    ("pins", 0x0f7b3a, 0x0f7b3a, 0, 0),
    ("clock leaves", 0xf2a7a7, 0xf2a7a7, 0, 0),
    ("clock trunk", 0xc81e1e, 0xc81e1e, 0, 0),
    ("detail frame", 0x555555, 0x555555, 1, 1),
    ("labels", 0x000000, 0x000000, 0, 0),
]
regions = {name: db.Region() for name, *_ in styles}
labels = []


def to_box(dbox):
    return db.Box(round(dbox.left / source.dbu), round(dbox.bottom / source.dbu),
                  round(dbox.right / source.dbu), round(dbox.top / source.dbu))


# a cell's outline is its shape on the kit's boundary layer, else its extent
outline_of = {}


def outline(cell):
    if cell.cell_index() not in outline_of:
        box = cell.dbbox(boundary) if boundary is not None else db.DBox()
        outline_of[cell.cell_index()] = box if not box.empty() else cell.dbbox()
    return outline_of[cell.cell_index()]


# signal pins are the small shapes of the pin purpose, supply pins are straps and rails
pin_layers = [index for index in source.layer_indexes() if source.get_info(index).datatype == 2]


def signal_pins(cell):
    for index in pin_layers:
        for shape in cell.shapes(index).each():
            box = shape.dbbox()
            if max(box.width(), box.height()) < 5:
                yield box


edge_of = {}


def pin_edge(cell):
    if cell.cell_index() not in edge_of:
        edge = db.DBox()
        for box in signal_pins(cell):
            edge += box
        edge_of[cell.cell_index()] = edge
    return edge_of[cell.cell_index()]


def instance_name(inst):
    if inst.prop_id:
        for key, value in source.properties(inst.prop_id):
            if key == 1:
                return value
    return ""


def place_cells(cell, trans, own):
    prefix = "" if own else "partition "
    for inst in cell.each_inst():
        child = source.cell(inst.cell_index)
        name = child.name
        if name.startswith(("VIA", "via", "sg13g2_fill", "sg13g2_decap")):
            continue
        placement = trans * inst.dcplx_trans
        box = outline(child).transformed(placement)
        if name.startswith("RM_"):
            regions["SRAMs"].insert(to_box(box))
            edge = pin_edge(child)
            if not edge.empty():
                depth = db.DVector(4 * scale, 4 * scale)
                regions["SRAM pin edges"].insert(to_box(edge.transformed(placement).enlarged(depth) & box))
            if own:
                name = instance_name(inst).replace(".u_macro", "").replace(".u_sram", "").replace(".", "\n")
                labels.append((box.center(), name, box.width()))
        elif name.startswith("sg13g2_"):
            register = re.match(r"sg13g2_s?df|sg13g2_dll", name)
            regions[prefix + ("registers" if register else "cells")].insert(to_box(box))
        else:
            regions["outlines"].insert(to_box(box))
            labels.append((box.center(), instance_name(inst), box.width()))
            place_cells(child, placement, False)


place_cells(top, db.DCplxTrans(), True)
regions["outlines"].insert(to_box(die))

# each signal pin as a tick reaching into the outline
pins = list(signal_pins(top))


def pin_ticks(pixel):
    ticks = db.Region()
    depth = 6 * pixel
    for box in pins:
        centre = box.center()
        half = max(box.width(), box.height(), pixel) / 2
        if centre.y >= die.top - 1:
            mark = db.DBox(centre.x - half, die.top - depth, centre.x + half, die.top)
        elif centre.y <= die.bottom + 1:
            mark = db.DBox(centre.x - half, die.bottom, centre.x + half, die.bottom + depth)
        elif centre.x <= die.left + 1:
            mark = db.DBox(die.left, centre.y - half, die.left + depth, centre.y + half)
        else:
            mark = db.DBox(die.right - depth, centre.y - half, die.right, centre.y + half)
        ticks.insert(to_box(mark))
    return ticks


# The clock wires come from the DEF, since the GDS keeps no nets. A net that reaches a
# register or a macro is a leaf, the others form the trunk.
with open(def_file) as stream:
    design = stream.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
components = design[design.index("\nCOMPONENTS "):design.index("\nEND COMPONENTS")]
master_of = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
nets = design[design.index("\nNETS "):design.index("\nEND NETS")]
segments = {"clock trunk": [], "clock leaves": []}
for statement in nets.split(";"):
    if "+ USE CLOCK" not in statement or "+ ROUTED" not in statement:
        continue
    loads = re.findall(r"\( (\S+) \S+ \)", statement[:statement.index("+")])
    leaf = any(re.match(r"sg13g2_s?df|sg13g2_dll|RM_", master_of.get(load, "")) for load in loads)
    found = segments["clock leaves" if leaf else "clock trunk"]
    tokens = statement[statement.index("+ ROUTED") + 8:].replace("(", " ( ").replace(")", " ) ").split()
    previous = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("NEW", "+"):
            previous = None
        elif token == "RECT":
            position = tokens.index(")", position)
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = previous[0] if values[0] == "*" else float(values[0]) / units
            y = previous[1] if values[1] == "*" else float(values[1]) / units
            if previous is not None and (x, y) != previous:
                found.append(db.DBox(db.DPoint(*previous), db.DPoint(x, y)))
            previous = (x, y)
            position = end
        position += 1
if not segments["clock trunk"]:
    raise SystemExit(f"no routed clock trunk in {def_file}")


def wires(kind, half):
    drawn = db.Region()
    for box in segments[kind]:
        drawn.insert(to_box(box.enlarged(db.DVector(half, half))))
    return drawn


def scaled(pixel):
    drawn = dict(regions)
    drawn["pins"] = pin_ticks(pixel)
    drawn["clock leaves"] = wires("clock leaves", 0.5 * pixel)
    drawn["clock trunk"] = wires("clock trunk", 0.75 * pixel)
    return drawn


picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("picture")
layer = {name: picture.layer(index + 1, 0) for index, (name, *_) in enumerate(styles)}
text_size = 11 * scale


def label(name, point, align=db.HAlign.HAlignCenter):
    text = db.DText(name, db.DTrans(point.to_v()), text_size, 0)
    text.halign = align
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(layer["labels"]).insert(text)


def fits(name, room):
    return max(len(line) for line in name.split("\n")) * 7.5 * scale < room


whole = scaled(scale)
for name, region in whole.items():
    canvas.shapes(layer[name]).insert(region.merged())
for point, name, room in labels:
    if name and fits(name, room):
        label(name, point)
bottom = die.bottom

# a magnified copy of one area below the whole
if detail:
    area = db.DBox(*[float(value) for value in detail])
    canvas.shapes(layer["detail frame"]).insert(to_box(area))
    magnification = die.width() / area.width()
    gap = 14 * scale
    shift = db.DVector(die.left - area.left * magnification,
                       bottom - gap - area.top * magnification)
    trans = db.ICplxTrans(magnification, 0, False, round(shift.x / source.dbu), round(shift.y / source.dbu))
    zoomed = db.DCplxTrans(magnification, 0, False, shift)
    for name, region in scaled(scale / magnification).items():
        shapes = region.merged() & db.Region(to_box(area))
        canvas.shapes(layer[name]).insert(shapes.transformed(trans))
    for point, name, room in labels:
        if name and area.contains(point) and fits(name, room * magnification):
            label(name, zoomed * point)
    canvas.shapes(layer["detail frame"]).insert(to_box(zoomed * area))
    corner = zoomed * db.DPoint(area.left, area.top) + db.DVector(0, 7 * scale)
    label(f"x {area.left:g} to {area.right:g} um, magnified {magnification:.0f} times", corner, db.HAlign.HAlignLeft)
    bottom = (zoomed * area).bottom

# legend and scale bar, in rows
row = 20 * scale
swatch = 11 * scale
x = die.left
y = bottom - row
for name, *_ in styles:
    if name in ("labels", "detail frame", "outlines") or whole[name].is_empty():
        continue
    step = swatch + (len(name) * 7.5 + 24) * scale
    if x + step > die.right - 180 * scale:
        x = die.left
        y -= row
    canvas.shapes(layer[name]).insert(to_box(db.DBox(x, y, x + swatch, y + swatch)))
    text = db.DText(name, db.DTrans(db.DVector(x + swatch + 4 * scale, y + swatch / 2)), text_size, 0)
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(layer["labels"]).insert(text)
    x += step
bar = db.DBox(die.right - scale_bar - 70 * scale, y + swatch / 2 - scale, die.right - 70 * scale, y + swatch / 2 + scale)
canvas.shapes(layer["labels"]).insert(to_box(bar))
text = db.DText(f"{scale_bar:g} um", db.DTrans(db.DVector(bar.right + 6 * scale, y + swatch / 2)), text_size, 0)
text.valign = db.VAlign.VAlignCenter
canvas.shapes(layer["labels"]).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, fill, frame, pattern, frame_width) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

area = db.DBox(die.left - 2 * scale, y - 6 * scale, die.right + 2 * scale, die.top + 2 * scale)
height = round(area.height() / scale)
view.zoom_box(area)
view.save_image_with_options(png, width, height, 0, 1, 0, area, False)
