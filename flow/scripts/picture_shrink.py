import os
import pya

# The layout picture is drawn wide enough for every cell to show, then scaled and reduced to a palette
# so that it stays small in the repository.
image = pya.QImage(os.environ["PICTURE_IN"])
small = image.scaledToWidth(int(os.environ["PICTURE_WIDTH"]), pya.Qt.SmoothTransformation)
small = small.convertToFormat(pya.QImage.Format_Indexed8)
small.setText("Comment", os.environ["PICTURE_NOTE"])
if not small.save(os.environ["PICTURE_OUT"], "PNG", 9):
    raise SystemExit("cannot write " + os.environ["PICTURE_OUT"])
