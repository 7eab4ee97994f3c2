"""Grid of the spare groups of revision B0.

Reads the start databases' final DEFs (release 1.2 and the 1.2 GHz grade,
which share the floorplan) and writes one line per group: its name and the
point in um that the layout places it at. The points are a staggered grid,
rows 28 um apart, groups 56 um apart in a row, alternate rows shifted by
28 um. Candidate points lie on a 2 um lattice, 3 um clear of every macro,
and hold at least 8 um2 of fill within 3 um each way in both starts, so
that a group placed there stays compact. A grid point moves to the nearest
candidate within 14 um, or is dropped. Groups are then added at the
candidate that covers most of the standard cells still farther than the
reach from every point, which puts them along the band between the macro
rows and along the core edges east of the macros. Last, a point whose cells
all lie within the reach of others is dropped, from the last added on. The
grid's origin is the one
of a few trial origins that gives the fewest groups.

Usage: python3 flow/spare_grid.py OUT START.def [START.def ...]
"""
import re
import sys

import numpy as np

PITCH_Y = 28.0   # um between grid rows
PITCH_X = 56.0   # um between groups in a row
REACH = 28.0     # um (Manhattan) from a standard cell to a grid point
SNAP = 14.0      # um that a grid point inside a macro may move
HALO = 3.0       # um kept clear around each macro
LATTICE = 2.0    # um between candidate points
FILL_WINDOW = 3.0  # um each way from a point
FILL_AREA = 8.0    # um2 of fill that a point needs in its window in each start


def read_def(path, sizes):
    cells, macros, die, fill = [], [], None, []
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                die = [n / 1000.0 for n in numbers]
            elif line.startswith('COMPONENTS'):
                section = 'components'
            elif line.startswith('END COMPONENTS'):
                section = None
            elif section == 'components' and line.startswith('    - '):
                match = re.match(r'\s+- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (\d+) (\d+) \)', line)
                if not match:
                    continue
                master = match.group(2)
                x, y = int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0
                width, height = sizes[master]
                if master.startswith('fakeram'):
                    macros.append((x, y, x + width, y + height))
                elif re.match(r'(FILLER|DECAP)', master):
                    fill.append((x + width / 2, y + height / 2, width * height))
                elif not re.match(r'TAPCELL', master):
                    cells.append((x + width / 2, y + height / 2))
    return np.array(cells), macros, die, np.array(fill)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                match = re.match(r'MACRO (\S+)', line)
                if match:
                    name = match.group(1)
                match = re.match(r'\s+SIZE ([\d.]+) BY ([\d.]+)', line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def covered(cells, points, reach):
    """Cells within reach of any point."""
    hit = np.zeros(len(cells), dtype=bool)
    for start in range(0, len(points), 64):
        block = points[start:start + 64]
        distance = (np.abs(cells[:, None, 0] - block[None, :, 0])
                    + np.abs(cells[:, None, 1] - block[None, :, 1]))
        hit |= (distance <= reach).any(axis=1)
    return hit


def main():
    out, defs = sys.argv[1], sys.argv[2:]
    platform = '/opt/orfs/flow/platforms/asap7/lef/'
    import os
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef/')
    sizes = lef_sizes([platform + name for name in (
        'asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_SL_1x_220121a.lef',
        'fakeram7_64x256.lef', 'fakeram7_128x64.lef', 'fakeram_256x64.lef')])
    all_cells, macros, die, fills = [], None, None, []
    for path in defs:
        cells, macros, die, fill = read_def(path, sizes)
        all_cells.append(cells)
        fills.append(fill)
    # cells are counted once per 0.5 um bin, as nearby cells share a verdict
    cells = np.unique(np.round(np.vstack(all_cells) * 2) / 2, axis=0)
    core = (2.16, 2.16, die[2] - 2.16, die[3] - 2.16)

    def free(x, y):
        if not (core[0] + 2 <= x <= core[2] - 2 and core[1] + 1 <= y <= core[3] - 1):
            return False
        return not any(x0 - HALO <= x <= x1 + HALO and y0 - HALO <= y <= y1 + HALO
                       for x0, y0, x1, y1 in macros)

    lattice = np.array([(x, y) for x in np.arange(core[0] + 2, core[2] - 2, LATTICE)
                        for y in np.arange(core[1] + 1, core[3] - 1, LATTICE) if free(x, y)])

    # a group stays compact only where its start databases hold enough fill
    # around the point: each keeps FILL_AREA of fill within FILL_WINDOW
    room = np.ones(len(lattice), dtype=bool)
    for fill in fills:
        area = np.zeros(len(lattice))
        for start in range(0, len(fill), 4096):
            block = fill[start:start + 4096]
            near = ((np.abs(lattice[:, None, 0] - block[None, :, 0]) <= FILL_WINDOW)
                    & (np.abs(lattice[:, None, 1] - block[None, :, 1]) <= FILL_WINDOW))
            area += (near * block[None, :, 2]).sum(axis=1)
        room &= area >= FILL_AREA
    lattice = lattice[room]

    def layout(x0, y0):
        points = []
        row = 0
        y = y0
        while y <= core[3] + SNAP:
            x = x0 + (PITCH_Y if row % 2 else 0.0)
            while x <= core[2] + SNAP:
                distance = np.abs(lattice[:, 0] - x) + np.abs(lattice[:, 1] - y)
                nearest = distance.argmin()
                if distance[nearest] <= SNAP:
                    points.append(tuple(lattice[nearest]))
                x += PITCH_X
            y += PITCH_Y
            row += 1
        points = [p for p in dict.fromkeys(points)]
        grid = len(points)
        left = cells[~covered(cells, np.array(points), REACH)]
        while len(left):
            counts = np.zeros(len(lattice), dtype=int)
            for start in range(0, len(left), 2048):
                block = left[start:start + 2048]
                distance = (np.abs(block[:, None, 0] - lattice[None, :, 0])
                            + np.abs(block[:, None, 1] - lattice[None, :, 1]))
                counts += (distance <= REACH).sum(axis=0)
            best = counts.argmax()
            points.append(tuple(lattice[best]))
            left = left[~covered(left, lattice[best:best + 1], REACH)]
        # drop points that others make redundant, the last added first
        for index in reversed(range(len(points))):
            others = np.array(points[:index] + points[index + 1:])
            if covered(cells, others, REACH).all():
                points.pop(index)
        return points, grid

    best = None
    for x0 in np.arange(0.0, PITCH_X, 7.0):
        for y0 in np.arange(0.0, PITCH_Y, 7.0):
            points, grid = layout(x0, y0)
            if best is None or len(points) < len(best[0]):
                best = (points, grid, x0, y0)
    points, grid, x0, y0 = best
    # groups are numbered from the south-west, row by row
    points.sort(key=lambda p: (p[1], p[0]))
    with open(out, 'w') as text:
        text.write('# spare groups of revision B0: name and point in um\n')
        text.write('# generated by flow/spare_grid.py from the start databases of both grades;\n')
        text.write('# grid origin (%.1f, %.1f) um, reach %.1f um, %d grid points kept, %d groups\n'
                   % (x0, y0, REACH, grid, len(points)))
        for index, (x, y) in enumerate(points):
            text.write('spare_g%02d %.3f %.3f\n' % (index, x, y))
    print('spare_grid: %d groups, origin (%.1f, %.1f)' % (len(points), x0, y0))


if __name__ == '__main__':
    main()
