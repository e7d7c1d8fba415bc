# The way's generated via cells renamed with a kemi_way_ prefix.
# Run: klayout -zz -rd in_file=GDS -rd out_file=GDS -r flow/kemi_way/gds_via_names.py
#
# def2stream writes each via of a DEF as a cell VIA_<via name>, and names a
# via by its layers and cuts, not its metal. The way's VIA45_1_2_58_58 has
# an M4 pad of 120 x 96 nm, the top's one of 104 x 24 nm. When the top's
# GDS read the way's GDS, cells of one name were merged, so every
# VIA45_1_2_58_58 of the top's grid gained the way's 96 nm pad, which the
# top's database does not have. In rel12 that pad met M4 signal wires on
# the next track, and the top's lvs found VDD, VSS and two spine nets
# shorted (record runs/kemi_way/w10_slew_and_mirror.rst). With its own
# names, each level's vias keep their own metal. Standard cells keep their
# names, which are the same cells at both levels.

layout = pya.Layout()
layout.read(in_file)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "kemi_way_" + cell.name
        renamed += 1
if renamed == 0:
    raise RuntimeError(f"no VIA_ cell in {in_file}: the via cells are named otherwise now")
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds_via_names: {renamed} via cells renamed in {out_file}")
