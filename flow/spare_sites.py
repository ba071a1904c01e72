#!/usr/bin/env python3
# Spare cluster sites

import argparse
import math
import sys
from collections import defaultdict


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                rows.append(line.split())
    return rows


class Grid:
    """Points in square buckets, for searches within a radius."""

    def __init__(self, points, size):
        self.size = size
        self.buckets = defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.buckets[(int(x // size), int(y // size))].append(index)
        self.points = points

    def near(self, x, y, radius):
        reach = int(math.ceil(radius / self.size))
        column, row = int(x // self.size), int(y // self.size)
        limit = radius * radius
        found = []
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for index in self.buckets.get((i, j), ()):
                    px, py = self.points[index]
                    if (px - x) ** 2 + (py - y) ** 2 <= limit:
                        found.append(index)
        return found


def main():
    parser = argparse.ArgumentParser(description="Choose spare cluster sites that reach every placed cell")
    parser.add_argument("--cells", required=True, help="x y pins of each placed cell centre, in um")
    parser.add_argument("--rows", required=True, help="y x_min x_max orientation of each row segment")
    parser.add_argument("--avoid", required=True, help="x_min y_min x_max y_max of each area to keep clear")
    parser.add_argument("--column", required=True, help="x_min x_max of the centre column")
    parser.add_argument("--width", type=float, required=True, help="cluster width in um")
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True, help="design radius from a cluster centre, in um")
    parser.add_argument("--step", type=float, default=9.6, help="spacing of the candidate sites along a row")
    parser.add_argument("--hot-share", type=float, default=0.25, help="share of the column's bins taken as hot")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = [(float(x), float(y), int(pins)) for x, y, pins in read_table(args.cells)]
    rows = sorted((float(y), float(x0), float(x1), orient) for y, x0, x1, orient in read_table(args.rows))
    avoid = [tuple(map(float, box)) for box in read_table(args.avoid)]
    column_left, column_right = map(float, args.column.split())
    width, height = args.width, args.row_height

    # Merge cell centres onto a 10 um grid
    # A cell that global placement left off the rows, as in a sliver between
    # macros, is aimed at from the nearest row, where legalization puts it.
    segments = defaultdict(list)
    for y, x0, x1, _ in rows:
        segments[int(round(y / height))].append((x0, x1))

    def on_row(x, y):
        row = int(y // height)
        best = None
        for step in range(0, 200):
            if best is not None and (step - 1) * height > best[0]:
                break
            for index in (row - step, row + step):
                for x0, x1 in segments.get(index, ()):
                    spot = (min(max(x, x0), x1), (index + 0.5) * height)
                    distance = math.hypot(spot[0] - x, spot[1] - y)
                    if best is None or distance < best[0]:
                        best = (distance, spot)
        return best[1] if best else (x, y)

    moved = 0
    merged = set()
    for x, y, _ in cells:
        row_x, row_y = on_row(x, y)
        moved += abs(row_x - x) + abs(row_y - y) > height
        merged.add((round(row_x / 10) * 10.0, round(row_y / 10) * 10.0))
    points = sorted(merged)
    grid = Grid(points, args.reach)
    print(f"spare_sites: {len(cells)} placed cells, {moved} of them off the rows, merged to {len(points)} points")

    # Rate pin density in 40 um bins
    # The worst routing congestion of this floorplan lies in the centre column,
    # where it follows the pin density of the placed cells.
    bin_size = 40.0
    pins = defaultdict(int)
    for x, y, count in cells:
        pins[(int(x // bin_size), int(y // bin_size))] += count
    column_bins = sorted((count for (i, j), count in pins.items()
                          if column_left <= (i + 0.5) * bin_size <= column_right), reverse=True)
    hot_floor = column_bins[max(0, int(len(column_bins) * args.hot_share) - 1)] if column_bins else math.inf

    def hot(x, y):
        key = (int(x // bin_size), int(y // bin_size))
        return column_left <= x <= column_right and pins.get(key, 0) >= hot_floor

    # List the legal cluster origins
    # A cluster takes the same span of two abutting rows, clear of every avoided area.
    by_height = defaultdict(list)
    for y, x0, x1, orient in rows:
        by_height[round(y, 3)].append((x0, x1, orient))
    sites = []
    for y, segments in sorted(by_height.items()):
        upper = by_height.get(round(y + height, 3))
        if not upper:
            continue
        for x0, x1, orient in segments:
            x = math.ceil(x0 / args.site_width) * args.site_width
            while x + width <= x1:
                covered = [s for s in upper if s[0] <= x and x + width <= s[1]]
                clear = all(x + width <= a[0] or x >= a[2] or y + 2 * height <= a[1] or y >= a[3] for a in avoid)
                if covered and clear:
                    sites.append((x, y, orient, covered[0][2]))
                x = round(x + args.step, 6)
    if not sites:
        print("spare_sites: FAIL, no legal site for a cluster")
        return 1
    site_grid = Grid([(x + width / 2, y + height) for x, y, _, _ in sites], 50.0)
    print(f"spare_sites: {len(sites)} legal sites, hot column bins at {hot_floor} pins or more")

    def centre(site):
        x, y, _, _ = sites[site]
        return x + width / 2, y + height

    def nearest_site(x, y, radius, cool):
        best = None
        for site in site_grid.near(x, y, radius):
            cx, cy = centre(site)
            cost = math.hypot(cx - x, cy - y) + (0 if not cool or not hot(cx, cy) else 1000)
            if best is None or cost < best[0]:
                best = (cost, site)
        return None if best is None else best[1]

    def crowded(site, chosen):
        x, y, _, _ = sites[site]
        for other in chosen:
            ox, oy, _, _ = sites[other]
            if abs(ox - x) < width + 10 and abs(oy - y) < 2 * height + 10:
                return True
        return False

    def covered_by(site):
        return set(grid.near(*centre(site), args.reach))

    # Start from a hexagonal covering lattice, then mend and prune it
    def plan(offset_x, offset_y, upright):
        spacing = math.sqrt(3) * args.reach
        chosen = set()
        x_max = max(x for x, _ in points) + spacing
        y_max = max(y for _, y in points) + spacing
        row = 0
        along_max, across_max = (y_max, x_max) if upright else (x_max, y_max)
        across = offset_y - spacing
        while across <= across_max:
            along = offset_x - spacing + (row % 2) * spacing / 2
            while along <= along_max:
                x, y = (across, along) if upright else (along, across)
                if grid.near(x, y, args.reach):
                    site = nearest_site(x, y, 60.0, True)
                    if site is not None and not crowded(site, chosen):
                        chosen.add(site)
                along += spacing
            across += 1.5 * args.reach
            row += 1

        # Cover what the lattice missed
        covered = set()
        for site in chosen:
            covered |= covered_by(site)
        missing = set(range(len(points))) - covered
        while missing:
            target = next(iter(missing))
            best = None
            for site in site_grid.near(*points[target], args.reach):
                if crowded(site, chosen):
                    continue
                gain = len(covered_by(site) & missing)
                score = gain * (0.5 if hot(*centre(site)) else 1.0)
                if best is None or score > best[0]:
                    best = (score, site)
            if best is None:
                return None
            chosen.add(best[1])
            missing -= covered_by(best[1])

        # Drop clusters that reach nothing of their own
        counts = defaultdict(int)
        reach_of = {site: covered_by(site) for site in chosen}
        for site in chosen:
            for point in reach_of[site]:
                counts[point] += 1
        for site in sorted(chosen, key=lambda s: sum(1 for p in reach_of[s] if counts[p] == 1)):
            if all(counts[p] > 1 for p in reach_of[site]):
                chosen.discard(site)
                for point in reach_of[site]:
                    counts[point] -= 1

        # Move hot clusters out where the reach allows
        for site in [s for s in chosen if hot(*centre(s))]:
            alone = {p for p in reach_of[site] if counts[p] == 1}
            for other in site_grid.near(*centre(site), 80.0):
                if other in chosen or hot(*centre(other)) or crowded(other, chosen - {site}):
                    continue
                if alone <= covered_by(other):
                    chosen.discard(site)
                    chosen.add(other)
                    for point in reach_of[site]:
                        counts[point] -= 1
                    reach_of[other] = covered_by(other)
                    for point in reach_of[other]:
                        counts[point] += 1
                    break
        return chosen

    best = None
    step = args.reach / 3
    for i, j, upright in [(i, j, upright) for i in range(6) for j in range(6) for upright in (False, True)]:
        chosen = plan(i * step, j * step, upright)
        if chosen is not None and (best is None or len(chosen) < len(best)):
            best = chosen
    if best is None:
        print("spare_sites: FAIL, some placed cell is out of every legal site's reach")
        return 1

    # Write the sites from south-west to north-east
    ordered = sorted(best, key=lambda s: (sites[s][1], sites[s][0]))
    hot_count = sum(1 for s in ordered if hot(*centre(s)))
    column_count = sum(1 for s in ordered if column_left <= centre(s)[0] <= column_right)
    with open(args.out, "w") as handle:
        for site in ordered:
            x, y, lower, upper = sites[site]
            handle.write(f"{x:.2f} {y:.2f} {lower} {upper}\n")
    print(f"spare_sites: {len(ordered)} clusters, {column_count} in the centre column, {hot_count} of them on hot bins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
