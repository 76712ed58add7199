"""Shrink a PNG by a whole factor, averaging each block of pixels."""

import argparse

import klayout.lay as lay
import numpy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    image = lay.PixelBuffer.read_png(arguments.source)
    width, height = image.width(), image.height()
    factor = max(1, round(width / arguments.width))
    # the stream starts with the width and height as two 32-bit words
    pixels = numpy.frombuffer(image.to_bytes()[8:], dtype=numpy.uint8).reshape(height, width, 4)
    pixels = pixels[: height - height % factor, : width - width % factor].astype(numpy.uint32)
    rows, columns = pixels.shape[0] // factor, pixels.shape[1] // factor
    blocks = pixels.reshape(rows, factor, columns, factor, 4).mean(axis=(1, 3))
    shrunk = numpy.ascontiguousarray(numpy.rint(blocks).astype(numpy.uint8))
    header = numpy.array([columns, rows], dtype=numpy.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + shrunk.tobytes()).write_png(arguments.target)


if __name__ == "__main__":
    main()
