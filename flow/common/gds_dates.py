# GDS without dates

# Write the GDS again with its dates at zero, so that the same layout always
# gives the same file, and sign-off's level check sees one GDS per layout.
import pya

layout = pya.Layout()
layout.read(in_file)  # noqa: F821
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)  # noqa: F821
print(f"wrote {out_file} without dates")  # noqa: F821
