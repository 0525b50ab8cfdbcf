#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : PNG of an ECO region with its spare cells marked
# ============================================================================
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

MARKER = db.LayerInfo(1000, 0, 'eco')
COLOURS = {'retired': 0x808080, 'rewired': 0x00c0ff, 'register': 0xffe000}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gds', required=True)
    parser.add_argument('--records', required=True, nargs='+')
    parser.add_argument('--area', required=True, nargs=4, type=float, metavar=('X1', 'Y1', 'X2', 'Y2'))
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()

    # One marker layer a kind of record: patch gates, flops, B0 cells changed
    layers = {}
    count = 0
    for path in args.records:
        with open(path) as records:
            for line in records:
                words = line.split()
                if len(words) < 5:
                    continue
                kind = words[0] if words[0] in COLOURS else 'patch'
                x, y = float(words[3]), float(words[4])
                if kind not in layers:
                    layers[kind] = layout.layer(db.LayerInfo(MARKER.layer, len(layers), kind))
                top.shapes(layers[kind]).insert(db.DBox(x - 1.2, y - 1.2, x + 1.2, y + 1.2))
                count += 1
    if count == 0:
        sys.exit('FAIL no spare cell in the records')

    view.add_missing_layers()
    view.max_hier()
    for node in view.each_layer():
        if node.source_layer == MARKER.layer:
            kind = [k for k, index in layers.items() if layout.get_info(index).datatype == node.source_datatype][0]
            node.fill_color = COLOURS.get(kind, 0xff2020)
            node.frame_color = node.fill_color
            node.dither_pattern = 0
            node.width = 2
    x1, y1, x2, y2 = args.area
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(x1, y1, x2, y2), False)
    print(f'{args.out}: {count} cells marked')


if __name__ == '__main__':
    main()
