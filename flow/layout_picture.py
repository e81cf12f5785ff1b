import os
import re
import pya

root = os.environ["PDK_ROOT"]
platform = os.environ["FLOW_HOME"] + "/platforms/sky130hd/lef"
sizes = {}
for path in [platform + "/sky130_fd_sc_hd_merged.lef",
             root + "/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"]:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

text = open(os.environ["PICTURE_DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("tsi")
# macros blue, flip-flops and clock gates red, taps grey, other cells green
classes = [("sky130_sram", 1, 0x7080a8), ("df", 2, 0xd03030), ("dlclkp", 2, 0xd03030), ("tapvpwrvgnd", 4, 0xd8d8d8), ("", 3, 0x30a040)]
layers = {number: picture.layer(number, 0) for _, number, _ in classes}
for match in pattern.finditer(components):
    master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    number = next(number for key, number, _ in classes if key in master)
    canvas.shapes(layers[number]).insert(pya.Box(x, y, x + width, y + height))
canvas.shapes(picture.layer(9, 0)).insert(pya.Box(*die))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for key, number, color in [entry for entry in classes if entry[0] != "dlclkp"] + [("die", 9, 0x000000)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if number != 9 else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "1200")), int(os.environ.get("PICTURE_HEIGHT", "1040")))
