#!/usr/bin/env python3
"""Fit the flow's wire RC estimates to the kit's extraction on a routed build.

usage: fit_layer_rc.py ROUTED.def NOMINAL.spef RUN OUT.tcl

ROUTED.def is a routed design and NOMINAL.spef its extraction with the kit's rules at nominal
capacitance (C_UNIT 1 PF, before any corner scaling). For every signal net with at least 50 um of
routing, the script sums the routed length on each layer from the DEF and the wire capacitance and
the resistance of all segments from the SPEF, and fits by least squares:

- capacitance per um of each routing layer, Metal2 to TopMetal2;
- resistance per um of Metal2 to Metal5 and per via, on the nets that use no TopMetal layer;
- the layer-free wire values that placement-stage estimates use: the length-weighted averages of
  capacitance and of resistance (vias included) of the signal nets. Clock nets keep the platform's
  values, since their average put the tree's insertion 0.7 ns above its routed value (trial c2).

TopMetal1 and TopMetal2 resistance are too small to fit beside the vias, so they come from the
technology LEF's sheet resistance over the layer's width. Metal1 carries no routing and keeps the
platform's values, as do the TopVia1 and TopVia2 cuts. The script writes OUT.tcl with set_layer_rc and set_wire_rc commands in the
Liberty units (kohm, pF, um), which the flow scales to each corner as sign-off does.

It fails when a section cannot be read, when too few nets match between the two files, or when a
fitted value is not positive.
"""
import os
import re
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
LOWER = LAYERS[:4]


def fail(message):
    print(f'fit_layer_rc: FAIL {message}', file=sys.stderr)
    sys.exit(1)


