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


def uniform_one():
    """Every pixel at amplitude 1, the dimmest lit scene."""
    return np.ones((SIZE, SIZE), dtype=np.int64)


def uniform_two():
    """Every pixel at amplitude 2."""
    return np.full((SIZE, SIZE), 2, dtype=np.int64)


BRIGHT_NOISE_SEED = 1729


def bright_noise():
    """Random amplitudes from 128 to 255, the same on every call."""
    generator = np.random.default_rng(BRIGHT_NOISE_SEED)
    return generator.integers(128, 256, (SIZE, SIZE), dtype=np.int64)


# Lit pixels of the point targets as (row, column, amplitude). None is in row 0 or column 0, so
# the right panel phase varies along both axes and a flat phase tile cannot pass for it.
LIT_POINTS = [(37, 90, 200), (70, 21, 255), (101, 64, 150)]


def points(count):
    """A black scene with the first `count` lit points."""
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    for row, column, amplitude in LIT_POINTS[:count]:
        image[row, column] = amplitude
    return image


def one_point():
    """One lit pixel on black."""
    return points(1)


def three_points():
    """Three lit pixels on black."""
    return points(3)


# The dim point targets light one pixel, row 5 and column 7, at a low amplitude.
DIM_POINT = (5, 7)


def dim_point(amplitude):
    """One pixel at `amplitude` on black."""
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    image[DIM_POINT] = amplitude
    return image


TWENTY_DIM_SEED = 2718


def twenty_dim():
    """Twenty pixels at amplitude 1 on black, none in row 0 or column 0, the same on every call."""
    generator = np.random.default_rng(TWENTY_DIM_SEED)
    image = np.zeros((SIZE, SIZE), dtype=np.int64)
    lit = generator.choice((SIZE - 1) * (SIZE - 1), size=20, replace=False)
    image[1 + lit // (SIZE - 1), 1 + lit % (SIZE - 1)] = 1
    return image


TARGETS = {"rings": rings, "spots": spots, "dim": dim, "black": black,
           "uniform_one": uniform_one, "uniform_two": uniform_two, "bright_noise": bright_noise,
           "one_point": one_point, "three_points": three_points, "twenty_dim": twenty_dim}
TARGETS.update({"dim_point_%d" % amplitude: (lambda amplitude=amplitude: dim_point(amplitude))
                for amplitude in (1, 2, 3, 4, 8)})


def make(name):
    """Target image by name."""
    return TARGETS[name]()
