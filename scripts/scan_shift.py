#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)')
MODULE = re.compile(r'^\s*module\s+(\w+)', re.M)
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
BRACE = re.compile(r'[{}]')
REPORT_ROW = re.compile(r'^\s*(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s*$')


def fail(message):
    sys.exit(f'scan_shift: {message}')


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    # The kit ends some simple attributes at the line end, without a semicolon.
    text = re.sub(r'^(\s*\w+\s*:[^;{}\n]*?)\s*$', r'\1;', text, flags=re.M)
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    """Parse a group body from the token after its '{'; return the group and the position after its '}'."""
    group = {'attributes': {}, 'groups': []}
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return group, position + 1
        name = token
        if tokens[position + 1] == ':':
            end = tokens.index(';', position + 2)
            group['attributes'][name] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == '(':
            end = tokens.index(')', position + 2)
            arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ',']
            if end + 1 < len(tokens) and tokens[end + 1] == '{':
                child, position = liberty_group(tokens, end + 2)
                child['type'], child['arguments'] = name, arguments
                group['groups'].append(child)
            else:
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ';' else end + 1
        else:
            position += 1
    return group, position


def liberty_cells(paths, wanted):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', re.M)
    for path in paths:
        text = Path(path).read_text()
        for match in header.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, end = 1, match.end()
            while depth:
                brace = BRACE.search(text, end)
                depth += 1 if brace.group() == '{' else -1
                end = brace.end()
            tokens = liberty_tokens(text[match.end():end])
            cells[name], _ = liberty_group(tokens, 0)
    return cells


