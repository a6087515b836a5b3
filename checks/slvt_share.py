#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

import verilog_netlist

# the specification's limit on slvt cells, as a share of all standard cells
SLVT_SHARE_MAX = 0.25

# physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('work')
    parser.add_argument('--top', default='rob_top')
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = verilog_netlist.verilog_file(args.netlist, args.work)
    _, _, instances = verilog_netlist.read(netlist, args.top)

    counts = collections.Counter()
    for cell_type, _ in instances.values():
        flavour = re.search(r'_ASAP7_75t_(SL|L|R)$', cell_type)
        if flavour is None:
            counts['other'] += 1
        elif PHYSICAL.match(cell_type):
            counts['physical'] += 1
        else:
            counts[flavour.group(1)] += 1

    cells = counts['SL'] + counts['L'] + counts['R']
    print(f'{cells} standard cells: {counts["SL"]} SLVT, {counts["L"]} LVT, {counts["R"]} RVT')
    print(f'not counted: {counts["physical"]} physical-only cells, {counts["other"]} macros and other instances')
    if cells == 0:
        print('FAIL no standard cells in the netlist')
        print('0 passed, 1 failed')
        sys.exit(1)

    share = counts['SL'] / cells
    if share > SLVT_SHARE_MAX:
        print(f'FAIL SLVT share {100 * share:.2f}% is above {100 * SLVT_SHARE_MAX:.0f}%')
        print('0 passed, 1 failed')
        sys.exit(1)
    print(f'PASS SLVT share {100 * share:.2f}%, at most {100 * SLVT_SHARE_MAX:.0f}%')
    print('1 passed, 0 failed')


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f'slvt_share: {error}')
        print('0 passed, 1 failed')
        sys.exit(1)
