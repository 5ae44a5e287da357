import pya

# Qt's fixed palette of 216 colours, nearest colour without dithering
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError("cannot read " + source)
flags = pya.Qt.QFlags_ImageConversionFlag(pya.Qt.ThresholdDither)
if not image.convertToFormat(pya.QImage.Format_Indexed8, flags).save(target, "PNG"):
    raise RuntimeError("cannot write " + target)
