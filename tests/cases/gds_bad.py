import sys

import klayout.db as db

# the routed GDS with a Metal3 scrap in the keep-out and solid Metal5 and TopMetal1 squares
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox_per_layer(layout.find_layer(189, 4))
um = 1.0 / layout.dbu

metal3 = layout.layer(30, 0)
top.shapes(metal3).insert(db.Box(int((die.right - 100) * um), int(100 * um), int((die.right - 90) * um), int(110 * um)))

# a 200 um square, so one window on each layer is entirely metal
x = round((die.left + die.right) / 2 / 100) * 100
y = round((die.bottom + die.top) / 2 / 100) * 100
for pair in ((67, 0), (126, 0)):
    top.shapes(layout.layer(*pair)).insert(db.Box(int(x * um), int(y * um), int((x + 200) * um), int((y + 200) * um)))

layout.write(target)
print('wrote %s: Metal3 at (%.0f, 100) in the keep-out, Metal5 and TopMetal1 over (%d, %d) to (%d, %d)'
      % (target, die.right - 100, x, y, x + 200, y + 200))
