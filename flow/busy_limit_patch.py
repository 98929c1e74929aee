#!/usr/bin/env python3
"""Write the busy-limit ECO as patch records against the routed netlist of release 1.0."""
import argparse, collections, os, re, sys
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netsim import Netlist, parse_netlist

PREFIXES = [
    ('apb_tx_event_busy', 'u_apb_regs.tx_event[14]'),
    ('apb_', 'u_apb_regs.'),
    ('rx_stall_since', 'u_rx_core.u_rx_buffer.stall_since'),
    ('rx_stalled', 'u_rx_core.u_rx_buffer.stalled'),
    ('rx_waiting_seen', 'u_rx_core.u_rx_buffer.waiting_seen'),
    ('rx_inject_seen', 'u_rx_core.u_rx_buffer.inject_seen'),
    ('rx_time_bit', 'u_rx_core.u_rx_buffer.time_bit'),
    ('rx_stall_ticks', 'u_rx_core.u_rx_buffer.stall_ticks'),
    ('ack_p_req_stalled', 'u_rx_core.u_ack_coalesce.p_req_stalled'),
    ('ack_req_stalled', 'u_rx_core.u_ack_coalesce.ack_req_stalled'),
    ('arb_', 'u_tx_core.u_arb.'),
    ('check_', 'u_rx_core.u_flit_check.'),
    ('release_', 'u_tx_core.u_release.'),
    ('table_', 'u_tx_core.u_table.'),
    ('resend_', 'u_tx_core.u_resend.'),
]

BUFFERS = re.compile(r'(BUF|HB\d)')
INVERTERS = re.compile(r'(INV|CKINV)')


def base(name):
    return name.split('$')[0]


