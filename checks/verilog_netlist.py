import os
import re
import subprocess


def verilog_file(path, work):
    if not os.path.exists(path):
        raise ValueError(f'{path} does not exist')
    if not path.endswith('.odb'):
        return path

    # a database is written out as verilog first
    netlist = os.path.join(work, 'netlist.v')
    script = os.path.join(work, 'write_netlist.tcl')
    with open(script, 'w') as handle:
        handle.write(f'read_db {path}\nwrite_verilog {netlist}\n')
    subprocess.run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', script], check=True,
                   stdout=subprocess.DEVNULL)
    return netlist


def read(path, top):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(path).read(), flags=re.S)
    body = re.search(r'\bmodule\s+%s\b[^;]*;(.*?)\bendmodule' % re.escape(top), text, re.S)
    if body is None:
        raise ValueError(f'no module {top} in {path}')

    inputs = set()
    assigns = {}
    instances = {}
    for statement in body.group(1).split(';'):
        statement = statement.strip()
        declaration = re.match(r'(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
        if declaration:
            if declaration.group(1) == 'input':
                for name in re.split(r'\s*,\s*', declaration.group(5).strip()):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        inputs.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        inputs.add(name)
            continue
        assign = re.match(r'assign\s+(\S+)\s*=\s*(\S+)$', statement)
        if assign:
            assigns[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r'(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$', statement, re.S)
        if instance:
            pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)', instance.group(3)))
            instances[instance.group(2)] = (instance.group(1), pins)
    return inputs, assigns, instances
