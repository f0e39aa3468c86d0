"""Wire correlation tables

Generator of the correlation tables in runs/correlation.rst. Reads the files that run.sh writes
into WORK and sign-off's extracted SPEF, and prints every table to standard output.
"""
import collections
import os
import random
import sys

import numpy as np

SLEW_LIMIT = 320.0  # ps, the slow libraries' default_max_transition
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
UNITS = {'FF': 1.0, 'PF': 1e3, 'KOHM': 1e3, 'OHM': 1.0}


def read_spef(path):
    """Per net: total and coupling capacitance (fF), summed and driver-to-load resistance (ohm)."""
    names, nets = {}, {}
    cunit = runit = 1.0
    with open(path) as spef:
        lines = iter(spef)
        for line in lines:
            if line.startswith('*C_UNIT'):
                value, unit = line.split()[1:3]
                cunit = float(value) * UNITS[unit]
            elif line.startswith('*R_UNIT'):
                value, unit = line.split()[1:3]
                runit = float(value) * UNITS[unit]
            elif line.startswith('*NAME_MAP'):
                for line in lines:
                    if not line.startswith('*'):
                        break
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                fields = line.split()
                net = names.get(fields[1], fields[1]).replace('\\', '')
                nets[net] = read_net(lines, float(fields[2]) * cunit, cunit, runit)
    return nets


def read_net(lines, total, cunit, runit):
    driver, loads, edges = None, [], []
    caps = collections.defaultdict(float)
    coupling = 0.0
    section = None
    for line in lines:
        if line.startswith('*END'):
            break
        if line.startswith(('*CONN', '*CAP', '*RES')):
            section = line.split()[0]
            continue
        fields = line.split()
        if not fields:
            continue
        if section == '*CONN':
            is_driver = fields[2] == ('I' if fields[0] == '*P' else 'O')
            if is_driver:
                driver = fields[1]
            else:
                loads.append(fields[1])
        elif section == '*CAP':
            value = float(fields[-1]) * cunit
            caps[fields[1]] += value
            if len(fields) == 4:
                coupling += value
        elif section == '*RES':
            edges.append((fields[1], fields[2], float(fields[3]) * runit))
    return dict(cap=total, coupling=coupling, res=sum(edge[2] for edge in edges),
                path_res=farthest_resistance(driver, loads, edges))


def farthest_resistance(driver, loads, edges):
    if driver is None or not edges:
        return 0.0
    adjacent = collections.defaultdict(list)
    for a, b, ohms in edges:
        adjacent[a].append((b, ohms))
        adjacent[b].append((a, ohms))
    reach = {driver: 0.0}
    order = [driver]
    for node in order:
        for other, ohms in adjacent[node]:
            if other not in reach:
                reach[other] = reach[node] + ohms
                order.append(other)
    return max([reach.get(load, 0.0) for load in loads] or [0.0])


def read_pins(path):
    """Worst load slew and fanout per net, and setup slack per input pin."""
    slew, fanout, slack = collections.defaultdict(float), collections.Counter(), {}
    with open(path) as pins:
        for line in pins:
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 5:
                raise SystemExit('correlate: unparsed line in %s: %r' % (path, line))
            pin, direction, net, pin_slew, pin_slack = fields
            if direction in ('input', 'port_output'):
                slew[net] = max(slew[net], float(pin_slew))
                fanout[net] += 1
                if direction == 'input' and pin_slack not in ('', 'INF') and abs(float(pin_slack)) < 1e5:
                    slack[pin] = float(pin_slack)
    return slew, fanout, slack


def read_lengths(path):
    lengths = {}
    with open(path) as table:
        table.readline()
        for line in table:
            fields = line.split()
            if len(fields) < 5 + len(LAYERS):
                continue
            entry = dict(total=float(fields[2]), vias=int(fields[4]))
            entry.update(zip(LAYERS, map(float, fields[5:5 + len(LAYERS)])))
            lengths[fields[1].replace('\\', '')] = entry
    return lengths


