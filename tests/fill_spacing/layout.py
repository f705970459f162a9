# Fill spacing test layout

import sys

import klayout.db as db

cases = ("stagger", "close-fill", "close-metal")
if len(sys.argv) != 4 or sys.argv[3] not in cases:
    print(f"usage: layout.py OUT_GDS OUT_DEF {'|'.join(cases)}", flush=True)
    sys.exit(2)
gds_file, def_file, case = sys.argv[1:]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("acq_chip")


def um(value):
    return int(round(value / layout.dbu))


# die and seal ring
side = 200.0
seal = db.Region(db.Box(0, 0, um(side), um(side))) - db.Region(db.Box(um(10.0), um(10.0), um(side - 10.0), um(side - 10.0)))
top.shapes(layout.layer(39, 0)).insert(seal)

# Wires on two neighbouring tracks 0.84 um apart take turns, and each one
# starts 0.67 um past the end of the one before it. The free ground above
# and below a pair then meets only across the corner between two wire ends,
# which is where run 23's Metal3 pieces came 0.32 um apart.
segment = 7.37
for layer in (10, 30):
    wires = top.shapes(layout.layer(layer, 0))
    for row in range(40):
        y = 30.0 + 3.36 * row
        x = 20.0 + 0.53 * row
        track = row % 2
        while x + segment < 180.0:
            bottom = y + 0.84 * track
            wires.insert(db.Box(um(x), um(bottom), um(x + segment), um(bottom + 0.2)))
            x += segment + 0.67
            track = 1 - track

# Two Metal3 fill boxes 0.40 um apart sit on a Metal3 plate, where the fill
# stage places nothing of its own.
metal3 = top.shapes(layout.layer(30, 0))
fill3 = top.shapes(layout.layer(30, 22))
if case == "close-fill":
    metal3.insert(db.Box(um(150.0), um(15.0), um(160.0), um(25.0)))
    fill3.insert(db.Box(um(152.0), um(17.0), um(154.0), um(19.0)))
    fill3.insert(db.Box(um(154.4), um(17.0), um(156.4), um(19.0)))

# One Metal3 fill box sits 0.40 um inside a Metal3 frame, a cavity too small
# for the fill stage's own boxes.
if case == "close-metal":
    frame = db.Region(db.Box(um(150.0), um(15.0), um(153.8), um(18.8))) - db.Region(db.Box(um(151.0), um(16.0), um(152.8), um(17.8)))
    metal3.insert(frame)
    fill3.insert(db.Box(um(151.4), um(16.4), um(152.4), um(17.4)))

layout.write(gds_file)

# rows for the fill stage, in a DEF of 1000 units per micron
with open(def_file, "w") as stream:
    stream.write("VERSION 5.8 ;\nDESIGN acq_chip ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    stream.write(f"DIEAREA ( 0 0 ) ( {um(side)} {um(side)} ) ;\n")
    for row in range(10):
        stream.write(f"ROW ROW_{row} CoreSite 40000 {40000 + row * 3780} N DO 250 BY 1 STEP 480 0 ;\n")
    stream.write("END DESIGN\n")
print(f"layout: wrote {gds_file} and {def_file}", flush=True)
