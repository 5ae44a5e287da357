#!/usr/bin/env python3
"""Outlines of the tile and the top from the cells they hold.

The tile's core holds its placed cells and spare cells at the tile's
utilization. The top's west and east regions hold its cells, spare cells and
memories at the top's utilization, with the east region at its fixed width. The tile's height is the one that
makes the block about three times as long as tall, in whole rows.
"""

import argparse
import math
import sys

ROW = 3.78
SITE = 0.48
TILE_MARGIN = (2.88, 3.78)
TOP_MARGIN = (3.84, 3.78)
TILE_UTILIZATION = 0.68
TOP_UTILIZATION = 0.62
CHANNEL = 14.88
CORRIDOR = 41.58
EAST_REGION = 86.4
TILES = 4
ASPECT = 3.0
# the memories' stack with its margins must fit beside the tiles
STACK = 1679.16 + 2 * 10


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def outline(tile_cells, top_content, rows):
    core_height = rows * ROW
    core_width = snap_up(tile_cells / TILE_UTILIZATION / core_height, SITE)
    tile_width = core_width + 2 * TILE_MARGIN[0]
    tile_height = core_height + 2 * TILE_MARGIN[1]
    regions = top_content / TOP_UTILIZATION / tile_height
    west = snap_up(regions - EAST_REGION, SITE)
    top_width = 2 * TOP_MARGIN[0] + west + TILES * (tile_width + CHANNEL) + EAST_REGION
    top_height = tile_height + CORRIDOR + 2 * TOP_MARGIN[1]
    return {
        "tile_core": (core_width, core_height),
        "tile_die": (tile_width, tile_height),
        "west_region": west,
        "top_die": (top_width, top_height),
        "aspect": top_width / top_height,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-cells", type=float, required=True, help="placed cell area of a tile, um2")
    parser.add_argument("--top-content", type=float, required=True,
                        help="cells and memories of the top's west and east regions, um2")
    parser.add_argument("--tile-spares", type=float, default=0.0, help="spare cells of a tile, um2")
    parser.add_argument("--top-spares", type=float, default=0.0, help="spare cells of the top, um2")
    options = parser.parse_args()
    tile_cells = options.tile_cells + options.tile_spares
    top_content = options.top_content + options.top_spares

    best = None
    for rows in range(int(STACK / ROW), 800):
        candidate = outline(tile_cells, top_content, rows)
        if best is None or abs(candidate["aspect"] - ASPECT) < abs(best["aspect"] - ASPECT):
            best = candidate
    tile_w, tile_h = best["tile_die"]
    core_w, core_h = best["tile_core"]
    top_w, top_h = best["top_die"]
    print(f"tile die {tile_w:.2f} x {tile_h:.2f} um, core {core_w:.2f} x {core_h:.2f} um "
          f"({core_h / ROW:.0f} rows, {core_w / SITE:.0f} sites)")
    print(f"top die {top_w:.2f} x {top_h:.2f} um, west region {best['west_region']:.2f} um, "
          f"{best['aspect']:.2f} times as long as tall")
    print(f"tile DIE_AREA = 0 0 {tile_w:.2f} {tile_h:.2f}")
    print(f"tile CORE_AREA = {TILE_MARGIN[0]:.2f} {TILE_MARGIN[1]:.2f} {tile_w - TILE_MARGIN[0]:.2f} "
          f"{tile_h - TILE_MARGIN[1]:.2f}")
    print(f"top DIE_AREA = 0 0 {top_w:.2f} {top_h:.2f}")
    print(f"top CORE_AREA = {TOP_MARGIN[0]:.2f} {TOP_MARGIN[1]:.2f} {top_w - TOP_MARGIN[0]:.2f} "
          f"{top_h - TOP_MARGIN[1]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
