"""Flat gate netlist reader and bit-parallel simulator over ASAP7 Liberty functions."""
import gzip, glob, os, re, collections, zlib
import numpy as np

def liberty_functions(lib_dir):
    funcs = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, '*SS*'))):
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as f:
            text = f.read()
        for cm in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = cm.group(1)
            start = cm.end()
            nxt = text.find('\n  cell', start)
            body = text[start: nxt if nxt > 0 else len(text)]
            pins = {}
            for pm in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                pname, pbody = pm.group(1), pm.group(2)
                d = re.search(r'direction\s*:\s*"?(\w+)"?', pbody)
                fn = re.search(r'\bfunction\s*:\s*"([^"]*)"', pbody)
                pins[pname] = (d.group(1) if d else None, fn.group(1) if fn else None)
            funcs[name] = pins
    return funcs

def to_python(expr):
    e = expr.replace("'", "")
    e = re.sub(r'\s+\*\s+|\s*\*\s*', ' & ', e)
    e = e.replace('+', '|').replace('!', '~')
    e = re.sub(r'\b([A-Z][A-Z0-9_]*)\b', r'v["\1"]', e)
    return e

def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    pin_re = re.compile(r'\.(\w+)\((.*?)\)\s*(?:,|$)', re.S)
    cells = {}
    for m in inst_re.finditer(body):
        typ, name, conns = m.group(1), m.group(2), m.group(3)
        if typ in ('input', 'output', 'wire', 'module', 'assign', 'inout'):
            continue
        cells[name.lstrip('\\')] = (typ, {pm.group(1): pm.group(2).strip() for pm in pin_re.finditer(conns)})
    ports = {}
    for kind in ('input', 'output'):
        for m in re.finditer(r'^\s*%s\s+(\[\d+:\d+\]\s*)?([^;]+);' % kind, text, re.M):
            rng, names = m.group(1), m.group(2)
            for n in names.split(','):
                n = n.strip()
                if rng:
                    hi, lo = map(int, re.findall(r'\d+', rng))
                    for b in range(lo, hi + 1):
                        ports['%s[%d]' % (n, b)] = kind
                else:
                    ports[n] = kind
    assigns = re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)
    return cells, ports, assigns

class Netlist:
    def __init__(self, path, lib_dir):
        self.cells, self.ports, self.assigns = parse_netlist(path)
        self.lib = liberty_functions(lib_dir)
        self.drv, self.loads = {}, collections.defaultdict(list)
        for n, (t, p) in self.cells.items():
            for pin, net in p.items():
                if self.is_out(t, pin):
                    self.drv[net] = (n, pin)
                else:
                    self.loads[net].append((n, pin))

    def is_out(self, typ, pin):
        info = self.lib.get(typ, {}).get(pin)
        if info:
            return info[0] == 'output'
        if typ.startswith('fakeram'):
            return pin.startswith('rd_out')
        return pin in ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L')

    def is_seq(self, typ):
        return bool(re.match(r'(DFF|SDF|ICG|DHL|DLL|fakeram)', typ))

    def simulate(self, words, seed=1, fixed=None):
        """Random values on every flop output, macro output and input port; returns net -> uint64[words]."""
        val = {}
        fixed = fixed or {}
        def rand(key):
            # drawn from the name, so that two netlists with the same registers get the same values
            rng = np.random.default_rng([seed, zlib.crc32(key.encode())])
            return rng.integers(0, 2**64, size=words, dtype=np.uint64, endpoint=False)
        for p, kind in self.ports.items():
            if kind == 'input':
                val[p] = fixed[p] if p in fixed else rand(p)
        state = {}
        for n, (t, p) in self.cells.items():
            if self.is_seq(t):
                for pin, net in p.items():
                    if self.is_out(t, pin):
                        if t.startswith(('SDF', 'DFF')) and pin == 'QN':
                            q = fixed[n] if n in fixed else rand(n.split('$')[0])
                            state[n] = q
                            val[net] = ~q
                        elif t.startswith(('SDF', 'DFF')) and pin == 'Q':
                            q = fixed[n] if n in fixed else rand(n.split('$')[0])
                            state[n] = q
                            val[net] = q
                        else:
                            val[net] = rand(n + '/' + pin)
        ones = np.full(words, np.uint64(2**64 - 1), dtype=np.uint64)
        zeros = np.zeros(words, dtype=np.uint64)
        order = self.topo()
        compiled = {}
        for n in order:
            t, p = self.cells[n]
            for pin, net in p.items():
                if not self.is_out(t, pin):
                    continue
                if t.startswith('TIEHI'):
                    val[net] = ones; continue
                if t.startswith('TIELO'):
                    val[net] = zeros; continue
                fn = self.lib[t][pin][1]
                key = (t, pin)
                if key not in compiled:
                    compiled[key] = compile(to_python(fn), key[0], 'eval')
                v = {}
                for ip, inet in p.items():
                    if not self.is_out(t, ip):
                        v[ip] = val[inet] if inet in val else zeros
                val[net] = eval(compiled[key], {}, {'v': v})
        self.state = state
        return val

    def topo(self):
        indeg, succ = {}, collections.defaultdict(list)
        comb = [n for n, (t, p) in self.cells.items()
                if not self.is_seq(t) and any(self.is_out(t, pin) for pin in p)]
        combset = set(comb)
        for n in comb:
            t, p = self.cells[n]
            d = 0
            for pin, net in p.items():
                if not self.is_out(t, pin) and net in self.drv and self.drv[net][0] in combset:
                    d += 1
                    succ[self.drv[net][0]].append(n)
            indeg[n] = d
        ready = [n for n in comb if indeg[n] == 0]
        out = []
        while ready:
            n = ready.pop()
            out.append(n)
            for s in succ[n]:
                indeg[s] -= 1
                if indeg[s] == 0:
                    ready.append(s)
        if len(out) != len(comb):
            raise RuntimeError('combinational loop: %d of %d cells ordered' % (len(out), len(comb)))
        return out
