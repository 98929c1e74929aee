#!/usr/bin/env python3
"""Apply patch records to the routed netlist in memory and compare it with the reference by simulation."""
import argparse, collections, os, sys
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netsim import Netlist


def apply(net, records):
    cells = net.cells
    for line in records:
        if not line.strip() or line.startswith('#'):
            continue
        word = line.split()
        if word[0] == 'cell':
            cells[word[1]] = (word[2], {})
        elif word[0] == 'conn':
            cells[word[1]][1][word[2]] = word[3]
        elif word[0] == 'move':
            if word[1] not in cells or word[2] not in cells[word[1]][1]:
                raise SystemExit('move of a pin that does not exist: %s' % line)
            cells[word[1]][1][word[2]] = word[3]
        elif word[0] == 'remove':
            del cells[word[1]]
        elif word[0] == 'flop':
            pass
        else:
            raise SystemExit('unknown record: %s' % line)
    net.drv, net.loads = {}, collections.defaultdict(list)
    for n, (t, p) in cells.items():
        for pin, x in p.items():
            if net.is_out(t, pin):
                net.drv[x] = (n, pin)
            else:
                net.loads[x].append((n, pin))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--layout', required=True)
    ap.add_argument('--patch-records', required=True)
    ap.add_argument('--reference', required=True)
    ap.add_argument('--lib-dir', required=True)
    ap.add_argument('--words', type=int, default=32)
    ap.add_argument('--seeds', type=int, default=4)
    args = ap.parse_args()

    lay = Netlist(args.layout, args.lib_dir)
    apply(lay, open(args.patch_records).read().splitlines())
    ref = Netlist(args.reference, args.lib_dir)
    held = {'scan_en': np.zeros(args.words, dtype=np.uint64), 'scan_mode': np.zeros(args.words, dtype=np.uint64)}
    base = lambda c: c.split('$')[0]
    lay_flops = {base(c): c for c, (t, p) in lay.cells.items() if t.startswith(('SDF', 'DFF'))}
    ref_flops = {base(c): c for c, (t, p) in ref.cells.items() if t.startswith(('SDF', 'DFF'))}
    only_ref = sorted(set(ref_flops) - set(lay_flops))
    only_lay = sorted(set(lay_flops) - set(ref_flops))
    bad = collections.Counter()
    for seed in range(args.seeds):
        vl = lay.simulate(args.words, seed=seed, fixed=held)
        vr = ref.simulate(args.words, seed=seed, fixed=held)
        for b in sorted(set(lay_flops) & set(ref_flops)):
            dl = vl.get(lay.cells[lay_flops[b]][1]['D'])
            dr = vr.get(ref.cells[ref_flops[b]][1]['D'])
            if dl is None or dr is None or not np.array_equal(dl, dr):
                bad[b] += 1
        for p, kind in ref.ports.items():
            if kind == 'output' and p in vr and p in vl and not p.startswith('scan_out'):
                if not np.array_equal(vl[p], vr[p]):
                    bad['port ' + p] += 1
    print('registers compared %d, only in reference %d, only in layout %d' % (len(set(lay_flops) & set(ref_flops)), len(only_ref), len(only_lay)))
    for x in only_ref[:10]:
        print('  only in reference:', x)
    for x in only_lay[:10]:
        print('  only in layout:', x)
    print('next-state or output mismatches: %d' % len(bad))
    for x, c in sorted(bad.items())[:30]:
        print('  mismatch', x)
    sys.exit(1 if (bad or only_ref or only_lay) else 0)


if __name__ == '__main__':
    main()
