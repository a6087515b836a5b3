#!/usr/bin/env python3
import argparse
import collections
import os
import random
import subprocess
import sys

import liberty_cells
import verilog_netlist

CHAINS = 16
CHECKED_BITS = 128


def trace_chain(index, inputs, assigns, drivers, instances, cells):
    net = f'scan_out[{index}]'
    flops = []
    inverted = False
    seen = set()
    shorted = None
    while True:
        if not net:
            return None, None, f'an open scan input after {len(flops)} flops'

        # a second driver is reported, and the trace goes on along the assignment or the first cell
        sources = len(drivers.get(net, [])) + (net in assigns) + (net in inputs)
        if sources > 1 and shorted is None:
            shorted = f'net {net} has {sources} drivers'

        if net in inputs:
            if net != f'scan_in[{index}]':
                return None, None, f'starts at {net}'
            return list(reversed(flops)), inverted, shorted
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return None, None, f'net {net} has no driver'
        name, pin = drivers[net][0]
        if name in seen:
            return None, None, f'loops at {name}'
        seen.add(name)
        cell_type, pins = instances[name]
        cell = cells[cell_type]
        if cell.is_scan_flop():
            _, state, attrs = cell.state
            function = cell.pins[pin]['function']
            values = [evaluate_flop(attrs['next_state'], state, function, shift_in)
                      for shift_in in (False, True)]
            if values[0] == values[1]:
                return None, None, f'{name} does not shift'
            inverted ^= values[0]
            flops.append(name)
            net = pins.get('SI')
        elif len(cell.inputs()) == 1 and not cell.is_sequential():
            function = cell.pins[pin]['function']
            source = cell.inputs()[0]
            low = liberty_cells.evaluate(function, {source: False})
            high = liberty_cells.evaluate(function, {source: True})
            if low == high:
                return None, None, f'{name} ({cell_type}) blocks the path'
            inverted ^= low
            net = pins.get(source)
        else:
            return None, None, f'passes through {name} ({cell_type})'


def evaluate_flop(next_state, state, function, shift_in):
    values = {'SE': True, 'SI': shift_in, 'D': False}
    stored = liberty_cells.evaluate(next_state, values)
    if liberty_cells.evaluate(next_state, dict(values, D=True)) != stored:
        raise ValueError(f'next state {next_state} depends on D in shift')
    return liberty_cells.evaluate(function, {state[0]: stored, state[1]: not stored})


def write_models(path, instances, cells):
    with open(path, 'w') as handle:
        handle.write('`timescale 1ns / 1ps\n')
        for cell_type in sorted({cell_type for cell_type, _ in instances.values()}):
            if cell_type in cells:
                handle.write(liberty_cells.write_model(cells[cell_type]))
            elif cell_type != 'fakeram7_128x64':
                used = [pins for kind, pins in instances.values() if kind == cell_type and pins]
                if used:
                    raise ValueError(f'no model for {cell_type}')
                handle.write(f'module {cell_type};\nendmodule\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('work')
    parser.add_argument('--top', default='rob_top')
    parser.add_argument('--platform', default=liberty_cells.default_platform())
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = verilog_netlist.verilog_file(args.netlist, args.work)
    inputs, assigns, instances = verilog_netlist.read(netlist, args.top)

    # cells used, from liberty
    types = {cell_type for cell_type, _ in instances.values()}
    flavours = {liberty_cells.flavour_of(t) for t in types} - {None}
    cells = liberty_cells.read_cells(liberty_cells.library_files(args.platform, flavours), types)
    drivers = {}
    for name, (cell_type, pins) in instances.items():
        if cell_type in cells:
            for pin in cells[cell_type].outputs():
                if pins.get(pin):
                    drivers.setdefault(pins[pin], []).append((name, pin))

    passed = 0
    failed = 0

    # chains from the netlist
    chains = []
    for index in range(CHAINS):
        flops, inverted, problem = trace_chain(index, inputs, assigns, drivers, instances, cells)
        chains.append((flops, inverted, problem))
        if flops is not None:
            print(f'chain {index}: {len(flops)} flops, {"inverting" if inverted else "not inverting"}')

    scan_flops = {name for name, (cell_type, _) in instances.items()
                  if cell_type in cells and cells[cell_type].is_scan_flop()}
    other_flops = [name for name, (cell_type, _) in instances.items()
                   if cell_type in cells and cells[cell_type].state and name not in scan_flops]
    membership = collections.Counter(name for flops, _, _ in chains if flops for name in flops)
    twice = sorted(name for name, number in membership.items() if number > 1)
    outside = sorted(scan_flops - set(membership))
    print(f'{len(scan_flops)} scan flops, {len(other_flops)} other flops and latches')

    if twice:
        failed += 1
        print(f'FAIL {len(twice)} flops in two chains, first {twice[0]}')
    else:
        passed += 1
        print('PASS no flop in two chains')
    if outside:
        failed += 1
        print(f'FAIL {len(outside)} scan flops in no chain, first {outside[0]}')
    else:
        passed += 1
        print('PASS every scan flop in a chain')

    # shift a random pattern through all chains at once
    longest = max([len(flops) for flops, _, _ in chains if flops is not None] or [0])
    cycles = longest + CHECKED_BITS
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = os.path.join(args.work, 'pattern.mem')
    with open(pattern_file, 'w') as handle:
        for bits in pattern:
            handle.write(''.join(str(bit) for bit in reversed(bits)) + '\n')

    models = os.path.join(args.work, 'cells.v')
    write_models(models, instances, cells)
    simulation = os.path.join(args.work, 'shift.vvp')
    shifted_file = os.path.join(args.work, 'shifted.txt')
    subprocess.run(['iverilog', '-g2012', '-s', 'scan_shift_tb', f'-Pscan_shift_tb.CYCLES={cycles}',
                    '-o', simulation, 'checks/scan_shift_tb.sv', models, netlist,
                    'model/fakeram7_128x64.sv'], check=True)
    subprocess.run(['vvp', '-n', simulation, f'+pattern={pattern_file}', f'+shifted={shifted_file}'],
                   check=True, stdout=subprocess.DEVNULL)
    shifted = [line.strip()[::-1] for line in open(shifted_file) if line.strip()]
    if len(shifted) != cycles:
        raise ValueError(f'simulation wrote {len(shifted)} of {cycles} cycles')

    for index, (flops, inverted, problem) in enumerate(chains):
        if flops is None:
            failed += 1
            print(f'FAIL chain {index}: {problem}')
            continue
        length = len(flops)
        wrong = [cycle for cycle in range(length, cycles)
                 if shifted[cycle][index] != str(pattern[cycle - length][index] ^ inverted)]
        result = f'{len(wrong)} of {cycles - length} bits wrong after {length} cycles'
        if problem:
            failed += 1
            print(f'FAIL chain {index}: {problem}, {result}')
        elif wrong:
            failed += 1
            print(f'FAIL chain {index}: {result}')
        else:
            passed += 1
            print(f'PASS chain {index}: {cycles - length} bits after {length} cycles')

    print(f'{passed} passed, {failed} failed')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f'scan_shift: {error}')
        print('0 passed, 1 failed')
        sys.exit(1)
