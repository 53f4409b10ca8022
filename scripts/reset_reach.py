#!/usr/bin/env python3
"""Reset-reach check on the generic netlist of scripts/reset_reach.tcl.

Every reset of the block is asserted asynchronously by a reset synchronizer
(flops with an asynchronous clear) and used as a synchronous reset. A register
that keeps its state through a reset (a survivor) must see that reset only
through a register of its own clock: if the asynchronously asserted reset
reaches its D input or the enable of the clock gate that clocks it through
logic alone, then at the edge where the reset arrives it can take the reset
differently from another register that samples the same edge, and zero-delay
simulation cannot show it.

A flop is a reset register when, with every reset source at its reset value,
scan_mode and scan_en at 0 and every other signal unknown, its clock is
enabled and its D input is a constant. Every other flop is a survivor. The
check fails on each survivor whose D cone or clock-gate enable cone (through
combinational gates only) holds a reset source, and it fails when the netlist
has no reset source, no flop or a cell it does not know.

Usage: reset_reach.py NETLIST.json [--top fpe_encoder]
"""

import argparse
import json
import sys

COMB = {
    "$_NOT_": ("A",), "$_BUF_": ("A",),
    "$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"),
    "$_NAND_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}
ASYNC_FF = {"$_DFF_PN0_": 0, "$_DFF_PN1_": 1, "$_DFF_PP0_": 0, "$_DFF_PP1_": 1,
            "$_DFF_NN0_": 0, "$_DFF_NN1_": 1, "$_DFF_NP0_": 0, "$_DFF_NP1_": 1}
PLAIN_FF = {"$_DFF_P_", "$_DFF_N_"}
GATE_PREFIX = "ICG"
MACROS = {"fakeram_256x128"}
MODE_PORTS = ("scan_mode", "scan_en")

X = "x"
CONST = {"0": 0, "1": 1}


