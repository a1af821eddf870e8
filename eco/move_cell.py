import sys

import klayout.db as db

source_gds, output_gds = sys.argv[1:3]
SITE_WIDTH = 0.48

layout = db.Layout()
layout.read(source_gds)
top = layout.top_cell()

# The inverter lowest and furthest west is moved east by one site.
inverters = [instance for instance in top.each_inst()
             if layout.cell(instance.cell_index).name.startswith("sg13g2_inv_")]
if not inverters:
    sys.exit(f"{source_gds} places no sg13g2_inv_* cell")
instance = min(inverters, key=lambda item: (item.dcplx_trans.disp.y, item.dcplx_trans.disp.x))
before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE_WIDTH, 0.0))
after = instance.dcplx_trans.disp
print(f"moved {layout.cell(instance.cell_index).name} from ({before.x:.2f}, {before.y:.2f})"
      f" to ({after.x:.2f}, {after.y:.2f}) um")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_gds, options)
print(f"wrote {output_gds}")
