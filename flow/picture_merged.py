"""Picture of a merged layout: every cell level drawn, so that the partitions' memories, cells and
wires show beside the top's own."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="layer properties of the kit")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)

    # metal drawing layers only, in solid colours: the front-end layers of the cells would cover
    # the wires, and the kit's stipples fade at this scale. M5 and M6 are left out, as their supply
    # straps would cover the partitions, and the memories, which have no layout, show as the
    # blank blocks in the partitions
    colours = {"M1": 0x9e9e9e, "M2": 0x1f5fbf, "M3": 0x2e9e4f, "M4": 0xe08a1e, "M7": 0xc8322d}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        words = properties.name.split() if properties.name else []
        metal = words[-2] if len(words) >= 2 and words[-1] == "drawing" else ""
        properties.visible = metal in colours
        if properties.visible:
            properties.fill_color = colours[metal]
            properties.frame_color = colours[metal]
            properties.dither_pattern = 0
            properties.transparent = False
        view.set_layer_properties(layer, properties)
        layer.next()
    view.max_hier()
    view.zoom_fit()

    box = view.active_cellview().cell.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, db.DBox(), False)
    print(f"{arguments.out}: {arguments.width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