def quantiles(values):
    values = np.asarray(values, float)
    return np.median(values), np.percentile(values, 90), np.percentile(values, 99), values.max()


def ratio_table(title, nets, estimate, extracted, est_slew, ext_slew):
    print('\n%s (%d nets), extracted / estimated' % (title, len(nets)))
    print('%-22s %7s %7s %7s' % ('quantity', 'median', 'p90', 'worst'))
    for name, get in (('wire capacitance', lambda side, net: side[net]['cap']),
                      ('wire resistance', lambda side, net: side[net]['res']),
                      ('driver-load resistance', lambda side, net: side[net]['path_res'])):
        ratios = [get(extracted, net) / get(estimate, net) for net in nets
                  if get(estimate, net) > 0 and get(extracted, net) > 0]
        median, p90, _, worst = quantiles(ratios)
        print('%-22s %7.3f %7.3f %7.3f' % (name, median, p90, worst))
    median, p90, _, worst = quantiles([ext_slew[net] / est_slew[net] for net in nets])
    print('%-22s %7.3f %7.3f %7.3f' % ('load slew', median, p90, worst))


def layer_fit(nets, lengths, value):
    """Least-squares capacitance per guide um on each layer, leaving out unused or negative layers."""
    used = [layer for layer in LAYERS if any(lengths[net][layer] for net in nets)]
    matrix = np.array([[lengths[net][layer] for layer in used] for net in nets])
    target = np.array([value(net) for net in nets])
    keep = list(range(len(used)))
    while True:
        solution = np.linalg.lstsq(matrix[:, keep], target, rcond=None)[0]
        if (solution >= 0).all():
            return {used[k]: v for k, v in zip(keep, solution)}
        keep = [k for k, v in zip(keep, solution) if v >= 0]


