# -----------------------------------------------------------------------------
# port_arcs.py : port arcs of a hand-off Liberty view
# -----------------------------------------------------------------------------
# Usage: python3 scripts/port_arcs.py VIEW.lib [VIEW.lib ...]
# Prints, for each view, the clock-to-output rise of llr_valid from clk_dec's
# rising edge at the table's first two loads and interpolated at the SDC's
# 15 fF, and the setup and hold constraints of llr_ready against clk_dec at
# the tables' first entry. A missing pin, arc or table stops it with an error.
import re
import sys

LOAD_PF = 0.015


def block_at(text, start):
    depth = 0
    for k in range(text.index('{', start), len(text)):
        if text[k] == '{':
            depth += 1
        elif text[k] == '}':
            depth -= 1
            if depth == 0:
                return text[start:k + 1]
    sys.exit('port_arcs: unbalanced group')


def pin_block(text, pin):
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), text)
    if not match:
        sys.exit('port_arcs: no pin %s' % pin)
    return block_at(text, match.start())


def groups(block, name):
    return [block_at(block, m.start()) for m in re.finditer(r'\b%s\s*\([^)]*\)\s*\{' % name, block)]


def table(group, name):
    found = groups(group, name)
    if not found:
        sys.exit('port_arcs: no %s table' % name)
    body = found[0]
    index = [[float(v) for v in x.split(',')] for x in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
    values = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', body.split('values', 1)[1])]
    if not values:
        sys.exit('port_arcs: unparsed %s table' % name)
    return index, values


for path in sys.argv[1:]:
    text = open(path).read()
    arcs = [g for g in groups(pin_block(text, 'llr_valid'), 'timing')
            if re.search(r'related_pin\s*:\s*"?clk_dec"?', g) and 'rising_edge' in g]
    if len(arcs) != 1:
        sys.exit('port_arcs: %d clock-to-output arcs of llr_valid in %s' % (len(arcs), path))
    index, values = table(arcs[0], 'cell_rise')
    if not index:
        sys.exit('port_arcs: the cell_rise table of llr_valid has no load index')
    loads, row = index[-1], values[0]
    at = [row[i] + (row[i + 1] - row[i]) * (LOAD_PF - loads[i]) / (loads[i + 1] - loads[i])
          for i in range(len(loads) - 1) if loads[i] <= LOAD_PF <= loads[i + 1]]
    if not at:
        sys.exit('port_arcs: %g pF lies outside the load index' % LOAD_PF)
    print('%s llr_valid cell_rise %.4f at %g pF, %.4f at %g pF, %.3f at %g pF'
          % (path, row[0], loads[0], row[1], loads[1], at[0], LOAD_PF))
    checks = {}
    for group in groups(pin_block(text, 'llr_ready'), 'timing'):
        kind = re.search(r'timing_type\s*:\s*"?(\w+)', group)
        if kind and kind.group(1) in ('setup_rising', 'hold_rising'):
            checks[kind.group(1)] = (table(group, 'rise_constraint')[1][0][0], table(group, 'fall_constraint')[1][0][0])
    for kind in ('setup_rising', 'hold_rising'):
        if kind not in checks:
            sys.exit('port_arcs: no %s check of llr_ready in %s' % (kind, path))
        print('%s llr_ready %s rise %.4f fall %.4f' % (path, kind, *checks[kind]))
