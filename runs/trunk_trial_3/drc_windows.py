# Which of the sign-off drc check's windows hold the wide core_clk trunk
#
# The drc check runs the deck on a sample of 10 um windows (116 of the die's
# 578 here), each streamed to build/signoff/<run>/drc/windowN.gds. This
# counts, in each window, the M6 and M7 shapes (GDS layers 60/0 and 70/0) by
# their narrow side; the trunk's wires are three times the 0.032 um minimum
# width, 0.096 um. It reads the windows only and judges nothing.
#
#   $PYTHON_EXE runs/trunk_trial_3/drc_windows.py build/signoff/drc_trial/drc
import collections
import glob
import sys

import klayout.db as db

folder = sys.argv[1]
widths = collections.Counter()
windows = 0
with_trunk = 0
for path in sorted(glob.glob(folder + '/window*.gds')):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    trunk_shapes = 0
    for layer in (60, 70):
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        for shape in top.begin_shapes_rec(index):
            box = shape.shape().bbox().transformed(shape.trans())
            width = min(box.width(), box.height()) * layout.dbu
            widths[(layer, round(width, 3))] += 1
            if abs(width - 0.096) < 0.002:
                trunk_shapes += 1
    windows += 1
    if trunk_shapes:
        with_trunk += 1
if windows == 0:
    sys.exit('drc_windows: no window*.gds in ' + folder)
print('windows', windows, 'with 0.096 um M6/M7 shapes', with_trunk)
for (layer, width), count in sorted(widths.items()):
    print('layer', layer, 'width_um', width, 'shapes', count)
