import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# the layout viewer drops cells below a pixel, so the picture is drawn large and scaled down here
image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
small = image.resize((width, height), Image.LANCZOS)
small.quantize(colors=64).save(target, optimize=True)