def read_def(path):
    nets = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                current = text.split()[1]
                nets[current] = {'length': dict.fromkeys(LAYERS, 0.0), 'vias': 0, 'clock': False}
                continue
            if current is None:
                continue
            if '+ USE CLOCK' in text:
                nets[current]['clock'] = True
            match = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(.*)$', text)
            if not match:
                continue
            layer, rest = match.group(1), match.group(2)
            previous = None
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', rest):
                x = previous[0] if x == '*' else int(x)
                y = previous[1] if y == '*' else int(y)
                if previous is not None and layer in LAYERS:
                    nets[current]['length'][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
                previous = (x, y)
            words = re.sub(r'\([^)]*\)', ' ', rest).split()
            if any(word.startswith(('Via', 'TopVia')) for word in words):
                nets[current]['vias'] += 1
    if not inside:
        fail(f'{path} has no NETS section')
    return nets


def read_spef(path):
    names = {}
    capacitance = {}
    resistance = {}
    section = None
    net = None
    unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                unit = line.split()[1:3]
                continue
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if line.startswith('*D_NET'):
                words = line.split()
                net = names.get(words[1], words[1]).replace('\\', '')
                capacitance[net] = float(words[2])
                resistance[net] = 0.0
                section = 'net'
                continue
            if section == 'map':
                words = line.split()
                if len(words) == 2 and words[0].startswith('*'):
                    names[words[0]] = words[1]
                    continue
                if line.startswith('*'):
                    section = None
            if line.startswith('*RES'):
                section = 'res'
                continue
            if line.startswith(('*CAP', '*CONN', '*END')):
                section = 'net' if not line.startswith('*END') else None
                continue
            if section == 'res':
                words = line.split()
                if len(words) == 4:
                    resistance[net] += float(words[3])
    if unit != ['1', 'PF']:
        fail(f'{path} is not a nominal extraction in pF (C_UNIT {unit})')
    return capacitance, resistance


def lef_resistance(layer):
    lef = os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2/lef/sg13g2_tech.lef')
    text = open(lef).read()
    block = re.search(rf'^LAYER {layer}\b(.*?)^END {layer}\b', text, re.S | re.M)
    if not block:
        fail(f'no {layer} in the technology LEF')
    sheet = re.search(r'RESISTANCE RPERSQ\s+(\S+)', block.group(1))
    width = re.search(r'^\s*WIDTH\s+(\S+)\s*;', block.group(1), re.M)
    if not sheet or not width:
        fail(f'no sheet resistance or width for {layer} in the technology LEF')
    return float(sheet.group(1)) / float(width.group(1))


def main():
    if len(sys.argv) != 5:
        fail('usage: fit_layer_rc.py ROUTED.def NOMINAL.spef RUN OUT.tcl')
    def_path, spef_path, run, out_path = sys.argv[1:]
    nets = read_def(def_path)
    capacitance, resistance = read_spef(spef_path)
    rows = []
    for name, net in nets.items():
        key = name.replace('\\', '')
        if key not in capacitance:
            continue
        lengths = [net['length'][layer] for layer in LAYERS]
        if sum(lengths) < 50.0:
            continue
        rows.append((lengths, net['vias'], capacitance[key], resistance[key], net['clock']))
    signal = [row for row in rows if not row[4]]
    clock = [row for row in rows if row[4]]
    if len(signal) < 2000 or len(clock) < 50:
        fail(f'only {len(signal)} signal and {len(clock)} clock nets matched between the DEF and the SPEF')

    length = np.array([row[0] for row in signal])
    vias = np.array([row[1] for row in signal], dtype=float)
    cap = np.array([row[2] for row in signal])
    res = np.array([row[3] for row in signal])
    for index, layer in enumerate(LAYERS):
        if length[:, index].sum() < 1000.0:
            fail(f'only {length[:, index].sum():.0f} um routed on {layer}')

    cap_per_um, *_ = np.linalg.lstsq(length, cap, rcond=None)
    cap_error = (length @ cap_per_um - cap) / cap
    lower = length[:, 4:].sum(1) == 0
    design = np.hstack([length[lower][:, :4], vias[lower][:, None]])
    res_fit, *_ = np.linalg.lstsq(design, res[lower], rcond=None)
    res_error = (design @ res_fit - res[lower]) / res[lower]
    if (cap_per_um <= 0).any() or (res_fit <= 0).any():
        fail(f'a fitted value is not positive: capacitance {cap_per_um}, resistance {res_fit}')
    res_per_um = dict(zip(LOWER, res_fit[:4]))
    for layer in LAYERS[4:]:
        res_per_um[layer] = lef_resistance(layer)

    def averages(group):
        total = sum(sum(row[0]) for row in group)
        return sum(row[2] for row in group) / total, sum(row[3] for row in group) / total

    signal_cap, signal_res = averages(signal)
    clock_cap, clock_res = averages(clock)

    with open(out_path, 'w') as out:
        out.write('# Generated by scripts/fit_layer_rc.py from the routed database of run %s and its\n' % run)
        out.write('# extraction with the kit\'s rules at nominal capacitance. Do not edit; run the script again.\n')
        out.write('# Units: kohm and pF per um, kohm per via. The flow scales capacitance to each corner.\n')
        out.write('# Nets fitted: %d signal (%d without TopMetal for resistance), %d clock.\n'
                  % (len(signal), int(lower.sum()), len(clock)))
        out.write('# Capacitance fit: mean error %+.3f, standard deviation %.3f of the extracted value.\n'
                  % (cap_error.mean(), cap_error.std()))
        out.write('# Resistance fit: mean error %+.3f, standard deviation %.3f of the extracted value.\n'
                  % (res_error.mean(), res_error.std()))
        out.write('set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10\n')
        for index, layer in enumerate(LAYERS):
            out.write('set_layer_rc -layer %s -resistance %.4e -capacitance %.4e\n'
                      % (layer, res_per_um[layer] / 1000.0, cap_per_um[index]))
        for via in ('Via1', 'Via2', 'Via3', 'Via4'):
            out.write('set_layer_rc -via %s -resistance %.4e\n' % (via, res_fit[4] / 1000.0))
        out.write('set_layer_rc -via TopVia1 -resistance 0.4E-3\n')
        out.write('set_layer_rc -via TopVia2 -resistance 0.22E-3\n')
        out.write('set_wire_rc -signal -resistance %.4e -capacitance %.4e\n' % (signal_res / 1000.0, signal_cap))
        # The clock tree stage's estimates keep the platform's clock wire values. The length-weighted
        # average of the routed clock nets, vias included, put the register tree's mean insertion at
        # 3.08 ns at placement against 2.36 ns routed (trial c2); the platform's gave 2.44 ns against
        # 2.32 ns (release-1.0). The average is printed for reference only.
        out.write('# Clock nets fitted, not used: resistance %.4e, capacitance %.4e.\n' % (clock_res / 1000.0, clock_cap))
        out.write('set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04\n')
    print(f'fit_layer_rc: wrote {out_path} from {len(signal)} signal and {len(clock)} clock nets')


if __name__ == '__main__':
    main()
