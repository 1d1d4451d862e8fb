import os
import subprocess
import tempfile

import pya

# Run as: klayout -zz -r flow/lib/activ_fill.py -rd gds_file=GDS -rd work_dir=DIR
# Adds the kit's Activ and GatPoly fill to a streamed GDS, outside every
# instance, and rewrites the file.

# FILL REGION
# The kit's filler fills only inside a seal ring and keeps its own spacing
# to the device layers that it sees. It is given a scratch layout that holds
# a seal ring frame around the die and, as Activ and GatPoly no-fill, every
# instance grown by 2 um. Every device shape lies inside an instance, so the
# fill keeps more than the kit's 1.1 um (AFil.c, GFil.d) from all of them
# without the filler reading the whole design, which took over 16 GB at
# the top and did not end.
MARGIN_UM = 2.0

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
margin = int(round(MARGIN_UM / dbu))

instances = pya.Region()
for inst in top.each_inst():
    instances.insert(inst.bbox())
instances.merge()
keep_out = instances.sized(margin)

scratch = pya.Layout()
scratch.dbu = dbu
frame_cell = scratch.create_cell(top.name)
outer = die.enlarged(10 * margin, 10 * margin)
inner = die.enlarged(-margin, -margin)
frame_cell.shapes(scratch.layer(39, 0)).insert(pya.Region(outer) - pya.Region(inner))
frame_cell.shapes(scratch.layer(1, 23)).insert(keep_out)
frame_cell.shapes(scratch.layer(5, 23)).insert(keep_out)

os.makedirs(work_dir, exist_ok=True)
scratch_file = os.path.join(work_dir, "activ_fill_input.gds")
filled_file = os.path.join(work_dir, "activ_fill_output.gds")
scratch.write(scratch_file)

# KIT FILLER
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(kit, "libs.tech/klayout"))
command = ["klayout", "-n", "sg13g2", "-zz", "-r",
           os.path.join(kit, "libs.tech/klayout/tech/scripts/filler.py"),
           "-rd", "output_file=" + filled_file, "-rd", "no_metal", "-rd", "no_topmetal", scratch_file]
with open(os.path.join(work_dir, "activ_fill.log"), "w") as log:
    subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, check=True)

# MERGE
filled = pya.Layout()
filled.read(filled_file)
filled_top = filled.top_cell()
for layer, datatype, name in [(1, 22, "Activ"), (5, 22, "GatPoly")]:
    index = filled.find_layer(layer, datatype)
    shapes = pya.Region() if index is None else pya.Region(filled_top.begin_shapes_rec(index))
    if shapes.is_empty():
        raise RuntimeError(f"the kit's filler placed no {name} fill")
    if not (shapes & keep_out).is_empty():
        raise RuntimeError(f"{name} fill inside an instance or its margin")
    top.shapes(layout.layer(layer, datatype)).insert(shapes)
    print(f"{name} fill: {shapes.count()} shapes, {shapes.area() * dbu * dbu / (die.area() * dbu * dbu) * 100:.2f}% of the die")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
