"""Layout picture of a placed or routed level, for the README and the run records.

Run under `openroad -python -no_init -exit`, with the arguments after the script's name in the environment
(DJE_FIGURE_ODB, DJE_FIGURE_PNG, and optionally DJE_FIGURE_SLICE_ODB and DJE_FIGURE_WIDTH).

It draws what a picture of the whole die at README size can show, which a screenshot of the layout does not: at
some 2 pixels a micron every standard cell is smaller than a pixel, so the cells are drawn as their density in
each pixel (grey), the hold buffers in blue, and the clock tree's buffers and gates in red, with a red line from
each clock driver to each clock buffer, clock gate and macro that it drives (the lines to the flops are left out). Macros are filled dark green, and each hardened slice is outlined, with its
own cells, macros and clock tree drawn inside it from the slice's database when DJE_FIGURE_SLICE_ODB names it. The
power grid, the rows and the signal wires are left out. The PNG is written with zlib alone.
"""

import os
import struct
import sys
import zlib

import numpy as np
import odb

WHITE = np.array([255, 255, 255], dtype=float)
GREY = np.array([90, 90, 90], dtype=float)
BLUE = np.array([40, 90, 220], dtype=float)
RED = np.array([220, 30, 30], dtype=float)
MACRO = np.array([60, 90, 40], dtype=float)
OUTLINE = np.array([0, 0, 0], dtype=float)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def is_clock_net(net):
    return net is not None and net.getSigType() == "CLOCK"


class Canvas:
    def __init__(self, block, width):
        die = block.getDieArea()
        self.dbu = block.getDbUnitsPerMicron()
        self.x0, self.y0 = die.xMin(), die.yMin()
        self.scale = width / (die.xMax() - die.xMin())
        self.width = width
        self.height = int(round((die.yMax() - die.yMin()) * self.scale))
        self.density = np.zeros((self.height, self.width))
        self.hold = np.zeros((self.height, self.width))
        self.clock = np.zeros((self.height, self.width), dtype=bool)
        self.macro = np.zeros((self.height, self.width), dtype=bool)
        self.outline = np.zeros((self.height, self.width), dtype=bool)

    def pixel(self, x, y):
        column = int((x - self.x0) * self.scale)
        row = self.height - 1 - int((y - self.y0) * self.scale)
        return min(max(row, 0), self.height - 1), min(max(column, 0), self.width - 1)

    def box(self, xmin, ymin, xmax, ymax):
        top, left = self.pixel(xmin, ymax)
        bottom, right = self.pixel(xmax, ymin)
        return top, bottom + 1, left, right + 1

    def cell(self, xmin, ymin, xmax, ymax, layer):
        # A cell smaller than a pixel adds its share of the pixel at its centre, a larger one covers its pixels
        area = (xmax - xmin) * (ymax - ymin) * self.scale * self.scale
        top, bottom, left, right = self.box(xmin, ymin, xmax, ymax)
        if area < 2.0:
            row, column = self.pixel((xmin + xmax) / 2, (ymin + ymax) / 2)
            layer[row, column] += area
        else:
            layer[top:bottom, left:right] += 1.0

    def rectangle(self, xmin, ymin, xmax, ymax, fill):
        top, bottom, left, right = self.box(xmin, ymin, xmax, ymax)
        fill[top:bottom, left:right] = True

    def frame(self, xmin, ymin, xmax, ymax):
        top, bottom, left, right = self.box(xmin, ymin, xmax, ymax)
        self.outline[top:bottom, [left, right - 1]] = True
        self.outline[[top, bottom - 1], left:right] = True

    def line(self, start, end):
        (row0, column0), (row1, column1) = self.pixel(*start), self.pixel(*end)
        steps = max(abs(row1 - row0), abs(column1 - column0), 1)
        rows = np.linspace(row0, row1, steps + 1).round().astype(int)
        columns = np.linspace(column0, column1, steps + 1).round().astype(int)
        self.clock[rows, columns] = True

    def image(self):
        pixels = np.tile(WHITE, (self.height, self.width, 1))
        shade = np.clip(self.density * 1.5, 0.0, 1.0)[..., None] * 0.6
        pixels = pixels * (1 - shade) + GREY * shade
        hold = np.clip(self.hold * 2, 0.0, 1.0)[..., None]
        pixels = pixels * (1 - hold) + BLUE * hold
        pixels[self.macro] = MACRO
        pixels[self.clock] = RED
        pixels[self.outline] = OUTLINE
        return pixels


def draw_block(canvas, block, transform):
    """Draw a block's cells, macros and clock tree, with transform mapping its points to the canvas's."""
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = [transform(box.xMin(), box.yMin()), transform(box.xMax(), box.yMax())]
        xmin, xmax = sorted(point[0] for point in corners)
        ymin, ymax = sorted(point[1] for point in corners)
        if master.isBlock():
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or master.isFiller():
            continue
        name = master.getName()
        output = inst.findITerm("Y") or inst.findITerm("GCLK")
        if output is not None and is_clock_net(output.getNet()):
            canvas.rectangle(xmin, ymin, xmax, ymax, canvas.clock)
        elif name.startswith("HB") or inst.getName().startswith("hold"):
            canvas.cell(xmin, ymin, xmax, ymax, canvas.hold)
        else:
            canvas.cell(xmin, ymin, xmax, ymax, canvas.density)
    for net in block.getNets():
        if not is_clock_net(net):
            continue
        driver = net.getFirstOutput()
        if driver is None:
            continue
        # Lines only to the tree's own cells and to macros: a leaf net's flops would cover the picture
        start = transform(*driver.getInst().getLocation())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                box = iterm.getBBox()
                canvas.line(start, transform(box.xCenter(), box.yCenter()))
                continue
            output = inst.findITerm("Y") or inst.findITerm("GCLK")
            if output is not None and is_clock_net(output.getNet()):
                canvas.line(start, transform(*inst.getLocation()))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        corners = [transform(box.xMin(), box.yMin()), transform(box.xMax(), box.yMax())]
        xmin, xmax = sorted(point[0] for point in corners)
        ymin, ymax = sorted(point[1] for point in corners)
        if inst.getMaster().getName().startswith("fake"):
            canvas.rectangle(xmin, ymin, xmax, ymax, canvas.macro)
        yield inst, (xmin, ymin, xmax, ymax)


def main():
    top_database, top = load(os.environ["DJE_FIGURE_ODB"])
    canvas = Canvas(top, int(os.environ.get("DJE_FIGURE_WIDTH", "900")))
    slice_path = os.environ.get("DJE_FIGURE_SLICE_ODB")
    slice_block = load(slice_path)[1] if slice_path else None
    for inst, box in list(draw_block(canvas, top, lambda x, y: (x, y))):
        canvas.frame(*box)
        if slice_block is None or inst.getMaster().getName() != slice_block.getName():
            continue
        # Map the slice's points through the instance's placement
        transform = inst.getTransform()

        def place(x, y, transform=transform):
            point = odb.Point(int(x), int(y))
            transform.apply(point)
            return point.x(), point.y()

        for macro, macro_box in draw_block(canvas, slice_block, place):
            canvas.frame(*macro_box)
    die = top.getDieArea()
    canvas.frame(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    write_png(os.environ["DJE_FIGURE_PNG"], canvas.image())
    print(f"layout_figure: wrote {os.environ['DJE_FIGURE_PNG']} ({canvas.width} x {canvas.height})")


main()
sys.exit(0)
