#!/usr/bin/env python3
# Windows that the sign-off DRC judged over several draws, told apart by the centre of each window's clip. Rails,
# straps and the die's boundary run past a window, so the clip is taken from the layers whose shapes stay within
# 20 um.
# $PYTHON_EXE flow/common/drc_windows.py DRAW_FOLDER... (each the drc folder of one sign-off run)
import glob
import os
import sys

import klayout.db as db

seen = {}
for folder in sys.argv[1:]:
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    boxes = set()
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        clip = db.DBox()
        for layer in layout.layer_indexes():
            box = layout.top_cell().dbbox_per_layer(layer)
            if not box.empty() and box.width() < 20 and box.height() < 20:
                clip += box
        if clip.empty():
            sys.exit(f"no window in {path}")
        boxes.add((round(clip.center().x), round(clip.center().y)))
    new = len(boxes - set(seen))
    for box in boxes:
        seen.setdefault(box, folder)
    print(f"{folder}: {len(boxes)} windows, {new} not judged by an earlier draw")
print(f"all draws: {len(seen)} windows")
