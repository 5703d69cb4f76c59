#!/usr/bin/env python3
"""Start the mutant in the original's power-up state.

write_aiger -zinit gives every register without an initial value an input
that sets it in the first cycle. Each register of the mutant (name_gate) has
its input replaced by that of the original's register of the same name
(name or name_gold), so both copies start in one arbitrary state.

  tie_init.py aiger MAP IN.aag OUT.aig     joined model, binary AIGER
  tie_init.py witness MAP IN.aiw OUT.aiw   counterexample made valid for the
                                           model before joining, for replay
"""
import sys


def partners(symbol_map):
    inputs = {}
    for line in open(symbol_map):
        fields = line.split()
        if fields[0] == "init":
            inputs[(fields[3], int(fields[2]))] = int(fields[1])
    pairs = {}
    alone = []
    for (name, bit), index in inputs.items():
        if not name.endswith("_gate"):
            continue
        base = name[: -len("_gate")]
        partner = inputs.get((base + "_gold", bit), inputs.get((base, bit)))
        if partner is None:
            alone.append(f"{name}[{bit}]")
        else:
            pairs[index] = partner
    return pairs, alone


def encode(number):
    data = bytearray()
    while number & ~0x7F:
        data.append((number & 0x7F) | 0x80)
        number >>= 7
    data.append(number)
    return bytes(data)


def join_model(pairs, source, target):
    substitute = {2 * (index + 1): 2 * (partner + 1) for index, partner in pairs.items()}

    def literal(value):
        value = int(value)
        base = value & ~1
        return substitute.get(base, base) | (value & 1)

    with open(source) as lines, open(target, "wb") as out:
        header = next(lines).split()
        assert header[0] == "aag"
        inputs, latches, outputs, ands = map(int, header[2:6])
        properties = sum(map(int, header[6:]))
        out.write((" ".join(["aig"] + header[1:]) + "\n").encode())
        for number in range(inputs):
            assert int(next(lines)) == 2 * (number + 1)
        for number in range(latches):
            fields = next(lines).split()
            assert int(fields[0]) == 2 * (inputs + number + 1)
            out.write((" ".join(str(literal(field)) for field in fields[1:]) + "\n").encode())
        for _ in range(outputs + properties):
            out.write(f"{literal(next(lines))}\n".encode())
        for number in range(ands):
            lhs, first, second = (int(field) for field in next(lines).split())
            assert lhs == 2 * (inputs + latches + number + 1)
            first, second = sorted((literal(first), literal(second)), reverse=True)
            out.write(encode(lhs - first) + encode(first - second))
        for rest in lines:
            out.write(rest.encode())


def join_witness(pairs, source, target):
    # line 0 holds the latches, line 1 the inputs of the first cycle
    lines = open(source).read().split("\n")
    frame = list(lines[1])
    for index, partner in pairs.items():
        frame[index] = frame[partner]
    lines[1] = "".join(frame)
    open(target, "w").write("\n".join(lines))


mode, symbol_map, source, target = sys.argv[1:5]
pairs, alone = partners(symbol_map)
if mode == "aiger":
    print(f"tie: {len(pairs)} register bits of the mutant start as the original's, {len(alone)} without a partner")
    for name in alone:
        print(f"tie: no partner for {name}")
    join_model(pairs, source, target)
elif mode == "witness":
    join_witness(pairs, source, target)
else:
    sys.exit(f"tie: unknown mode {mode}")
