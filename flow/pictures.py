# layout pictures for the documents, scaled from the pictures that the place and finish stages save.
# runs inside klayout (klayout -zz -r), whose python has the Qt classes.
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"pictures: cannot read {source}")
width = int(width)
if image.width() > width:
    image = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
# a palette of 256 colours keeps the picture of the README under 300 KB
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not image.save(target, "PNG"):
    raise RuntimeError(f"pictures: cannot write {target}")
print(f"{target}: {image.width()} x {image.height()}")
