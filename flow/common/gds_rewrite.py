# The stream writers stamp the library and every cell with the time of
# writing. The layout is written again with the stamps at zero, so that a
# rebuild's GDS equals the release's byte for byte.
import pya

layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds_rewrite: {out_file} without time stamps, {layout.cells()} cells")
