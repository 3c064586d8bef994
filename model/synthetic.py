"""Synthetic tiles for the model checks and the test cases."""

import math

import numpy as np

CENTRE = 15.5


class Texture:
    """Smooth random texture, a sum of plane waves that can be sampled anywhere.

    With a window radius the texture fades to mid grey outside that radius, so
    it rotates and scales inside the tile without bringing in new edges.
    """

    def __init__(self, seed, waves=40, shortest=6.0, longest=24.0, contrast=45.0,
                 window=None, stripes=0.0):
        rng = np.random.default_rng(seed)
        angle = rng.uniform(0, 2 * math.pi, waves)
        number = 2 * math.pi / rng.uniform(shortest, longest, waves)
        self.kx = number * np.cos(angle)
        self.ky = number * np.sin(angle)
        self.phase = rng.uniform(0, 2 * math.pi, waves)
        self.amplitude = rng.uniform(0.5, 1.0, waves)
        self.amplitude *= contrast / math.sqrt(0.5 * np.sum(self.amplitude ** 2))
        self.window = window
        self.stripes = stripes

    def value(self, u, v):
        """Texture at offsets (u, v) = (column, row) from its centre."""
        waves = np.cos(np.multiply.outer(u, self.kx) + np.multiply.outer(v, self.ky) + self.phase)
        result = (waves * self.amplitude).sum(axis=-1)
        if self.stripes:
            result = result + self.stripes * np.cos(2 * math.pi * v / 8.0 + 0.7)
        if self.window is not None:
            radius = np.hypot(u, v)
            inner, outer = self.window
            taper = np.clip((outer - radius) / (outer - inner), 0.0, 1.0)
            result = result * (0.5 - 0.5 * np.cos(math.pi * taper))
        return result


def to_pixels(values):
    return np.clip(np.floor(128.0 + values + 0.5), 0, 255).astype(int)


def reference_tile(texture):
    y, x = np.mgrid[0:32, 0:32].astype(float)
    return to_pixels(texture.value(x - CENTRE, y - CENTRE))


def live_tile(texture, rotation_deg=0.0, scale=1.0, dx=0.0, dy=0.0):
    """The reference shifted by (dx, dy), then rotated and scaled about the tile centre.

    Rotation turns the x axis toward the y axis (clockwise on a display with
    rows running down), and scale above 1 enlarges the content. Undoing the
    rotation and scale leaves the reference shifted by (dx, dy).
    """
    y, x = np.mgrid[0:32, 0:32].astype(float)
    theta = math.radians(rotation_deg)
    ox = x - CENTRE
    oy = y - CENTRE
    u = (math.cos(theta) * ox + math.sin(theta) * oy) / scale - dx
    v = (-math.sin(theta) * ox + math.cos(theta) * oy) / scale - dy
    return to_pixels(texture.value(u, v))
