import sys


def read_points(path):
    targets, candidates = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in ("target", "candidate"):
                sys.exit(f"spare_sites: {path} line {number} is not 'target|candidate X Y'")
            point = (int(fields[1]), int(fields[2]))
            (targets if fields[0] == "target" else candidates).append(point)
    if not targets or not candidates:
        sys.exit(f"spare_sites: {path} has {len(targets)} targets and {len(candidates)} candidates")
    return targets, candidates


class Grid:
    def __init__(self, points, radius):
        self.points, self.radius, self.buckets = points, radius, {}
        for index, (x, y) in enumerate(points):
            self.buckets.setdefault((x // radius, y // radius), []).append(index)

    def near(self, x, y):
        r = self.radius
        for bx in range(x // r - 1, x // r + 2):
            for by in range(y // r - 1, y // r + 2):
                for index in self.buckets.get((bx, by), ()):
                    px, py = self.points[index]
                    distance = abs(px - x) + abs(py - y)
                    if distance <= r:
                        yield distance, index


# One cover from a lattice offset. Checkerboard points one radius apart tile the plane with Manhattan circles.
# Each moves to the nearest candidate, a target left bare gets the nearest candidate of its own, and sites
# whose targets all have another site are dropped, smallest first.
def cover(targets, candidates, radius, offset_x, offset_y):
    target_grid, candidate_grid = Grid(targets, radius), Grid(candidates, radius)
    x_low = min(x for x, _ in targets) + offset_x
    y_low = min(y for _, y in targets) + offset_y
    x_high = max(x for x, _ in targets) + radius
    y_high = max(y for _, y in targets) + radius
    sites = []
    row = -1
    while y_low + row * radius <= y_high:
        column = -2 + row % 2
        while x_low + column * radius <= x_high:
            found = min(candidate_grid.near(x_low + column * radius, y_low + row * radius), default=None)
            if found and found[1] not in sites:
                sites.append(found[1])
            column += 2
        row += 1
    covers = {site: {index for _, index in target_grid.near(*candidates[site])} for site in sites}
    covered = set().union(*covers.values()) if covers else set()
    for index, point in enumerate(targets):
        if index in covered:
            continue
        found = min(candidate_grid.near(*point), default=None)
        if found is None:
            sys.exit(f"spare_sites: the target at {point} lies beyond {radius} of every candidate")
        site = found[1]
        covers[site] = {index for _, index in target_grid.near(*candidates[site])}
        if index not in covers[site]:
            sys.exit(f"spare_sites: the target at {point} is not covered by its nearest candidate")
        covered |= covers[site]
        sites.append(site)
    count = {}
    for site in sites:
        for index in covers[site]:
            count[index] = count.get(index, 0) + 1
    kept = []
    for site in sorted(sites, key=lambda site: (len(covers[site]), site)):
        if all(count[index] > 1 for index in covers[site]):
            for index in covers[site]:
                count[index] -= 1
        else:
            kept.append(site)
    return sorted(kept)


def main():
    path, radius = sys.argv[1], int(sys.argv[2])
    targets, candidates = read_points(path)
    best = None
    for step_x in range(6):
        for step_y in range(6):
            sites = cover(targets, candidates, radius, step_x * radius // 6, step_y * radius // 6)
            if best is None or len(sites) < len(best):
                best = sites
    for site in best:
        print(*candidates[site])


if __name__ == "__main__":
    main()
