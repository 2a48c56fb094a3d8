"""Lists the windows that one draw of the sign-off command's DRC sample ran on.

For each window's clip (windowN.gds in the run's drc folder) it gives the
window's place on the die, in micrometres (approximate: the clip keeps
whole every shape that it touches), and the markers that the deck
left in its report, judged or not. The sign-off command's own verdict is in
its report.json; this only records where the draw looked.

    python3 scripts/drc_windows.py OUT_DIR [OUT_DIR ...]

OUT_DIR is the --out folder of a 'signoff run --only drc --seed N' run.
Exits 1 if a folder has no windows, or a window's clip or report can't be
read.
"""
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class Failure(Exception):
    pass


def window_box(path):
    """The clip keeps every shape that touches the window whole, and the
    die's boundary: the window is taken as the box common to the layers'
    shapes, the boundary and sparse layers (under 100 shapes) aside, which
    is within a cell or a rail of it."""
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells")
    die = tops[0].bbox()
    regions = []
    for index in layout.layer_indexes():
        region = db.Region(tops[0].begin_shapes_rec(index))
        if not region.is_empty() and region.bbox() != die:
            regions.append(region)
    # Sparse layers only where no layer is dense, as in a window over an
    # SRAM, which the clip holds as its LEF pins alone
    dense = [region for region in regions if region.count() >= 100] or regions
    if not dense:
        return None
    common = dense[0].bbox()
    for region in dense[1:]:
        common = common & region.bbox()
    if common.empty():
        # Straps and cells that touch the window from either side of a
        # macro's edge: the layer with most shapes stands for it
        common = max(dense, key=lambda region: region.count()).bbox()
    return common.to_dtype(layout.dbu)


def marker_count(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise Failure(f"{path}: no items section")
    return len(items.findall("item"))


def main(folders):
    for folder in folders:
        drc = pathlib.Path(folder) / "drc"
        clips = sorted(drc.glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not clips:
            raise Failure(f"{drc}: no windows")
        print(f"{folder}: {len(clips)} windows")
        print(f"{'window':>8} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'markers':>8}")
        for clip in clips:
            box = window_box(clip)
            count = marker_count(clip.with_suffix(".lyrdb"))
            if box is None:
                print(f"{clip.stem:>8} {'no shapes but the boundary':>39} {count:8d}")
                continue
            print(f"{clip.stem:>8} {box.left:9.2f} {box.bottom:9.2f} {box.right:9.2f} {box.top:9.2f} {count:8d}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    try:
        main(sys.argv[1:])
    except (Failure, OSError, ElementTree.ParseError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
