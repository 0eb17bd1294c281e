# A layout that breaks the antenna rule, for the damage run of the GDS antenna check (klayout -zz -r)
#
# One sky130_fd_sc_hd__inv_2 from the kit's GDS, with a met2 wire of 1,500 um on its input A and nothing else on
# that net: the wire's side area over the inverter's gate is far above met2's limit without diffusion.
# usage: klayout -zz -rd cell_gds=KIT_CELLS.gds -rd out_file=OUT.gds -r damage_layout.py
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
layout.read(cell_gds)
inv = layout.cell('sky130_fd_sc_hd__inv_2')
top = layout.create_cell('antenna_damage')
top.insert(db.DCellInstArray(inv.cell_index(), db.DTrans(0, 0)))
mcon = layout.layer(67, 44)
met1 = layout.layer(68, 20)
via = layout.layer(68, 44)
met2 = layout.layer(69, 20)
# Contact, via and landings on the input pin (li1 0.105 1.075 0.435 1.325), below the cell's VPWR rail
top.shapes(mcon).insert(db.DBox(0.185, 1.115, 0.355, 1.285))
top.shapes(met1).insert(db.DBox(0.110, 1.030, 0.430, 1.370))
top.shapes(via).insert(db.DBox(0.195, 1.125, 0.345, 1.275))
top.shapes(met2).insert(db.DBox(0.110, 1.040, 0.430, 1.360))
# Away to the west along an empty met2 track
top.shapes(met2).insert(db.DBox(-1500.0, 1.130, 0.430, 1.270))
# Write the top and the cell that it uses
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out_file, options)