def main():
    work, signoff_spef = sys.argv[1], sys.argv[2]
    print('correlate: reading %s' % signoff_spef)
    extracted = read_spef(signoff_spef)
    ext_slew, fanout, ext_slack = read_pins(os.path.join(work, 'extracted.pins'))
    guide = read_lengths(os.path.join(work, 'guide_length.csv'))
    routed = read_lengths(os.path.join(work, 'routed_length.csv'))
    sides = {}
    for side in ('platform', 'corrected'):
        print('correlate: reading %s estimate' % side)
        spef = read_spef(os.path.join(work, side + '.spef'))
        slew, _, slack = read_pins(os.path.join(work, side + '.pins'))
        sides[side] = spef, slew, slack

    # samples
    estimate, est_slew, _ = sides['platform']
    nets = [net for net in ext_slew if fanout[net] and not net.startswith('clknet')]
    matched = [net for net in nets if net in est_slew and net in estimate and net in extracted]
    print('\nsignal nets with loads: %d, matched in both SPEFs and timers: %d, skipped: %d'
          % (len(nets), len(matched), len(nets) - len(matched)))
    slowest = sorted(matched, key=lambda net: -ext_slew[net])[:100]
    ordinary = random.Random(1).sample(sorted(set(matched) - set(slowest)), 300)

    for side, (estimate, est_slew, est_slack) in sides.items():
        print('\n=== %s estimate' % side)
        ratio_table('slowest by extracted slew', slowest, estimate, extracted, est_slew, ext_slew)
        ratio_table('random sample', ordinary, estimate, extracted, est_slew, ext_slew)

        # slew the repair sees
        flagged = [net for net in matched if est_slew[net] > 200]
        median, p90, p99, worst = quantiles([ext_slew[net] / est_slew[net] for net in flagged])
        print('\nnets estimated above 200 ps (%d): slew ratio median %.3f p90 %.3f p99 %.3f worst %.3f'
              % (len(flagged), median, p90, p99, worst))
        misses = [net for net in matched if ext_slew[net] > SLEW_LIMIT]
        print('extracted slew misses: %d' % len(misses))
        print('%-12s %8s %8s' % ('slew margin', 'escaped', 'repaired'))
        for margin in (0, 10, 20, 25, 30, 35):
            target = SLEW_LIMIT * (1 - margin / 100)
            print('%-12s %8d %8d' % ('%d%%' % margin, sum(est_slew[net] < target for net in misses),
                                       sum(est_slew[net] >= target for net in matched)))
        heavy = [net for net in matched if estimate[net]['cap'] > 10]
        median, p90, p99, worst = quantiles([extracted[net]['cap'] / estimate[net]['cap'] for net in heavy])
        print('wire capacitance above 10 fF (%d nets): ratio median %.3f p90 %.3f p99 %.3f worst %.3f'
              % (len(heavy), median, p90, p99, worst))

        # setup at near-critical endpoints
        ends = [pin for pin in ext_slack if pin in est_slack and pin.endswith(('/D', '/SI', '/SE'))
                and min(ext_slack[pin], est_slack[pin]) < 100]
        median, p90, p99, worst = quantiles([est_slack[pin] - ext_slack[pin] for pin in ends])
        print('endpoints within 100 ps (%d): estimated minus extracted slack median %.1f p90 %.1f '
              'p99 %.1f worst %.1f ps' % (len(ends), median, p90, p99, worst))

    # causes, platform estimate
    estimate, est_slew, _ = sides['platform']
    print('\n=== causes (platform estimate)')
    for title, group in (('slowest', slowest), ('all matched', matched)):
        with_length = [net for net in group if net in guide and net in routed]
        print('%s: guide / routed length and vias' % title)
        for layer in LAYERS[1:7]:
            print('  %s %9.0f %9.0f um' % (layer, sum(guide[net][layer] for net in with_length),
                                           sum(routed[net][layer] for net in with_length)))
        print('  vias %7d %9d' % (sum(guide[net]['vias'] for net in with_length),
                                  sum(routed[net]['vias'] for net in with_length)))
        share = [extracted[net]['coupling'] / extracted[net]['cap'] for net in group if extracted[net]['cap'] > 0]
        print('  coupling share of extracted capacitance: median %.3f' % np.median(share))
    print('\nnets over 20 um of guide by fanout, extracted / estimated, median (p90)')
    classes = collections.defaultdict(list)
    for net in matched:
        if net in guide and net in routed and guide[net]['total'] > 20 and estimate[net]['path_res'] > 0:
            size = 1 if fanout[net] == 1 else 4 if fanout[net] <= 4 else 15 if fanout[net] <= 15 else 99
            classes[size].append((extracted[net]['path_res'] / estimate[net]['path_res'],
                                  routed[net]['vias'] / max(1, guide[net]['vias']),
                                  extracted[net]['cap'] / estimate[net]['cap'], ext_slew[net] / est_slew[net]))
    print('%-8s %6s %16s %8s %16s %16s' % ('fanout', 'nets', 'driver-load R', 'vias', 'capacitance', 'slew'))
    for size, label in ((1, '1'), (4, '2-4'), (15, '5-15'), (99, '16+')):
        rows = np.array(classes[size])
        cells = ['%.3f (%.3f)' % (np.median(rows[:, k]), np.percentile(rows[:, k], 90)) for k in (0, 2, 3)]
        print('%-8s %6d %16s %8.2f %16s %16s' % (label, len(rows), cells[0], np.median(rows[:, 1]), cells[1], cells[2]))
    long_nets = [net for net in matched if net in guide and guide[net]['total'] > 20]
    fit_extracted = layer_fit(long_nets, guide, lambda net: extracted[net]['cap'])
    fit_estimate = layer_fit(long_nets, guide, lambda net: estimate[net]['cap'])
    print('\ncapacitance per guide um, nets over 20 um (%d), fF/um' % len(long_nets))
    for layer in LAYERS:
        if layer in fit_extracted and layer in fit_estimate:
            print('  %s extracted %.4f estimated %.4f ratio %.3f' % (
                layer, fit_extracted[layer], fit_estimate[layer], fit_extracted[layer] / fit_estimate[layer]))


if __name__ == '__main__':
    main()
