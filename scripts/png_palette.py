# Reduces a picture to 256 colours, so that it stays small in the repository
# Run as: klayout -zz -rd png=FILE -r scripts/png_palette.py
import pya

image = pya.QImage(png)
if image.isNull():
    raise RuntimeError("cannot read " + png)
image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither).save(png)
