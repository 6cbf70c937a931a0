"""Tilefish-CGH test targets"""

import math

import numpy as np

SIZE = 128


def rings():
    """Concentric rings about the tile centre, 6 pixels a ring, out to radius 60."""
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    for row in range(SIZE):
        for column in range(SIZE):
            radius = math.isqrt((row - 64) ** 2 + (column - 64) ** 2)
            if radius < 60 and (radius // 6) % 2 == 0:
                image[row, column] = 255
    return image


def spots():
    """A grid of 2 x 2 bright spots on a 16-pixel pitch."""
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    lit = (np.arange(SIZE) % 16 >= 7) & (np.arange(SIZE) % 16 <= 8)
    image[np.ix_(lit, lit)] = 255
    return image


def dim():
    """The rings at amplitude 8, a dark scene."""
    return (rings() > 0) * 8


def black():
    """All pixels zero."""
    return np.zeros((SIZE, SIZE), dtype=np.int64)


TARGETS = {"rings": rings, "spots": spots, "dim": dim, "black": black}


def make(name):
    """Target image by name."""
    return TARGETS[name]()