def liberty_expression(text):
    """Translate a Liberty boolean function into a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ('+', '|'):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def both():
        factors = [exclusive()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def exclusive():
        operands = [unary()]
        while peek() == '^':
            take()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def unary():
        if peek() == '!':
            take()
            return f'(~{unary()})'
        value = primary()
        while peek() == "'":
            take()
            value = f'(~{value})'
        return value

    def primary():
        token = take()
        if token == '(':
            value = either()
            if take() != ')':
                raise ValueError(text)
            return value
        if token in ('0', '1'):
            return f"1'b{token}"
        return token

    result = either()
    if position != len(tokens):
        raise ValueError(text)
    return result


def cell_model(name, cell):
    pins = [g for g in cell['groups'] if g['type'] == 'pin']
    ports = [(p['arguments'][0], p['attributes'].get('direction')) for p in pins
             if p['attributes'].get('direction') in ('input', 'output')]
    if not ports:
        fail(f'{name}: no signal pins read from its Liberty')
    lines = [f'module {name} ({", ".join(port for port, _ in ports)});']
    lines += [f'  {direction} {port};' for port, direction in ports]

    gating = cell['attributes'].get('clock_gating_integrated_cell')
    if gating:
        role = {key: p['arguments'][0] for p in pins for key in
                ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin')
                if p['attributes'].get(key) == 'true'}
        if not gating.startswith('latch_posedge'):
            fail(f'{name}: clock gate of kind {gating} has no model')
        enable = role['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in role:
            enable += f' | {role["clock_gate_test_pin"]}'
        clock = role['clock_gate_clock_pin']
        lines += ['  reg enable_latched;',
                  f'  always_latch if (!{clock}) enable_latched = {enable};',
                  f'  assign {role["clock_gate_out_pin"]} = {clock} & enable_latched;',
                  'endmodule', '']
        return '\n'.join(lines)

    for state in (g for g in cell['groups'] if g['type'] in ('ff', 'latch')):
        variables = state['arguments']
        attributes = state['attributes']
        lines += [f'  reg {variable};' for variable in variables]
        if state['type'] == 'ff':
            edges = [('clock', attributes['clocked_on'])]
            edges += [(kind, attributes[kind]) for kind in ('clear', 'preset') if kind in attributes]
            for kind, expression in edges:
                lines.append(f'  wire {kind}_{variables[0]} = {liberty_expression(expression)};')
            sensitivity = ' or '.join(f'posedge {kind}_{variables[0]}' for kind, _ in edges)
            lines.append(f'  always @({sensitivity})')
            prefix = ''
            for kind, value in (('clear', "1'b0"), ('preset', "1'b1")):
                if kind in attributes:
                    lines.append(f'    {prefix}if ({kind}_{variables[0]}) {variables[0]} <= {value};')
                    prefix = 'else '
            lines.append(f'    {prefix}{variables[0]} <= {liberty_expression(attributes["next_state"])};')
        else:
            lines.append(f'  always_latch if ({liberty_expression(attributes["enable"])}) '
                         f'{variables[0]} = {liberty_expression(attributes["data_in"])};')
        if len(variables) > 1:
            lines.append(f'  always @* {variables[1]} = ~{variables[0]};')

    for pin in pins:
        attributes = pin['attributes']
        if attributes.get('direction') != 'output':
            continue
        function = attributes.get('function') or attributes.get('state_function')
        if function is None:
            fail(f'{name}: output {pin["arguments"][0]} has no function')
        lines.append(f'  assign {pin["arguments"][0]} = {liberty_expression(function)};')
    lines += ['endmodule', '']
    return '\n'.join(lines)


# NETLIST
def plain(name):
    return name.strip().lstrip('\\')


def netlist_instances(text):
    for master, name, body in INSTANCE.findall(text):
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        yield master, plain(name), {pin: net.strip() for pin, net in CONNECTION.findall(body)}


def module_ports(text, module):
    start = re.search(rf'^\s*module\s+{module}\b', text, re.M)
    if not start:
        fail(f'no module {module} in the netlists')
    end = text.index('endmodule', start.end())
    return [(direction, int(high) - int(low) + 1 if high else 1, plain(name))
            for direction, high, low, name in PORT.findall(text[start.end():end])]


def read_report(path):
    chains = []
    for line in Path(path).read_text().splitlines()[1:]:
        # Flops outside the chains follow a blank line.
        if not line.strip():
            break
        match = REPORT_ROW.match(line)
        if not match:
            fail(f'{path}: cannot read the row "{line}"')
        bit, domain, length, first, last = match.groups()
        if not length.isdigit():
            fail(f'{path}: chain {bit} has no length')
        chains.append((int(bit), domain, int(length), first, last))
    if not chains:
        fail(f'{path}: no chains')
    return chains


# BENCH
def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    texts = [Path(path).read_text() for path in args.netlist]
    defined = {name for text in texts for name in MODULE.findall(text)}
    for path in args.model:
        defined.update(MODULE.findall(Path(path).read_text()))

    used = {}
    for text in texts:
        for master, _, connections in netlist_instances(text):
            used.setdefault(master, False)
            used[master] |= bool(connections)
    wanted = {master for master in used if master not in defined}
    cells = liberty_cells(args.liberty, wanted)
    models = []
    for master in sorted(wanted):
        if master in cells:
            models.append(cell_model(master, cells[master]))
        elif not used[master]:
            models.append(f'module {master};\nendmodule\n')
        else:
            fail(f'{master} is in no Liberty file and no model')
    (out / 'cells.v').write_text('`timescale 1ns/1ps\n' + '\n'.join(models))

    chains = read_report(args.report)
    ports = module_ports('\n'.join(texts), args.top)
    width = {name: size for _, size, name in ports}
    chain_count = width.get('scan_out', 0)
    if sorted(bit for bit, *_ in chains) != list(range(chain_count)):
        fail(f'the report lists chains {sorted(bit for bit, *_ in chains)}, '
             f'{args.top} has scan_out[{chain_count - 1}:0]')
    clocks = sorted({domain for _, domain, *_ in chains})
    longest = max(length for _, _, length, *_ in chains)
    cycles = longest + args.window

    generator = random.Random(args.seed)
    (out / 'pattern.hex').write_text(''.join(
        f'{generator.getrandbits(chain_count):0{(chain_count + 3) // 4}x}\n' for _ in range(cycles)))

    # Every clock port carries the shift clock; active-low resets are held off
    # and the other inputs at 0.
    connections = []
    for direction, size, name in ports:
        if name in clocks:
            value = 'clock'
        elif name == 'scan_in':
            value = 'scan_in'
        elif name == 'scan_out':
            value = 'scan_out'
        elif name in ('scan_en', 'test_mode') or re.fullmatch(r'rst_\w*_n', name):
            value = f"{size}'b1" if size == 1 else "'1"
        elif direction == 'input':
            value = "'0"
        else:
            value = ''
        connections.append(f'    .{name}({value})')

    lengths = {bit: length for bit, _, length, *_ in chains}
    domains = {bit: domain for bit, domain, *_ in chains}
    bench = f'''`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{', '.join(str(lengths[bit]) for bit in range(chain_count))}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  {args.top} dut (
{(',' + chr(10)).join(connections)}
  );

  always #5 clock = ~clock;

  function automatic string domain(int chain);
    case (chain)
{chr(10).join(f'      {bit}: return "{domains[bit]}";' for bit in range(chain_count))}
      default: return "";
    endcase
  endfunction

  function automatic string polarity(bit invert);
    if (invert) return "inverted";
    return "not inverted";
  endfunction

  // The pattern bit given at clock edge t comes out before edge t + LENGTH,
  // inverted once by each QN-only flop.
  function automatic int mismatches(int chain, int lag, bit invert);
    automatic int count = 0;
    for (int t = lag; t < CYCLES; t++) begin
      if (seen[t][chain] !== (pattern[t - lag][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  initial begin
    automatic int failed = 0;
    $readmemh("{(out / 'pattern.hex').resolve()}", pattern);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clock);
      seen[t] = scan_out;
      scan_in = pattern[t];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit invert = LENGTH[chain][0];
      automatic int wrong = mismatches(chain, LENGTH[chain], invert);
      if (wrong == 0) begin
        $display("chain %0d %s: %0d flops, the pattern came out after %0d clocks, %s", chain, domain(chain),
                 LENGTH[chain], LENGTH[chain], polarity(invert));
      end else begin
        automatic string found = "no other length fits either";
        failed++;
        for (int lag = 1; lag < CYCLES - {args.window // 2}; lag++) begin
          for (int flip = 0; flip < 2; flip++) begin
            if (mismatches(chain, lag, flip[0]) == 0) begin
              found = $sformatf("it came out after %0d clocks, %s", lag, polarity(flip[0]));
            end
          end
        end
        $display("FAIL chain %0d %s: %0d of %0d bits wrong for %0d flops; %s", chain, domain(chain),
                 wrong, CYCLES - LENGTH[chain], LENGTH[chain], found);
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $fatal(1, "scan shift failed");
    $finish;
  end
endmodule
'''
    (out / 'scan_shift_tb.sv').write_text(bench)
    files = [str((out / 'cells.v').resolve())] + [str(Path(path).resolve()) for path in args.model]
    files += [str(Path(path).resolve()) for path in args.netlist] + [str((out / 'scan_shift_tb.sv').resolve())]
    (out / 'files.f').write_text('\n'.join(files) + '\n')
    print(f'scan_shift: {len(chains)} chains of up to {longest} flops, {cycles} clocks, '
          f'{len(models)} cell models in {out}')


# BROKEN COPY
def write_broken(args):
    text = Path(args.netlist).read_text()
    chains = {bit: (first, last) for bit, _, _, first, last in read_report(args.report)}
    if args.chain not in chains:
        fail(f'no chain {args.chain} in {args.report}')
    last = chains[args.chain][1]

    masters, connections, driver = {}, {}, {}
    cells = liberty_cells(args.liberty, {master for master, _, _ in netlist_instances(text)})
    for master, name, pins in netlist_instances(text):
        masters[name], connections[name] = master, pins
        directions = {g['arguments'][0]: g['attributes'].get('direction')
                      for g in cells.get(master, {'groups': []})['groups'] if g['type'] == 'pin'}
        for pin, net in pins.items():
            if directions.get(pin) == 'output':
                driver[net] = (name, pin)

    if last not in connections or 'SI' not in connections[last]:
        fail(f'{last} is no scan flop of {args.netlist}')
    si_net = net = connections[last]['SI']
    for _ in range(64):
        if net not in driver:
            fail(f'the SI net of {last} has no driver')
        inst, pin = driver[net]
        if 'SI' in connections[inst]:
            break
        inputs = [p for p in connections[inst] if p != pin]
        if len(inputs) != 1:
            fail(f'the chain before {last} runs through {inst} ({masters[inst]})')
        net = connections[inst][inputs[0]]
    skipped = connections[inst]['SI']

    pattern = re.compile(rf'(^\s*{masters[last]}\s+\\?{re.escape(last)}\s*\(.*?\.SI\s*\()\s*{re.escape(si_net)}\s*\)',
                         re.M | re.S)
    replacement = skipped + (' ' if skipped.startswith('\\') else '') + ')'
    broken, count = pattern.subn(lambda m: m.group(1) + replacement, text, count=1)
    if count != 1:
        fail(f'cannot find the SI pin of {last}')
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(broken)
    print(f'scan_shift: SI of {last} moved from {si_net} to {skipped}, past {inst}')


def main():
    parser = argparse.ArgumentParser(description='Scan shift bench of a stitched netlist, and broken copies.')
    commands = parser.add_subparsers(dest='command', required=True)

    bench = commands.add_parser('bench', help='cell models, bench and pattern')
    bench.add_argument('--top', required=True, help='module of the level')
    bench.add_argument('--netlist', action='append', required=True, help='netlist; the level first, then its macros')
    bench.add_argument('--report', required=True, help='chain report of the level')
    bench.add_argument('--liberty', action='append', required=True, help='Liberty file of the standard cells')
    bench.add_argument('--model', action='append', default=[], help='simulation model of a macro')
    bench.add_argument('--window', type=int, default=256, help='clocks compared after the longest chain')
    bench.add_argument('--seed', type=int, default=1)
    bench.add_argument('--out', required=True, help='folder for the generated files')

    broken = commands.add_parser('break', help='copy of a netlist with one chain a flop short')
    broken.add_argument('--netlist', required=True)
    broken.add_argument('--report', required=True)
    broken.add_argument('--liberty', action='append', required=True)
    broken.add_argument('--chain', type=int, default=0)
    broken.add_argument('--out', required=True)

    args = parser.parse_args()
    if args.command == 'bench':
        write_bench(args)
    else:
        write_broken(args)


if __name__ == '__main__':
    main()