def gate_eval(kind, v):
    a = v.get("A")
    b = v.get("B")
    if kind == "$_NOT_":
        return X if a == X else 1 - a
    if kind == "$_BUF_":
        return a
    if kind in ("$_AND_", "$_NAND_", "$_ANDNOT_"):
        if kind == "$_ANDNOT_":
            b = X if b == X else 1 - b
        r = 0 if (a == 0 or b == 0) else (1 if (a == 1 and b == 1) else X)
        return r if kind != "$_NAND_" or r == X else 1 - r
    if kind in ("$_OR_", "$_NOR_", "$_ORNOT_"):
        if kind == "$_ORNOT_":
            b = X if b == X else 1 - b
        r = 1 if (a == 1 or b == 1) else (0 if (a == 0 and b == 0) else X)
        return r if kind != "$_NOR_" or r == X else 1 - r
    if kind in ("$_XOR_", "$_XNOR_"):
        if a == X or b == X:
            return X
        r = a ^ b
        return r if kind == "$_XOR_" else 1 - r
    if kind == "$_MUX_":
        s = v["S"]
        if s == 0:
            return a
        if s == 1:
            return b
        return a if (a == b and a != X) else X
    raise KeyError(kind)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--top", default="fpe_encoder")
    args = ap.parse_args()

    mod = json.load(open(args.netlist))["modules"][args.top]
    cells = mod["cells"]

    names = {}
    for name, net in mod["netnames"].items():
        for i, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{i}]"
                old = names.get(bit)
                if old is None or (old.startswith("$") and not name.startswith("$")) or \
                        (old.startswith("$") == name.startswith("$") and len(label) < len(old)):
                    names[bit] = label

    driver = {}        # bit -> (kind, cell)
    comb = {}          # bit -> (kind, {pin: bit})
    mode = {}          # bit -> value of the mode ports
    reset_src = {}     # bit -> (clock bit, reset value)
    flops = []         # (cell name, D bit, C bit, Q bit)
    gate_of = {}       # GCLK bit -> (ENA bit, SE bit, cell name)
    unknown = []

    for port in MODE_PORTS:
        if port not in mod["ports"]:
            sys.exit(f"reset_reach: FAIL, port {port} not found")
        for bit in mod["ports"][port]["bits"]:
            mode[bit] = 0

    for cname, cell in cells.items():
        kind = cell["type"]
        con = cell["connections"]
        if kind in COMB:
            out = con["Y"][0]
            comb[out] = (kind, {p: con[p][0] for p in COMB[kind]})
        elif kind in ASYNC_FF:
            reset_src[con["Q"][0]] = (con["C"][0], ASYNC_FF[kind])
        elif kind in PLAIN_FF:
            flops.append((cname, con["D"][0], con["C"][0], con["Q"][0]))
        elif kind.startswith(GATE_PREFIX):
            gate_of[con["GCLK"][0]] = (con["ENA"][0], con["SE"][0], con["CLK"][0], cname)
        elif kind in MACROS:
            pass
        else:
            unknown.append(f"{cname} ({kind})")

    if unknown:
        sys.exit("reset_reach: FAIL, cells of unknown kind: " + ", ".join(unknown[:10]))
    if not reset_src:
        sys.exit("reset_reach: FAIL, no reset source (flop with an asynchronous reset) in the netlist")
    if not flops:
        sys.exit("reset_reach: FAIL, no flop in the netlist")

    # Reset domains: the asynchronous flops grouped by clock
    domains = {}
    for q, (c, rv) in reset_src.items():
        domains.setdefault(c, {})[q] = rv
    clock_names = {c: names.get(c, str(c)) for c in domains}

    def analyse(asserted):
        """Survivors that carry state across the reset of one domain, and those of
        them that the domain's reset reaches through logic alone."""
        fixed = dict(mode)
        for c, srcs in domains.items():
            for q, rv in srcs.items():
                fixed[q] = rv if c == asserted else 1 - rv
        sources = set(domains[asserted])
        value, taint = {}, {}

        def solve(root):
            stack = [root]
            while stack:
                bit = stack[-1]
                if bit in value:
                    stack.pop()
                    continue
                if bit in fixed or bit not in comb:
                    value[bit] = fixed.get(bit, X)
                    taint[bit] = bit in sources
                    stack.pop()
                    continue
                kind, pins = comb[bit]
                todo = [b for b in pins.values() if isinstance(b, int) and b not in value]
                if todo:
                    stack.extend(todo)
                    continue
                vals, t = {}, False
                for p, b in pins.items():
                    if isinstance(b, int):
                        vals[p] = value[b]
                        t = t or taint[b]
                    else:
                        vals[p] = CONST.get(b, X)
                value[bit] = gate_eval(kind, vals)
                taint[bit] = t
                stack.pop()

        def val(bit):
            if not isinstance(bit, int):
                return CONST.get(bit, X)
            solve(bit)
            return value[bit]

        def tainted(bit):
            if not isinstance(bit, int):
                return False
            solve(bit)
            return taint[bit]

        # Clock enable under reset and its taint, along a chain of gates
        info = {}
        for cname, d, c, q in flops:
            en, gtaint, gates, clk = 1, False, [], c
            while clk in gate_of:
                ena, se, gclk, gname = gate_of[clk]
                e = 1 if (val(ena) == 1 or val(se) == 1) else (0 if (val(ena) == 0 and val(se) == 0) else X)
                en = 0 if (en == 0 or e == 0) else (1 if (en == 1 and e == 1) else X)
                gtaint = gtaint or tainted(ena) or tainted(se)
                gates.append(gname)
                clk = gclk
            if clk in comb:
                sys.exit(f"reset_reach: FAIL, clock of {names.get(q, cname)} is driven by logic")
            info[q] = (cname, d, en, gtaint, gates)

        # Greatest set of flops whose state under reset depends on their own state
        carry = {q for q, (cname, d, en, gt, gates) in info.items() if not (en == 1 and val(d) != X)}
        while True:
            dep = {}

            def depends(root):
                stack = [root]
                while stack:
                    bit = stack[-1]
                    if bit in dep:
                        stack.pop()
                        continue
                    if value.get(bit, X) != X:
                        dep[bit] = False
                        stack.pop()
                        continue
                    if bit not in comb:
                        dep[bit] = bit in carry
                        stack.pop()
                        continue
                    kind, pins = comb[bit]
                    live = [b for b in pins.values() if isinstance(b, int) and value.get(b, X) == X]
                    if kind == "$_MUX_":
                        sel = pins["S"]
                        s_val = value.get(sel, X) if isinstance(sel, int) else CONST.get(sel, X)
                        if s_val != X:
                            chosen = pins["B"] if s_val == 1 else pins["A"]
                            live = [chosen] if isinstance(chosen, int) else []
                    todo = [b for b in live if b not in dep]
                    if todo:
                        stack.extend(todo)
                        continue
                    dep[bit] = any(dep[b] for b in live)
                    stack.pop()
                return dep[root]

            drop = set()
            for q in carry:
                cname, d, en, gt, gates = info[q]
                if en == 1 and not (isinstance(d, int) and (val(d), depends(d))[1]):
                    drop.add(q)
            if not drop:
                break
            carry -= drop

        bad = []
        for q in carry:
            cname, d, en, gt, gates = info[q]
            where = []
            if tainted(d):
                where.append("D")
            if gt and en != 1:
                where.append("enable of " + ", ".join(gates))
            if where:
                bad.append(f"{names.get(q, cname)}: reset reaches {' and '.join(where)}")
        n_reset = sum(1 for q, (cname, d, en, gt, gates) in info.items() if en == 1 and val(d) != X)
        return n_reset, len(carry), bad

    failed = 0
    for c in sorted(domains, key=lambda c: clock_names[c]):
        n_reset, n_carry, bad = analyse(c)
        print(f"reset_reach: reset of the {clock_names[c]} domain: {len(flops)} flops, {n_reset} reset registers, "
              f"{n_carry} registers that carry state across it")
        for line in sorted(bad):
            print(f"reset_reach: {clock_names[c]}: survivor {line}")
        failed += len(bad)
    if failed:
        print(f"reset_reach: FAIL, {failed} survivors see a reset through logic alone")
        return 1
    print("reset_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
