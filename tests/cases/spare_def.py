#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from spare_list import MODULE, read_sizes  # noqa: E402

# lower-left corner of each module, as a share of the die, and its row
PLACES = ((0.2, 0.2), (0.7, 0.3), (0.3, 0.8), (0.6, 0.6))


def main():
    """A copy of a routed DEF with spare modules added to its components, for the spare list's tests.

    The cells overlap the layout's own cells, which the list does not look at."""
    source, target, lef = sys.argv[1:4]
    text = Path(source).read_text()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M).group(1))
    die = [int(value) for value in re.search(r'^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text, re.M).groups()]
    rows = sorted((int(y), int(x), orientation) for x, y, orientation in
                  re.findall(r'^ROW \S+ \S+ (\d+) (\d+) (\w+) ', text, re.M))
    if not rows:
        sys.exit(f'spare_def: no ROW in {source}')
    sizes = read_sizes([lef])
    site = 480

    lines = []
    for number, (share_x, share_y) in enumerate(PLACES, 1):
        wanted_y = die[1] + share_y * (die[3] - die[1])
        y, row_x, orientation = min(rows, key=lambda row: abs(row[0] - wanted_y))
        x = row_x + round(share_x * (die[2] - die[0]) / site) * site
        for kind, master, count in MODULE:
            for index in range(count):
                lines.append(f'    - spare_{number:02d}_{kind}_{index} {master} + PLACED ( {x} {y} ) {orientation} ;\n')
                x += round(sizes[master][0] * units)

    head, count, tail = re.split(r'^COMPONENTS (\d+) ;\n', text, maxsplit=1, flags=re.M)
    body, rest = tail.split('END COMPONENTS\n', 1)
    Path(target).write_text(f'{head}COMPONENTS {int(count) + len(lines)} ;\n{body}{"".join(lines)}END COMPONENTS\n{rest}')
    print(f'spare_def: {len(PLACES)} modules, {len(lines)} spare cells added to {target}')


if __name__ == '__main__':
    main()
