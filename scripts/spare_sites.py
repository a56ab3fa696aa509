#!/usr/bin/env python3
"""Spare-cell cluster sites from the placed logic, region by region.

    python3 scripts/spare_sites.py CELLS.txt --area-per-cluster 21500 [--no-lane-clusters] > SITES.txt

CELLS.txt has one placed logic cell a line: region, x and y of its centre in um,
and its area in um2. The block gets one cluster for every --area-per-cluster um2
of these cells, rounded to the nearest whole number. Each region gets clusters
in proportion to its cell area (at least one), and the sites of a region are the
centres of a weighted k-means over its cells, so that dense logic gets more
spares. With --no-lane-clusters the lane regions (lane0, lane1, ...) get none,
and the same total is shared out over the other regions by their area. The
output has one site a line: region, index within the region, x and y in um.
"""

import argparse
import re
import sys

LANE_REGION = re.compile(r"lane\d+$")


def allocate(areas, total):
    # largest remainder, one cluster at least for each region
    whole = sum(areas.values())
    shares = {region: total * area / whole for region, area in areas.items()}
    counts = {region: max(1, int(share)) for region, share in shares.items()}
    order = sorted(areas, key=lambda region: (counts[region] - shares[region], region))
    index = 0
    while sum(counts.values()) < total:
        counts[order[index % len(order)]] += 1
        index += 1
    return counts


def kmeans(points, count, rounds=40):
    # start from cells spread evenly along the region's sorted x, y order
    ordered = sorted(points)
    centres = [ordered[(2 * k + 1) * len(ordered) // (2 * count)][:2] for k in range(count)]
    for _ in range(rounds):
        sums = [[0.0, 0.0, 0.0] for _ in range(count)]
        for x, y, weight in points:
            best = min(range(count), key=lambda k: (x - centres[k][0]) ** 2 + (y - centres[k][1]) ** 2)
            sums[best][0] += x * weight
            sums[best][1] += y * weight
            sums[best][2] += weight
        moved = [(s[0] / s[2], s[1] / s[2]) if s[2] > 0 else centres[k] for k, s in enumerate(sums)]
        if moved == centres:
            break
        centres = moved
    return sorted(centres, key=lambda centre: (-round(centre[1]), round(centre[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cells")
    parser.add_argument("--area-per-cluster", type=float, required=True, help="um2 of logic for each cluster")
    parser.add_argument("--no-lane-clusters", action="store_true", help="no clusters in the lane regions")
    args = parser.parse_args()
    if args.area_per_cluster <= 0:
        sys.exit("spare_sites: --area-per-cluster must be positive")

    points = {}
    with open(args.cells) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"spare_sites: cannot read line: {line.strip()}")
            region, x, y, area = fields[0], float(fields[1]), float(fields[2]), float(fields[3])
            points.setdefault(region, []).append((x, y, area))
    if not points:
        sys.exit("spare_sites: no cells")

    areas = {region: sum(point[2] for point in cells) for region, cells in points.items()}
    total = int(sum(areas.values()) / args.area_per_cluster + 0.5)
    if args.no_lane_clusters:
        areas = {region: area for region, area in areas.items() if not LANE_REGION.match(region)}
        if not areas:
            sys.exit("spare_sites: no region outside the lanes")
    counts = allocate(areas, total)
    for region in sorted(areas):
        for index, (x, y) in enumerate(kmeans(points[region], counts[region])):
            print(f"{region} {index} {x:.2f} {y:.2f}")


if __name__ == "__main__":
    main()