class Layout:
    def __init__(self, netlist, lib_dir, words):
        self.n = Netlist(netlist, lib_dir)
        self.flops = {base(c): c for c, (t, p) in self.n.cells.items() if t.startswith(('SDF', 'DFF'))}
        # scan shift held off, as in the functional mode the patch is proved in
        self.values = self.n.simulate(words, seed=11, fixed={'scan_en': np.zeros(words, dtype=np.uint64)})
        self.state = self.n.state
        self.words = words

    def flop(self, name):
        if name not in self.flops:
            raise SystemExit('no register %s in the layout' % name)
        return self.flops[name]

    def output(self, name):
        cell = self.flop(name)
        t, pins = self.n.cells[cell]
        if 'Q' in pins:
            return pins['Q'], True
        return pins['QN'], False

    def d(self, name):
        return self.n.cells[self.flop(name)][1]['D']

    def q_value(self, name):
        return self.state[self.flop(name)]

    def value(self, net):
        return self.values[net]

    def fanin(self, net, depth):
        seen, frontier = {net}, [net]
        for _ in range(depth):
            nxt = []
            for x in frontier:
                if x not in self.n.drv:
                    continue
                cell, _pin = self.n.drv[x]
                t, pins = self.n.cells[cell]
                if self.n.is_seq(t):
                    continue
                for pin, inet in pins.items():
                    if not self.n.is_out(t, pin) and inet not in seen:
                        seen.add(inet)
                        nxt.append(inet)
            frontier = nxt
        return seen

    def find(self, candidates, test):
        """The candidate nets whose value, or complement, passes test; each as (net, polarity)."""
        found = []
        for net in sorted(candidates):
            if net not in self.values:
                continue
            v = self.values[net]
            if test(v):
                found.append((net, True))
            elif test(~v):
                found.append((net, False))
        return found


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--layout', required=True, help='netlist of the routed 1.0 database')
    ap.add_argument('--patch', required=True, help='synthesized patch module')
    ap.add_argument('--reference', required=True, help='synthesized netlist of the patched RTL')
    ap.add_argument('--lib-dir', required=True)
    ap.add_argument('--out', required=True)
    ap.add_argument('--dests', type=int, default=32)
    args = ap.parse_args()

    lay = Layout(args.layout, args.lib_dir, words=64)
    n = lay.n
    dests = args.dests
    ones = np.full(lay.words, np.uint64(2**64 - 1), dtype=np.uint64)

    records = []
    made = collections.Counter()
    log = []

    def new_cell(kind, master):
        made[kind] += 1
        name = 'eco_%s_%d' % (kind, made[kind])
        records.append('cell %s %s' % (name, master))
        return name

    inverted = {}

    def polarity(net, positive):
        """A net that carries net (positive) or its complement; an existing inverter output where there is one."""
        if positive:
            return net
        if net in inverted:
            return inverted[net]
        for cell, pin in n.loads.get(net, []):
            t, pins = n.cells[cell]
            if INVERTERS.match(t) and pin == 'A':
                inverted[net] = pins['Y']
                return pins['Y']
        cell = new_cell('inv', 'INVx2_ASAP7_75t_R')
        out = 'eco_net_%s' % cell
        records.append('conn %s A %s' % (cell, net))
        records.append('conn %s Y %s' % (cell, out))
        inverted[net] = out
        return out

    def q(name):
        net, positive = lay.output(name)
        return polarity(net, positive)

    def fanout(net, depth):
        seen, frontier = {net}, [net]
        for _ in range(depth):
            nxt = []
            for x in frontier:
                for cell, pin in n.loads.get(x, []):
                    t, pins = n.cells[cell]
                    if n.is_seq(t):
                        continue
                    for opin, onet in pins.items():
                        if n.is_out(t, opin) and onet not in seen:
                            seen.add(onet)
                            nxt.append(onet)
            frontier = nxt
        return seen

    def identify(label, start, depth, test, cone=None):
        found = lay.find(cone if cone is not None else lay.fanin(start, depth), test)
        if len(found) == 0:
            raise SystemExit('no net found for %s' % label)
        net, positive = found[0]
        log.append('%s: %s%s (%d candidates pass)' % (label, '' if positive else '~', net, len(found)))
        return polarity(net, positive)

    # The synchronized core reset is released in scan mode, so it is found as stage 2 or scan_mode.
    rst_value = lay.q_value('u_core_reset.stage2') | lay.value('scan_mode')
    rst_n = identify('core_reset_n', None, 0, lambda c: np.array_equal(c, rst_value),
                     cone=fanout(lay.output('u_core_reset.stage2')[0], 4))

    ctl_read_q = lay.q_value('u_tx_core.u_arb.ctl_read')
    ctl_read_d = lay.value(lay.d('u_tx_core.u_arb.ctl_read'))
    take_ctl = identify('take_ctl', lay.d('u_tx_core.u_arb.ctl_read'), 6,
                        lambda c: np.array_equal(ctl_read_d, rst_value & (ctl_read_q ^ c)))

    rx_ctl = lambda k: lay.q_value('u_rx_core.u_flit_check.ctl[%d]' % k)
    queue_pairs = [(12 + k, 16 + k) for k in range(3)] + [(15 + k, 19 + k) for k in range(6)]
    queue_enable = []
    for j in range(8):
        def test(c, j=j):
            for qbit, cbit in queue_pairs:
                name = 'u_tx_core.u_release.queue[%d][%d]' % (j, qbit)
                want = (c & rx_ctl(cbit)) | (~c & lay.q_value(name))
                if not np.array_equal(lay.value(lay.d(name)), want):
                    return False
            return True
        queue_enable.append(identify('queue_write_enable[%d]' % j, lay.d('u_tx_core.u_release.queue[%d][12]' % j), 5, test))

    read = [lay.q_value('u_tx_core.u_release.queue_read[%d]' % k) for k in range(3)]
    def queue_head_seq(k):
        out = np.zeros(lay.words, dtype=np.uint64)
        for j in range(8):
            sel = ones.copy()
            for b in range(3):
                sel &= read[b] if (j >> b) & 1 else ~read[b]
            out |= sel & lay.q_value('u_tx_core.u_release.queue[%d][%d]' % (j, k))
        return out
    heads = [queue_head_seq(k) for k in range(12)]
    def op_test(c):
        for k in range(12):
            name = 'u_tx_core.u_release.op_seq[%d]' % k
            want = rst_value & ((c & heads[k]) | (~c & lay.q_value(name)))
            if not np.array_equal(lay.value(lay.d(name)), want):
                return False
        return True
    op_load = identify('op_load', lay.d('u_tx_core.u_release.op_seq[0]'), 6, op_test)

    # CUT POINTS
    def port_side(port):
        """The net behind the port's own buffer, so that no new load sits on the port itself."""
        if n.ports.get(port) == 'input':
            buffers = [c for c, pin in n.loads.get(port, []) if BUFFERS.match(n.cells[c][0]) and pin == 'A']
            if len(buffers) != 1 or len(n.loads[port]) != 1:
                raise SystemExit('input %s has no single port buffer' % port)
            return n.cells[buffers[0]][1]['Y']
        cell, _pin = n.drv.get(port, (None, None))
        if cell is None or not BUFFERS.match(n.cells[cell][0]):
            raise SystemExit('output %s has no port buffer' % port)
        return n.cells[cell][1]['A']

    inputs = {'clk': 'core_clk', 'rst_n': rst_n, 'pick_valid': q('u_tx_core.u_timer.pick_valid'),
              'meta_data_valid': q('u_tx_core.u_window.meta_data_valid'),
              'busy_pending': q('u_tx_core.u_release.busy_pending'),
              'op_load': op_load,
              'dest_fail_next': lay.d('u_tx_core.u_resend.evt_dest_fail'),
              'flit_stalled_bit': q('u_rx_core.u_flit_check.s2_flit[186]'),
              'fab_out_valid': port_side('fab_out_valid'), 'fab_out_ready': port_side('fab_out_ready'),
              'fab_in_valid': port_side('fab_in_valid'), 'fab_in_ready': port_side('fab_in_ready'),
              'p_valid': q('u_rx_core.u_ack_coalesce.p_valid'),
              'p_cleared': q('u_rx_core.u_ack_coalesce.p_cleared'),
              'p_busy_next': lay.d('u_rx_core.u_ack_coalesce.p_req[16]'),
              'ack_req_valid': q('u_rx_core.u_ack_coalesce.ack_req_valid'),
              'ack_req_ready': q('u_tx_core.u_arb.ack_req_ready'),
              'ctl_write': q('u_tx_core.u_arb.ctl_write'), 'ctl_read': q('u_tx_core.u_arb.ctl_read'),
              'take_ctl': take_ctl, 'flit_186_next': lay.d('u_tx_core.u_arb.a_flit[186]'),
              'capture_valid': q('u_apb_regs.capture_valid'), 'capture_write': q('u_apb_regs.capture_write'),
              'apb_up_core': q('u_apb_regs.u_apb_up_sync.stage2'),
              'decode_valid': q('u_apb_regs.decode_valid'),
              'write_select_retry': q('u_apb_regs.write_select[5]'),
              'read_select_retry': q('u_apb_regs.read_select[5]'),
              'decode_error_next': lay.d('u_apb_regs.decode_error')}
    for i in range(dests):
        inputs['rel_sel[%d]' % i] = q('u_tx_core.u_table.rel_sel[%d]' % i)
        inputs['pick_sel[%d]' % i] = q('u_tx_core.u_timer.pick_sel[%d]' % i)
        inputs['offer_due[%d]' % i] = q('u_tx_core.u_table.offer_due[%d]' % i)
        inputs['failed[%d]' % i] = q('u_tx_core.u_table.failed[%d]' % i)
    for k in range(4):
        inputs['retry_limit[%d]' % k] = q('u_apb_regs.retry_limit[%d]' % k)
        inputs['meta_len[%d]' % k] = q('u_tx_core.u_window.meta_len[%d]' % k)
    for k in range(3):
        inputs['release_state[%d]' % k] = q('u_tx_core.u_release.state[%d]' % k)
        inputs['release_op[%d]' % k] = q('u_tx_core.u_release.op[%d]' % k)
        inputs['queue_read[%d]' % k] = q('u_tx_core.u_release.queue_read[%d]' % k)
        inputs['reply_count[%d]' % k] = q('u_rx_core.u_ack_coalesce.reply_count[%d]' % k)
    for k in range(12):
        inputs['meta_seq[%d]' % k] = q('u_tx_core.u_window.meta_seq[%d]' % k)
        inputs['walk_seq[%d]' % k] = q('u_tx_core.u_release.walk_seq[%d]' % k)
        inputs['capture_address[%d]' % k] = q('u_apb_regs.capture_address[%d]' % k)
    for j in range(8):
        inputs['queue_write_enable[%d]' % j] = queue_enable[j]
    inputs['time_now[0]'] = q('u_tx_core.u_timer.time_now[0]')
    for k in range(32):
        inputs['capture_wdata[%d]' % k] = q('u_apb_regs.capture_wdata[%d]' % k)
        inputs['response_data_next[%d]' % k] = lay.d('u_apb_regs.response_data[%d]' % k)

    # PATCH CELLS
    pcells, pports, _ = parse_netlist(args.patch)
    ref_flops = {base(c): c for c, (t, p) in parse_netlist(args.reference)[0].items() if t.startswith('DFF')}
    pnet = {}
    for port, kind in pports.items():
        if kind == 'input':
            if port not in inputs:
                raise SystemExit('no cut point for patch input %s' % port)
            pnet[port] = inputs[port]
    def net_of(x):
        if x in pnet:
            return pnet[x]
        return 'eco_' + re.sub(r'[^\w]', '_', x)
    flops = []
    for cell, (t, pins) in sorted(pcells.items()):
        if t.startswith('DFF'):
            b = base(cell)
            target = None
            for old, new in PREFIXES:
                if b.startswith(old):
                    target = new + b[len(old):]
                    break
            if target is None or target not in ref_flops:
                raise SystemExit('patch register %s has no twin in the reference (%s)' % (cell, target))
            name = ref_flops[target]
            flops.append(name)
        else:
            name = 'eco_' + re.sub(r'[^\w]', '_', cell)
        records.append('cell %s %s' % (name, t))
        for pin, net in sorted(pins.items()):
            records.append('conn %s %s %s' % (name, pin, net_of(net)))
    missing = sorted(set(ref_flops) - set(base(f) for f in flops) - set(lay.flops))
    if missing:
        raise SystemExit('registers of the reference that neither the layout nor the patch has: %s' % missing[:10])

    # LOADS THAT MOVE
    def loads_through(net, positive=True, seen=None):
        """Every non-buffer load of net, through buffers and inverters, with the polarity it reads."""
        seen = seen if seen is not None else set()
        out = []
        for cell, pin in n.loads.get(net, []):
            t, pins = n.cells[cell]
            if BUFFERS.match(t) and pin == 'A' and cell not in seen:
                seen.add(cell)
                out += loads_through(pins['Y'], positive, seen)
            elif INVERTERS.match(t) and pin == 'A' and cell not in seen:
                seen.add(cell)
                out += loads_through(pins['Y'], not positive, seen)
            elif n.is_seq(t) and pin == 'SI':
                continue                      # scan chain, which the patch leaves as it is
            else:
                out.append((cell, pin, positive))
        return out

    def cone_registers(cell):
        regs, seen, stack = set(), set(), [cell]
        while stack:
            c = stack.pop()
            t, pins = n.cells[c]
            for pin, net in pins.items():
                if not n.is_out(t, pin):
                    continue
                for lc, lp in n.loads.get(net, []):
                    lt = n.cells[lc][0]
                    if n.is_seq(lt):
                        regs.add(base(lc))
                    elif lc not in seen:
                        seen.add(lc)
                        stack.append(lc)
        return regs

    moves = []
    entry_re = re.compile(r'u_tx_core\.u_table\.(failed|armed)\[(\d+)\]$')
    for k in range(4):
        net, positive = lay.output('u_apb_regs.retry_limit[%d]' % k)
        for cell, pin, pos in loads_through(net, positive):
            regs = cone_registers(cell)
            entries = {int(m.group(2)) for r in regs for m in [entry_re.match(r)] if m}
            if any(r.startswith('u_apb_regs.') for r in regs) and not entries:
                continue
            if entries and all(r.startswith('u_tx_core.u_table.') for r in regs) and len(entries) == 1:
                i = entries.pop()
                moves.append((cell, pin, polarity(net_of('entry_limit[%d]' % (4 * i + k)), pos)))
            elif regs and all(r.startswith('u_tx_core.u_resend.') for r in regs):
                moves.append((cell, pin, polarity(net_of('resend_limit[%d]' % k), pos)))
            else:
                raise SystemExit('retry limit bit %d reaches %s through %s, which the patch does not cover' % (k, sorted(regs)[:6], cell))
    removed = []
    moves.append((lay.flop('u_tx_core.u_arb.a_flit[186]'), 'D', net_of('flit_186_next_patched')))
    moves.append((lay.flop('u_apb_regs.decode_error'), 'D', net_of('decode_error_next_patched')))
    for k in range(32):
        moves.append((lay.flop('u_apb_regs.response_data[%d]' % k), 'D', net_of('response_data_next_patched[%d]' % k)))
    for cell, pin, net in moves:
        records.append('move %s %s %s' % (cell, pin, net))

    # DEAD CELLS
    moved = collections.Counter((c, p) for c, p, _ in moves)
    alive_loads = {net: [lp for lp in lps if lp not in moved] for net, lps in n.loads.items()}
    dead = set(removed)
    changed = True
    while changed:
        changed = False
        for cell, (t, pins) in n.cells.items():
            if cell in dead or n.is_seq(t) or not (BUFFERS.match(t) or INVERTERS.match(t)):
                continue
            outs = [net for pin, net in pins.items() if n.is_out(t, pin)]
            if outs and all(not [lp for lp in alive_loads.get(o, []) if lp[0] not in dead] for o in outs):
                if any(o in n.ports for o in outs) or any(o in set(pnet.values()) for o in outs) or any(o in inverted.values() for o in outs):
                    continue
                if any(lp for o in outs for lp in n.loads.get(o, [])):
                    dead.add(cell)
                    changed = True
    for cell in sorted(dead):
        records.append('remove %s' % cell)
    for f in flops:
        records.append('flop %s core_clk' % f)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'patch.txt'), 'w') as f:
        f.write('# busy-limit ECO on the routed layout of release 1.0, written by flow/busy_limit_patch.py\n')
        f.write('\n'.join(records) + '\n')
    with open(os.path.join(args.out, 'patch_summary.txt'), 'w') as f:
        cells_added = sum(1 for r in records if r.startswith('cell '))
        f.write('cells added %d\nflops added %d\npins moved %d\ncells removed %d\n' % (cells_added, len(flops), len(moves), len(dead)))
        f.write('\n'.join(log) + '\n')
    print(open(os.path.join(args.out, 'patch_summary.txt')).read())


if __name__ == '__main__':
    main()
